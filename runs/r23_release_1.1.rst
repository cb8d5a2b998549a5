r23: release run of 1.1, fourth attempt (commit 04b9c30)
=========================================================

Run r23 is the release run of 1.1 that follows run r20: ``make signoff THREADS=8 RECORD=1`` from a clean clone of commit 04b9c30, in its own folder under /var/cache with ``build/`` linked to an empty folder there. It started at 18:12 UTC on 2026-12-23 and ended after 6 h 12 min (peak resident memory of one step 14.4 GB, machine 47 GB), in one session, with other work at up to six threads beside it. The release commit differs from run r20's (39402ba) only in documents and in flow scripts whose changes take effect with ``CLOCK_DISTRIBUTION=centre`` alone, and the run rebuilt every level from the RTL.

Verdicts, from the run's log::

    SIGNOFF OPEN tds_sync (not signed off): 28 passed; open: sdc; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN tds_sync_eco (not signed off): 29 passed; open: sdc; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN tds_sync_feco (not signed off): 30 passed; open: sdc; not applicable: rebuilt, levels, record

At each level only the ``sdc`` items of the SRAM hold-check derate are open, under their ``tool:`` rows (signoff 1.6d, tried again by this run). The own checks of ``scripts/signoff.sh``, in the order run::

    power_sources, power_sources_list, eco, eco_frozen, frozen_list, feco, feco_frozen, frozen_list_feco: passed
    scan_shift, scan_shift_feco, four_state, four_state_feco: passed
    clock_skew, clock_skew_feco: FAILED (pending rows)
    sram_derate, sram_derate_feco, sram_slack, sram_slack_eco, sram_slack_feco: passed
    reset_timing, reset_pulse, reset_timing_eco, reset_pulse_eco, reset_timing_feco, reset_pulse_feco: passed
    floorplan, floorplan_feco, kit_margin, eco_check, feco_check: passed
    bench_misses: FAILED (pending row: period_lower, period_range, align_behind_commit, align_lower_commit)
    bench_misses_feco: passed
    signoff: open under signoff/pending: bench_misses clock_skew clock_skew_feco

``make reset-pulse`` now passes at all three levels against the 3.0 ns that the integration notes state (closed level: widest need 2.068 ns at ``rotation[15]$_DFFE_PN0P_/RESET_B`` for ``rst_core_n``, 0.878 ns for ``rst_fe_n``; the same as in run r20). The clock checks read ``clk_core`` at 4.456 ns of mean insertion and 0.957 ns of spread at ss on the closed level and 4.634 and 0.938 ns on the functional ECO level, against the aims of 2.5 and 0.3 ns, as listed.

``runs/signoff.csv``, which ``RECORD=1`` writes from the run, came out byte for byte as committed from run r20, so every sign-off figure of run r20 (``runs/r20_release_1.1.rst``, the README's targets table) is also this run's: the flow inputs that decide the databases are the same, and the run repeats at a fixed thread count. Both ``[frozen]`` lists came out as committed.

``signoff run signoff/tds_sync_feco.toml --release`` on this build (``--out build/release_feco``), after the run::

    FAIL  sdc          21 of 23 items passed, 1110 s
    SIGNOFF FAIL tds_sync_feco (not signed off): 31 passed; failed: sdc; not applicable: rebuilt, levels

The release bars fail on the two ``sdc`` items of the SRAM hold-check derate alone, the items of the ``tool:`` row, as in run r20; the other two levels were not run with ``--release``.
