Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and pin counts against the floorplan, timing budgets, clock and power plans, and the design's own hazards. Each row below is a fault that was shown with a failing case, with the fix that the specification now carries and the test or run that covers it. Rows DR-01 to DR-14 come from that review, DR-15 to DR-20 are faults of the plan found before the RTL was written, TR-01 to TR-07 come from a review of the placed trial netlist of runs r03 and r04, DR-21 to DR-23 from layout runs that departed from the plan, RR-01 to RR-09 from a review of release 1.0 (runs r12 and r12e, and a ``make signoff`` of its commit 69e57db from a clean clone), RR-10 to RR-14 from a review of release 1.0.1 before its release run (run r13), RR-15 to RR-19 from a review of release 1.1 before its release run (run r15), RR-20 to RR-22 from the release runs of 1.1 (runs r20 and r23), and FX-01 and FX-02 are the functional changes that follow release 1.0.1. Bench runs are named by their case (``+case=NAME``), and each runs in the sign-off command's bench check on the RTL and in its gate-level runs on the synthesized and final netlists, which passed in runs r13 and r14. The state says whether the covering test or run meets its target in the last run that made it.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 28 21 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - DR-01
     - high
     - The rotation compares serving-cell taps of two measurements, but estimate SRAM 0 holds only one and is rewritten early in the next measurement.
     - The four strongest serving-cell taps are kept in registers, and the same positions are taken from the next readout.
     - bench cases ``freq`` and ``workload``: rotation and ``xo_word`` against the model over five measurements
     - met
   * - DR-02
     - high
     - A profile update is a read and a write on port 0, while a full-rate readout delivers a result every cycle, so updates are lost. The serving search of profile 0 also met cell 1's drains.
     - The readout drains one result every two cycles. Profile 0 holds cells 0 and 2 and profile 1 cells 1 and 3, and the search yields to readout accesses.
     - bench case ``workload``: every cell's profile, path and noise floor in the status against the model
     - met
   * - DR-03
     - high
     - At 48 lanes the third shift group computes shifts 128 to 143, which repeat taps 0 to 15 and would be written and averaged twice.
     - Results for shifts of 128 or more are not written, and their lanes are clock-gated.
     - bench cases ``workload`` and ``code_rewrite``: estimates and profile at taps 0 to 15 against the model
     - met
   * - DR-04
     - high
     - The last pass of a measurement never drained, so cell 3's last results, profile and first path were never written.
     - A drain period follows the last pass, and the gates stay open until the last first path is found.
     - bench case ``code_rewrite``: estimate read-out of cell 3
     - met
   * - DR-05
     - medium
     - Estimate SRAMs 1 to 3 had no reader, so their content could not be seen or verified.
     - ``EST_READ`` reads any cell's 512 estimates, and the status reports every cell's path and power.
     - bench case ``workload``: ``EST_READ`` of every cell
     - met
   * - DR-06
     - high
     - With ``jd_est_ready`` low, the next measurement rewrote estimate SRAM 0 during the stream, mixing two measurements.
     - Replaced by DR-17: the stream is cut with an abort word at the next measurement start.
     - bench case ``backpressure``
     - met
   * - DR-07
     - high
     - A configuration write during a measurement took effect at once and mixed codes within a measurement. A period under 256 chips hung the capture.
     - Shadow set made active at the next measurement start, a changed cell restarts its profile, and a period under 256 chips is refused.
     - bench cases ``code_rewrite`` (codes rewritten during a measurement) and ``packets`` (period under 256 refused)
     - met
   * - DR-08
     - high
     - The first average read unwritten profile words, an abandoned measurement doubled the rotation interval, and a silent cell made tap 0 its first path.
     - Valid bits for each cell's profile and for the previous taps, a relative and an absolute threshold for a path, and loops that hold with a status flag.
     - bench cases ``silent`` and ``rst_fe``; the four-state run and the gate-level runs from random and all-ones starts (run r12)
     - met
   * - DR-09
     - high
     - A core reset during bus traffic dropped symbols and broke the fixed two-cycle latency.
     - ``sym_pipe`` has no reset and passes symbols through a core reset.
     - every bench run checks the bus in every cycle; bench case ``rst_core``; the four-state run checks ``sym_out_valid``
     - met
   * - DR-10
     - high
     - After a core reset or a truncated packet the parser read a payload word as a header, which could write loop gains.
     - Headers carry a pattern, length and parity, a payload takes effect only at a matching last, and anything else is dropped to the next last and counted.
     - bench cases ``packets`` and ``rst_core``
     - met
   * - DR-11
     - high
     - ``dout0`` pins lie up to 530 um from the column's inner edge, and a wire to registers there loads them far beyond the pin's 27.6 fF.
     - Capture registers stand in the shared channel under each ``dout0`` pin.
     - sign-off electrical check and the floorplan check on the final database (run r12); the floorplan check in CI
     - met
   * - DR-12
     - high
     - Four macros per column with separate channels and the bus channel took 2,036 of a 2,039 um core.
     - Macros in mirrored pairs share one data channel, so a column is about 1,996 um with 80 um channels. DR-21 later widened the channels to 110.4 um, and a column is now about 2,066 um in a core of 2,080.80 um.
     - the floorplan check in CI; first placement in run r03
     - met
   * - DR-13
     - medium
     - The port 1 pins face the outer core edge, where no cell or route could reach them.
     - Each column stands 15 um in from the outer edge, with routing-only strips for the tie connections.
     - sign-off routing and LVS (run r12); the four-state run checks that port 1 stays idle
     - met
   * - DR-14
     - medium
     - 129 bus pins at two-track spacing need 175 um, more than the 130 um bus channel.
     - Bus pins are confined to the channel's height one met3 track apart.
     - the floorplan check in CI (pin band) and on the final database (run r12)
     - met
   * - DR-15
     - high
     - The sample counter had no frame reference. A front-end reset of 500 chips left every later capture region 500 chips late and off the midamble, and a core reset restarted the counter at an arbitrary point, with no port to correct it.
     - ``ALIGN`` moves the sample counter by a signed offset, status reports it, and after either reset no region opens until ``ALIGN`` arrives.
     - bench cases ``align`` and ``rst_fe``
     - met
   * - DR-16
     - high
     - A timing correction changed the interpolator phase inside the received slot, about 36 chips after the midamble, so the rest of the slot was sampled at another phase than its channel estimate, and a wrap shifted the remaining symbols.
     - The new step is held pending and applied only after the chip counted at ``APPLY_CHIP``, in the guard period before the next slot.
     - bench case ``phase``
     - met
   * - DR-17
     - high
     - With DR-06's fix, a joint detector that stops taking estimates makes every later measurement skip, so both loops stop although the signal is good.
     - The measurement always runs. The word on the port stays until taken, then the abort word ``0x8000_8000`` with last ends the stream, and the cut is counted.
     - bench case ``backpressure``: loops update while ready is low, one stream cut
     - met
   * - DR-18
     - high
     - Shadow writes after a commit request became active at the next measurement start along with the committed set, so a half-written set could go live.
     - While a commit is pending, shadow writes are refused and counted, and the status shows the pending commit.
     - bench case ``packets``: two writes refused behind a commit
     - met
   * - DR-19
     - high
     - With the search starting at tap 0, a serving path one chip early appears at tap 127 and is read as 127 chips late, or a later reflection is taken as the first path, driving the timing loop the wrong way.
     - The search starts ``EARLY_MARGIN`` taps before ``REF_TAP`` and wraps, and the path is given as a signed offset from ``REF_TAP``.
     - bench case ``early``
     - met
   * - DR-20
     - medium
     - The plan addressed the profile SRAMs by {cell[0], phase, tap}, but each SRAM holds cells that differ in cell[1] (0 and 2, 1 and 3), so two cells shared one address range.
     - The address is {cell[1], phase, tap} and cell[0] selects the SRAM.
     - bench case ``workload``: every cell's profile and path in the status
     - met
   * - DR-21
     - high
     - The plan's 80 um channels put each SRAM's top pin edge 0.8 um above a 6.9 um routing tile boundary, with the launch and capture registers in the rows beside it. The global router closes every track of a tile that a macro touches, so those registers sat in tiles with no vertical track, and global routing overflowed by 374, 297 of it in the two tile rows over those edges (run r05).
     - Each pin edge and inner column edge lies 0.3 um inside a tile boundary, no row is left in a tile that a macro touches, and the channels hold 16 whole tiles of rows. The floorplan check holds the alignment.
     - run r06: global route without overflow, and runs r07, r09 and r10 after it; the floorplan check holds the tile alignment
     - met
   * - DR-22
     - medium
     - The buffer given to each ``scan_out`` port after stitching skipped every ``buf_*`` load, so a functional ``buf_2`` load of the chain's last flip-flop stayed on the port's side. The worst ``func`` path of run r11 ran from ``u_cfg.u_parser.word_data[1]`` out to ``scan_out_4_buffer`` at the north edge and back into the parser.
     - Every cell pin of the port's net moves behind the port buffer, so the port's wire carries no functional path.
     - sign-off ``slack`` in ``func``, +0.438 ns at ss, with the worst path of the flow's own timing starting at ``pkt_out_ready``; scan shift of all 16 chains (run r12)
     - met
   * - DR-23
     - medium
     - The tree builder left some registers and the joined SRAM clock pins on branch nets driven by the upper levels of the tree, up to 656 um across, so 70 clock pins were over the 150 ps slew limit at tt (run r10). Leaf buffers for those sinks still left 31 pins over, behind one ``clkbuf_4`` of 19 sinks (run r11).
     - The sinks of every branch net are grouped within 50 um, at most 20 a group, under a leaf buffer sized by its sinks (``clkbuf_4`` up to 4, ``clkbuf_8`` up to 10, ``clkbuf_16`` above), and each SRAM clock pin gets a copy of its nearest leaf buffer.
     - sign-off ``clocks``: 1 of 9,447 pins over, at 151.15 ps (run r12), 153.08 ps after the ECO; none over in run r13 (worst 115.92 ps, 121.13 ps after the ECO) with the rule of RR-01
     - met
   * - TR-01
     - high
     - Each lower macro of a pair had about 64 scan flip-flops and their gates parked in a 12 um band beside its pin edge, with no rows behind it, and global route overflowed there (529 of 597 units).
     - The cause was the tile loss of DR-21. The interface registers are parked in the first whole tile beyond each pin edge, in 110.4 um channels of rows.
     - run r06 against run r05: overflow 374 to 0, and 0 in runs r07, r09 and r10
     - met
   * - TR-02
     - high
     - Global placement at a density of 0.5 packed a centre that averages 16% into clumps, where detailed routing stalled.
     - The target density is twice the measured cell density over the rows (0.281), with one site of padding on each side of every cell and routability-driven placement. The placer follows the data-flow order without region guides.
     - run r06: placed picture by unit and a detailed-route trial that converged to 0 violations; runs r09 and r12: routed with 0 violations
     - met
   * - TR-03
     - high
     - ``jd_est_ready`` and ``pkt_out_ready`` reached address and count registers through issue logic, and their slack moved by 1.2 ns between placements, while the ECO cannot move pins.
     - Each ready input reaches only its port's output register enable and the valid flag of a skid register.
     - bench cases ``backpressure``, ``packets`` and ``rst_core`` with random ready; run r07 (ready paths no longer among the worst); run r12: the worst ``func`` path, ``pkt_out_ready`` to ``pkt_out_data[31]``, at +0.44 ns at ss in the flow's own timing
     - met
   * - TR-04
     - medium
     - The bench asserted power-on reset twice, so a single reset was never simulated, and the symbol check used ``!=``, so an unknown passed.
     - One power-on reset, ``!==`` comparisons and failures on unknown valid outputs, and a four-state run of one reset.
     - ``make four-state`` and its self-test; every bench run
     - met
   * - TR-05
     - medium
     - ``scan_en`` was held by case analysis in both modes, so its buffer chain of up to 20 stages was never timed.
     - ``scan_en`` is timed as an input in ``shift``, with a balanced tree (5 to 9 buffers deep). Its paths into the 308 ``clk_fe`` scan flip-flops then missed the 12.207 ns crossing bound by 6.56 ns at ss (run r10), which no tree can meet. In ``shift`` both clock ports now carry one test clock, ``clk_test``, as the tester drives them, and the crossing bounds apply in ``func`` only. Three ``clkdlybuf4s50_2`` cells before the ``clk_fe`` root buffer bring its mean arrival to that of ``clk_core`` at ss, and the flow repairs ``shift`` hold in a session of its own (run r11).
     - sign-off ``slack`` in ``shift``: setup +23.633 ns at ss, hold +0.005 ns at ff; port skew of ``clk_test`` 0.553 ns of 1.5 at ss (run r12)
     - met
   * - TR-06
     - medium
     - The typical-only SRAM view was derated on delays but not on checks, and a 0.5 ns design slew limit was presented as loosening the view's 0.04 ns pin limit, which it cannot.
     - Checks are derated too, the SRAM pins are listed under ``[[timing.macro_pin]]`` with a reason, and SRAM figures are marked as estimates.
     - sign-off ``electrical`` (pass, run r12) and ``sdc``, which reads the 0.90 early check factor as optimistic (run r12); ``make sram-derate`` stands in and passes, with all 64 SRAM arcs and checks at ss and ff moved by at least 10% (run r12)
     - open
   * - TR-07
     - medium
     - The first clock tree had about 1 ns of register arrival spread at 4 ns of insertion from a north-edge root.
     - Five tree structures (run r06), a balance step with delay cells at early gated branches and port registers (run r09), smaller leaf clusters (run r10) and leaf buffers for the sinks left on branch nets (runs r11 and r12), measured by ``scripts/clock_skew.tcl``.
     - ``scripts/clock_skew.tcl``: 4.466 ns of mean insertion and 0.887 ns of spread at ss (run r12), against about 2.5 ns and 0.3 ns; ``func`` port registers within 0.402 ns of the mean at ss (run r12)
     - open

   * - RR-01
     - high
     - One clock pin, ``u_corr_ctrl.u_array.lane[25].u_lane.chain_in[18]``, had 151.15 ps at tt (run r12) and 153.08 ps after the ECO (run r12e), against 150 ps, behind a ``clkbuf_4`` leaf buffer of two sinks. The leaf-buffer step of the clock stage had grouped the tree builder's dummy load ``clkload883`` (a ``clkinv_16``, 35 to 40 fF of input) with one register and sized the buffer by its count of two. The buffer drove 42 to 48 fF from a 179 ps input slew at the far end of a branch net of 12 loads and 85 fF of wire (run r13, routed, tt).
     - The routed-database ECO stage of each level extracts tt and gives every clock driver whose sinks exceed 130 ps the next drive of its family, and the driver ahead of it while that one's input exceeds 130 ps too (``flow/lib/pin_slew.tcl``). In runs r13 and r14 this took that leaf buffer to ``clkbuf_8`` (estimated worst pin 120.8 ps), and at the ECO level no cell was over the target (129.6 ps under the updated rules). On the 1.1 closed database of run r16, ten pins behind two ``clkbuf_16`` leaves reached 135.3 ps under the updated rules; since 1.1 the stage lists a pin up to 140 ps whose driver has no larger drive and fails above that. The clock stage still counts dummy loads as sinks, which the tree rework of RR-08 replaces.
     - sign-off ``clocks``: worst clock pin 115.92 ps at tt at the closed level and 121.13 ps at the ECO level, against 150 ps (runs r13 and r14)
     - met
   * - RR-02
     - high
     - In ``test_mode`` the reset synchronizers pass each reset port to every asynchronous clear and set pin, and the integration notes let the tester drive the resets in capture, yet ``shift`` held both resets by case analysis and ``func`` holds ``test_mode`` at 0, so no recovery or removal check covered that path in any mode.
     - ``shift`` times the reset ports with the test port budget and without case analysis. The flow puts delay cells between each reset port and its input buffer until the worst path from the port has 0.15 ns of slack after the clock tree (none were needed in run r13, at +0.291 and +0.283 ns). The scan testbench drives the resets inside the tester's window and pulses them with ``scan_en`` low, and the integration notes, section Resets, give the same protocol.
     - sign-off ``slack`` in ``shift``: ``make reset-timing`` at the closed and ECO levels of run r13, removal +0.366 and +0.525 ns at ss and +0.102 and +0.146 ns at ff, recovery at least +30.3 ns; sign-off ``slack`` in ``shift`` at both levels; ``make scan-shift`` reset check on the clock-tree netlist of run r13 (9,447 flip-flops judged)
     - met
   * - RR-03
     - medium
     - Two mutant survivors were not equivalent. The ``skid_valid`` term of ``hand_last`` in ``jd_reader`` changes the abort-word outcome that the interface manual specifies, and the ``SCAN`` match of ``left_known`` in ``profile`` moves the loop update by one read.
     - Case ``backpressure`` holds ``jd_est_ready`` low until the last word of a stream waits behind a full skid register, starts a measurement and expects the abort word. Every run checks the cycle of each loop update against the model.
     - sign-off ``mutants``: 29 of 30 and 19 of 20 caught, both mutants among them (function run of commit 25bd830)
     - met
   * - RR-04
     - medium
     - Two differences between the RTL and the model had no case: a ``COMMIT`` that lowers ``PERIOD`` to half the sample counter or less, and a ``WRITE_CFG`` or ``WRITE_CODE`` right behind a ``COMMIT`` while alignment is lost.
     - The model accepted the writes behind a ``COMMIT``, which the interface manual refuses, and was corrected; case ``unaligned_commit`` now sends both. Case ``period_lower`` shows the RTL departing from the specification: after ``PERIOD`` falls from 6400 to 400 at count 1299 the status reads 900 where the count modulo ``PERIOD`` gives 100, and the capture region at 101 opens one period late. Its fix is FX-01.
     - bench case ``unaligned_commit`` (pass); bench run ``commit_period``, which holds ``period_lower`` and passes on ``rtl/`` (function run of run r25)
     - met
   * - RR-05
     - medium
     - The SRAM path figures gave no slack by pin group and no derate at which a group fails, and the SRAM address and mask pins were held only to the design's 1.5 ns slew limit, while the view's tables end at 0.04 ns.
     - ``make sram-slack`` reports the setup slack at ss of each SRAM pin group and the derate at which it reaches zero, and holds every SRAM input to 0.2 ns at ss. The timer takes no slew limit on a pin in an SDC (STA-0100 on a pin, an instance or a library cell), so the limit is set in the flow's run-time copy of the SRAM view, where repair meets it.
     - ``make sram-slack``: every timed group positive at ss in run r13 (``dout0`` +4.740 ns, break-even derate 12.86), worst SRAM input 0.154 ns at ss at the closed level and 0.132 ns at the ECO level, against 0.2 ns
     - met
   * - RR-06
     - medium
     - The ECO level's ``[frozen]`` exceptions were the 4,020 moved cells copied by name from the ECO's own change report, so the frozen check could not fail for them. The ECO check counted a replacement at any drive of the same function as one for one, which would hide a later upsizing. The plan did not say how the ban's wording was read, and the run record quoted rerouted nets from two sources (21,717 and 20,588 in run r12e).
     - ``scripts/eco_frozen.py`` lists the cells whose master changed between the two databases, and the ECO check holds those cells to a displacement bound. A replacement counts as one for one only at the replacement table's cell. The plan, section Kit update, states how the ban was read, and the run records quote moved cells, rerouted nets and the changed percentage from the change report alone.
     - ``make eco-check`` and its self-test, which fails on a replaced cell moved past the bound and on a replaced cell resized again: 967 of 83,877 standard cells changed (1.15%), 7,164 replaced one for one, 4,480 cells of a new master moved, at most 33.10 um, and 22,904 nets rerouted (run r13); the self-test fails on a replaced cell moved 41.40 um and counts four cells upsized past the table's cell as resized
     - met
   * - RR-07
     - low
     - The power figures said "79.1 mW of it the SRAMs at 8 mW each", which cannot both hold, and the README named a release tag that is not in the repository.
     - The SRAM share is given as the SRAM view's typical internal power on the workload, an estimate, and the README lists each release with its commit.
     - README, releases table; run r13 record
     - met
   * - RR-08
     - medium
     - The clock tree has 4.466 ns of mean insertion and 0.887 ns of spread at ss (run r12), against the plan's aims of about 2.5 ns and 0.3 ns, from a tree builder run below a root at the north edge with delay cells that pad the free registers to the gated branches.
     - Not in releases 1.0.1 and 1.1. Release 2.0 designs the distribution from the centre of the sinks, with the clock gates copied to the leaves and no delay cell (``flow/tds_sync/clock_centre.tcl``, the flow's default since commit eadad58); runs r19, r21 and r22 tried fourteen structures on the 1.1 placement, and run r24 built the closed level on structure N.
     - ``scripts/clock_skew.tcl``: 4.471 ns of mean insertion and 0.885 ns of spread at ss (run r13); structure N at detailed route, 2.537 ns and 0.496 ns (run r24). The extracted figures of runs r19 to r22 (1.911 to 1.970 ns and 0.318 to 0.483 ns) left the wires below the root out, because the distribution's nets had the names of their cells, and are not valid (run r24)
     - open
   * - RR-09
     - high
     - ``make signoff`` from a clean clone of commit 69e57db stopped at the final layout picture because ``xvfb-run`` was not installed and the README did not name it, and with both sign-off runs side by side the kernel killed the ECO level's for lack of memory (one process at 13.1 GB). The ``rtl`` check rests 28 of its 29,045 compare points (``u_profile.u_square_i.low_rows``) on 20,000 random cycles, which no document said.
     - ``make signoff`` checks every tool that it needs before it builds anything, and the README lists them. The closed level is signed off while the ECO is built, and the ECO level alone afterwards, with the peak memory of each run logged. The verification plan, section Results, states the random compare points.
     - ``make signoff RECORD=1`` of release 1.0.1 from a clean clone of commit 0daed56 (run r14, 8 threads on 15 cores and 47 GB): the tool check passed first, the closed level's run took 59 minutes at 7 threads beside the 48-minute ECO (12.8 GB in its largest process) and the ECO level's 60 minutes alone (14.0 GB), both levels ended SIGNOFF OPEN with only the ``tool:`` row open, and the whole run took 4 h 6 min
     - met
   * - RR-10
     - medium
     - The ECO check took the replacement table that the ECO writes and held each row to the same function but not to a drive, so a row from ``a31oi_1`` to ``a31oi_4`` would have counted every such upsizing as one for one. ``make signoff`` rewrote the ECO level's ``[frozen]`` exceptions before its run and only printed a line when they differed from the committed list, so a release commit could carry a list that was not the one signed off.
     - The ECO check holds each row to the replacement rule of the plan: a delay cell takes an allowed cell of its function at its drive or the next, and any other cell the lowest allowed drive above its own in its family. In ``make signoff`` a configuration that differs from the committed one after its exceptions are written fails its step (``frozen_list`` and ``frozen_list_feco``).
     - ``make eco-check-selftest``, which fails on a row from ``a31oi_1`` to ``a31oi_4`` and on one from ``dlygate4sd3_1`` to ``buf_4``; the table of run r13 passes the rule with the same counts; the ``frozen_list`` steps of the release run of 1.1
     - open
   * - RR-11
     - medium
     - ``flow/lib/pin_slew.tcl`` ended without error when pins stayed over its target after the last round, when a driver was no clock cell, or when a driver had no larger drive (a ``clkbuf_16`` in run r13). Nothing held the closed level to the 142 ps that leaves room for the update.
     - The clock stage fails while any clock pin is over its target after its last round. The SRAM stage fails while an input is over its target and its driver has a larger drive, and in any case over the view's 0.2 ns, and lists the inputs whose driver is the largest of its family (six in run r13, at most 126 ps before the resize was routed). The closed level's configuration sets ``clock_slew_ps = 142`` under ``[limits]``. Each ECO level extracts tt after its own routing and holds every register and SRAM clock pin to 150 ps before its final stage (``scripts/clock_pin_slew.tcl``).
     - ``make clock-slew-selftest`` (the clock stage at a 100 ps target, the SRAM stage at 80 ps, the tt check at 50 ps and without parasitics); closed-level ``clocks`` at 142 ps and the tt checks of both ECO levels in the release run of 1.1
     - open
   * - RR-12
     - medium
     - The stages on the routed database read only the ``func`` constraints, in which ``clk_fe`` and ``clk_core`` are asynchronous and the reset ports are false paths for hold, so hold under the one test clock of ``shift`` and removal were never repaired after the tree (``shift`` hold +0.007 ns at ff in run r13). The reset root rule stopped quietly at 16 cells or when slack stopped improving, with 0.18 ns of drift from the tree to sign-off against its 0.15 ns margin.
     - Every routed database (closed flow, kit-update ECO, functional ECO) is repaired in ``func``, then for hold in ``shift`` in a session of its own, then timed in ``func`` again, and the flow stops when ``shift`` hold is under 0.015 ns, removal under 0.05 ns, ``func`` setup negative or ``func`` hold under 0.015 ns at ss or ff. These sessions read the parasitics before the constraints, as sign-off does. The reset root rule stops with an error short of its margin, now 0.24 ns, the 0.181 ns drift of ``rst_fe_n`` in run r13 plus the 0.05 ns removal floor (integration notes, section Resets).
     - sign-off ``shift`` hold and removal at ff on every level in the release run of 1.1. On the routed database of run r13 the new sessions gave ``shift`` hold +0.027 ns at ff with ``func`` at +0.403 ns setup at ss and +0.022 ns hold at ff (trial, not signed off); the floors and the root rule were seen failing on a floor above the achieved slack and on a 10 ns margin
     - open
   * - RR-13
     - low
     - The integration notes' timing table was run r12's under a paragraph that names run r13. The RR-01 row named the renamed ``flow/lib/clock_slew.tcl`` and 129.4 ps, and the RR-09 row's state cell was garbled.
     - The table and both rows are corrected from the release run of 1.0.1, which names its figures.
     - integration notes, section Port budgets, and this table, read against the record of run r14
     - met
   * - RR-14
     - medium
     - The verification plan said that static timing covers the reset pulse width in ``shift``, but a reset port with only input delays carries no waveform, so no pulse width was checked, and the integration notes let the tester change a reset anywhere in a 10 ns window with no minimum width.
     - The integration notes, section Resets, state a minimum reset pulse width of 2.0 ns at the ports, from the clear and set pins' low-pulse width at ss (0.52 to 0.83 ns at their slew) and the tree's shortening of a pulse (up to 0.25 ns). ``make reset-pulse`` derives the width on each level's final database and fails when the stated one is short. The verification plan no longer claims the check for static timing.
     - ``make reset-pulse`` on every level: 1.051 and 1.011 ns at the closed and kit-update levels on the databases of run r13 against 2.0 ns; ``make reset-pulse-selftest`` fails on a stated 0.5 ns and on notes without the width
     - open
   * - FX-01
     - medium
     - Case ``period_lower`` (RR-04): after a ``COMMIT`` that lowers ``PERIOD`` from 6400 to 400 while alignment is lost, with the sample counter at 1299, the released RTL numbers the next chip 900 where the specification gives 100. Case ``period_range`` shows the same at the ends of the range (65535 lowered to 256 at count 65534, status 9434 where 218 is specified).
     - The corrected RTL (eco/period_lower.patch on ``capture``) reduces the sum of a chip by the largest ``PERIOD`` times a power of two that it holds, one step a cycle and at most eight, before the chip is numbered. Release 1.1 took the fix to the layout as a functional ECO on the kit-update database (level ``tds_sync_feco``), and since commit a75eb18 ``rtl/`` carries it, so both levels are built with it. Case ``align_behind_commit`` (an ``ALIGN`` directly behind a ``COMMIT`` that changes ``PERIOD``) departed on that corrected RTL too, and FX-02 corrects it.
     - bench run ``commit_period`` (passes with the other eleven runs in the function run of run r25); the gate-level runs of both levels in the sign-off runs of run r25
     - met
   * - FX-02
     - medium
     - Case ``align_behind_commit``: an ``ALIGN`` directly behind a ``COMMIT`` that applies at once and raises ``PERIOD`` from 6400 to 65535 is reduced modulo the old ``PERIOD``, so the status reads 6186 where 65321 is specified, on the released RTL and on the corrected RTL of FX-01. Case ``align_lower_commit`` shows the same for a lowering ``COMMIT`` (3408 where 1008 is specified). ``PERIOD`` changes at the end of the cycle in which the commit is applied, after the parser's range check and ``capture``'s reduction of the offset.
     - eco/align_period.patch gives ``cfg`` an output ``period_next``, the shadow ``PERIOD`` in the cycle before a commit is applied and in the cycle of the commit, which the range check and the reduction read. No register is added. ``rtl/`` carries the change since commit a75eb18.
     - bench run ``align_commit`` (``align``, ``align_behind_commit`` and ``align_lower_commit``), passing in the function run of run r25; the gate-level runs of both levels in the sign-off runs of run r25
     - met
   * - RR-15
     - high
     - The functional ECO level's ``equiv`` compared the layout with a netlist that the patch script wrote from the same register list and cones as the patch, so it showed only that the database edit matched the script. The script found changed registers with 12,800 random patterns, which miss a change that acts at one mid-range count about nine times in ten, compared only the unit's registers, and patched ``D`` alone while flagging other pins as changes.
     - ``equiv`` compares the layout with the corrected RTL's own synthesis. The synthesis script runs the memory passes without widening, so the released and corrected syntheses give every register the same name (both hold the same 9,490 names, where run r15 split ``current_estimate`` of ``tf_unit`` otherwise). The script proves the change with Yosys on netlists cut at their state cells, repeating the proof with each unproven pair unpaired until every pair left is proven, compares the units' outputs and SRAM inputs, and stops on any changed pin but ``D`` or a changed cell of a changed register.
     - the level's ``[[fault]]`` ``dropped_patch_driver`` (one patch driver disconnected must fail ``equiv``); ``make feco-patch-selftest`` (no change found in a netlist against itself, a changed cell accepted in a ``D`` cone and refused in an output's and an SRAM input's cone, a register's clear pin moved to another register's output refused, and a changed register given another drive refused; all six cases as they must in run r17); the whole sign-off of the level in the release run of 1.1
     - met (run r20: the functional ECO level passed ``equiv`` and ``faults`` in the release run of commit 39402ba)
   * - RR-16
     - high
     - The committed ``[frozen]`` exceptions of the kit-update level (run r13) and of the functional ECO level (run r15) came from databases that the release commit's stages no longer build, so the ``frozen_list`` steps of a clean ``make signoff`` would fail, and no run had built any level with those stages.
     - A work build of the release candidate through the closed flow, the kit-update ECO and the functional ECO, with both lists regenerated and committed before the release commit is cloned. Run r16 reached the kit-update ECO, which missed setup after extraction and its change check; run r17, after the ECO levels gained their repair on the routed database and the move bound in legalisation, built all three levels and regenerated both lists. Release 1.1 rebuilds the closed and kit-update levels with the 1.1 stages, so their databases differ from release 1.0.1's.
     - the ``frozen_list`` and ``frozen_list_feco`` steps of the release run of 1.1
     - met (run r20: ``frozen_list`` and ``frozen_list_feco`` passed)
   * - RR-17
     - medium
     - ``scripts/feco_frozen.py`` listed every removed or moved start cell, so the level's placement check could not fail. ``scripts/feco_check.py`` let resized cells move any distance, read the swept cells from a list that the flow writes, and counted no banned instance.
     - The list holds only cells of the swept cones and resized cells within the kit-update level's 40.8 um, and the script fails on any other change. The check works the sweep out again from the kit-update netlist and the patch's drive lines, holds the bound and counts banned masters in the final database.
     - ``make feco-check-selftest`` (11 bad inputs fail, a resized cell moved 100 um and a banned master among them) and ``make feco-frozen-selftest`` (4 cases), both on the databases of run r15
     - met
   * - RR-18
     - medium
     - The resume rule of ``make signoff`` keyed a level on the index, left out the lock, ``RECORD`` and the tool, kit and flow versions, and wrote into the command's default folder, which a hand run empties, so a later session could report an old verdict.
     - The key is made from file content and holds the lock, ``RECORD`` and the versions of the command, the tools, the kit and the flow. Each level signs off into ``build/signoff_run/NAME``, and its stamp holds the hash and verdict of ``report.json``, both checked before a level is skipped. The line of a skipped level names that hash.
     - ``make signoff-resume-selftest`` (16 cases with a stub command, failing on each of seven broken copies of the rule); the second session of the release run of 1.1
     - met (run r20: the run resumed in a second session in the same clone; no level had ended before the stop, so none was skipped, and the closed flow and the kit-update ECO resumed by their content stamps)
   * - RR-19
     - medium
     - Nothing ran ``align_behind_commit`` on the corrected RTL, the ``clock_skew_feco`` row said that the functional ECO keeps the closed tree, the verification plan still named two configurations, the README said that the kit-update level's sign-off of run r14 ran alone, and no record showed the RR-10, RR-11 and RR-14 self-tests failing.
     - FX-02 with its cases in the corrected RTL's runs, the three texts corrected, and the self-tests' failing output recorded in run r16.
     - ``make function`` on the corrected RTL; the record of run r16
     - met

   * - RR-20
     - high
     - ``make signoff`` stopped at its first command with "Permission denied" in the release run of commit 84539b8, after the closed flow: ``scripts/signoff.sh`` was committed with mode 100644 when it was rewritten for the resume rule, and its self-test sources it, so nothing had run it through ``make``.
     - The script has mode 100755, and ``make signoff`` runs it through ``bash`` (commit 6595d62).
     - the release run of 1.1 (run r20, from its second attempt on)
     - met
   * - RR-21
     - high
     - The closed level's IR check failed in the release run of commit 6595d62 ("power.sources: ['met5', 2935.38, 35.36] lies on no wire of VDD"): the configurations kept release 1.0.1's feed points, and 1.1's smaller netlist gave a die 3.7 um narrower and a grid of 76 straps a supply where it had 77. The points are written by a script only when it is run, that script left out the functional ECO level's configuration, and no step compared them with the grid.
     - The points written from the 1.1 grid into all three configurations by ``scripts/power_sources.tcl``, which now writes the functional ECO level's too; a CI step compares the committed points with what the script writes from the grid that CI builds, and ``make signoff`` writes and compares them before the first level (commit 39402ba).
     - CI step ``power_sources`` (fails on the configurations of commit 6595d62); the ``ir`` check of each level in the release run of 1.1
     - met (run r20: ``power_sources`` passed and every level passed ``ir``)
   * - RR-22
     - high
     - ``make reset-pulse`` failed at all three levels in the release run of commit 39402ba (run r20): the 1.1 reset tree needs a low pulse of 2.068, 2.048 and 2.173 ns at the ports, where the integration notes stated 2.0 ns from run r13's databases (1.051 ns). The tree of ``rst_core_n`` shortens a pulse by up to 1.30 ns in 1.1 against 0.25 ns in run r13; the likely cause is its longer path (delay cells at the reset ports for ``shift`` removal, repair on the routed database), not traced further. No run had made the check on a 1.1 database before.
     - The integration notes state 3.0 ns, with run r20's table (commit 9e450ed).
     - ``make reset-pulse`` on each level of the release run of 1.1, run r23 (commit 04b9c30): passes at all three levels against 3.0 ns (2.068, 2.048 and 2.173 ns needed)
     - met

Noted without a fault: the loop latency (about 2,300 cycles estimated at 48 lanes, 2,251 measured at 32 lanes in the ``workload`` case) is far inside 12,000, the bus hops leave 6.3 ns, one cycle and 6.3 ns, the static IR drop with feeds at the west and east strap ends is 0.237% against 2% (run r12, an estimate), and only 32, 43 and 64 lanes use every lane of the last shift group, so ``LANES`` chosen for size alone may add lanes that give no throughput.
