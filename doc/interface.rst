Interface of tds_sync
=====================

``tds_sync`` takes front-end samples on their own clock, is configured and read through packets on the core clock, and drives the joint detector's sample and estimate ports, the crystal and frame-timer words and the delayed symbol bus. The function behind the ports is given in the block specification, section Function. Bit 0 is the least significant bit. Signed fields are two's complement.

Ports
-----

Every port is synchronous to the clock in the clock column, sampled or launched at its rising edge. Inputs are driven by a ``sky130_fd_sc_hd__buf_2`` and outputs drive 10 fF in the block's constraints.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     - 
     - north
     - core clock, 81.92 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``clk_fe``
     - in
     - 1
     - 
     - south
     - front-end clock, 10.24 MHz, asynchronous to ``clk_core``
   * - ``rst_fe_n``
     - in
     - 1
     - async
     - south
     - front-end reset, active low
   * - ``fe_valid``
     - in
     - 1
     - clk_fe
     - south
     - front-end word valid
   * - ``fe_data``
     - in
     - 32
     - clk_fe
     - south
     - antenna 0 I [7:0], antenna 0 Q [15:8], antenna 1 I [23:16], antenna 1 Q [31:24]
   * - ``jd_smp_valid``
     - out
     - 1
     - clk_core
     - south
     - interpolated sample valid
   * - ``jd_smp_phase``
     - out
     - 1
     - clk_core
     - south
     - sample phase within the chip (0 or 1)
   * - ``jd_smp_data``
     - out
     - 32
     - clk_core
     - south
     - same field order as ``fe_data``
   * - ``jd_est_valid``, ``jd_est_ready``, ``jd_est_last``
     - out, in, out
     - 1
     - clk_core
     - south
     - serving-cell estimate stream handshake
   * - ``jd_est_data``
     - out
     - 32
     - clk_core
     - south
     - estimate word {Q[15:0], I[15:0]}
   * - ``pkt_in_valid``, ``pkt_in_ready``, ``pkt_in_last``
     - in, out, in
     - 1
     - clk_core
     - north
     - configuration packet handshake
   * - ``pkt_in_data``
     - in
     - 32
     - clk_core
     - north
     - packet word
   * - ``pkt_out_valid``, ``pkt_out_ready``, ``pkt_out_last``
     - out, in, out
     - 1
     - clk_core
     - north
     - response packet handshake
   * - ``pkt_out_data``
     - out
     - 32
     - clk_core
     - north
     - packet word
   * - ``xo_valid``
     - out
     - 1
     - clk_core
     - north
     - one-cycle pulse when ``xo_word`` is updated
   * - ``xo_word``
     - out
     - 16
     - clk_core
     - north
     - crystal control word, signed
   * - ``ft_valid``
     - out
     - 1
     - clk_core
     - north
     - one-cycle pulse when ``ft_word`` is updated
   * - ``ft_word``
     - out
     - 16
     - clk_core
     - north
     - frame timer correction in eighths of a chip, signed
   * - ``sym_in_valid``, ``sym_in_data``
     - in
     - 1, 128
     - clk_core
     - west
     - symbol bus from the joint detector
   * - ``sym_out_valid``, ``sym_out_data``
     - out
     - 1, 128
     - clk_core
     - east
     - symbol bus to the channel decoder
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - 1 in scan shift and capture, 0 in function; each synchronized reset then follows its reset port
   * - ``scan_en``
     - in
     - 1
     - clk_core
     - north
     - scan shift enable, 0 in function; while high, every clock gate is open and every SRAM chip select is inactive
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - clk_core, bit 15 clk_fe
     - north
     - bit k is the input and output of scan chain k; chain 15 holds the ``clk_fe`` flip-flops

Handshakes
~~~~~~~~~~

The estimate stream and both packet ports transfer a word in every cycle in which valid and ready are both high at the clock edge. A word that is offered is held, with its last flag, until it is taken. Valid never waits for ready, and both output ports can give a word a cycle while ready stays high. The estimate stream never pauses: from its first word to its last it sends a word in every cycle in which ``jd_est_ready`` is high.

