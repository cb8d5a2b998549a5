r09: first full pass, routed to a GDS and judged by the whole sign-off run
=========================================================================

This run takes the frozen RTL (commit beb5132) from synthesis to a GDS with the flow of commit b93a850, then runs ``make signoff``: the whole ``signoff run`` in ``func`` and ``shift`` at every corner, and the project's own checks. Its placement was made by run r08 (commit c8fc4db), which was stopped after the clock tree when the clock balance below was added; the placement stage is unchanged since.

The changes since run r07 came from a trial of the whole sign-off run on run r06's routed database. It showed cells named like nets (the root buffers), which stopped the netlist readers, tie cells in 13.8 um row pieces in the outer strips with no tap, two scan ports with no buffer, shift-mode reset paths of -5.78 ns, and 25 registers on port paths more than 0.5 ns from the mean clock arrival. Each was fixed at its cause: unique names and a check for them in the final stage, no rows in the outer strips, buffers on the scan ports after stitching, both resets held released in ``shift``, and delay cells at the clock pins of early gated branches and early port registers. ``scan_en`` also got a balanced tree (5 to 9 buffers deep instead of 3 to 27).

.. image:: r09_route.png
   :width: 800

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result
   * - synthesis, floorplan, grid
     - about 2.5 min
     - 62,652 cells, die 2,936.18 x 2,097.12 um, 45.94% starting utilization
   * - placement (run r08)
     - 6.8 min
     - WNS 0, ``scan_en`` tree of 584 buffers in 3 levels, 50% placed
   * - clock tree and balance
     - 5.5 min
     - ss setup +0.597 ns, hold +0.184 ns; ff hold +0.021 ns; 569 hold buffers; 17 delay cells
   * - global route and repair
     - 7.3 min
     - overflow 0; ss setup +0.120 ns, hold +0.212 ns; ff hold +0.042 ns; 1,124 diodes
   * - detailed route and antennas
     - 32.4 min
     - 26,114, 8,528, 7,072, 324, 4, 2 and 0 violations; 41 antenna nets repaired in two rounds, 0 left
   * - fill, extraction, final timing, GDS
     - 7 min
     - ``func`` ss setup +0.540 ns, hold +0.244 ns; ff hold -0.002 ns; no slew, capacitance or fanout miss

After routing, 131,415 cells (taps, diodes, buffers and the tree included, fill aside) take 50.56% of the core.

