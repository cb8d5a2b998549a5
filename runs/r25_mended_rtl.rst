r25: six mends at the ports, built into a new layout of both levels
====================================================================

Run r25 is a work build of the RTL with six mends at the ports, on the centre clock distribution: ``make final kit-update eco THREADS=8`` in the checkout of the head of main, with ``build/`` linked to an empty folder under /var/cache, on a new machine with 15 cores and 47 GB. The mends change RTL, so both levels are built anew from ``rtl/``, which now also carries release 1.1's two corrections of the sample counter (commit a75eb18). The functional ECO level of release 1.1 is not built any more. Its patches, scripts and configuration stay in the tree and run at commit 04b9c30.

The mends
---------

.. list-table::
   :header-rows: 1

   * - Fault at the ports
     - Cause
     - Mend
   * - an ``ALIGN`` that meets the chip at ``REGION_START`` left a partial region open, measured later with no abandon counted
     - the close of an ``ALIGN`` cleared ``region_open`` in its own cycle only, and a chip still in the numbering stages opened it again
     - ``capture`` marks chips counted in the cycle of a close, or still being numbered then, and does not write them
   * - a front-end reset between a window's last chip and its SRAM write wrote the chip as zeros and measured the window
     - the interpolator and the FIFO read side were cleared asynchronously under logic outside that reset (``applied_timing``, the status word, the ``jd_smp`` port, capture's write)
     - a two-stage synchronizer (``u_sync_fe_reset``) behind the reset synchronizer; every core register that the reset concerns is cleared synchronously at one edge, and capture drops a write or window completion not yet issued there and counts the abandon
   * - ``ft_word`` one step short after a loop update in the cycle of the apply
     - ``tf_unit`` formed ``ft_word`` from ``applied_timing`` before that cycle's apply
     - ``ft_word`` is formed from ``applied_timing_next``
   * - a measurement that began just after the previous one completed never updated the loops
     - its begin opened ``tf_unit``'s clock gate, and the previous loop update closed it and set ``loop_finished`` again
     - ``tf_unit`` holds such a begin until the previous loop update
   * - a commit waited forever while no region could open, and every later write was refused
     - ``cfg`` applied a commit only at a measurement start or while alignment was lost
     - a commit also applies at once while the active ``REGION_START`` is at or above ``PERIOD`` and no measurement runs
   * - a commit that moved the region let the open region complete a window that neither set places
     - ``capture`` counted on from the region's opening whatever the active set
     - ``cfg`` pulses ``region_restart`` when an applied commit changes ``PERIOD`` or ``REGION_START``, and ``capture`` closes the open region

Each fault has a scenario of its own in the bench, joined to an existing run, that fails on the RTL of commit d68764c and passes on that of commit cf035f9. The table gives the first mismatch of each case and joined run on the old RTL. ``commit_period`` stops before its new scenarios, because the commits of ``period_range`` leave that region open.

.. list-table::
   :header-rows: 1

   * - Case or run
     - First mismatch on the RTL of commit d68764c
   * - ``rst_fe_window``, ``rst_fe``
     - ``jd_smp`` line 1279 (4632 in ``rst_fe``), the phase-1 word of chip 127 missing, because the asynchronous clear takes the interpolator in the cycle after ``chip_valid``. The chip is also written to the sample SRAMs as zeros.
   * - ``apply_meets_update``, ``phase``
     - ``loops`` line 5 (11), ``ft_word`` 0x0023 where 0x002a is expected
   * - ``window_after_complete``, ``code_rewrite``
     - ``pkt_out`` line 23 (1109), ``xo_word`` 0x0005 in the status, because the third window's measurement never updates the loops
   * - ``align_meets_chip``, ``align_meets_count``, ``align_commit``
     - ``pkt_out`` line 40 (138), ``abandon_count`` 1, because chip 10 opened a region that the ``ALIGN`` of -57 then abandons
   * - ``commit_moves_region``
     - ``jd_est`` line 1024, the stream of a measurement on chips 64 to 191
   * - ``commit_no_region``
     - ``pkt_out`` line 21, ``rejected_write_count`` 1, because the commit stays pending and refuses the write
   * - ``commit_period``
     - ``loops`` line 4, the update of the window at 65534 at 2,251 cycles where 2,219 are expected

The function run (``make function``) passes all twelve runs with 98.37% of lines and 97.53% of branches, and the mutant check catches 28 of 30 and 19 of 20 (verification notes, section Mutants).

Floorplan
---------

The scan netlist is 2,775,478 um2 at 32 lanes, so the floorplan script sizes a die of 2,928.36 x 2,091.68 um (6,125,192 um2, 46.03% starting utilization), 4.14 um narrower and 2.72 um lower than release 1.1's. The pins move with it. The integration notes, section Pins, give the positions of this run.

Stops and fixes
---------------

The build stopped three times, each on a fault that the mends brought out or that the centre distribution had carried since run r24. Each fix was made and the build resumed from the stage that it changed.

1. The closed level's SRAM input slew step stopped after its fourth round with ``u_est_mem.u_sram_est3.u_macro/web0`` at 131.2 ps, driven by an ``inv_8`` with a larger drive left. Every SRAM input had started over the 120 ps target (385.5 ps worst), and four rounds of one drive step each could not take a drive-1 cell to drive 16. The step now has six rounds (commit 4369649, ``flow/lib/pin_slew.tcl``). That pin ended at 149.5 ps behind an ``inv_16``, under the 200 ps limit.
2. The closed level's first sign-off run failed ``electrical`` on 1,402 ``SCE`` pins of clock gate copies, 50 antenna diodes and 7 drivers on the same nets, at up to 7.148 ns of slew at ss against 1.5 ns, with every other check up to ``power`` passing::

       fail slew/func/ss_100C_1v60: 1458 pins over; worst u_tf_unit.u_gate.u_cell_copy_1316/SCE 7.148 ns (at most 1.5)

   Each gate copy of the distribution takes its scan test enable from its gate's leaf of the ``scan_en`` tree, and ``repair_design`` at the clock tree stage ran under the function mode's case analysis, which holds ``scan_en`` at 0, so it left those nets alone. The stage now repairs nets with ``scan_en`` and ``test_mode`` free (``flow/lib/cts.tcl``), and the closed level was built again from the tree. The second sign-off run passed ``electrical`` (19 of 19).
3. The kit-update ECO stopped at its global-route check, as in run r24: its repair had reached +0.151 ns at ss, and the check read -0.017 ns on the ``pkt_out_valid`` to ``pkt_out_data`` paths. The check estimates every net whose pins the repair changed from placement, and the net that the repair rebuffered behind ``_059440_`` read 0.174 pF there against 0.121 pF in the repair session. The ECO's setup margin is now 0.35 ns, which a build of commit 6c33af2 beside this run took through the check at +0.394 ns, and this run's ECO at +0.339 ns. The ECO then stopped at its clock slew step on the ``clk1`` pins of estimate SRAMs 2 and 3 (155.1 and 152.7 ps at tt under the update's rules), whose unused second port is held by a tie cell, so the step leaves tie-held SRAM clock pins out. The step never resizes a tie cell, so the closed level's resizes are the same with that change, and the closed database was not built again for it.

Closed level
------------

Flow timing on the final database (``build/tds_sync/reports/final_*.txt``)::

    func  ss_100C_1v60 setup wns 0.260 tns 0.000 hold wns 0.254 tns 0.000
    func  ff_n40C_1v95 setup wns 4.007 tns 0.000 hold wns 0.051 tns 0.000
    shift ss_100C_1v60 setup wns 23.725 tns 0.000 hold wns 0.265 tns 0.000
    shift ff_n40C_1v95 setup wns 24.036 tns 0.000 hold wns 0.057 tns 0.000

``scripts/clock_skew.tcl`` on the final database::

    clk_core  ff_n40C_1v95    9154     0.937     0.837     0.879     0.989     1.014     0.177  est_rdata[101]$_DFF_P_/CLK
    clk_core  ss_100C_1v60    9154     2.522     2.233     2.343     2.691     2.759     0.525  u_tf_unit.slot_estimate[1][40]$_DFFE_PP_/CLK
    clk_fe mean arrival 0.833 ns before clk_core's at ss_100C_1v60; stated shift latency at the clk_fe pin 0.290 ns
    clk_fe mean arrival 0.299 ns before clk_core's at ff_n40C_1v95; stated shift latency at the clk_fe pin 0.290 ns

The final database holds 80,165 cells without fill, taps and decap cells, 79 of them ``dlygate4sd3_1`` hold cells (193 in run r24 and 837 in release 1.1's release build, run r20). The layout picture is ``runs/r25_final_small.png``.

The closed level's sign-off run (``signoff run signoff/tds_sync.toml -j 5``) passed every check but two: ``sdc``, open under its ``tool:`` row, and ``record``, whose figures had moved from release 1.1's (``synth_cells`` 59,428 against 62,412, ``cell_area_um2`` 735,669 against 771,111, ``timed_endpoints`` 58,676 against 54,390, ``excepted_endpoints`` 102 against 100). A second run with ``--record`` renewed ``runs/signoff.csv`` and ended SIGNOFF OPEN with 28 checks passed and only ``sdc`` open. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run r20)
     - Run r25
   * - ``func`` setup WNS at ss / tt / ff (ns)
     - +0.176 / +2.626 / +3.567
     - +0.259 / +3.319 / +4.006
   * - hold WNS at ss / ff, ``func`` and ``shift`` (ns)
     - +0.215 / +0.024
     - +0.255 / +0.052
   * - ``clk_core`` mean insertion and spread at ss (ns, ``clock_skew``)
     - 4.456 / 0.957
     - 2.522 / 0.525
   * - hold cells
     - 837
     - 79
   * - power on the workload, of it the clock group (mW, estimate)
     - 131.47, 22.28
     - 130.74, 21.86
   * - static IR drop, worst rail
     - 0.2435%
     - 0.2296% (4.13 mV)
   * - die
     - 2,932.50 x 2,094.40 um
     - 2,928.36 x 2,091.68 um
   * - synthesized cells, placed cells
     - 62,412, 85,391
     - 59,428, 80,157

The project's own checks on the closed database: ``make scan-shift`` (16 chains, reset of 9,454 flip-flops), ``make four-state``, ``make sram-derate``, ``make sram-slack`` (worst SRAM input 0.146 ns at ss), ``make reset-timing`` (removal +0.813 ns at ss and +0.247 ns at ff), ``make reset-pulse`` (1.082 ns needed at ``rst_core_n``, 3.0 ns stated) and the floorplan check pass. ``scripts/clock_skew.tcl`` misses both aims (pending row ``clock_skew``). ``make kit-margin`` fails on the code ring group, 0.304 ns under the update's capacitance against 0.6 ns (0.714 ns before the update), at lane 10's accumulate path with 11.06 ns of data and 0.098 ns of skew between its two leaf cells. Release 1.1 kept 1.290 ns there (run r13), and no earlier run held the centre distribution to this check. It stands in ``signoff/pending`` (``kit_margin``).

Kit-update ECO
--------------

``make kit-update eco`` on the closed database of this run, with the setup margin of 0.35 ns and the tie-held clock pins left out. Its global-route check and final timing::

    check: func ss_100C_1v60 setup: worst slack 0.331 ns at jd_smp_data[23], floor 0.000 ns
    check: func ff_n40C_1v95 hold: worst slack 0.052 ns at u_sync_fe_reset.stage1$_DFF_PN0_/RESET_B, floor 0.015 ns
    func  ss_100C_1v60 setup wns 0.331 tns 0.000 hold wns 0.252 tns 0.000
    func  ff_n40C_1v95 setup wns 3.931 tns 0.000 hold wns 0.052 tns 0.000
    shift ss_100C_1v60 setup wns 23.741 tns 0.000 hold wns 0.214 tns 0.000
    shift ff_n40C_1v95 setup wns 24.034 tns 0.000 hold wns 0.068 tns 0.000

``make eco-check``: no banned instance left, 6,104 cells replaced one for one, 62 added, 744 resized beyond that, 806 of 78,329 standard cells changed (1.03%, limit 8%), 3,061 cells of a new master moved (farthest 31.28 um, bound 40.8 um), 20,608 nets rerouted. ``make eco-frozen`` wrote those 3,061 cells into the level's ``[frozen]`` exceptions. ``make sram-slack`` (0.143 ns), ``make reset-timing`` (removal +0.892 ns at ss, +0.273 ns at ff) and ``make reset-pulse`` (1.046 ns needed) pass on the ECO database.

While the kit-update target wrote its exceptions, make also rebuilt the closed level's routed-database stage, whose stamp had taken in the two slew-step changes. The rebuilt stage gave the same input to the final stage, whose stamp was left unchanged, so the closed database that was signed off is the one that those scripts now build.

The kit-update level's sign-off run (``signoff run signoff/tds_sync_eco.toml -j 8 --record``, on the updated kit) ended SIGNOFF OPEN with 29 checks passed, ``frozen`` among them, and only ``sdc`` open under its ``tool:`` row: ``func`` setup +0.333 ns at ss, hold +0.053 ns at ff, static IR drop 0.2368%, power 132.71 mW with 22.66 mW in the clock group, DRC and LVS clean.

Not run or not checked
----------------------

This is a work build, not the release run: ``make signoff`` from a clean clone was not run, so the sign-off runs above ran by hand, and the hand-off views (``make views``) were not written. ``make kit-margin`` fails (``kit_margin``) and the clock aims are missed (``clock_skew``), both listed in ``signoff/pending``. The closed level was signed off on the database built before the two changes of the clock slew steps for tie-held pins; the rebuilt routed stage fed the final stage the same content, as its unchanged stamp shows. The loop latency when cell 2 is measured directly after cell 0 has no bench case (block specification, section Loop latency).