``pkt_in_ready`` is a register output. It is low during a core reset and rises at the third rising ``clk_core`` edge after ``rst_core_n`` rises. After it takes a word with ``pkt_in_last`` high, pattern ``0xA5`` and type 5 or 6, whether or not the rest of the header is valid, it is low for one cycle, and it stays low while a request waits (section Responses). Otherwise it is high.

The front end has no back-pressure. A word is taken at each rising ``clk_fe`` edge at which ``fe_valid`` is high, at most one word every second ``clk_fe`` cycle (four samples per chip at the nominal rate). The core side reads each word within a few core cycles, so the eight-word FIFO never fills at that rate.

The symbol bus has no handshake. ``sym_out_valid`` and ``sym_out_data`` equal ``sym_in_valid`` and ``sym_in_data`` two ``clk_core`` edges earlier, in every cycle, through a core reset too.

The joint-detector sample port has no back-pressure. For each chip it presents two words in consecutive cycles, phase 0 first, each marked by ``jd_smp_valid``, and ``jd_smp_phase`` gives the phase of each. The only exception is a front-end reset that the core side takes between the two words, which drops the phase 1 word (section Resets).

Resets
~~~~~~

Each reset is asserted asynchronously in its own clock domain and released through a two-stage synchronizer. The core reset also clears the FIFO write side asynchronously, while the core side takes the front-end reset synchronously, at one ``clk_core`` edge. A port accepts no transfer while the logic behind it is in reset, and every valid output of the core logic is low.

.. list-table::
   :header-rows: 1

   * - Event
     - Core side
     - Front-end side
   * - ``rst_core_n`` low
     - every core register returns to its reset value, configuration included, ``pkt_in_ready`` is low, a packet or estimate stream in progress is cut without a last word
     - the FIFO write side is held in reset through a synchronized copy, and front-end words are discarded
   * - ``rst_fe_n`` low
     - the core side takes the reset through two ``clk_core`` stages behind its synchronizer and acts at one edge, the third rising ``clk_core`` edge after ``rst_fe_n`` falls: the FIFO read side and the interpolator are cleared, the sample counter returns to 0, a pending timing step is dropped, a chip not yet written to the sample SRAMs is dropped, a measurement whose window was not complete is abandoned (``abandon_count``), and alignment is lost
     - ``fe_rx`` and the FIFO write side are in reset, and front-end words are discarded
   * - either reset released
     - ``pkt_in_ready`` rises at the third rising ``clk_core`` edge after ``rst_core_n`` rises
     - ``fe_valid`` is first sampled at the third rising ``clk_fe`` edge after the later of ``rst_fe_n`` and ``rst_core_n`` rises

After either reset, alignment is lost. No capture region opens and no measurement runs until an ``ALIGN`` packet arrives. The symbol bus is not reset, and neither reset clears the content of the SRAMs.

The core side holds the front-end reset until the fourth rising ``clk_core`` edge after ``rst_fe_n`` rises. An ``ALIGN`` whose final word is taken from the first rising ``clk_core`` edge after ``rst_fe_n`` falls to the second after it rises is dropped, no error is counted, and alignment stays lost. An ``ALIGN`` whose final word is taken at the third edge after the rise or later takes effect.

A front-end reset does not stop a measurement whose window was complete. That measurement finishes on its captured window and updates the loops and the status, but the serving-cell taps are cleared, so the next measurement gives no rotation. Its loop update still sets ``ft_word`` to ``applied_timing`` + u, but if it arrives while the core side is held in the front-end reset, its step is dropped and nothing is pending, so ``ft_word`` then differs from ``applied_timing`` until the next update. A step that arrives after the release stays pending.

In ``test_mode`` every synchronized reset follows its reset port directly.

Packets
-------

Configuration, commands and requests arrive on ``pkt_in``, and responses leave on ``pkt_out``. A packet is a header word followed by ``LENGTH`` payload words. ``pkt_in_last`` (``pkt_out_last``) is high on the final word, which is the header itself for a packet without payload.

