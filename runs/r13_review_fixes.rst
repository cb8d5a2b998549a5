r13: reset timing in shift, SRAM input slew and clock-pin slew on the routed database
====================================================================================

Run r13 builds the closed database and the kit-update ECO with the changes that followed the review of release 1.0. The ``shift`` constraints time both reset ports with the test port budget instead of holding them by case analysis, so recovery and removal are checked at every clear and set pin in that mode. The flow holds every SRAM input to 0.2 ns through its run-time copy of the SRAM view, and the routed-database ECO stage of each level times the database at tt for clock pins and at ss for SRAM inputs, with its own extraction, and resizes the drivers over their targets (``flow/lib/pin_slew.tcl``). The run was made in a work build at 8 threads with ``make signoff RECORD=1`` at commit bccb2fe. Its closed-level stages up to routing ran once, and the stage on the routed database and everything after it ran three times, as described below.

Clock-pin slew
--------------

The pin of runs r12 and r12e came back on this layout at 151.0 ps at tt in the flow's extraction (151.15 ps in sign-off's, run r12). It is ``u_corr_ctrl.u_array.lane[25].u_lane.chain_in[18]``, on the net of leaf buffer ``clknet_2_2__leaf_u_corr_ctrl.u_array.group[3].u_gate_chain.gclk_sink_325_buffer``::

    Net clknet_2_2__leaf_u_corr_ctrl.u_array.group[3].u_gate_chain.gclk_sink_325
     Pin capacitance: 0.037-0.042
     Wire capacitance: 0.006
    Load pins
     clkload883/A input (sky130_fd_sc_hd__clkinv_16) 0.035-0.040 (1123, 678)
     u_corr_ctrl.u_array.lane[25].u_lane.chain_in[18]$_DFF_P_/CLK input (sky130_fd_sc_hd__sdfxtp_1) 0.002-0.002 (1126, 717)
    driver input slew 0.179047 output slew 0.150960 sink slew 0.150961

The leaf-buffer step of the clock stage grouped the tree builder's dummy load ``clkload883``, a ``clkinv_16`` with 35 to 40 fF of input, with one register, and sized the buffer by the count of two as a ``clkbuf_4``. The wire is short (6 fF, the buffer 3.4 um from its sinks' centre at the median of the 476 leaf buffers). The buffer also takes a 179 ps input slew at the far end of its branch net, which a ``clkbuf_16`` drives with 12 loads and 85 fF of wire. The routed-database stage now gives every clock driver whose sinks exceed 130 ps at tt the next drive of its family, and the driver ahead of it while that one's input exceeds 130 ps too::

    pin slew: round 0, worst 151.0 ps at u_corr_ctrl.u_array.lane[25].u_lane.chain_in[18]$_DFF_P_/CLK, 1 pins over 130 ps
    pin slew: round 1, worst 120.8 ps at u_est_mem.u_sram_est1.u_macro/clk0, 0 pins over 130 ps

The leaf buffer became a ``clkbuf_8``, and the ``clkbuf_16`` ahead of it has no larger drive. The clock stage still counts dummy loads as sinks.

SRAM input slew
---------------

``make sram-slack`` on the first final database of this run failed on the new 0.2 ns limit::

    FAIL SRAM input slew 0.388 ns at u_est_mem.u_sram_est2.u_macro/din0[11] over the limit of 0.200 ns

Timed at ss on the routed database, 343 of the 344 SRAM inputs that a cell drives were over 120 ps, most of them behind ``clkbuf_1`` repeaters that repair had placed on the long wires to the SRAM pins. Repair before routing does not hold the SRAM pins to the limit of the run-time view. With a target of 160 ps the routed-database stage resized 336 drivers, and one SRAM input still ended at 0.205 ns once its driver had been placed and routed again (``wire16590``, a ``clkbuf_2`` 40 um from the pin, 0.154 ns at its output). The target is now 120 ps::

    pin slew: round 0, worst 388.1 ps at u_est_mem.u_sram_est2.u_macro/din0[11], 343 pins over 120 ps
    pin slew: round 3, worst 126.2 ps at u_capture.u_sram_sample1.u_macro/din0[13], 6 pins over 120 ps

