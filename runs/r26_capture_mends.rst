r26: the sample half of a new region and the abandon of a second window, in a new layout of both levels
=======================================================================================================

Run r26 is a work build of the RTL with two mends of ``capture``, on the centre clock distribution: ``make final THREADS=8`` and then ``make signoff THREADS=8 RECORD=1`` in the checkout of the head of main, with ``build/`` linked to the folder of run r25 under /var/cache, on the machine of run r25 (15 cores, 47 GB). The RTL changed, so every stage of both levels was built again from synthesis by its content stamp. No flow script changed.

The mends
---------

.. list-table::
   :header-rows: 1

   * - Fault at the ports
     - Cause
     - Mend
   * - a region opened while a measurement ran, then closed by an ``ALIGN`` or a front-end reset, left the next region to be written into the sample half that the measurement was reading, so its passes read overwritten samples
     - ``capture`` placed each new region in ``region_bit ^ open_now`` and set ``region_bit`` at every write at ``open_now``, so a region closed before its window completed still took a half, and a write at ``open_now`` that met a close toggled the bit although no region opened
     - a new region takes the half that the last measurement started does not read (``corr_ctrl``'s ``region``, now its ``read_region`` output), which it holds while that measurement runs
   * - a region closed by an ``ALIGN`` or a front-end reset before its second window completed counted no abandon
     - ``window_done`` stayed set from the region's first window although a commit of ``WINDOW_OFFSET`` alone had put a window ahead of the region's next address
     - the register is replaced by a compare of the region's next address with the window's last address, and only an ``ALIGN`` or a front-end reset counts the abandon. A commit that moves the region closes it only at a measurement's start, with no window ahead.

The model shared the second fault and was mended the same way (commit 7422d9f). Four scenarios joined existing runs, so the bench still has twelve runs. Each fails on the RTL of commit 3de1aeb and passes on that of commit 652edd1, both as its own case (``scripts/bench_case.sh``) and in its run:

.. list-table::
   :header-rows: 1

   * - Case, joined run
     - First mismatch on the RTL of commit 3de1aeb
   * - ``align_during_measurement``, ``align_commit``
     - ``loops`` line 2, ``xo_word`` 0xffc1 where 0xffbb is expected (line 18 in the run)
   * - ``rst_fe_during_measurement``, ``rst_fe``
     - ``jd_est`` line 1088, 0xfe9cffbf where 0xfe87fffa is expected, word 64 of the running measurement's stream (line 3650 in the run)
   * - ``align_second_window``, ``align_commit``
     - ``pkt_out`` line 2, ``abandon_count`` 0 where 1 is expected
   * - ``rst_fe_second_window``, ``rst_fe``
     - the same as ``align_second_window``

The two runs stop at their first new scenario on the old RTL, so only the cases show the second fault there. Two inputs of the first fault could not be driven as found. The scenario's first region opens at the second chip after the window, not the first, because the model keeps every packet three words from a window's completion. A front-end reset taken at the edge of a chip's sample SRAM write cannot be placed, because the locked testbench holds ``rst_fe_n`` low for whole front-end words and the model refuses a reset at a chip's write. ``rst_fe_during_measurement`` closes the first region with a reset of one word after its second chip instead, so the old toggle of the region bit by a dropped write has no case. Writing these cases also showed two inputs that the model accepts without representing them, now listed in the verification notes, section Cases.

The sign-off command's ``tool:`` row for the SRAM hold-check derate was tried again with version 1.6d on run r25's closed database (``signoff run signoff/tds_sync.toml --only sdc``): 21 of 23 items passed, and the two ``derate`` items still read the 0.90 early factor on the SRAM's negative hold times as helping, by 10%. The row stays.

Closed level
------------

Flow timing on the final database (``build/tds_sync/reports/final_*.txt``)::

    func  ss_100C_1v60 setup wns 0.138 tns 0.000 hold wns 0.304 tns 0.000
    func  ff_n40C_1v95 setup wns 3.864 tns 0.000 hold wns 0.042 tns 0.000
    shift ss_100C_1v60 setup wns 23.634 tns 0.000 hold wns 0.376 tns 0.000
    shift ff_n40C_1v95 setup wns 23.985 tns 0.000 hold wns 0.034 tns 0.000

The floorplan gave the die of run r25 (2,928.36 x 2,091.68 um), so the pins, the grid and the power source points are unchanged. Synthesis counted 59,137 cells (59,428 in run r25), and the final database holds 79 ``dlygate4sd3_1`` hold cells. The layout picture is ``runs/r26_final_small.png``.

The closed level's sign-off run (``signoff run signoff/tds_sync.toml -j 7 --record``, 31 minutes beside the ECO build, 12.2 GB at most) ended SIGNOFF OPEN with 28 checks passed and only ``sdc`` open under its ``tool:`` row:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r25
     - Run r26
   * - ``func`` setup WNS at ss / tt / ff (ns)
     - +0.259 / +3.319 / +4.006
     - +0.137 / +3.083 / +3.862
   * - hold WNS at ss / ff, ``func`` and ``shift`` (ns)
     - +0.255 / +0.052
     - +0.300 / +0.036
   * - worst clock-pin slew at tt (ps)
     - 128.17
     - 127.52
   * - power on the workload, of it the clock group (mW, estimate)
     - 130.74, 21.86
     - 130.87, 22.00
   * - static IR drop, worst rail
     - 0.2296% (4.13 mV)
     - 0.2237% (4.03 mV)
   * - synthesized cells, placed cells
     - 59,428, 80,157
     - 59,137, 80,003
   * - coverage, lines and branches
     - 98.37%, 97.53%
     - 98.37%, 97.53%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20

The mutant draw moved with the RTL. Its new survivor, ``tf_unit``'s ``cells_delay`` never reset, was set aside in run r25's draw and was not decided by the command's proof in this run. It is shown equivalent in the verification notes, section Mutants.

The project's own checks on the closed database pass but one: ``make scan-shift`` (16 chains, 2,864 flip-flops cleared, 40 set, 6,549 holding), ``make four-state``, ``make sram-derate``, ``make sram-slack`` (worst SRAM input 0.138 ns at ss), ``make reset-timing`` (removal +1.046 ns at ss and +0.344 ns at ff), ``make reset-pulse`` and the floorplan check. ``scripts/clock_skew.tcl`` misses both aims, 2.504 ns of mean insertion and 0.621 ns of spread at ss (0.525 ns in run r25), and stays in ``signoff/pending``. ``make kit-margin`` now passes, with the code ring at 1.035 ns under the update's capacitance (0.304 ns in run r25, when it was pending), so its pending row is removed. Its worst ring path runs from lane 14's ``code_bit`` to lane 13's ``chain_in[30]``; why the same distribution left run r25's lane 10 path 0.7 ns worse was not examined.

``make reset-pulse`` needs 1.845 ns at ``rst_core_n`` (1.082 ns in run r25), still inside the 3.0 ns that the integration notes state. In ``shift`` the reset tree now reaches the clear pins 2.9 to 8.4 ns after the port on a falling edge and 2.1 to 7.6 ns on a rising one, and shortens a pulse by up to 0.931 ns (0.159 ns in run r25), at ``u_corr_ctrl.u_bcast.group[2].copy_enable``. The cells that the removal and hold repairs put on the reset nets were not traced.

Kit-update ECO
--------------

``make eco`` (34 minutes beside the closed level's sign-off) on the closed database. Its global-route check and final timing::

    check: func ss_100C_1v60 setup: worst slack 0.334 ns at u_corr_ctrl.u_array.lane[16].u_lane.chain_in[30]$_DFF_P_/D, floor 0.000 ns
    check: func ss_100C_1v60 hold: worst slack 0.316 ns at fe_word[10]$_DFF_P_/D, floor 0.015 ns
    func  ss_100C_1v60 setup wns 0.214 tns 0.000 hold wns 0.316 tns 0.000
    func  ff_n40C_1v95 setup wns 3.878 tns 0.000 hold wns 0.058 tns 0.000
    shift ss_100C_1v60 setup wns 23.634 tns 0.000 hold wns 0.397 tns 0.000
    shift ff_n40C_1v95 setup wns 23.980 tns 0.000 hold wns 0.058 tns 0.000

Without the ECO, the closed database under the update misses ``func`` setup by 0.121 ns at ss (TNS -0.189 ns), where run r25's kept +0.094 ns. ``make eco-check``: no banned instance left, 6,289 cells replaced one for one, 96 added, 857 resized beyond that, 953 of 78,215 standard cells changed (1.22%, limit 8%), 3,312 cells of a new master moved (farthest 19.04 um, bound 40.8 um), 21,460 nets rerouted. ``make eco-frozen`` wrote those 3,312 cells into the level's ``[frozen]`` exceptions. ``make sram-slack`` (0.143 ns), ``make reset-timing`` (removal +1.088 ns at ss, +0.357 ns at ff) and ``make reset-pulse`` (1.817 ns needed) pass on the ECO database.

The kit-update level's sign-off run (``signoff run signoff/tds_sync_eco.toml -j 8 --record``, 34 minutes) ended SIGNOFF OPEN with 29 checks passed, ``frozen`` among them, and only ``sdc`` open under its ``tool:`` row: ``func`` setup +0.213 ns at ss, hold +0.058 ns at ff, static IR drop 0.2308%, power 132.88 mW with 22.80 mW in the clock group, DRC and LVS clean.

The first ``make signoff`` ended with one failed step, ``frozen_list``, because the exceptions that it wrote from the new ECO database differed from the committed ones of run r25, as they must after a new layout. Both levels had been signed off with the new list. The list, the renewed ``runs/signoff.csv`` and the pending rows were committed (commit 668ded6), and ``make signoff RECORD=1`` was run again on that commit. A change of ``signoff/pending`` changes both levels' inputs, so both sign-off runs were repeated (32 and 31 minutes, 12.1 and 14.4 GB at most). They gave the same verdicts and figures, ``runs/signoff.csv`` did not change, ``frozen_list`` passed, and the run ended with every step passed but ``clock_skew``, open under ``signoff/pending``.

Not run or not checked
----------------------

This is a work build in the working checkout, not the release run from a clean clone, and the hand-off views (``make views``) were not written. The clock aims are missed (``clock_skew``). The loop latency when cell 2 is measured directly after cell 0 has no bench case (block specification, section Loop latency), and no case takes a front-end reset at the exact edge of a chip's sample SRAM write while a region opens.