Header
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:24
     - pattern
     - ``0xA5`` on ``pkt_in``, ``0x5A`` on ``pkt_out``
   * - 23:20
     - type
     - see the table of packet types
   * - 19:10
     - length
     - number of payload words, 0 to 1023
   * - 9:2
     - argument
     - as the type gives it
   * - 1
     - reserved
     - 0
   * - 0
     - parity
     - chosen so that the 32 header bits have even parity (their XOR is 0)

Packet types
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Length
     - Argument
     - Payload and action
   * - 1
     - ``WRITE_CFG``
     - 1
     - register index, 0 to 15
     - the new value of that shadow register in the low bits; bits above the register's width are ignored
   * - 2
     - ``WRITE_CODE``
     - 1
     - {cell[1:0], word[1:0]} in bits 3:0; bits 7:4 are ignored
     - bits 31:0 of the payload are code bits b[32 word + 31 : 32 word] of that cell's shadow code
   * - 3
     - ``COMMIT``
     - 0
     - 0 (ignored)
     - the shadow set becomes active at the next measurement start, or at once while no measurement runs and no region can open (alignment lost, or the active ``REGION_START`` at or above the active ``PERIOD``); see section Configuration
   * - 4
     - ``ALIGN``
     - 1
     - 0 (ignored)
     - signed offset in chips in bits 15:0, applied to the sample counter; bits 31:16 are ignored
   * - 5
     - ``STATUS_REQ``
     - 0
     - 0 (ignored)
     - request for one ``STATUS`` response
   * - 6
     - ``EST_READ``
     - 0
     - cell, 0 to 3
     - request for that cell's 512 estimates in one ``ESTIMATES`` response

Responses use the same header layout with pattern ``0x5A``:

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Length
     - Argument
     - Payload
   * - 5
     - ``STATUS``
     - 18
     - 0
     - the status words below; the header is ``0x5A50_4800``
   * - 6
     - ``ESTIMATES``
     - 513
     - cell
     - estimate SRAM words at addresses 0 to 511 in order, then {``measurement_count`` when address 0 was read, ``measurement_count`` when address 511 was read} in bits 31:16 and 15:0; the header is ``0x5A68_0400``, ``0x5A68_0405``, ``0x5A68_0409`` or ``0x5A68_040C`` for cells 0 to 3

Errors
~~~~~~

A packet takes effect only when its final payload word arrives with ``pkt_in_last`` at the stated length, and only if its header is valid. The header is invalid when the pattern, the reserved bit or the parity is wrong, when the type is not in the table, or when the length differs from the type's. A packet is also refused when its payload is out of range:

* ``WRITE_CFG`` of ``PERIOD`` below 256, of ``WINDOW_OFFSET`` above 128, or with an index above 15
* ``ALIGN`` whose offset does not lie strictly between minus and plus the active ``PERIOD``
* ``EST_READ`` of a cell above 3

The ranges are checked on the bits that the register keeps, so a ``PERIOD`` payload of ``0x0001_00FF`` reads as 255 and is refused. The index and the cell are checked at the header, the values at the payload.

An invalid or refused packet, a packet whose ``pkt_in_last`` comes before its stated length, and one with no ``pkt_in_last`` at its stated length are dropped. Every word up to and including the next word with ``pkt_in_last`` is discarded, and ``packet_error_count`` is incremented once, when the word that makes the packet invalid is taken. An invalid header that carries ``pkt_in_last`` is therefore dropped alone, and the word after it is read as a header. After a core reset the parser expects a header.

While a commit is pending, ``WRITE_CFG`` and ``WRITE_CODE`` packets are refused so that the active set is never a mix of two configurations. Each such packet is dropped whole and counts in ``rejected_write_count``, not in ``packet_error_count``. An out-of-range ``WRITE_CFG`` counts as an error also while a commit is pending. A write sent directly behind a ``COMMIT`` is always refused, because ``commit_pending`` is set before the write is decoded. While a commit applies at once (section Configuration), it is pending for two cycles only, so only a write whose header directly follows the ``COMMIT`` header, with its payload in the next cycle, is refused. The host reads ``commit_pending`` in the status to know when writes are accepted again.

Packets take effect in the order in which they arrive.

Responses
~~~~~~~~~

