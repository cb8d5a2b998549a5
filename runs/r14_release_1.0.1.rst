r14: release run of 1.0.1
=========================

Run r14 is the release run of 1.0.1: ``make signoff RECORD=1`` at ``THREADS=8`` from a clean clone of commit 0daed56, the head of main once the functional ECO level's limits had joined the locked limits. The clone stood in its own folder under /var/cache with ``build/`` linked to an empty folder there, and the locked limits beside it where ``signoff run`` compares them. The machine has 15 cores and 47 GB. The whole output was kept in a log, ``/usr/bin/time -v`` gave the peak memory of each sign-off run, and the memory in use on the machine was sampled every 30 s. The run started at 23:17 UTC and ended at 03:24 UTC after 4 h 6 min.

Verdicts
--------

::

    SIGNOFF OPEN tds_sync (not signed off): 28 passed; open: sdc; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN tds_sync_eco (not signed off): 29 passed; open: sdc; not applicable: rebuilt, levels, faults, record

At both levels the only item that is not met is ``sdc``, on the SRAM's hold-check derate, under its ``tool:`` rows in ``signoff/pending`` (the command reads any early factor under 1 as optimistic, where it is the pessimistic side for the SRAM's negative hold times; ``make sram-derate`` stands in and passes). The row was tried again with this version of the command (1.6d) before the run, on the closed level's work build, and the command gave the same two items. ``make signoff`` ended::

    signoff: open under signoff/pending: bench_misses clock_skew

with exit status 0, as in run r13.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
   * - tool check, synthesis (62,652 cells)
     - 92 s
     -
   * - floorplan, grid, placement, clock tree with ``shift`` hold
     - 14 min
     -
   * - global route, detailed route
     - 61 min
     -
   * - stage on the routed database (extraction, clock and SRAM slew, repair, routing)
     - 13 min
     -
   * - final, timing, GDS, layout picture
     - 7 min
     -
   * - kit update
     - 1 s
     -
   * - kit-update ECO (``make eco``, 8 threads)
     - 48 min
     -
   * - closed level's sign-off (``-j 7``, beside the ECO)
     - 59 min
     - 12.8 GB
   * - ``make eco-frozen``
     - 42 s
     -
   * - kit-update level's sign-off (``-j 8``, alone)
     - 60 min
     - 14.0 GB
   * - own checks
     - 29 min
     -

The closed flow took 1 h 54 min, against about two hours in run r13. Work of the same session ran beside it in other folders: the functional ECO's trial (run r15) at four threads, CI runs of later commits at two, and from 02:50 a sign-off run of that trial at six, so for about an hour up to twelve threads ran beside the run's own. The most memory in use on the machine was 39.9 GB, at 02:53, while the kit-update level's sign-off ran beside all three. ``make eco-frozen`` wrote the same 4,480 exceptions as the committed configuration.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result (run r14)
   * - ``make scan-shift``, closed netlist
     - PASS: 16 chains, 1,284 shift cycles; reset pulse: 2,858 flip-flops cleared, 40 set, 6,549 holding their loaded value
   * - ``make four-state``
     - PASS
   * - ``scripts/clock_skew.tcl``
     - MISS, under its pending row ``clock_skew``: ``clk_core`` mean insertion 4.471 ns and spread 0.885 ns at ss, against about 2.5 and 0.3 ns
   * - ``make sram-derate``
     - PASS (64 arcs and checks at two corners carry a derate of 10% or more)
   * - ``make sram-slack``, closed and kit-update
     - PASS: ``dout0`` +4.740 and +4.772 ns at ss (break-even derate 12.86), the input groups +7.75 ns or more; worst SRAM input 0.154 and 0.132 ns against 0.2 ns
   * - ``make reset-timing``, closed and kit-update
     - PASS: removal +0.366 and +0.525 ns at ss, +0.102 and +0.146 ns at ff; recovery +36.31 and +36.22 ns at ff
   * - ``scripts/check_floorplan.tcl`` on the final database
     - PASS
   * - ``make kit-margin``
     - PASS: sample 2.763, chip phase 1.855, code ring 1.290, symbol bus 3.283 ns at ss with the updated capacitance, against 0.6 ns
   * - ``make eco-check``
     - PASS: 0 banned instances, 967 of 83,877 standard cells changed (1.15%), 7,164 replaced one for one, 4,480 cells of a new master moved (at most 33.10 um), 22,904 nets rerouted
   * - ``make bench-misses``
     - FAIL, under its pending row ``bench_misses``: ``period_lower`` reads 0x384 (900) where 0x64 (100) is specified

The reset pulse width check (RR-14) and the three-level schedule are not in this commit's ``make signoff``, which predates them.

Against run r13
---------------

Every figure is that of run r13. ``runs/signoff.csv`` of this run equals the committed one line for line, and each item of both levels' reports gives the same text, apart from the output folders named in it, the count of locked files (three, with the functional ECO level's limits) and the seconds of RTL simulation (13.8 s against 15.1 s closed, 15.5 against 15.8 s kit-update). The DEF files of the final closed and kit-update databases are byte for byte those of run r13, so the layout picture and the IR maps of run r13 stand for this run. The flow is deterministic at a fixed thread count, and run r13 was a work build of commit bccb2fe, whose inputs to the build equal those of commit 0daed56. The time of both sign-off runs fell (59 and 60 minutes against 67 and 81), because the machine was less loaded.

Release runs
------------

``signoff run --release`` on the closed level's configuration ran after ``make signoff`` on the same build (``-j 8``, 67 minutes, largest process 12.3 GB). With the release bars no item may be open, so the ``tool:`` row's items count as failed::

    FAIL  sdc          21 of 23 items passed, 1036 s
            fail derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check: the derate helps, by 10% [open: tool: ...]
            fail derate/shift: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check: the derate helps, by 10% [open: tool: ...]
    SIGNOFF FAIL tds_sync (not signed off): 29 passed; failed: sdc; not applicable: frozen, rebuilt, levels, faults

Every other check passed, ``record`` among them, which compares the figures with ``runs/signoff.csv``. The kit-update level's ``--release`` run followed on the same build (``-j 12``, 68 minutes, largest process 14.9 GB), with the same result::

    FAIL  sdc          21 of 23 items passed
            fail derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check: the derate helps, by 10% [open: tool: ...]
            fail derate/shift: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check: the derate helps, by 10% [open: tool: ...]
    SIGNOFF FAIL tds_sync_eco (not signed off): 30 passed; failed: sdc; not applicable: rebuilt, levels, faults
