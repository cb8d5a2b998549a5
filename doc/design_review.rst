Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and pin counts against the floorplan, timing budgets, clock and power plans, and the design's own hazards. Each row below is a fault that was shown with a failing case, with the fix that the specification now carries and the test or run that covers it. Rows DR-01 to DR-14 come from the first review, DR-15 to DR-20 from a second reading of the plan, and DR-21 onwards from layout runs that departed from it. Bench runs are named by their case (``+case=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - high
     - The rotation compares serving-cell taps of two measurements, but estimate SRAM 0 holds only one and is rewritten early in the next measurement.
     - The four strongest serving-cell taps are kept in registers, and the same positions are taken from the next readout.
     - run ``freq``, four or more measurements against the model
   * - DR-02
     - high
     - A profile update is a read and a write on port 0, while a full-rate readout delivers a result every cycle, so updates are lost. The serving search of profile 0 also met cell 1's drains.
     - The readout drains one result every two cycles. Profile 0 holds cells 0 and 2 and profile 1 cells 1 and 3, and the search yields to readout accesses.
     - run ``workload``: every cell's profile, path and noise floor in the status against the model
   * - DR-03
     - high
     - At 48 lanes the third shift group computes shifts 128 to 143, which repeat taps 0 to 15 and would be written and averaged twice.
     - Results for shifts of 128 or more are not written, and their lanes are clock-gated.
     - runs ``workload`` and ``code_rewrite``: estimates and profile at taps 0 to 15 against the model
   * - DR-04
     - high
     - The last pass of a measurement never drained, so cell 3's last results, profile and first path were never written.
     - A drain period follows the last pass, and the gates stay open until the last first path is found.
     - run ``code_rewrite``: estimate read-out of cell 3
   * - DR-05
     - medium
     - Estimate SRAMs 1 to 3 had no reader, so their content could not be seen or verified.
     - ``EST_READ`` reads any cell's 512 estimates, and the status reports every cell's path and power.
     - run ``workload``: read-out of every cell
   * - DR-06
     - high
     - With ``jd_est_ready`` low, the next measurement rewrote estimate SRAM 0 during the stream, mixing two measurements.
     - Replaced by DR-17: the stream is cut with an abort word at the next measurement start.
     - run ``backpressure``
   * - DR-07
     - high
     - A configuration write during a measurement took effect at once and mixed codes within a measurement. A period under 256 chips hung the capture.
     - Shadow set made active at the next measurement start, a changed cell restarts its profile, and a period under 256 chips is refused.
     - runs ``code_rewrite`` and ``packets``
   * - DR-08
     - high
     - The first average read unwritten profile words, an abandoned measurement doubled the rotation interval, and a silent cell made tap 0 its first path.
     - Valid bits for each cell's profile and for the previous taps, a relative and an absolute threshold for a path, and loops that hold with a status flag.
     - runs ``silent`` and ``rst_fe``; four-state and gate simulation from unknown and all-ones states
   * - DR-09
     - high
     - A core reset during bus traffic dropped symbols and broke the fixed two-cycle latency.
     - ``sym_pipe`` has no reset and passes symbols through a core reset.
     - every run checks the bus in every cycle; run ``rst_core``
   * - DR-10
     - high
     - After a core reset or a truncated packet the parser read a payload word as a header, which could write loop gains.
     - Headers carry a pattern, length and parity, a payload takes effect only at a matching last, and anything else is dropped to the next last and counted.
     - runs ``packets`` and ``rst_core``
   * - DR-11
     - high
     - ``dout0`` pins lie up to 530 um from the column's inner edge, and a wire to registers there loads them far beyond the pin's 27.6 fF.
     - Capture registers stand in the shared channel under each ``dout0`` pin.
     - sign-off electrical check; the floorplan check in CI
   * - DR-12
     - high
     - Four macros per column with separate channels and the bus channel took 2,036 of a 2,039 um core.
     - Macros in mirrored pairs share one 80 um data channel, so a column is about 1,996 um.
     - the floorplan check in CI; first placement
   * - DR-13
     - medium
     - The port 1 pins face the outer core edge, where no cell or route could reach them.
     - Each column stands 15 um in from the outer edge, with routing-only strips for the tie connections.
     - sign-off routing and LVS; four-state check that port 1 stays idle
   * - DR-14
     - medium
     - 129 bus pins at two-track spacing need 175 um, more than the 130 um bus channel.
     - Bus pins are confined to the channel's height one met3 track apart.
     - the floorplan check in CI (pin band)
   * - DR-15
     - high
     - The sample counter had no frame reference. A front-end reset of 500 chips left every later capture region 500 chips late and off the midamble, and a core reset restarted the counter at an arbitrary point, with no port to correct it.
     - ``ALIGN`` moves the sample counter by a signed offset, status reports it, and after either reset no region opens until ``ALIGN`` arrives.
     - runs ``align`` and ``rst_fe``
   * - DR-16
     - high
     - A timing correction changed the interpolator phase inside the received slot, about 36 chips after the midamble, so the rest of the slot was sampled at another phase than its channel estimate, and a wrap shifted the remaining symbols.
     - The new step is held pending and applied only after the chip counted at ``APPLY_CHIP``, in the guard period before the next slot.
     - run ``phase``
   * - DR-17
     - high
     - With DR-06's fix, a joint detector that stops taking estimates makes every later measurement skip, so both loops stop although the signal is good.
     - The measurement always runs. The word on the port stays until taken, then the abort word ``0x8000_8000`` with last ends the stream, and the cut is counted.
     - run ``backpressure``: loops update while ready is low
   * - DR-18
     - high
     - Shadow writes after a commit request became active at the next measurement start along with the committed set, so a half-written set could go live.
     - While a commit is pending, shadow writes are refused and counted, and the status shows the pending commit.
     - run ``packets``
   * - DR-19
     - high
     - With the search starting at tap 0, a serving path one chip early appears at tap 127 and is read as 127 chips late, or a later reflection is taken as the first path, driving the timing loop the wrong way.
     - The search starts ``EARLY_MARGIN`` taps before ``REF_TAP`` and wraps, and the path is given as a signed offset from ``REF_TAP``.
     - run ``early``
   * - DR-20
     - medium
     - The plan addressed the profile SRAMs by {cell[0], phase, tap}, but each SRAM holds cells that differ in cell[1] (0 and 2, 1 and 3), so two cells shared one address range.
     - The address is {cell[1], phase, tap} and cell[0] selects the SRAM.
     - run ``workload``: every cell's profile and path in the status
   * - DR-21
     - high
     - The plan's 80 um channels put each SRAM's top pin edge 0.8 um above a 6.9 um routing tile boundary, with the launch and capture registers in the rows beside it. The global router closes every track of a tile that a macro touches, so those registers sat in tiles with no vertical track, and global routing overflowed by 374, 297 of it in the two tile rows over those edges (run r05).
     - Each pin edge and inner column edge lies 0.3 um inside a tile boundary, no row is left in a tile that a macro touches, and the channels hold 16 whole tiles of rows. The floorplan check holds the alignment.
     - run r06: global route without overflow

Noted without a fault: the loop latency (about 2,300 cycles at 48 lanes) is far inside 12,000, the bus hops leave 6.3 ns, one cycle and 6.3 ns, and only 32, 43 and 64 lanes use every lane of the last shift group, so ``LANES`` chosen for size alone may add lanes that give no throughput.
