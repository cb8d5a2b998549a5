tds_sync block specification
============================

``tds_sync`` estimates the channels of the serving cell and three neighbour cells from the TD-SCDMA midamble, tracks the first significant path and the frequency error of the serving cell, and closes the handset's timing and crystal loops. Received samples arrive from the front end on their own clock, are interpolated to an eighth of a chip, and are captured around the midamble of the measured slot. A correlator array then computes 128 cyclic taps for each cell, antenna and sample phase. A profile unit averages tap power over measurements, and a timing and frequency unit turns the serving cell's first path and rotation into the frame timer word ``ft_word`` and the crystal word ``xo_word``. The joint detector reads the serving-cell estimates as a stream, and its symbol bus crosses the block through two register stages.

The block is one flat level on sky130hd (``sky130_fd_sc_hd``) with eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. The core clock is 81.92 MHz, 64 times the chip rate of 1.28 Mchip/s. Ports, packets, registers and status are specified in the interface manual.

Function
--------

All arithmetic below is exact integer arithmetic. ``>>>`` is an arithmetic right shift, which rounds towards minus infinity. ``sat_n(v)`` limits v to the signed n-bit range. ``mod`` returns a value between 0 and the modulus minus 1.

Front end
~~~~~~~~~

Each front-end word holds one sample of each antenna, at four samples per chip. For antenna a, sample n is x_a[n] = I + jQ with I = ``fe_data[16a+7:16a]`` and Q = ``fe_data[16a+15:16a+8]``, both signed 8-bit. Word n is the n-th word taken since the interpolator was last cleared (by either reset).

Interpolator
~~~~~~~~~~~~

Positions are counted in eighths of a chip from input sample 0, so that input sample n lies at position 2n. The interpolator emits chips k = 0, 1, 2 and so on. Chip k has its phase 0 sample at position q_k and its phase 1 sample at q_k + 4, where

* q_0 = 8
* q_(k+1) = q_k + 8 + d_k, where d_k is the timing step applied after chip k (normally 0, see Timing loop).

The sample of antenna a at position q, with m = floor(q / 2), is

* x_a[m] for even q
* h(x_a[m-1], x_a[m], x_a[m+1], x_a[m+2]) for odd q, where h(w, x, y, z) = sat_8((-w + 9x + 9y - z + 8) >>> 4), applied to I and Q separately.

Chip k is emitted once input sample floor(q_k / 2) + 4 has been taken, for both phases together. It is emitted at most 32 ``clk_core`` cycles after the ``clk_fe`` edge that takes that word. Each chip gives two words on the joint-detector sample port, phase 0 and then phase 1, in the field order of ``fe_data``.

Sample counter and capture
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sample counter ``chip_count`` gives each emitted chip a number from 0 to ``PERIOD`` - 1. The first chip after a reset is numbered 0, and each later chip is numbered one more than the previous, modulo ``PERIOD``. An ``ALIGN`` offset o is added once. The first chip counted after it is numbered ((c + 1) mod ``PERIOD`` + o) mod ``PERIOD``, where c is the number of the chip before it, or o mod ``PERIOD`` if it is the first chip after a reset. Two ``ALIGN`` packets before the next chip add up. The status reads 0 before the first chip.

After a ``COMMIT`` that lowers ``PERIOD``, the sum of the previous number, the pending offset and one can reach twice ``PERIOD`` or more. ``capture`` then holds the chip in its first stage and subtracts, one step a cycle, the largest ``PERIOD`` times 2, 4, ..., 256 that the sum holds, until one subtraction brings it into range. ``PERIOD`` is at least 256 and the sum is below 2^17, so that takes at most eight steps, and the chip is numbered at most eight cycles late, far inside the 64 cycles between chips. An ``ALIGN`` that meets a commit being applied is checked and reduced with the new ``PERIOD``, which ``cfg`` gives as ``period_next`` in the cycle before the commit is applied and in the cycle of the commit.

The region address of a chip is r = (``chip_count`` - ``REGION_START``) mod ``PERIOD``. A capture region opens at a chip with r = 0, and its chips up to r = 255 are written to both sample SRAMs at address {region, r[7:0]}. A region takes the half that the last measurement started does not read, so regions alternate from one measurement to the next, and a region opened while a measurement runs never overwrites that measurement's window, however many regions open and close meanwhile. No region opens while alignment is lost, and an ``ALIGN``, a front-end reset or a commit that changes ``PERIOD`` or ``REGION_START`` closes an open region, so there is never a partial region. An ``ALIGN`` or a front-end reset that closes a region while a window lies ahead of its next address abandons that window's measurement. That window is the region's first, or a second one that a commit of ``WINDOW_OFFSET`` alone placed after the next address. A chip that is counted in the cycle of a close, or is still being numbered then, keeps its number but is not written, so it cannot open the region again. At a front-end reset, a chip whose write was not yet issued is dropped, and with it the window that it would have completed.

