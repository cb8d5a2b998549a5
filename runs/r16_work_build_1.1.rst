r16: work build of the 1.1 candidate
=====================================

Run r16 is the work build of release 1.1 before its release run: ``make final THREADS=8`` and ``make eco THREADS=8`` from a clone of commit c835be0 in its own folder under /var/cache, with ``build/`` linked to an empty folder there, on a machine with 15 cores and 47 GB. The figures of the corrected RTL's simulation (``make function`` on commit af08e09) in the verification plan belong to the same run. The first attempt stopped at the closed level's layout picture, because the new machine lacked ``xvfb-run``; with Debian's ``xvfb`` installed, ``make final`` went on from that step, since every earlier stage was stamped by content.

What changed from runs r13 and r15
----------------------------------

- Synthesis writes out its coarse stage with ``memory -nomap -nowiden``, so register arrays keep word-by-word names (the ``current_estimate`` array of ``tf_unit`` among them). The released RTL now synthesizes to 62,412 cells (9,447 flip-flops) against run r13's 62,652, so the closed database, and the kit-update database made on it, differ from 1.0.1's. The released and corrected syntheses give the same 9,490 register names.
- Run r15 patched run r13's kit-update database; the functional ECO of this run patches run r16's, with the alignment fix as a second patch.
- The ECO route stage repairs antennas in up to three rounds and keeps diode names unique when the functional ECO's sweep has left gaps in their numbers (the repair crashed in ``setDiodeLoc`` in a trial on run r13's database, after detailed routing found 12 nets over the antenna rule).

Closed level
------------

The closed flow ran in 46 minutes (2,762 s of stages; global route 631 s, detailed route 982 s). Flow timing of the final database, from ``build/tds_sync/logs``::

    6_timing_func
    ss_100C_1v60 setup wns 0.180 tns 0.000 hold wns 0.214 tns 0.000
    ff_n40C_1v95 setup wns 3.572 tns 0.000 hold wns 0.025 tns 0.000
    6_timing_shift
    ss_100C_1v60 setup wns 23.716 tns 0.000 hold wns 0.214 tns 0.000
    ff_n40C_1v95 setup wns 24.042 tns 0.000 hold wns 0.025 tns 0.000

The rerun of the closed level's stage on the routed database after commit 1674f34 gave a DEF byte for byte that of the first attempt (md5 f70eb8f7f460fe52d81ef27a1c2d9be9), since no clock pin of the closed database was over its target.

The ``tool:`` row of the closed level was tried again with signoff 1.6d (``signoff run signoff/tds_sync.toml --only sdc``, own output folder, 4 jobs, 327 s): 21 of 23 items passed, and the two SRAM hold-check derate items failed as before, "the derate helps, by 10%", so the row stays and ``make sram-derate`` still stands in.

Kit-update level
----------------

The kit-update ECO's first attempt stopped in its clock-slew stage, on the closed database under the updated rules::

    pin slew: round 0, worst 135.3 ps at u_cfg.code_shadow[364]$_DFF_PN0_/CLK, 10 pins over 130 ps
    pin slew: clkbuf_2_2__f_u_cfg.g_code_shadow[11].u_code_gate.gclk (sky130_fd_sc_hd__clkbuf_16) has no larger drive
    pin slew: clkbuf_2_2__f_u_cfg.g_code_shadow[15].u_code_gate.gclk (sky130_fd_sc_hd__clkbuf_16) has no larger drive
    Error: pin_slew.tcl, 197 pin slew: 10 clock pins over 130 ps after round 0

The 130 ps target is the flow's own margin below the 150 ps limit at tt, for the new wires of resized drivers. These two drivers are the largest of their family and are not resized, so they keep their place and wiring. From commit 1674f34 the stage lists such a pin up to 140 ps and fails above it, as it already did for SRAM inputs; ``make final`` then reran the closed level's stage on the routed database, whose script had changed, and ``make eco`` started again.

The second attempt stopped at the recheck of the function mode after global routing::

    repair_timing:  0* ... -0.062 ... pkt_out_data[1]   ->   final ... 0.061 ... pkt_out_data[6]
    check: func ss_100C_1v60 setup: worst slack -0.004 ns at pkt_out_data[1]$_DFFE_PN0P_/D, floor 0.000 ns FAIL
    check: func ff_n40C_1v95 hold: worst slack 0.050 ns at u_corr_ctrl.u_ring.position[118]$_DFFE_PP_/D, floor 0.015 ns

The path runs from ``pkt_out_valid`` through 31 cells, six of them wire buffers, to ``pkt_out_data[1]``. Legalisation, the hold repair of both modes and global routing took 65 ps from what the setup repair had reached with its 0.05 ns margin, so commit 647323f gave the kit-update ECO's setup repair a 0.15 ns margin. The third attempt disproved the reason::

    repair_timing: final ... 0.172 ... pkt_out_data[8]   (5 resized, 3 buffers inserted)
    check: func ss_100C_1v60 setup: worst slack -0.171 ns at pkt_out_data[1]$_DFFE_PN0P_/D, floor 0.000 ns FAIL

