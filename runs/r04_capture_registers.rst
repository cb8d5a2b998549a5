r04: capture registers without a load enable
============================================

Run r03 left 634 slew and 12 capacitance violations after placement repair, the worst on the SRAM read data::

    est_rdata[4]$_DFFE_PP_/D                0.50    1.31   -0.81 (VIOLATED)
    u_profile.u_sram_prof1.u_macro/dout0[3]    0.03    0.04   -0.01 (VIOLATED)

Figures at SRAM pins rest on the typical-only SRAM view and are estimates. The capture register of each SRAM wrapper held its value between reads, so synthesis put a load-enable multiplexer in front of each of its 256 flip-flops. The ``dout0`` pin then drove that multiplexer, which placement put up to 130 um from the parked flip-flop, instead of the flip-flop under the pin that DR-11 asks for. The capture register now loads at every edge. Its output is valid only in the third cycle after a read request, which is the only cycle in which any unit samples it, and all twelve bench runs, coverage and the mutant check still pass.

.. image:: r04_place_capture.png
   :width: 800

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - cells
     - 62,723
     - 62,367
   * - core (um)
     - 2,913.18 x 2,080.80
     - 2,909.50 x 2,078.08
   * - die (um)
     - 2,936.18 x 2,097.12
     - 2,932.50 x 2,094.40
   * - starting utilization
     - 45.95%
     - 46.01%
   * - placed utilization
     - 49.30%
     - 49.44%
   * - WNS, TNS (ns)
     - 0.000, 0.000
     - 0.000, 0.000
   * - worst slack (ns)
     - +0.18 (``jd_est_ready`` to ``jd_addr[6]``)
     - +1.17 (``pkt_out_ready`` to ``fifo_count[3]``)
   * - slew violations
     - 634
     - 420
   * - capacitance violations
     - 12
     - 0

Timing from ``reports/place_timing.txt``::

    tns max 0.000
    wns max 0.000
    pkt_out_ready (input)   u_cfg.u_response.fifo_count[3]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)    1.17
    pkt_out_ready (input)   u_cfg.u_response.fifo_count[2]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)    1.32
    jd_est_ready (input)    jd_addr[5]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_1)                 1.37

The floorplan check and the early sign-off run pass as in r03::

    starting utilization 46.01%
    die 2932.50 x 2094.40 um, aspect 1.4002
    placed utilization 49.44% with taps, tree and repair cells
    check_floorplan: floorplan, pins, layers and scan chains meet their targets
    SIGNOFF PARTIAL tds_sync (not signed off): 5 passed

The remaining slew violations lie on nets of placement repair buffers (worst ``wire5639/A``, 0.96 ns against 0.5 ns), which the repair after the clock tree has to take up. The macros stand where r03 put them, except that the east column moved 3.68 um west with the smaller core. The stage times were as in r03 (7 min 26 s through the picture with 6 threads).