The correlation window is region addresses ``WINDOW_OFFSET`` to ``WINDOW_OFFSET`` + 127. The window is complete when the chip at address ``WINDOW_OFFSET`` + 127 is written. A measurement starts then, on that region, and the rest of the region is still written while it runs. The window of antenna a and phase p is x_(a,p)[i], i = 0 to 127, the samples at region addresses ``WINDOW_OFFSET`` + i.

Correlator
~~~~~~~~~~

Cell c's basic midamble is b_c[i] = +1 for code bit 0 and -1 for code bit 1, and its complex midamble is m_c[i] = j^i b_c[i]. For each enabled cell, antenna a, phase p and shift s from 0 to 127 the correlator computes

  h_(c,a,p)[s] = sum over i = 0 to 127 of x_(a,p)[(s + i) mod 128] * conj(m_c[i]).

conj(m_c[i]) is +1, -j, -1 or +j times b_c[i] for i mod 4 = 0, 1, 2, 3, so each product is a sign change and a swap of I and Q. The sums are exact in 16 bits, because each term lies between -128 and 128. The estimate is stored as {Q, I} at address {a, p, s} of estimate SRAM c.

Profile
~~~~~~~

At each measurement and for each enabled cell, the tap power at phase p and shift s is

  P = I0^2 + Q0^2 + I1^2 + Q1^2

with the estimates of antennas 0 and 1. P is at most 2^30. The profile word A at that position becomes

* P, if the cell's profile is not valid (after a reset, a change of the cell at a commit, or on its first measurement)
* A + ((P - A) >>> ``AVG_SHIFT``), otherwise.

The cell's profile is valid once all 256 positions have been written. Cells 0 and 2 are kept in profile SRAM 0 and cells 1 and 3 in profile SRAM 1, at address {c[1], p, s}.

Noise floor and first path
~~~~~~~~~~~~~~~~~~~~~~~~~~

Positions are numbered in half chips, g = 2s + p, from 0 to 255, and A[g] below is the profile word just written. The noise floor is N = (sum of the 256 values A[g]) >> 8. A position passes when

  16 A[g] >= N * ``REL_THRESH``  and  A[g] >= ``ABS_MIN``.

The search starts at g_0 = 2 (``REF_TAP`` - ``EARLY_MARGIN``) mod 256 and visits g_0 + n mod 256 for n = 0 to 255. The first position that passes is g. Then, up to three times, g advances by one (mod 256) while A[g + 1] > A[g]. With L = A[g - 1], C = A[g] and R = A[g + 1], all mod 256, the correction e is +1 if 4 (R - L) > C, -1 if 4 (R - L) < -C, and 0 otherwise.

The path lies at v = (4g + e) mod 1024 in eighths of a chip. Its offset from the reference tap is

  f = ((v - 8 (``REF_TAP`` - ``EARLY_MARGIN``)) mod 1024) - 8 ``EARLY_MARGIN``

which lies between -8 ``EARLY_MARGIN`` and 1023 - 8 ``EARLY_MARGIN``. So a path up to ``EARLY_MARGIN`` taps early is read as early, not as very late. The path's power is C. Without a passing position the cell has no valid path.

Strongest taps and rotation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

During each measurement of the serving cell (cell 0), the four positions with the largest P are kept, with both antennas' estimates. The list starts each measurement with four entries of power 0 at phase 0, tap 0, with zero estimates. Positions are compared in readout order: phase 0 taps 0 to 127, then phase 1 taps 0 to 127. A position enters the list only with a P strictly larger than that of the fourth entry, and it is placed after every entry of equal or larger P, so the earlier of two equal positions stays ahead.

When the previous measurement's list is valid, the rotation sum over its four positions k and both antennas is

  z = sum of h_new * conj(h_old)

where h_old is the kept estimate and h_new the estimate of this measurement at the same position and antenna. The real and imaginary parts are exact in 36 bits.

The angle of z is found by this vectoring CORDIC, in units of 2^-16 of a turn:

1. s is the least value from 0 up for which X = Re(z) >>> s and Y = Im(z) >>> s both lie in [-2^17, 2^17).
2. If X < 0, X and Y are negated and the angle starts at 32768, else at 0.
3. For i = 0 to 13: if Y >= 0, then X, Y = X + (Y >>> i), Y - (X >>> i) and the angle adds T[i], otherwise X, Y = X - (Y >>> i), Y + (X >>> i) and the angle subtracts T[i]. X and Y are 20-bit signed.
4. The rotation is the angle modulo 2^16, read as a signed 16-bit value.

T = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1 (round(2^16 atan(2^-i) / 2 pi)).

The rotation is valid when the previous list was valid, the serving cell has a valid first path in this measurement and z is not 0. After the serving cell's search the new list replaces the old one, and it is valid only if the serving cell has a valid path, so that the crystal loop never follows noise. The list is cleared by a core reset, a front-end reset, a change of cell 0 at a commit, an abandoned or overrun measurement, and a measurement in which cell 0 is disabled.

Timing loop
~~~~~~~~~~~

