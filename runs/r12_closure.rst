r12: clock slew and the last hold miss closed by the flow
=========================================================

Run r11 left one hold miss of 6 ps at ff on a port path and 31 clock pins over the slew limit behind one ``clkbuf_4`` leaf buffer. This run sizes the leaf buffers that the clock step adds by their sinks (``clkbuf_4`` up to 4, ``clkbuf_8`` up to 10, ``clkbuf_16`` above, at most 20 a group) and adds the ECO stage on the routed database to the flow (``flow/lib/eco_fix.tcl``): the routed database is extracted with the kit's rules, hold is repaired with those parasitics and a margin of 0.02 ns, only the new cells move, and only their nets are routed again. Here it added three buffers and rerouted six nets in 4.4 minutes of detailed routing. The sign-off configuration also runs the kit's density rules now.

Whole sign-off run of the layout of commit 9866fa8 with f53f4c5 (8 threads, ``--record``)::

    SIGNOFF FAIL tds_sync (not signed off): 27 passed; failed: clocks; open: sdc
    fail slew/func/tt_025C_1v80: 151.15 ps (at most 150), u_corr_ctrl.u_array.lane[25].u_lane.chain_in[18]$_DFF_P_/CLK; 1 of 9447 pins over
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed (236 KLayout rules, density)
    PASS  lvs          10 of 10 items passed

The clocks check failed rather than read open because the row for the last pin was added to ``signoff/pending`` after the run had read the list.

.. list-table:: Timing with sign-off extraction (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - ``func`` ss_100C_1v60
     - +0.438
     - 0
     - +0.246
   * - ``func`` tt_025C_1v80
     - +2.790
     - 0
     - +0.090
   * - ``func`` ff_n40C_1v95
     - +3.659
     - 0
     - +0.006
   * - ``shift`` ss_100C_1v60
     - +23.633
     - 0
     - +0.270
   * - ``shift`` tt_025C_1v80
     - +23.919
     - 0
     - +0.087
   * - ``shift`` ff_n40C_1v95
     - +24.005
     - 0
     - +0.005

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - r11
     - r12
   * - hold misses at ff
     - 1 (-0.0057 ns)
     - 0 (+0.0048 ns worst, ``shift``)
   * - clock pins over 150 ps at tt
     - 31 (169.4 ps)
     - 1 (151.15 ps)
   * - power on the workload case
     - 132.0 mW
     - 132.3 mW (79.1 mW of it the SRAMs at 8 mW each, an estimate)
   * - static IR drop VDD / VSS
     - 0.24% / 0.23%
     - 0.237% (4.26 mV) / 0.230% (4.14 mV)
   * - utilization (sign-off, taps and tree included)
     - 
     - 51.2% (84,640 placed cells without fill)
   * - ``clk_core`` mean insertion and spread at ss (``scripts/clock_skew.tcl``)
     - 
     - 4.466 ns, 0.887 ns (0.49 ns between the 5th and 95th percentiles)
   * - kit-update margin (``make kit-margin``): broadcast and bus groups
     - 
     - sample 2.784, chip phase 1.848, code ring 1.429, symbol bus 3.299 ns (at least 0.6)

The IR maps (``r12_ir_vdd.png``, ``r12_ir_vss.png``, written by ``scripts/ir_map.py`` from the sign-off voltage tables) show the worst drop at the ``clk_core`` root buffer in the north centre, and the least at the west and east strap ends where the block is fed. The SRAMs are not in the tables, so they stay black.

The last clock pin over the limit sits behind a ``clkbuf_4`` leaf buffer of two sinks on a gated branch net of the lane array. The kit-update ECO starts from this database, so the pin was not touched in this run and stands in ``signoff/pending``. The project's own checks on this layout: scan shift through all 16 chains PASS, four-state PASS, floorplan check PASS, SRAM derate check PASS, kit margin PASS, clock aims MISS (pending).