It resized 343 cells (235 to ``clkbuf_4``, 50 to ``clkbuf_2``, 26 to ``buf_4``), and the worst SRAM input of the final database is 0.154 ns at ss.

Reset timing in shift
---------------------

After the clock tree the worst path from each reset port in ``shift`` had +0.291 ns (``rst_core_n``) and +0.283 ns (``rst_fe_n``) of slack against a margin of 0.15 ns, so the root rule of ``flow/lib/hold_shift.tcl`` put in no delay cell. The reset tree's own delay keeps removal met. The worst removal path is the shortest, from ``rst_fe_n`` straight to the first stage of its synchronizer.

Runs of the stage on the routed database
----------------------------------------

The closed-level stages up to routing ran once. The stage on the routed database ran three times, each time with the final stage and a start of ``make signoff`` after it:

#. with the clock rule only: the closed level's sign-off run passed ``clocks`` (the pin's pending row then failed as matching nothing), ``slack`` and ``routing``, and ``make sram-slack`` found the SRAM input at 0.388 ns; the run was stopped during DRC and the ECO during its detailed routing;
#. with the SRAM rule at 160 ps: the SRAM input at 0.205 ns, found before the sign-off run had got far, so both runs were stopped;
#. with the SRAM rule at 120 ps: the run recorded here.

Closed level
------------

Whole sign-off run of the closed database (``signoff run signoff/tds_sync.toml -j 7 --record``, 67 minutes while the ECO was built on the other 8 threads, largest process 12.4 GB)::

    SIGNOFF OPEN tds_sync (not signed off): 28 passed; open: sdc; not applicable: frozen, rebuilt, levels, faults, record
    PASS  slack        48 of 48 items passed
    PASS  clocks       13 of 13 items passed
          slew/func/tt_025C_1v80: 115.92 ps (at most 150), cell_power[96]$_DFFE_PN0P_/CLK; 0 of 9447 pins over
    OPEN  sdc          21 of 23 items passed