With a valid serving path at offset f, the timing step is u = max(-7, min(7, (f * ``TIMING_GAIN``) >>> 4)) eighths of a chip. u becomes the pending step, replacing any step still pending, and ``ft_word`` = ``applied_timing`` + u (16 bits, wrapping), where ``applied_timing`` includes a step that is applied in the cycle in which the update is formed.

A pending step is applied after the chip whose ``chip_count`` equals ``APPLY_CHIP``, as d_k of the interpolator. ``applied_timing`` then adds the step, and nothing is pending. The phase of the received slot therefore changes only in the guard period that ``APPLY_CHIP`` marks, not inside the slot, and a step that wraps the phase drops or repeats a chip there. The host sets ``APPLY_CHIP`` to the guard period after the measured slot.

The step is limited to just under one chip, because the interpolator holds only a few samples of history. A larger initial timing error is removed by ``ALIGN`` in whole chips.

Crystal loop
~~~~~~~~~~~~

With a valid rotation r:

* integral = sat_16(integral + ((r * ``XO_KI``) >>> 8))
* ``xo_word`` = sat_16(integral + ((r * ``XO_KP``) >>> 6))

The integral is 0 after a core reset.

Loop outputs
~~~~~~~~~~~~

Both loops are evaluated once a measurement's serving-cell first path and rotation are known. In that cycle ``ft_valid`` pulses if the path is valid and ``xo_valid`` pulses if the rotation is valid. A loop without valid input holds its word and gives no pulse, and the status flags say which input was missing.

Measurement sequence
~~~~~~~~~~~~~~~~~~~~

A measurement starts when its window is complete. At that moment a pending commit is applied, and a joint-detector stream still in progress is cut. The enabled cells are then correlated in order 0 to 3. The measurement completes when the last enabled cell's first path is found, and ``measurement_count`` then increments. A measurement with no enabled cell completes at once.

When cell 0 is the last enabled cell, the measurement completes before its loop pulse. ``busy`` falls in the cycle after the path is found, and the loops pulse 6 cycles later, or 6 cycles after the CORDIC ends when the rotation comes last, which is at most about 26 cycles after ``busy`` falls. A window that completes in that gap starts the next measurement, and ``tf_unit`` holds that measurement's start until the previous loop pulse, so both measurements update the loops and the later one with the latency of a lone measurement.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``tds_sync``
     - top level, wiring only
   * - ``fe_rx``
     - input register of ``fe_valid`` and ``fe_data`` on ``clk_fe``
   * - ``sample_fifo``
     - asynchronous FIFO of 8 words of 32 bits in flip-flops, Gray pointers through two-stage synchronizers
   * - ``interp``
     - interpolator, joint-detector sample port, pending and applied timing step
   * - ``capture``
     - sample counter, capture region, sample SRAM writes, window-complete event
   * - ``corr_ctrl``
     - measurement and pass sequencing, sample SRAM reads, broadcast root, code ring loading, readout to the estimate SRAMs
   * - ``corr_bcast``
     - registered broadcast tree with one kept copy register for each group of eight lanes
   * - ``corr_ring``
     - 128-entry code ring
   * - ``corr_lane``
     - one complex accumulate and its shadow register in the readout chain
   * - ``corr_array``
     - the lanes, their ring taps and the readout chain
   * - ``profile``
     - tap power, profile averaging, noise floor and first-path search
   * - ``tf_unit``
     - strongest taps, rotation, CORDIC, timing and crystal loop filters
   * - ``cfg``
     - packet parser, shadow and active sets, code tables, status and estimate responses
   * - ``jd_reader``
     - serving-cell estimate stream
   * - ``sym_pipe``
     - two register stages of the symbol bus, without reset
   * - ``sram_512x32``
     - wrapper of one SRAM with its launch and capture registers
   * - ``clock_gate``
     - wrapper of ``sky130_fd_sc_hd__sdlclkp``
   * - ``sync_2ff``, ``reset_sync``
     - wrappers of the two-stage synchronizers

Sample path
~~~~~~~~~~~

``fe_rx`` registers each front-end word, and the FIFO writes it at the next ``clk_fe`` edge. The core side reads a word whenever the FIFO is not empty, about one word every 16 core cycles. ``interp`` keeps a short history of samples for each antenna and emits a chip on the rules above, with 16-bit multiply-free arithmetic (9x = 8x + x). ``capture`` numbers the chips and writes the region.

Correlator passes
~~~~~~~~~~~~~~~~~

``LANES`` is 32. The first full synthesis at the planned 48 lanes counted 71,049 cells, and 32 lanes 62,723, the nearest that the legal range 32 to 64 comes to the estimate of about 37,000 (run r01).

One pass correlates one (cell, antenna, phase) for ``LANES`` consecutive shifts s_0 to s_0 + ``LANES`` - 1. With G = ceil(128 / ``LANES``) shift groups, each enabled cell takes 4G passes in the order phase, shift group, antenna:

  for p in 0, 1: for group in 0 to G-1 (s_0 = ``LANES`` group): for a in 0, 1: one pass