One response is sent at a time, header first, without gaps other than those caused by ``pkt_out_ready`` or by estimate SRAM arbitration. One further request may wait while a response is sent. ``pkt_in_ready`` is low while a request waits, so a third request is held on the port until the first response has ended. A response ends in the cycle after its last word is taken.

Each payload word is read when it enters the block's output buffer, which holds up to six words. With ``pkt_out_ready`` high the 18 status words are read in 18 consecutive cycles. While ready is low, reading stops once six words wait, so the later words of a response can be read many cycles after the first. Each word is consistent in itself, but two words of one response can straddle an update.

Configuration
-------------

Packets write a shadow set of registers and code tables. ``COMMIT`` copies the whole shadow set into the active set at the start of the next measurement, which is the moment its window is complete. While no measurement runs and no region can open, because alignment is lost or the active ``REGION_START`` is at or above the active ``PERIOD``, it is applied at once instead, so that a host can always leave a configuration in which no region opens. The logic reads only the active set. Bits above a register's width are ignored. Both sets take their reset values at a core reset. Neither set can be read back, and the status shows only whether a commit is pending.

The measurement at whose start a commit is applied runs on the new set. Its window is the one that the old ``PERIOD``, ``REGION_START`` and ``WINDOW_OFFSET`` completed, and the capture uses the new values from the next chip counted. A commit that changes ``PERIOD`` or ``REGION_START`` closes the open region when it is applied, and the next region opens where the new values place it. No abandon is counted, because the running measurement already has its window. A commit that changes only ``WINDOW_OFFSET`` leaves the region open, so the region can complete a second window at the new offset. That window starts a measurement if the first one has completed, and counts as an overrun otherwise.

A commit that is pending when alignment becomes lost while no measurement runs, for example at a front-end reset between measurements, is applied then. After a front-end reset, ``commit_pending`` falls at the fourth rising ``clk_core`` edge after ``rst_fe_n`` falls. A write whose final word is taken before that edge is refused, and one taken at it or later is accepted.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Bits
     - Reset
     - Function
   * - 0
     - ``PERIOD``
     - 16
     - 6400
     - measurement period in chips, at least 256
   * - 1
     - ``REGION_START``
     - 16
     - 0
     - sample counter value of the first chip of the capture region; at or above ``PERIOD`` no region opens
   * - 2
     - ``WINDOW_OFFSET``
     - 8
     - 64
     - first chip of the 128-chip correlation window within the region, 0 to 128
   * - 3
     - ``APPLY_CHIP``
     - 16
     - 6352
     - sample counter value after which a pending timing step is applied
   * - 4 to 7
     - ``CELL0`` to ``CELL3``
     - 8
     - 0
     - bit 7 enables the cell, bits 6:0 hold its basic midamble number; cell 0 is the serving cell
   * - 8
     - ``REL_THRESH``
     - 8
     - 64
     - first-path threshold over the noise floor, in sixteenths
   * - 9
     - ``ABS_MIN``
     - 32
     - 4096
     - least tap power of a first path
   * - 10
     - ``AVG_SHIFT``
     - 3
     - 2
     - profile averaging weight 2^-AVG_SHIFT
   * - 11
     - ``REF_TAP``
     - 7
     - 16
     - tap at which the serving path is held
   * - 12
     - ``EARLY_MARGIN``
     - 7
     - 8
     - taps ahead of ``REF_TAP`` at which the first-path search starts
   * - 13
     - ``TIMING_GAIN``
     - 8
     - 8
     - timing loop gain in sixteenths
   * - 14
     - ``XO_KP``
     - 8
     - 16
     - crystal loop proportional gain, in 2^-6
   * - 15
     - ``XO_KI``
     - 8
     - 4
     - crystal loop integral gain, in 2^-8

The code table holds 128 bits for each cell, b[0] to b[127]. A bit of 0 stands for +1 and a bit of 1 for -1. Its reset value is all zeros.

At a commit, a cell whose entry differs from the active one (the enable bit included), or whose code was written since the last commit, restarts its profile (the next measurement writes instead of averaging). A code write restarts the cell even when it writes the bits that the cell already has. A restart of cell 0 also clears the previous serving-cell taps.