The repair's own figure and the recheck's now differ by 343 ps, against 65 ps with two resized cells and no buffer. The recheck reads the closed database's extracted parasitics over the placement estimate of every net, so a net that the repair split with a buffer keeps the wire of the whole net (the STA-1651 warnings, "not connected to net", name such pins). Commit 32baa09 returned the margin to 0.05 ns, and commit fde46fe made the shift and recheck stages read the extraction only on nets whose pins are unchanged (``scripts/spef_keep.py``: 92 of 82,548 nets dropped, no STA-1651 warning left). With both, the recheck again gave -0.004 ns at ``pkt_out_data[1]`` against the repair's +0.061 ns, so those 65 ps go to legalisation, the hold repair (22 hold buffers) and global routing, and the 343 ps of the third attempt were the stale parasitics of the three nets that the repair had split. With the margin at 0.15 ns again (commit 861d157), the fifth attempt passed the recheck::

    repair_timing: final ... 0.172 ... pkt_out_data[8]   (5 resized, 3 buffers inserted)
    check: func ss_100C_1v60 setup: worst slack 0.166 ns at u_profile.noise_sum[28]$_DFFE_PN0P_/D, floor 0.000 ns
    check: func ss_100C_1v60 hold: worst slack 0.251 ns at u_cfg.period_shadow[8]$_DFF_PN1_/SCD, floor 0.015 ns
    check: func ff_n40C_1v95 setup: worst slack 3.625 ns at pkt_out_data[22]$_DFFE_PN0P_/D, floor 0.000 ns
    check: func ff_n40C_1v95 hold: worst slack 0.050 ns at u_corr_ctrl.u_ring.position[118]$_DFFE_PP_/D, floor 0.015 ns

Self-tests of the review fixes of release 1.0.1
-----------------------------------------------

Each self-test runs its check on a bad input and requires the failure. The failing lines that the checks printed, from the self-tests of commit af08e09 in the previous work build (its console log was lost with that machine, so only these lines were kept):

- reset pulse (RR-10): "the stated width is short of the derived one ... reset pulse: FAIL", and on a copy of the notes without the statement, "states the minimum reset pulse width 0 times, not once".
- clock-pin slew (RR-11): "254 clock pins over 100 ps after round 1", "3 SRAM inputs over 80 ps after round 4", "clock pin slew: worst 150.96 ps ... 7486 of 9463 pins over 50 ps", and on a missing parasitics file, "no file at ...missing.spef".
- ECO change check (RR-14): 15 bad inputs, each failing, among them a resized ``a31oi_1`` to ``a31oi_4`` and a ``dlygate4sd3_1`` replaced by ``buf_4``.

Kit-update ECO result
~~~~~~~~~~~~~~~~~~~~~

The fifth attempt ran to a GDS (``make eco`` of commit 861d157; route stage 644 s, detailed route 390 s), but its flow timing of the final database, with extraction under the updated rules, misses setup at ss in ``func``::

    6_timing_func
    ss_100C_1v60 setup wns -0.105 tns -0.145 hold wns 0.249 tns 0.000
    ff_n40C_1v95 setup wns 3.640 tns 0.000 hold wns 0.039 tns 0.000
    6_timing_shift
    ss_100C_1v60 setup wns 23.750 tns 0.000 hold wns 0.249 tns 0.000
    ff_n40C_1v95 setup wns 24.053 tns 0.000 hold wns 0.039 tns 0.000
    closed database under the updated rules, before the ECO (func)
    ss_100C_1v60 setup wns -0.177 tns -0.662 hold wns 0.251 tns 0.000

Two endpoints fail, both from ``pkt_out_valid``: ``pkt_out_data[22]`` (-0.10 ns) and ``pkt_out_data[0]`` (-0.04 ns). The recheck after global routing gave +0.166 ns, so about 0.27 ns lies between the placement estimate of the repaired nets and their extraction after detailed routing. ``make eco-check`` on this database fails on the same register moves::

    ECO CHECK FAIL: 0 banned instances, 996 of 83416 standard cells changed (1.19%, limit 8%), 6749 replaced one for one, 4224 moved (farthest 56.08 um with a new master, bound 40.8 um), 22102 nets rerouted, 5 cells of a new master moved more than 40.8 um

The five are ``u_sym_pipe.stage1_data`` registers that the repair took from ``sdfxtp_1`` to ``sdfxtp_2`` (41.36 to 56.08 um moved); why legalisation found no place nearer has not been examined. Further, the worst clock pin at tt is 135.41 ps (``u_cfg.code_shadow[364]``, 0 of 9,463 pins over 150 ps). At the closed level the clock-slew stage resized two drivers (worst 152.5 ps before, 125.4 ps after).

So the kit-update level of this work build is not yet fit for sign-off, its ``[frozen]`` list and the functional ECO were not made, and the release run has not started. The next step is a repair of the ``pkt_out_valid`` to ``pkt_out_data`` paths that holds after detailed routing (a scripted ECO on the routed database, timed with its own extraction), and a look at the register moves.

After the clock-slew stage's new rule, ``make clock-slew-selftest`` on the closed database of this run (commit 2677ef7) failed on all four bad inputs, as it must::

    Error: pin_slew.tcl, 211 pin slew: 206 clock pins over 100 ps after round 1 with a larger drive left, no clock driver, or over 100 ps
    Error: pin_slew.tcl, 233 pin slew: 3 SRAM inputs over 80 ps after round 4 with a larger drive left, or over 200 ps
    clock pin slew: worst 152.53 ps at u_corr_ctrl.u_array.lane[26].u_lane.accumulator_q[6]$_DFF_P_/CLK, 7460 of 9463 pins over 50 ps

The self-test sets the listed pins' bound to its 100 ps target, so pins behind ``clkbuf_16`` leaves at 119 ps fail there (``FAIL`` on each line); the run does not show a case between the 130 ps target and the 140 ps bound that passes with a listed pin, except the kit-update stage above.