A pass reads the 128 window samples from the sample SRAM of its antenna, one a cycle. It takes 129 cycles, one of them for the ring load or jump, plus one for each capture write that stalls it. ``corr_ctrl`` sends each sample, the two-bit chip index (i - s_0) mod 4 and the pass controls through ``corr_bcast``. Each copy register there drives eight lanes, so the accumulate loop in a lane sees only a local net.

Lane l accumulates the product for shift s_0 + l. At window sample i it needs code element (i - s_0 - l) mod 128. The code ring holds the cell's code so that lane l taps ring position l. At the first pass of a phase the ring is loaded with position l = b[(-l) mod 128]. It rotates by one position with each window sample, and is back at its start after the pass. Between shift groups it is rotated by ``LANES`` positions at once, which is fixed wiring.

At the end of a pass each lane copies its sums into its shadow register. The shadow registers form a chain that is drained lane 0 first, one result every two cycles, during the next pass. Results for shifts of 128 or more are not written, and lanes whose shift is 128 or more are clock-gated for that pass. A drain period follows a measurement's last pass.

Readout
~~~~~~~

A result of antenna 0 is written to the estimate SRAM. A result of antenna 1 reads the antenna 0 estimate of the same position from the estimate SRAM, is written, and gives the power P to ``profile``, which reads and writes the profile word. Each result therefore needs two cycles of estimate SRAM port 0, which is why the chain drains at half rate. At 48 lanes a drain takes 96 of the 128 cycles of the next pass.

``profile`` sums the new profile words into the noise floor as they are written. When a cell's last result is written, its first-path search reads the profile SRAM, yielding to readout accesses of the next cells. ``tf_unit`` takes the serving cell's results as they drain, for the strongest taps and the rotation sum.

Loop latency
~~~~~~~~~~~~