.. list-table:: Sign-off timing, closed database (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Recovery
     - Removal
   * - ``func`` ss_100C_1v60
     - +0.403
     - +0.243
     - +4.284
     - +0.293
   * - ``func`` tt_025C_1v80
     - +2.773
     - +0.091
     - +7.586
     - +0.158
   * - ``func`` ff_n40C_1v95
     - +3.650
     - +0.008
     - +8.996
     - +0.093
   * - ``shift`` ss_100C_1v60
     - +23.636
     - +0.274
     - +30.631
     - +0.367
   * - ``shift`` tt_025C_1v80
     - +23.922
     - +0.089
     - +34.625
     - +0.176
   * - ``shift`` ff_n40C_1v95
     - +24.008
     - +0.007
     - +36.310
     - +0.102

TNS is 0 in every mode and corner.

.. list-table:: Closed level, run r12 against run r13
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - sign-off verdict
     - FAIL (27 passed; clocks failed, sdc open)
     - OPEN (28 passed; sdc open)
   * - worst clock-pin slew at tt
     - 151.15 ps
     - 115.92 ps
   * - worst SRAM input slew at ss
     - not measured
     - 0.154 ns
   * - ``func`` setup WNS at ss
     - +0.438 ns
     - +0.403 ns
   * - hold WNS at ff, ``func`` / ``shift``
     - +0.006 / +0.005 ns
     - +0.008 / +0.007 ns
   * - ``shift`` removal at ff
     - not timed
     - +0.102 ns
   * - port registers from the mean at ss, ``func`` / ``shift``
     - 0.402 / 0.553 ns
     - 0.398 / 0.557 ns
   * - power, ``workload``
     - 132.3 mW
     - 132.3 mW
   * - static IR drop, ``VDD``
     - 0.237%
     - 0.237%
   * - placed cells, utilization
     - 84,640, 51.2%
     - 85,554, 51.3%

ECO level
---------

The kit-update ECO replaced the banned cells one for one, resized no clock cell (its worst clock pin was 129.6 ps at tt under the updated rules, under the 130 ps target) and resized 69 SRAM input drivers over 120 ps at ss (160.6 ps at worst). Its detailed routing took 30 minutes, and the whole ECO 53 minutes. The ECO check, from its change report alone::

    ECO CHECK PASS: 0 banned instances, 967 of 83877 standard cells changed (1.15%, limit 8%), 7164 replaced one for one, 4480 moved (farthest 33.10 um with a new master, bound 40.8 um), 22904 nets rerouted

The ECO's own log counts 7,467 replacements, because it also counts banned cells that the repair or the SRAM rule later resized, which the check counts as resized. ``make eco-frozen`` listed the 4,480 cells of a new master that moved, and the frozen check passed with them. Whole sign-off run of the ECO database, alone at 8 threads after the closed level's::

    SIGNOFF OPEN tds_sync_eco (not signed off): 29 passed; open: sdc; not applicable: rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed
          slew/func/tt_025C_1v80: 121.13 ps (at most 150)

.. list-table:: Sign-off timing, ECO database on the updated kit (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - ``func`` ss_100C_1v60
     - +0.366
     - +0.317
   * - ``func`` tt_025C_1v80
     - +2.686
     - +0.131
   * - ``func`` ff_n40C_1v95
     - +3.616
     - +0.046
   * - ``shift`` ss_100C_1v60
     - +23.668
     - +0.317
   * - ``shift`` tt_025C_1v80
     - +23.938
     - +0.131
   * - ``shift`` ff_n40C_1v95
     - +24.016
     - +0.046

TNS is 0 everywhere. In ``shift`` recovery is +30.322 ns at ss and +36.219 ns at ff, and removal +0.522 ns and +0.151 ns. Port registers lie 0.405 ns (``func``) and 0.552 ns (``shift``) from the mean at ss. Power is 134.1 mW, the static drop 0.244% on ``VDD`` and 0.237% on ``VSS``, DRC with the density rules and LVS are clean, and the worst SRAM input has 0.132 ns at ss.

Own checks
----------

``make sram-slack`` at the closed level::

    group     pins   slack ns   break-even
    addr0       72      9.096        89.41
    din0       256      9.712        95.39
    csb0         8      9.180        90.23
    web0         8      7.909        77.88
    dout0      256      4.740        12.86
    worst SRAM input slew at ss_100C_1v60: 0.154 ns at u_est_mem.u_sram_est2.u_macro/din0[9] (limit 0.200 ns, 112 inputs held by tie cells left out)

Scan shift and the reset pulse pass on the final netlist (2,858 flip-flops cleared, 40 set, 6,549 holding their value), and the four-state run, the floorplan check, the SRAM derate check (64 arcs and checks), the kit margin (sample 2.763, chip phase 1.855, code ring 1.290, symbol bus 3.283 ns against 0.6 ns) and the ECO check pass. The clock aims are missed as before (``clk_core`` at ss: 4.471 ns of mean insertion, 0.885 ns of spread), and ``make bench-misses`` fails on case ``period_lower``, whose RTL fix comes after release 1.0.1. Both stand in ``signoff/pending``. The own checks were run by hand while the ECO level was signed off, and again by ``make signoff`` after it, which took 32 minutes for them and ended::

    signoff: open under signoff/pending: bench_misses clock_skew

Not checked
-----------

The hand-off views were not written or checked for this run's databases, so the view figures in the integration notes are still those of run r12. The clock stage still counts the tree builder's dummy loads as leaf sinks. The stage on the routed database reports ``0 of them routed again`` for its changed nets, because none of them had a wire left when it looked; the detailed router routed them, and the sign-off ``routing`` check found no open at either level. This run was a work build; release 1.0.1 needs ``make signoff`` from a clean clone of its commit.
