r15: trial of the functional ECO on the kit-update database
===========================================================

Run r15 tries the functional ECO of release 1.1 (plan, section Functional ECO) in a work build, before its release run. It starts from the kit-update database of run r13, whose DEF is byte for byte that of run r14, under the updated kit, at 4 threads. The first attempts ran the scripts of commit 21509a2 by hand, and the last ran ``make feco`` with those of commit e71b4d8, which hold the fixes below.

Patch
-----

The corrected ``capture`` synthesizes alone to 2,411 cells against 1,657, and the whole corrected RTL to 62,057 cells against 62,652, since ABC maps the rest of the block a little differently. Random simulation of the unit's two netlists finds 35 registers with a changed next state::

    feco patch: unit capture (u_capture): 1659 cells before, 2413 after, 232 registers, 35 with a changed next state
    feco patch: new cones: 1366 cells from build/tds_sync_feco/1_synth.v, 1366 nets, 69 leaves (69 registers)
    feco patch: released cones of the changed registers: 407 cells in build/tds_sync/1_synth.v

The 69 leaves are the registers of ``chip_count``, ``sum_q``, ``align_shift``, ``period``, ``started``, ``stage1_valid``, ``fe_reset_seen`` and ``chip_valid``. The cone of ``sum_q`` alone holds 1,302 cells, most of them the eight compares and the subtraction of the reduction.

Attempts
--------

#. The new cells started at the mean of their pins and were legalized (1,366 cells, at most 84.6 um). Incremental global routing ran for more than an hour in maze routing and was stopped. A global route of the same database in a session of its own showed why::

       met1            361127         13577            3.76%            12 /  2 / 1331
       met2            408873         14439            3.53%             1 / 12 / 2055
       Total          1583688         43003            2.72%            24 / 22 / 5142

   The router takes the routed nets' wires as blockages, and the means had piled the cells up where the old cones stood (half of them within 60 x 60 um), so the gcells there had 7 to 9 free tracks for 16 to 19 nets. The global placer now spreads the new cells with every other cell fixed (target density 0.65): the middle 90% spread over 140 x 130 um, and the same router gave no overflow. A plain global route then takes the nets without wires, in 79 s.
#. The detailed router stopped with ``DRT-1231`` (``u_cfg.code_shadow[329]/RESET_B`` without an access point), on a net that the patch did not change. The route stage of the ECOs now removes that net's wires and runs the router again. It did so once here, and routing ended with no violation.
#. ``make feco-check`` failed: ``187 repair changes touch no patched cone``. The repair had resized 178 cells, some of them 2 mm from the patch, on slew misses that the kit-update database's extraction shows at the 0.5 ns repair target. Repair may now change only the patch's cells, the cells on their nets and those nets, and every other cell and net is held (``hold_outside``). A first version held only cells, and the resizer stopped with ``RSZ-3006`` on a buffer before a held load.
#. The recorded attempt: 13 repair buffers, 3 resized cells, no unchanged cell moved.

Results
-------

``make feco-check``::

    cells of the kit-update database: 83985
    added by the patch: 1366 (the unit alone synthesizes to 2411 cells)
    added by repair: 13
    removed: 371, all swept by the patch
    resized: 3
    moved without a change: 0
    changed: 1753 cells, 2.09% of 83985
    nets: 300 routed again, 1379 new, 371 removed
    FECO CHECK PASS

``make feco-frozen`` lists 373 start cells, the 371 removed and 2 of the resized ones, which the legalizer moved. Its self-test (``make feco-check-selftest``) fails on an unchanged cell moved, a cell removed outside the cones, a repair buffer away from them and a missing patch cell.

The flow's timing with the update's extraction, against the kit-update database's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit-update database (run r14, sign-off)
     - Functional ECO (run r15, flow)
   * - ``func`` setup WNS at ss (ns)
     - +0.366
     - +0.363
   * - ``func`` hold WNS at ss / ff (ns)
     - +0.317 / +0.046
     - +0.316 / +0.044
   * - ``shift`` setup WNS at ss (ns)
     - +23.668
     - +23.669
   * - ``shift`` hold WNS at ss / ff (ns)
     - +0.317 / +0.046
     - +0.316 / +0.044
   * - worst clock-pin slew at tt (ps)
     - 121.13 (sign-off)
     - 129.84 at an SRAM clock pin, the flow's check of all 9,463 pins

The ``shift`` repair found nothing to mend (hold +0.045 ns and removal +0.146 ns at ff before it), and the ``func`` check after it passed its floors.