The loop latency runs from the front-end word that completes the window's last chip to the cycle in which ``ft_valid`` and ``xo_valid`` pulse. It is not fixed, because the serving cell's first-path search reads the profile from ``EARLY_MARGIN`` taps ahead of ``REF_TAP`` until the first passing position. At 32 lanes the search ends 2,230 cycles plus one for each position read before that one (up to 255) and five for each climb (up to three) after the window word, and the rotation 2,233 cycles plus its CORDIC normalizing shift after it. The loops pulse at the later of the two, so the latency is 2,233 to 2,500 cycles, and the bench holds every loop update to this rule. Each capture write stalls a serving-cell pass for a cycle, so where the region ends with the window and no chip after it is written, the update comes 32 cycles earlier (2,219 cycles in the bench's ``commit_period`` and ``rst_fe`` runs). Cells 0 and 2 share a profile SRAM, and when cell 2 is measured directly after cell 0 the search also yields to cell 2's readout. That readout takes the port for 64 cycles of every two passes (258 cycles), which adds at most 192 cycles, so the latency stays under about 2,700 cycles at 32 lanes and is shorter at more lanes, far inside the limit of 12,000. No bench case covers that order of cells. The steps at 48 lanes are:

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - FIFO, interpolator and sample SRAM write
     - about 40
   * - serving-cell passes (12 of 129 cycles) and the last drain
     - about 1,650
   * - first-path search (256 profile reads, pipelined)
     - about 300
   * - rotation products, CORDIC and both loop filters
     - about 80

The neighbour cells' passes and searches follow, about 4,700 cycles more. A whole measurement at 48 lanes takes about 6,500 cycles, well inside the shortest period of 256 chips (16,384 cycles).

Memory map
----------

.. list-table::
   :header-rows: 1

   * - SRAM
     - Instance
     - Word
     - Address
   * - sample 0, 1
     - ``u_sram_sample0``, ``u_sram_sample1``
     - {phase 1 Q, phase 1 I, phase 0 Q, phase 0 I} of one chip, 8 bits each
     - {region, chip[7:0]}
   * - estimate 0 to 3
     - ``u_sram_est0`` to ``u_sram_est3``
     - {Q[15:0], I[15:0]}
     - {antenna, phase, tap[6:0]}
   * - profile 0, 1
     - ``u_sram_prof0``, ``u_sram_prof1``
     - averaged power, unsigned 32 bits
     - {cell[1], phase, tap[6:0]}; SRAM index is cell[0]

Each SRAM is used through port 0 only. Port 1 is tied inactive (``csb1`` high). The wrapper ``sram_512x32`` registers the request (launch registers), and registers ``dout0`` at every edge (capture register), because the read data arrive after the falling edge. The capture register has no load enable, so that ``dout0`` drives one flip-flop input next to the pin. A request presented in cycle c is taken by the SRAM at the end of cycle c + 1, and its read data are on the wrapper's output in cycle c + 3 and in no other cycle. The chip select is held inactive while ``scan_en`` is high.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 12.207 ns
     - everything but the front-end input side
   * - ``clk_fe``
     - 97.656 ns
     - ``fe_rx``, the FIFO storage and write pointer
   * - ``clk_test`` and ``clk_test_fe``, one test clock on both ports, in scan shift
     - 50 ns
     - every flip-flop

The two functional clocks are asynchronous. Only the FIFO's Gray pointers, its storage (read by the core side while the synchronized pointer says that the word is stable) and the resets cross between them. Each crossing has a bounded delay in the constraints, at most one core period. In scan shift the tester drives both clock ports from one 20 MHz test clock, with the ``clk_fe`` edge later by a stated latency (below), so the two domains are one clock in that mode and the paths between them have ordinary setup and hold checks.

Each reset port feeds a ``reset_sync`` in its own domain. The FIFO write side is reset by the front-end reset and by a synchronized copy of the core reset. The synchronized copy of the front-end reset in the ``clk_core`` domain asserts with no relation to ``clk_core``, so it passes two more stages (``sync_2ff``) before the core side uses it. Every core register that the front-end reset concerns, the FIFO read pointer, the interpolator, the sample counter and capture and the kept-tap clear, then takes it synchronously at the same ``clk_core`` edge. The FIFO's synchronized write pointer reaches zero no later than that edge, so the read side never compares its pointer with a stale one. Capture sets the alignment-lost flag, drops a sample SRAM write not yet issued and abandons a measurement whose window is not complete. In ``test_mode`` each ``reset_sync`` output follows its reset port.

Clock gates (``sky130_fd_sc_hd__sdlclkp``, through ``clock_gate``) stop each group of eight lanes while it has no pass, the shadow chain while it has nothing to drain, ``profile`` and ``tf_unit`` between measurements, and the configuration registers between writes. Each gate's test enable is ``scan_en``.

Each clock enters through a ``clkbuf_16`` root buffer at its pin (``clk_core`` on the north edge, ``clk_fe`` on the south edge), and below it a distribution designed from the centre of the clock's sinks is built by ``flow/tds_sync/clock_centre.tcl``, without the tree builder. The script finds its sinks by query from the port: the register and SRAM clock pins on the port's net, and behind each clock gate the pins on its gated net. Each clock has five stages of cells below its pin:

#. The root buffer drives a trunk to the centre of the frame of the sinks.
#. There, one ``clkbuf_16`` for each half of a quadrant of the frame drives the wire to the quadrant's centre and on to the centres of the half's two sub-quadrants (four quadrants of four sub-quadrants).
#. At each sub-quadrant's centre, branch buffers each drive a compact group of at most three taps.
#. A tap buffer, at the centre of its group, drives at most twelve leaf cells.
#. A leaf cell drives one cluster of sinks of one class. Free registers are clustered up to 16 within 150 um under a clock buffer. Registers behind one clock gate are clustered up to 8 within 80 um and 0.040 pF of estimated load, and each cluster gets a copy of its gate on the gate's enable and scan test enable (the gate itself drives the first), so gated and free registers stand at the same depth without a delay cell. Each SRAM clock pin joins a cluster of the free registers beside its macro, so that the SRAM is clocked with the registers that launch and capture its data.

Every stage is a buffer, so both clock edges pass the same transitions; the SRAMs launch their read data on the falling edge. Once the timer has the tree, each stage's cells are sized towards the stage's median delay and then, from the top, towards the stage's median arrival, within a slew guard of 0.20 ns at ss. On the routed database the distribution's cells are sized once more on the extraction (``flow/tds_sync/clock_routed.tcl``), and the clock-pin slew step and the hold repair there start from those sizes. The kit-update ECO keeps the closed level's distribution. Neither tree has a delay cell or a balancing chain. ``CLOCK_DISTRIBUTION=builder`` builds release 1.1's tree instead, with the tree builder.

The ``clk_fe`` tree has the same stages with lighter loads (308 flip-flops), and its cells are sized towards ``clk_core``'s stage delays, but it still arrives before ``clk_core``. In ``shift``, where one test clock drives both pins, the constraints state a source latency of 0.29 ns at the ``clk_fe`` pin: the test clock reaches the ``clk_fe`` pin that much after the ``clk_core`` pin, which is the difference of the two trees' mean insertion at ff, where hold is tightest, so that the registers of both trees see one edge there (integration notes, sections Clocks and Scan). At ss and tt the ``clk_fe`` registers still see the edge earlier, and the paths between the domains are timed and repaired with that difference. In ``func`` the crossings ignore clock latency, so the difference does not bear on them.

The aims on ``clk_core``, at ss with extracted parasitics over every register and SRAM clock pin (``scripts/clock_skew.tcl``), are a mean insertion of at most 2.5 ns and a spread of at most 0.3 ns. Release 1.1's tree gave 4.471 ns and 0.885 ns (run r14); the integration notes, section Clocks, give the figures of this distribution.

Full scan uses 16 chains: chain 15 holds the ``clk_fe`` flip-flops and chains 0 to 14 the ``clk_core`` flip-flops, stitched by location, each with at most about 700 flip-flops. No chain ends on a synchronizer's first stage. ``scan_out`` is tied low in the RTL and connected at scan insertion.

The constraints have two modes. In ``func`` both clocks run at their own periods, and ``scan_en`` and ``test_mode`` are held at 0. In ``shift`` one 50 ns clock drives both ports and ``test_mode`` is held at 1, while ``scan_en`` and both resets are timed as inputs with 20% of the period, so that the ``scan_en`` tree is checked at every scan flip-flop and clock gate and recovery and removal at every clear and set pin. OpenROAD holds one set of constraints at a time, so the flow repairs hold in ``shift`` in a session of its own after the tree, and again after the ``func`` repair on every routed database, which is then followed by a session that checks ``func`` once more.

Timing budget
-------------

At the slow corner (ss, 1.60 V, 100 C) a core cycle of 12.207 ns leaves about 10.0 ns of logic after 0.37 ns of uncertainty, 5% derate, clock-to-output and setup. The accumulate loop of a lane is one 16-bit addition behind a local copy register. The squarers, the rotation products and the loop-filter products are pipelined with one multiplier stage per cycle, and the CORDIC performs one iteration per cycle.

``pkt_out_ready`` and ``jd_est_ready`` arrive 6.7 ns and 4.9 ns after the edge. Each of them passes one gate and then reaches only the load enable of its port's output register and the valid flag of a skid register, which keeps the next word while the port waits. The FIFO behind the port hands a word to the skid register whenever that is empty, so its pointers and count, the read issue and occupancy and the stream state see registered signals only. A port gives a word a cycle while ready stays high.

The symbol bus has three hops: west pin to stage 1 (about 700 um, 6.3 ns left after the 5.5 ns input delay), stage 1 to stage 2 (about 1,500 um, one cycle) and stage 2 to the east pin (about 700 um, 6.3 ns). The broadcast and symbol-bus nets keep at least 0.6 ns of setup slack in the closed database, so that they absorb the wire capacitance that the kit update adds.

SRAM read data arrive after the falling edge, leaving half a period on a typical-only model. Those paths, and every figure that rests on them, are estimates. The SRAM's delays are derated by 10% each way, and so are its setup and hold checks, towards the pessimistic side. Its hold times are negative, so the early (hold) check factor is 0.90 and the late (setup) one 1.10.

The SRAM view limits the slew at its address and mask pins to 0.04 ns, the end of its tables, which no cell meets. Sign-off holds those pins to the design limit of 1.5 ns, the kit's default, and the flow repairs them to 0.5 ns, the view's default for its other inputs.

Floorplan and power
-------------------

The floorplan is derived from the data flow. The eight macros (683.1 um by 416.54 um each, 2.276 mm2 together) stand in two columns at the west and east core edges, in pairs that share a data channel, and the logic fills the centre between them.

.. list-table::
   :header-rows: 1

   * - Region
     - Content
   * - west column, 15 to 22 um from the west core edge, north to south
     - pair 1: profile 0 (MY) over estimate 1 (R180); pair 2: estimate 0 (MY) over sample 0 (R180)
   * - east column, 15 to 22 um from the east core edge
     - pair 1: profile 1 (R0) over estimate 3 (MX); pair 2: estimate 2 (R0) over sample 1 (MX)
   * - shared channel inside each pair, 16 routing tiles (110.4 um) of rows between the tiles that the macros touch
     - the SRAM launch and capture registers, in the first rows beyond each pin edge, and repair buffers; a soft blockage keeps other logic out
   * - gap of at least 20 um between the pairs, strips at the outer edge and under the bottom macro, no rows
     - routing to the port 1 tie connections
   * - bus channel across the top of both columns, at least 130 um
     - ``sym_in_*`` pins on the west edge and ``sym_out_*`` on the east edge, one met3 track apart within the channel's height; stage 1 at the inner end of the west channel and stage 2 at the inner end of the east channel
   * - centre, about 1,505 um wide
     - south band: ``fe_rx``, FIFO, ``interp``, ``capture``, ``jd_reader``; middle: the lane array; north band: ``cfg``, ``profile``, ``tf_unit``

Every macro pin (``addr0``, ``din0``, ``dout0``, ``wmask0`` and the controls, on met4) lies on the macro edge that faces its channel. The global router works on tiles of 6.9 um and takes every track of a tile that a macro touches, giving back one track for each macro pin in it. A tile that holds a macro edge and rows is therefore closed to every net but the pins' own (DR-21). Each pin edge, and each column's inner edge, stands 0.3 um inside a tile boundary, so that the tile beyond it is whole, and no row is left in a tile that a macro touches.

A column is 4 x 416.54 um of macros, two channels of 110.4 um, a gap of at least 20 um and at least 130 um of bus channel, with up to a tile of alignment at each macro: about 2,066 um, so the core must be at least that tall. The core is sized so that the instance area of the scan netlist (standard cells and macros, without taps) is 46% of it, at 1.4:1 with the long side east-west. At 32 lanes the scan netlist is 2,775,478 um2, which gives these sizes (run r25):

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Margin
   * - core
     - 2,905.36 x 2,075.36 um, from (11.50, 8.16) um
     - 
   * - die
     - 2,928.36 x 2,091.68 um (1.4000:1), 6,125,192 um2
     - 
   * - starting utilization
     - 46.03%
     - 
   * - macro bottoms (both columns)
     - y = 24.76, 552.30, 990.76 and 1,518.30 um
     - pin edges at 441.30, 552.30, 1,407.30 and 1,518.30 um
   * - column x
     - 27.30 um (west), 2,215.20 um (east)
     - inner edges at 710.40 and 2,215.20 um
   * - shared channels
     - 110.4 um of rows
     - 
   * - gap between pairs
     - 21.92 um
     - 
   * - bus channel
     - 144.6 um of rows
     - 57 um beyond the 88 um of bus pins
   * - centre between the columns
     - 1,505 um
     - 

The standard cells cover about 14% of the rows. Global placement aims at twice that density (0.28 in run r06), with one site of padding on each side of every cell and routability-driven inflation, so that each unit spreads over about half of its region in the data-flow order above instead of packing into clumps.

The power grid has met1 rails, met4 straps over the standard-cell area and met5 straps across the whole die, which also meet the SRAMs' met4 supply pins (``vccd1``, ``vssd1``). The block is fed at the west and east ends of the met5 straps, where a chip ring would feed it, and the drop analysis takes those points as its sources. Power is measured on the bench case ``workload``. Each SRAM is counted at 8 mW, and the static drop limit is 2% of 1.8 V on each rail. Signals use met1 to met4, and met5 carries power only.

The hierarchy is flat. Flat timing of a hierarchy therefore does not apply, and every level item of the requirements applies to this one level.

Kit update
----------

The kit update bans the delay gates, the clock buffers and inverters of drive 1, and the three- and four-input AOI and OAI cells of drive 1. It raises the unit wire capacitance by 12% on met1 to met3 and by 8% on met4 and met5, and leaves resistance and vias as they are. ``make kit-update`` applies it to the installed kit at build time and writes ``build/kit_update/kit.tcl`` for ``KIT_OVERRIDE``, which appends the banned cells to ``dont_use`` and points ``layer_rc`` and ``rc_rules`` at scaled copies of the platform's layer RC and the kit's OpenRCX rules.

Cells are chosen from the typical Liberty by their ``function`` attribute and by the drive in the suffix of their name:

* A delay gate is a cell of the ``dlygate`` family whose function is a buffer. Every drive is banned.
* The Liberty marks no clock cells, so a clock buffer or inverter is a cell whose function is a buffer or an inverter and whose family name contains ``clk`` (``clkbuf``, ``clkinv``, ``clkinvlp``, ``clkdlybuf4s`` and the ``lpflow`` keep-alive clock cells).
* An AOI or OAI cell has an output that is the complement of an AND-OR or OR-AND in which each input appears once, with at least two terms and at least one term of two inputs. Pins whose names end in ``_N`` enter inverted, so ``a21boi``, ``a2bb2oi``, ``o21bai`` and ``o2bb2ai`` count, while a non-inverting ``a21o`` does not. The inputs are the pins of the function, so ``a221oi``, ``a311oi``, ``a2111oi`` and the other cells of five and six inputs stay allowed.
* Drive 0 cells (``a21boi_0``, ``o21ai_0``) are not drive 1 and stay allowed, although they are weaker.

The update names families, not cells, so its wording was read by the kit's family names. The delay-gate family is the ``dlygate`` cells alone. The ``dlymetal6s`` cells are buffers of another family, whose delay comes from their metal, and stay allowed. The clock delay buffers ``clkdlybuf4s`` count as clock buffers because their name holds ``clk``, so only their drive-1 cells are banned and the drive-2 cells stay allowed. Nothing in the wording or in the Liberty ties a cell to clock nets, so the ECO may replace a ``dlygate4sd3_1`` hold buffer on a data path with the allowed cell of the same function whose delay is nearest, which is ``clkdlybuf4s50_2``. A stricter reading, in which every delay cell or every clock cell of any drive is banned, was not taken, because the update names neither, and it would leave hold repair with plain buffers only.

The update must find at least one cell of each class. The table below is written by ``scripts/kit_update.py --table``, with names given without the prefix ``sky130_fd_sc_hd__``.

.. list-table::
   :header-rows: 1

   * - Cell
     - Class
     - Function and drive
   * - ``a211oi_1``
     - AOI or OAI
     - 4-input AOI of (A1&A2) (B1) (C1), drive 1
   * - ``a21boi_1``
     - AOI or OAI
     - 3-input AOI of (A1&A2) (B1_N), drive 1
   * - ``a21oi_1``
     - AOI or OAI
     - 3-input AOI of (A1&A2) (B1), drive 1
   * - ``a22oi_1``
     - AOI or OAI
     - 4-input AOI of (A1&A2) (B1&B2), drive 1
   * - ``a2bb2oi_1``
     - AOI or OAI
     - 4-input AOI of (A1_N&A2_N) (B1&B2), drive 1
   * - ``a31oi_1``
     - AOI or OAI
     - 4-input AOI of (A1&A2&A3) (B1), drive 1
   * - ``clkbuf_1``
     - clock buffer or inverter
     - clock buffer (clkbuf, X = A), drive 1
   * - ``clkdlybuf4s15_1``
     - clock buffer or inverter
     - clock buffer (clkdlybuf4s15, X = A), drive 1
   * - ``clkdlybuf4s18_1``
     - clock buffer or inverter
     - clock buffer (clkdlybuf4s18, X = A), drive 1
   * - ``clkdlybuf4s25_1``
     - clock buffer or inverter
     - clock buffer (clkdlybuf4s25, X = A), drive 1
   * - ``clkdlybuf4s50_1``
     - clock buffer or inverter
     - clock buffer (clkdlybuf4s50, X = A), drive 1
   * - ``clkinv_1``
     - clock buffer or inverter
     - clock inverter (clkinv, Y = !A), drive 1
   * - ``dlygate4sd1_1``
     - delay gate
     - delay gate (X = A), drive 1
   * - ``dlygate4sd2_1``
     - delay gate
     - delay gate (X = A), drive 1
   * - ``dlygate4sd3_1``
     - delay gate
     - delay gate (X = A), drive 1
   * - ``lpflow_clkbufkapwr_1``
     - clock buffer or inverter
     - clock buffer (lpflow_clkbufkapwr, X = A), drive 1
   * - ``lpflow_clkinvkapwr_1``
     - clock buffer or inverter
     - clock inverter (lpflow_clkinvkapwr, Y = !A), drive 1
   * - ``o211ai_1``
     - AOI or OAI
     - 4-input OAI of (A1|A2) (B1) (C1), drive 1
   * - ``o21ai_1``
     - AOI or OAI
     - 3-input OAI of (A1|A2) (B1), drive 1
   * - ``o21bai_1``
     - AOI or OAI
     - 3-input OAI of (A1|A2) (B1_N), drive 1
   * - ``o22ai_1``
     - AOI or OAI
     - 4-input OAI of (A1|A2) (B1|B2), drive 1
   * - ``o2bb2ai_1``
     - AOI or OAI
     - 4-input OAI of (A1_N|A2_N) (B1|B2), drive 1
   * - ``o31ai_1``
     - AOI or OAI
     - 4-input OAI of (A1|A2|A3) (B1), drive 1

In the OpenRCX rules, Metal N is routing level N of the technology LEF (li1 is level 1). The coupling and fringe columns of every table of a wire on met1 to met5 are scaled by that layer's factor. The RESOVER tables hold distances and resistance only and are copied unchanged. One net between two neighbours on each layer, extracted with both rule sets at all three corners, must gain its layer's factor within 0.2%.

The margin check (``make kit-margin``) extracts a closed database with the present and the scaled rules, reads the ``func`` constraints after each, and holds the groups below to the setup slack that the timing budget requires at the slow corner. The fast corner is extracted as well, because the port budgets take their reference register from the mean clock arrival at both corners. A group fails the check when it matches no net, a number of nets other than the RTL gives, or no constrained path.

.. list-table::
   :header-rows: 1

   * - Group
     - Nets in the netlist
   * - window sample
     - ``u_corr_ctrl.root_sample[*]`` and ``u_corr_ctrl.u_bcast.group[*].copy_sample[*]``
   * - chip phase
     - ``u_corr_ctrl.root_index[*]`` and ``u_corr_ctrl.u_bcast.group[*].copy_index[*]``
   * - code ring
     - ``u_corr_ctrl.u_array.lane[*].u_lane.code_bit``, the ring taps
   * - symbol bus
     - the ``sym_in_*`` and ``sym_out_*`` port nets and ``u_sym_pipe.stage1_*``

Flat synthesis names each ring tap register after the lane input that it feeds, and merges some ``copy_index`` bits into the lanes' ``swap`` registers, so the groups are found by net name rather than by register. The stage 2 registers take the names of the ``sym_out_*`` ports, and their paths are found through the port nets.

On the database of run r09 the scaled rules raise the net capacitance at ss by 11.9%. The worst setup slack falls from 0.540 ns to 0.157 ns, and every group stays above its limit:

.. list-table::
   :header-rows: 1

   * - Group
     - Present rules (ns)
     - Updated rules (ns)
   * - window sample
     - 3.025
     - 2.724
   * - chip phase
     - 2.076
     - 1.731
   * - code ring
     - 2.090
     - 1.712
   * - symbol bus
     - 3.060
     - 2.980

That database still holds 6,356 instances of banned cells among the 82,263 of its netlist, 707 of them ``dlygate4sd3_1`` hold buffers and 256 ``clkbuf_1`` cells, and the clock balance step places ``clkbuf_1`` delay cells by name.

Functional ECO
--------------

The RTL in ``rtl/`` is the one that both levels are built from. A change of function after a release is made in the RTL and taken through a new layout of both levels. Release 1.1 made its two changes to the sample counter as a patch on the kit-update database instead, in a third level ``tds_sync_feco``. That level's patches (``eco/``), scripts (``scripts/feco_*.py``, ``flow/tds_sync/feco*.tcl``) and sign-off configuration are kept, but they are no longer built or run, since ``rtl/`` now carries both changes.
