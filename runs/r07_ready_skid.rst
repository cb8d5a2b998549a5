r07: skid registers on the ready inputs, flow slew target
==========================================================

This run takes the RTL with skid registers behind ``pkt_out_ready`` and ``jd_est_ready`` (commit beb5132) through global route. It was stopped in detailed routing, because run r08 followed with the scan-enable tree and the names that sign-off's netlist readers need.

The first placement of this RTL read the constraints' design slew limit of 1.5 ns, which the sign-off configuration now sets so that the SRAM pins listed under ``[[timing.macro_pin]]`` are judged against it. Placement repair then left the broadcast nets from ``u_bcast`` to the lanes slow::

    tns max -705.069
    wns max -5.263
    u_corr_ctrl.u_bcast.group[1].copy_first$_DFF_PN0_/Q  u_corr_ctrl.u_array.lane[10].u_lane.shadow[31]$_DFF_P_/D  -5.26

The flow now repairs every net to 0.5 ns, as it did in run r06, and the second placement met timing. The ready inputs are no longer among the worst paths: the worst is the output register's own valid feeding its data enable::

    pkt_out_valid$_DFFE_PN0P_/Q  pkt_out_data[8]$_DFFE_PN0P_/D  1.58
    violations: slew 606 capacitance 0 fanout 0

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - worst path after placement
     - +0.65 ns, ``jd_est_ready`` to ``jd_addr[2]``
     - +1.58 ns, ``pkt_out_valid`` to ``pkt_out_data[8]``
   * - setup / hold WNS at ss after the tree (ns)
     - +0.081 / +0.253 (trial tree)
     - +0.833 / +0.277
   * - hold WNS at ff after the tree (ns)
     - +0.032
     - +0.041
   * - ``clk_core`` mean insertion, spread at ss (ns)
     - 4.99, 2.29 (trial tree)
     - 4.77, 1.33 (4.40 to 5.19 between the 5th and 95th percentiles)
   * - global-route overflow
     - 0
     - 0
   * - setup WNS at ss after repair at global route (ns)
     - +0.057
     - +0.493
   * - hold WNS at ss / ff after repair at global route (ns)
     - +0.293 / +0.049
     - +0.332 / +0.058
   * - slew misses against the flow's 0.5 ns after repair at global route
     - 349
     - 390

The ``scan_en`` net was 3 to 27 buffers deep in this placement, the chains that repair strings along a long wire. A detailed-route trial of run r06's global route, run beside it, converged from 26,768 violations after the first pass to 0 in 22 minutes, and two rounds of antenna repair left no antenna violation; routing at this density is therefore not a limit. Its final stage, with extracted parasitics and the constraints' 1.5 ns slew limit, timed the function mode at ss setup +0.431 ns and hold +0.284 ns, ff hold +0.046 ns, with no slew or capacitance miss, and wrote a GDS in 29 seconds.
