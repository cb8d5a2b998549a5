r03: placement at 32 lanes
==========================

The block at ``LANES`` = 32 was taken through scan replacement, global placement, repair and scan stitching, and timed at ``ss_100C_1v60`` in ``func`` mode with scan flip-flops, clock gates, 5% OCV and 0.37 ns of uncertainty, with ideal clocks.

.. image:: r03_place_lanes32.png
   :width: 800

Floorplan, from the flow's log and the placed database::

    floorplan: instance area 2785492 um2, core 2913.18 x 2080.80 um, die 2936.18 x 2097.12 um, starting utilization 45.95%
    floorplan: 960 SRAM interface registers parked in the channels
    floorplan: symbol bus stages parked at the inner ends of the bus channel

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - x (um)
     - y (um)
   * - ``u_profile.u_sram_prof0``
     - MY
     - 26.50 to 709.60
     - 1461.06 to 1877.60
   * - ``u_est_mem.u_sram_est1``
     - R180
     - 26.50 to 709.60
     - 964.26 to 1380.80
   * - ``u_est_mem.u_sram_est0``
     - MY
     - 26.50 to 709.60
     - 522.66 to 939.20
   * - ``u_capture.u_sram_sample0``
     - R180
     - 26.50 to 709.60
     - 25.86 to 442.40
   * - ``u_profile.u_sram_prof1``
     - R0
     - 2226.58 to 2909.68
     - 1461.06 to 1877.60
   * - ``u_est_mem.u_sram_est3``
     - MX
     - 2226.58 to 2909.68
     - 964.26 to 1380.80
   * - ``u_est_mem.u_sram_est2``
     - R0
     - 2226.58 to 2909.68
     - 522.66 to 939.20
   * - ``u_capture.u_sram_sample1``
     - MX
     - 2226.58 to 2909.68
     - 25.86 to 442.40

The shared channels are 80.26 um and the gaps between the pairs 25.06 um, since each macro's top edge sits 0.8 um above a multiple of 6.9 um. The core is taller than a column needs (2,080.80 um against about 1,996 um), so the bus channel above the columns is 211 um high.

Timing from ``reports/place_timing.txt``::

    tns max 0.000
    wns max 0.000
    jd_est_ready (input)    jd_addr[6]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_1)              0.18
    jd_est_ready (input)    jd_addr[7]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_1)              0.19
    jd_est_ready (input)    jd_addr[5]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_1)              0.24
    pkt_out_ready (input)   pkt_out_data[25]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_1)        1.42
    u_sample_fifo.storage[114]$_DFFE_PP_/Q    sample_word[18]$_DFFE_PN_/D (clk_fe to clk_core)  9.23

The worst paths start at the joint detector's ready input, which arrives 4.9 ns into the cycle, and end at the estimate-stream address register of ``jd_reader``. Register-to-register paths inside the core have more than 1.6 ns to spare.

Scan, from ``make check-floorplan``::

    starting utilization 45.95%
    die 2936.18 x 2097.12 um, aspect 1.4001
    placed utilization 49.30% with taps, tree and repair cells
    scan chain 0: 605 flops on clk_core
    ...
    scan chain 14: 606 flops on clk_core
    scan chain 15: 308 flops on clk_fe
    check_floorplan: floorplan, pins, layers and scan chains meet their targets

The floorplan check was also run on two bad inputs (``make check-floorplan-selftest``), a setting that lets signals onto met5 and profile SRAM 0 turned to R0, and failed on both as it must::

    FAIL signal layers are met1-met5, outside met1 to met4
    FAIL SRAM prof0 has orientation R0, not MY
    FAIL SRAM prof0 lies 698.10 um from the west core edge, not 15
    check_floorplan failed on both bad inputs, as it must

The early sign-off run on the placed database (``make early``) passed every check that it makes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  exceptions   3 of 3 items passed, 75 s
    PASS  constrained  19 of 19 items passed, 76 s
    PASS  sdc          23 of 23 items passed, 77 s
    PASS  placement    2 of 2 items passed, 171 s
    figures: timed_endpoints=44650 exceptions=10 excepted_endpoints=416 max_delays_ns=12.207
    SIGNOFF PARTIAL tds_sync (not signed off): 5 passed

Stage times with 8 threads: synthesis about 2 minutes, floorplan 40 s, power grid 35 s, placement with repair and stitching about 5 minutes, 8 minutes 25 s in all with the picture.

Left open by this run:

* 634 slew and 12 capacitance violations remain after placement repair. The worst is the wire from an SRAM ``dout0`` pin to its capture register (``est_rdata[4]`` at 1.31 ns against 0.5 ns, and ``u_sram_prof1`` ``dout0[3]`` at 0.04 pF against 0.03 pF), so some capture registers are not yet under their pins as DR-11 requires. Figures at SRAM pins rest on the typical-only SRAM view and are estimates.
* ``scan_en`` and ``test_mode`` are buffered as chains about 20 deep by repair; they need a balanced tree.
* Flip-flop sizes are held during placement repair (see r02) and must be freed after the clock tree.
* Timing-driven global placement is off.
* No clock tree, routing, hold, IR drop, DRC or LVS yet.