From ``reports/final_func.txt`` and ``reports/final_shift.txt`` (the flow's own extraction)::

    func  ss_100C_1v60 setup wns 0.540 tns 0.000 hold wns 0.244 tns 0.000
    func  ff_n40C_1v95 setup wns 3.692 tns 0.000 hold wns -0.002 tns -0.004
    shift ss_100C_1v60 setup wns -6.865 tns -1934.565 hold wns 0.244 tns 0.000
    scan_en (input)   fe_word[28]$_DFF_P_/SCE (sky130_fd_sc_hd__sdfxtp_1)   -6.86

Sign-off
--------

``make signoff RECORD=1`` ran the whole command in 65 minutes with 12 threads (DRC alone 65 minutes, LVS 38) and wrote ``runs/signoff.csv``. Its verdict::

    SIGNOFF FAIL tds_sync (not signed off): 25 passed; failed: crossings, slack, clocks, sdc

Lock, design, bench, size, coverage (98.33% of lines, 97.48% of branches), structure, equivalence, gate-level simulation (24 runs on the synthesized and the final netlist), mutants (28 of 30, 18 of 20), placement, antenna, power, parasitics, electrical, corners, grid, macros, exceptions, constrained, static IR drop, routing, RTL, LVS, DRC and goals passed. The failures, with the tool's own lines:

* ``crossings``: ``fail other/rst_core_n: rst_core_n, rst_fe_n: matches no crossing that an earlier entry has not taken``. The ``shift`` entry for the resets became empty once both resets were held released in ``shift``. It was removed from the configuration, and ``--only crossings`` then passed 7 of 7.
* ``slack``: ``fail hold/func/ff_n40C_1v95: -0.000671 ns (at least 0), timing_gain[0]$_DFF_PN0_/Q to u_cfg.timing_gain_shadow[7]$_DFF_PN0_/SCD; 2 of 19261 endpoints miss`` (the same two in ``shift``), and ``fail setup/shift/ss_100C_1v60: -6.8714 ns (at least 0), scan_en to fe_word[28]$_DFF_P_/SCE; 308 of 28758 endpoints miss``, -2.9585 ns at tt and -1.1543 ns at ff. The ``scan_en`` budget of 10 ns counts from the ``clk_core`` mean arrival, 4.67 ns at ss, so its paths to the ``clk_fe`` scan flip-flops cannot fit inside the 12.207 ns crossing bound whatever its tree.
* ``clocks``: ``fail slew/func/tt_025C_1v80: 376.74 ps (at most 150), u_cfg.u_parser.write_cfg[10]$_DFF_PN0_/CLK; 2244 of 9447 pins over``, in both modes. Every port register is now within the window: ``port_skew/func/ss_100C_1v60/clk_core 0.36323 ns (at most 0.5)``.
* ``sdc``: ``fail derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check: the derate helps, by 10%``, in both modes. The derate of 0.90 on the SRAM's hold checks is the pessimistic side for its negative hold times, so this stands as a matter of the command.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - ``func`` ss_100C_1v60
     - +0.536
     - +0.246
   * - ``func`` tt_025C_1v80
     - +2.848
     - +0.076
   * - ``func`` ff_n40C_1v95
     - +3.691
     - -0.0007
   * - ``shift`` ss_100C_1v60
     - -6.871
     - +0.246
   * - ``shift`` tt_025C_1v80
     - -2.959
     - +0.076
   * - ``shift`` ff_n40C_1v95
     - -1.154
     - -0.0007

Other figures of the run: static IR drop 0.21% (3.74 mV, VDD and VSS each near 0.2%), power 122.3 mW on the sustained workload (79.1 mW of it the eight SRAMs at the specification's 8 mW each, an estimate), 0 DRC and 0 router violations, LVS clean with the SRAMs as black boxes, wire length 4.20 m, 571,698 vias, 50.56% utilization.

The project's own checks that ``make signoff`` runs after the command: the scan shift through all 16 chains of the final netlist passed (``scan shift PASS, 16 chains of build/tds_sync/6_final.v (1284 cycles, compile 9 s, simulation 201 s)``), the four-state reset run passed, the floorplan check first stopped on the final database, because it read the routed wires through a command that this OpenROAD does not have; the routed layers are the command's own routing check, which passed, so that part was taken out and the check then passed on the final database (``check_floorplan: floorplan, pins, layers and scan chains meet their targets``), and the clock check missed its aims (below).

Clock tree
----------

From ``scripts/clock_skew.tcl`` on the final database with extracted parasitics::

    clk_core  ff_n40C_1v95    9147     1.737     1.522     1.627     1.838     1.876     0.354
    clk_core  ss_100C_1v60    9147     4.669     4.003     4.412     4.903     5.013     1.010
    clk_fe    ss_100C_1v60     308     1.748     1.220     1.666     1.891     1.893     0.673
    MISS clk_core spread 1.010 ns at ss_100C_1v60, over 0.3 ns
    MISS clk_core mean insertion 4.669 ns at ss_100C_1v60, over 2.5 ns

(columns: pins, mean, minimum, 5th percentile, 95th percentile, maximum, spread, in ns). The balance step added 16 delay cells in front of gated branches and one at an early port register; the SRAM clock pins were joined 47 to 210 um from their leaf drivers.

After this run, the same placement was given a tree with leaf clusters of 20 sinks within 50 um (run r10). With placement parasitics at ss it had 81 clock pins over 0.2 ns against 4,588 for this run's 40 sinks within 120 um, a mean insertion of 4.61 ns against 4.95 ns and a spread of 1.09 ns against 1.12 ns, so run r10 goes back to smaller clusters.

Open items
----------

Each miss stands in ``signoff/pending`` with its figure: the two hold endpoints at ff (an ECO hold repair on the routed database is next), ``scan_en`` in ``shift`` (the clocking of the two domains in ``shift`` must be settled), the clock-pin slew (smaller leaf clusters, run r10), the SRAM check derate (a matter of the command), and the clock aims. The kit-update ECO was not started.