Sign-off
--------

The whole ``signoff run`` of ``signoff/tds_sync_feco.toml`` at 6 threads on this database, beside the release run r14, took 67 minutes (largest process 14.6 GB)::

    SIGNOFF FAIL tds_sync_feco (not signed off): 28 passed; failed: equiv, sdc, record; not applicable: rebuilt, levels, faults

* ``sdc`` failed on the SRAM hold-check derate, because the run started before the level's ``tool:`` rows were in ``signoff/pending``.
* ``record`` failed because ``runs/signoff.csv`` has no row for the new level yet. The release run of 1.1, with ``RECORD=1``, writes it.
* ``equiv`` failed on 128 of 9,384 registers, all ``u_tf_unit.current_estimate``. The fresh flat synthesis of the corrected RTL splits that 4 x 64-bit register array as two 128-bit words, so the same register bits carry other names (``current_estimate[1][0]`` is the released ``current_estimate[2][0]``), and the check pairs registers by name. ``rtl``, which compares the layout with the corrected RTL, passed. The reference of ``equiv`` is now the corrected RTL's synthesis as the patch composes it (``build/tds_sync_feco/1_synth_patched.v``: the released synthesis with the 364 cells of the old cones swept and the 1,366 new ones in), and ``signoff run --only equiv`` then passed, 6 of 6, in 65 s.

The other 28 passed: ``lock``, ``design``, ``size``, ``bench`` (16 of 16), ``structure``, ``coverage``, ``grid``, ``crossings``, ``placement``, ``antenna``, ``macros``, ``parasitics``, ``electrical``, ``corners``, ``frozen`` (with the list of ``make feco-frozen``, no exception left unmatched), ``slack`` (48 of 48), ``power``, ``gatesim`` (24 of 24: every run on both netlists, ``commit_period`` with ``period_lower`` among them), ``mutants``, ``exceptions``, ``constrained``, ``clocks`` (13 of 13), ``ir``, ``routing``, ``rtl``, ``lvs``, ``drc`` (with the density rules) and ``goals``. Sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS, ss / tt / ff (ns)
     - Hold WNS, ss / tt / ff (ns)
     - Removal, ss / ff (ns)
   * - ``func``
     - +0.365 / +2.685 / +3.615
     - +0.317 / +0.131 / +0.045
     - +0.316 / +0.099
   * - ``shift``
     - +23.668 / +23.938 / +24.016
     - +0.317 / +0.131 / +0.045
     - +0.523 / +0.151

TNS is 0 everywhere. The worst clock pin has 121.13 ps at tt, IR drop is 0.244% on VDD and 0.237% on VSS, and power 134.2 mW, all within 0.1% of the kit-update level. The own checks of the level, run by hand with the commands of ``scripts/signoff.sh``: scan shift through all 16 chains of its netlist and the reset pulse pass, the four-state run of the corrected RTL passes, ``make reset-pulse`` derives 1.106 ns against the stated 2.0 ns, reset timing gives removal +0.525 and +0.146 ns at ss and ff, ``make sram-slack`` and ``make sram-derate`` pass (worst SRAM input 0.132 ns), and the clock check misses the plan's aims as the other levels do (4.645 ns of insertion and 0.859 ns of spread at ss under the updated kit, listed as ``clock_skew_feco``). The floorplan check failed first on every scan chain: its chain tracer passed through buffers, inverters and delay gates, but not through the ``clkdlybuf4s`` cells that replace the delay gates under the update, so it fails on the kit-update database of run r13 (the same layout as run r14's) too, which no run had checked with it. With those cells added to the tracer it passes on the functional ECO's database.

The hand-off views of the level (``make views`` with ``VIEW_BUILD=build/tds_sync_feco`` and the update's kit, the recipe of ``make views-feco``, on this database) pass their checks: 502 signal and 2 supply pins, the SPEF capacitance falling from 880.1 pF at ss to 812.6 and 727.3 pF, and every one of the 282 clock-to-output arcs slower at ss than at tt and at tt than at ff (``sym_out_valid`` 7.259, 4.012 and 2.641 ns).

Not checked here: a whole sign-off run with the new ``equiv`` reference, the ``tool:`` rows and a recorded row, which belongs to the release run of 1.1.

.. image:: r15_feco_small.png

The layout picture of the functional ECO's final database shows the patch's cells in their own colour (dark blue), north of the middle of the core and west of the lane array, among the ``cfg`` and ``capture`` registers that they read.