``ALIGN`` is not part of the shadow set. It applies at once, to the next chip counted, whether or not a commit is pending, and clears the alignment-lost flag.

Status
------

The ``STATUS`` payload has 18 words. The event counters of words 1 and 2 saturate at 255 and ``measurement_count`` wraps. All of them clear only at a core reset.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:16
     - ``chip_count``, the sample counter when word 0 was read (0 from a front-end reset until the first chip)
   * - 0
     - 15:0
     - ``measurement_count``, measurements completed, those with no enabled cell included
   * - 1
     - 31:24
     - ``overrun_count``, windows completed while a measurement was still running
   * - 1
     - 23:16
     - ``abandon_count``, measurements abandoned by a front-end reset or an ``ALIGN`` before their window was complete
   * - 1
     - 15:8
     - ``packet_error_count``
   * - 1
     - 7:0
     - ``rejected_write_count``
   * - 2
     - 31:24
     - ``jd_abort_count``, estimate streams cut short by the next measurement
   * - 2
     - 23:8
     - 0
   * - 2
     - 7:0
     - flags: bit 0 ``align_lost``, 1 ``commit_pending``, 2 ``busy`` (a measurement is running), 3 ``path_valid`` (serving cell, last measurement), 4 ``rotation_valid`` (last measurement), 5 ``previous_taps_valid``, 6 ``step_pending``, 7 is 0
   * - 3
     - 31:16
     - ``xo_word``
   * - 3
     - 15:0
     - ``ft_word``
   * - 4
     - 31:16
     - ``pending_step``, sign-extended from 4 bits (0 when no step is pending)
   * - 4
     - 15:0
     - ``applied_timing``, the sum of applied steps in eighths of a chip
   * - 5 + 3c
     - 31
     - cell c: ``path_valid``
   * - 5 + 3c
     - 30
     - cell c: ``profile_valid``
   * - 5 + 3c
     - 29:16
     - 0
   * - 5 + 3c
     - 15:0
     - cell c: first-path offset from ``REF_TAP`` in eighths of a chip, sign-extended from 11 bits (0 without a valid path)
   * - 6 + 3c
     - 31:0
     - cell c: power of the first path (0 without a valid path)
   * - 7 + 3c
     - 31:0
     - cell c: noise floor
   * - 17
     - 15:0
     - ``rotation``, the last serving-cell rotation between measurements, in 2^-16 turns (0 without a valid rotation)
   * - 17
     - 31:16
     - 0

Per-cell fields, flags 3 to 5 and word 17 describe the last completed measurement, with two exceptions. Flag 5 (``previous_taps_valid``) falls as soon as the kept list is cleared (core or front-end reset, abandon, overrun, change of cell 0 at a commit), and a cell's ``profile_valid`` falls at the commit that restarts its profile. A disabled cell keeps its last values. ``xo_word`` and ``ft_word`` are 0 after a core reset. A measurement in which cell 0 is disabled clears flags 3 to 5 and word 17, while the per-cell words of cell 0 keep their values, so flag 3 and the ``path_valid`` bit of cell 0 can differ.

Joint-detector estimate stream
------------------------------

After the serving cell's estimates of a measurement are all written, ``jd_reader`` sends the 512 words of estimate SRAM 0 in address order (antenna, phase, tap), one transfer a word, with ``jd_est_last`` on address 511. No stream is sent for a measurement in which cell 0 is disabled.

When the next measurement starts before the last word is on the port, the stream is cut so that the measurement is never delayed. A last word already on the port is not cut, and stays until it is taken. The word on the port, if any, stays until it is taken. It is followed by the abort word ``0x8000_8000`` with ``jd_est_last`` high, the remaining words are dropped, and ``jd_abort_count`` is incremented. The value -32768 never occurs in an estimate, so the abort word cannot be mistaken for one. A cut adds its own abort word, except while the abort word of an earlier cut still waits behind the word on the port, which then stands for both. ``jd_abort_count`` counts every cut stream. A window that completes while a measurement runs starts no measurement and cuts no stream. A core reset cuts a stream without an abort word.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - sample SRAM port 0
     - capture write, correlator read
     - the capture write wins and the correlator stalls for that cycle
   * - estimate SRAM port 0
     - correlator readout, ``jd_reader`` (SRAM 0 only), ``EST_READ``
     - in that order of priority; the lower ones wait
   * - profile SRAM port 0
     - correlator readout (read and write), first-path search
     - the readout wins and the search waits
   * - estimate SRAM 0
     - next measurement's writes, unsent ``jd_reader`` words
     - the stream is cut with the abort word, as above
   * - estimates read by ``EST_READ``
     - a measurement writing the same cell
     - the response returns each word as it is when read; the two counters in its last word differ when a measurement completed during the read, and a read that overlaps the writes of a measurement that completes after it mixes two measurements under equal counters
   * - estimates of a cell never measured
     - ``EST_READ``
     - the response carries whatever the SRAM holds, which is undefined after power-on
   * - shadow register or code word
     - two writes to the same index before a ``COMMIT``
     - the later write replaces the earlier, and the commit copies the last value
   * - shadow set
     - ``WRITE_CFG`` or ``WRITE_CODE`` while a commit is pending
     - the packet is refused and counted
   * - shadow set
     - ``WRITE_CFG`` or ``WRITE_CODE`` sent directly behind a ``COMMIT`` that applies at once
     - the packet is refused and counted, although the commit is applied at once (section Errors)
   * - commit
     - ``COMMIT`` while a commit is pending
     - the two are one commit, applied once
   * - active set
     - ``COMMIT`` during a measurement
     - the copy waits for the next measurement start, so a measurement always runs on one set; while no region can open it waits only until the running measurement ends, and an ``ALIGN`` that lets a region open before that end makes it wait for the next measurement start
   * - active set
     - pending commit, window completed while a measurement runs
     - the skipped measurement applies no commit, which waits for the next measurement start
   * - sample counter
     - ``ALIGN`` while a region is being captured
     - the offset applies, and a measurement whose window was not yet complete is abandoned and counted. A measurement that already runs finishes on its captured window, however many regions open and close meanwhile.
   * - sample counter
     - ``ALIGN`` in the cycle in which a chip is counted, or while a chip is still being numbered
     - the chip is counted without this offset, which applies to the chip after it; the chip is not written, so it neither opens a region nor continues one. A chip already in its write stage is written, but a region that it would open stays closed and no abandon is counted
   * - capture region
     - commit that changes ``PERIOD`` or ``REGION_START`` while a region is open
     - the region is closed with no abandon counted, and chips still being numbered are not written (section Configuration)
   * - capture region
     - the ``clk_core`` edge at which the core side takes a front-end reset (section Resets), between the window's last chip and its sample SRAM write
     - the chip is not written, the measurement does not start, and it is abandoned and counted
   * - interpolator phase
     - the ``clk_core`` edge at which the core side takes a front-end reset (section Resets), at the sample SRAM write of the chip at ``APPLY_CHIP``
     - the chip is written, and its step is dropped with the other pending ones
   * - sample counter
     - ``COMMIT`` that lowers ``PERIOD`` to half or less of the counter plus one
     - the next chip is numbered modulo the new ``PERIOD``, and its count can take up to eight more cycles while the sum is reduced
   * - sample counter
     - ``ALIGN`` whose header directly follows the header of a ``COMMIT`` that applies at once and changes ``PERIOD``
     - the offset is checked against and reduced modulo the new ``PERIOD``
   * - window complete
     - a measurement still running
     - the new measurement is skipped, ``overrun_count`` is incremented, and the previous serving-cell taps are cleared
   * - interpolator phase
     - a new timing step while one is pending
     - the new step replaces the pending one, and ``ft_word`` equals ``applied_timing`` plus ``pending_step`` after every update outside a front-end reset, a step applied in the cycle in which the update is formed included; a front-end reset drops a pending step and leaves ``ft_word`` as it was until the next update (section Resets)
   * - interpolator phase
     - a new timing step in the cycle in which the chip at ``APPLY_CHIP`` is applied
     - the new step is applied at once, in place of any pending one, and nothing is left pending
   * - two responses
     - ``STATUS_REQ`` or ``EST_READ`` while a response is sent
     - the request waits; ``pkt_in_ready`` is low while it waits
