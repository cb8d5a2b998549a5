Integration notes for tds_sync
==============================

``tds_sync`` is delivered as one flat hard block on sky130hd. The die is 2,928.36 um wide and 2,091.68 um tall (6,125,192 um2), and its core runs from (11.50, 8.16) to (2,916.86, 2,083.52) um, with 504 pins on the die edge: 502 signal pins on met2 and met3 and the two supplies on met5. Signals are routed on met1 to met4 and the block keeps met5 for its own power straps, so the top routes no signal over the block. Eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros stand in two columns at the west and east edges, and the logic fills the centre. The figures below come from the closed database of run r13 (``build/tds_sync/6_final.odb``, commit bccb2fe) unless another run is named, and figures of the kit-update ECO from the ECO of that database. Figures that rest on the SRAM's typical-only view are marked as estimates.

The block is not signed off. Run r26 and run r27, the latest builds of both levels, which gave the same layout, ended with ``SIGNOFF OPEN`` at both levels with only the command's misreading of the SRAM hold-check derate open, and the open items are listed in the verification plan, section Results. Those that concern the top are repeated here.

Pins
----

Pin centres are given in um from the die's lower left corner. North and south pins are 0.28 x 1.0 um met2 rectangles on the die edge, 4.6 um (ten met2 tracks) apart. West and east pins are 1.0 x 0.3 um met3 rectangles, 0.68 um (one met3 track) apart. Within each row the pins run in the order given from west to east, or from south to north, and ``[0:31]`` stands for bit 0 first.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
     - Position (um)
   * - north
     - met2
     - ``pkt_in_valid``, ``pkt_in_ready``, ``pkt_in_last``, ``pkt_in_data[0:31]``, ``pkt_out_valid``, ``pkt_out_ready``, ``pkt_out_last``, ``pkt_out_data[0:31]``
     - x = 1,100.55 to 1,417.95, y = 2,091.18
   * - north
     - met2
     - ``clk_core``
     - x = 1,462.57
   * - north
     - met2
     - ``rst_core_n``, ``xo_valid``, ``xo_word[0:15]``, ``ft_valid``, ``ft_word[0:15]``, ``test_mode``, ``scan_en``, ``scan_in[0:15]``, ``scan_out[0:15]``
     - x = 1,502.59 to 1,815.39
   * - south
     - met2
     - ``rst_fe_n``, ``fe_data[16:31]``, ``clk_fe``, ``fe_data[0:15]``, ``fe_valid``
     - x = 1,201.75 to 1,358.15, y = 0.50 (``clk_fe`` at 1,279.95)
   * - south
     - met2
     - ``jd_smp_valid``, ``jd_smp_phase``, ``jd_smp_data[0:31]``, ``jd_est_valid``, ``jd_est_ready``, ``jd_est_last``, ``jd_est_data[0:31]``
     - x = 1,562.39 to 1,875.19
   * - west
     - met3
     - ``sym_in_data[0:127]``, ``sym_in_valid``
     - x = 0.50, y = 1,966.90 to 2,053.94
   * - east
     - met3
     - ``sym_out_data[0:127]``, ``sym_out_valid``
     - x = 2,927.86, y = 1,966.90 to 2,053.94
   * - west and east
     - met5
     - ``VDD``, ``VSS``
     - the ends of the met5 straps, see Power

The pins are placed by the floorplan script of the flow, which finds them by name, and the floorplan check holds their edges, layers and the symbol-bus band. The die, the core and the positions above are read from the floorplan database of run r25 (``build/tds_sync/2_2_pdn.odb``), which the later stages and the ECO keep, and run r26 gave the same floorplan. The script sizes the die from the scan netlist's area, so the pins move with it: release 1.1 had a die of 2,932.50 x 2,094.40 um and releases 1.0 and 1.0.1 one of 2,936.18 x 2,097.12 um, and their pins lie elsewhere.

Clocks
------

Both clocks enter through a ``sky130_fd_sc_hd__clkbuf_16`` root buffer placed next to their pin (``clk_core_root`` inside the north core edge, ``clk_fe_root`` inside the south core edge), and below each root a distribution designed from the centre of its sinks has five stages of clock cells to every register and SRAM clock pin: a trunk to the centre, half-quadrant buffers, branch buffers, tap buffers and leaf cells, where the leaf cells behind clock gates are copies of the gates (specification, section Clocks, resets and scan). Neither tree has a delay cell. In ``func`` the two clocks are asynchronous to each other, and only the sample FIFO's Gray pointers, its storage and the resets cross between them. In scan shift the tester drives both clock pins from one 20 MHz test clock, which the constraints name ``clk_test`` at the ``clk_core`` pin and ``clk_test_fe`` at the ``clk_fe`` pin and time as one clock (the sign-off configurations declare the two related). The ``clk_fe`` tree is shorter, so in ``shift`` the constraints state a source latency of 0.29 ns on ``clk_test_fe``: each test clock edge must reach the ``clk_fe`` pin 0.29 ns after it reaches the ``clk_core`` pin, whether it comes from a tester or from the chip's own test clock. That is the difference of the two trees' mean insertion at ff (below), where hold is tightest. The block's ``shift`` timing, and the timing view of that mode, hold the paths between the domains with that latency, and at ss and tt, where the difference is larger, with the remainder. A top that delivers the two edges in phase instead takes 0.29 ns of hold slack in ``shift`` from every path that a ``clk_fe`` register launches into a ``clk_core`` register or an output.

.. list-table:: Clock insertion with extracted parasitics, closed level's final database of run r26
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Sinks
     - Mean insertion, ss / ff (ns)
     - Spread, ss / ff (ns)
   * - ``clk_core``
     - north
     - 81.92 MHz (12.207 ns)
     - 9,145 flip-flops and the eight SRAM ``clk0`` pins, most of them behind clock gates and their copies (1,455 ``sdlclkp`` cells in all)
     - 2.504 / 0.930
     - 0.621 / 0.201 (0.376 at ss between the 5th and 95th percentiles)
   * - ``clk_fe``
     - south
     - 10.24 MHz (97.656 ns)
     - 308 flip-flops
     - 1.708 / 0.644
     - 0.228 / 0.096

Insertion is measured from the clock pin to every register and SRAM clock pin, at the edge at which each pin launches (the falling edge at an SRAM's ``clk0``), by ``scripts/clock_skew.tcl``. The figures above are those of the closed level's final database of run r26. The aims on ``clk_core`` at ss, a mean insertion of at most 2.5 ns and a spread of at most 0.3 ns, are both missed. Release 1.1's tree had 4.471 ns of mean insertion and 0.885 ns of spread at ss (run r14), with ``clk_fe`` matched to it by three delay cells. ``clk_fe``'s mean arrives 0.796 ns before ``clk_core``'s at ss and 0.285 ns before it at ff in run r26 (0.288 ns at ff in run r24, which the stated latency of 0.29 ns follows). Release 1.1 held the registers on port paths within 0.5 ns of the mean arrival in ``func`` (0.398 ns at ss in run r13), and the port budgets below rely on that bound; the sign-off clock check holds every level to it.

The stage on the routed database times the clock pins at tt with its own extraction and gives every clock driver over 130 ps the next drive of its family. A pin up to 140 ps whose driver is already the largest of its family is listed, not resized, and one over 140 ps stops the stage. The closed level keeps the sign-off bar of 142 ps, 8 ps under the 150 ps of the sign-off check, for the kit update's wire capacitance.

The timing models count every arc from the clock pin, so each clock-to-output arc and each setup and hold arc at an input contains the block's insertion delay. The top therefore treats the clock pin as a sink whose latency is already in the model, and balances its own registers against the model's arcs, not against the clock pin. A top that clocks its registers at the block's clock pin time gains the insertion delay on paths into the block and loses it on paths out.

Resets
------

``rst_core_n`` and ``rst_fe_n`` are active low and asserted asynchronously. Each is released through a two-stage reset synchronizer in every domain that it clears, so a reset leaves the block at the second rising edge of the destination clock after the port rises, except the front-end reset's core side, which is released at the fourth (below). The block needs no relation between the two resets, and either can be asserted alone.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Port
     - Clock
     - Clears
   * - ``u_reset_core``
     - ``rst_core_n``
     - ``clk_core``
     - all core logic and the configuration
   * - ``u_reset_core_in_fe``
     - ``rst_core_n``
     - ``clk_fe``
     - ``fe_rx`` and the FIFO write side
   * - ``u_reset_fe``
     - ``rst_fe_n``
     - ``clk_fe``
     - ``fe_rx`` and the FIFO write side
   * - ``u_reset_fe_in_core``, then ``u_sync_fe_reset``
     - ``rst_fe_n``
     - ``clk_core``
     - the FIFO read side, the interpolator, the sample counter and capture, synchronously at one edge

The core side takes ``rst_fe_n`` through two more ``clk_core`` stages (``u_sync_fe_reset``) behind its reset synchronizer, because that synchronizer's output asserts with no relation to ``clk_core``. Every core register that the front-end reset concerns is then cleared synchronously at the same edge, from the third rising ``clk_core`` edge after ``rst_fe_n`` falls to the fourth after it rises. After ``rst_core_n`` rises, ``pkt_in_ready`` rises at the third rising ``clk_core`` edge. Front-end words are taken from the third rising ``clk_fe`` edge after the later of the two resets rises. In ``func`` the reset ports are bounded by a maximum delay of one core period (12.207 ns) to the synchronizers and have no input budget. In ``test_mode`` the synchronizers are bypassed and each reset port reaches every asynchronous clear and set pin of its domains directly. The effect of each reset at the ports is specified in the interface manual, section Resets.

In test the tester holds both resets high throughout shift and may pulse them low between capture edges. It changes them like any other test input, from a rising clock edge to 10 ns after it, counted from the mean clock arrival at the registers. The ``shift`` constraints time the reset ports with that budget and without case analysis, so recovery and removal are checked at every asynchronous pin in that mode. A removal miss at ff would be common to the whole tree, so the flow puts ``dlymetal6s6s_1`` delay cells between each reset port and its input buffer until the worst path from the port has 0.24 ns of slack after the clock tree (``flow/lib/hold_shift.tcl``). The flow stops with an error when 16 delay cells, or a delay cell that gains less than 0.01 ns, leave a port short of that margin. The margin is the drift of that slack from the tree to the final database in run r13, plus the 0.05 ns of removal slack that the stages on the routed database require:

.. list-table:: Worst path from each reset port in ``shift``, run r13 (ns)
   :header-rows: 1

   * - Port
     - After the tree
     - Removal at ff, routed database
     - Removal at ff, final database
     - Drift
   * - ``rst_core_n``
     - +0.291
     - +0.142
     - +0.142
     - 0.149
   * - ``rst_fe_n``
     - +0.283
     - +0.102
     - +0.102
     - 0.181

The slack after the tree is taken with placement parasitics, and the later figures with the flow's extraction, which gives the sign-off figure of +0.102 ns at the final database. The whole drift arises between the tree and routing. The larger drift, 0.181 ns, and 0.05 ns give 0.231 ns, which is rounded up to 0.24 ns. With the earlier margin of 0.15 ns, a tree that just met it would have reached sign-off at about -0.03 ns.

The scan testbench drives the resets by the same rule and pulses them once with ``scan_en`` low, then checks every flip-flop's reset value through the chains.

Every reset pulse must hold its port low for the minimum reset pulse width of 3.0 ns, in function and in test. Each port reaches the clear pins of its synchronizers directly in every mode, and in ``test_mode`` it reaches every clear and set pin of its domains. At ss these pins need a low pulse of 0.52 to 1.00 ns at their own slew (the ``min_pulse_width`` tables of ``sdfrtp`` and ``sdfstp``), and the reset tree shortens a pulse on its way to each pin by the late falling delay less the early rising delay. On the databases of run r26 the widest need at a port is 1.845 ns at the closed level and 1.817 ns at the kit-update level. The stated width keeps the margin that release 1.1 needed, whose reset tree shortened a pulse by up to 1.30 ns and needed up to 2.173 ns (run r20). In test, a pulse that falls and rises within the same 10 ns window must therefore rise at least 3.0 ns after it falls. OpenSTA checks pulse width only where a clock arrives, so ``make reset-pulse`` derives the width on the final database and fails when it exceeds the width stated here.

.. list-table:: Reset pulse width at ss, databases of run r26 (``make reset-pulse``)
   :header-rows: 1

   * - Level
     - Port
     - Clear and set pins
     - Shortening in the tree (ns)
     - Widest need at the port (ns)
   * - closed
     - ``rst_core_n``
     - 2,900
     - up to 0.931
     - 1.845 (``u_corr_ctrl.u_bcast.group[2].copy_enable``, ``sdfrtp_4``)
   * - closed
     - ``rst_fe_n``
     - 20
     - up to 0.204
     - 0.809 (``u_sample_fifo.u_sync_rd_gray.stage1[3]``, ``sdfrtp_1``)
   * - kit-update ECO
     - ``rst_core_n``
     - 2,900
     - up to 0.892
     - 1.817 (``u_corr_ctrl.u_bcast.group[2].copy_enable``, ``sdfrtp_4``)
   * - kit-update ECO
     - ``rst_fe_n``
     - 20
     - up to 0.170
     - 0.812 (``u_sample_fifo.u_sync_rd_gray.stage1[3]``, ``sdfrtp_1``)

``rst_fe_n`` reaches only 20 clear pins, its synchronizers and the FIFO's write side, because the core side takes the front-end reset synchronously.

Port budgets
------------

The budgets are the input and output delays of the ``func`` constraints. They count from the mean clock arrival at the block's own registers, not from the clock pin. Inputs are driven by a ``sky130_fd_sc_hd__buf_2`` and every output is loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``sym_in_*``, ``sym_out_*``
     - ``clk_core``
     - 5.5
     - 5.5
   * - ``pkt_in_*``, ``pkt_out_*``
     - ``clk_core``
     - 6.7
     - 6.7
   * - ``jd_est_ready``, ``jd_smp_*``, ``jd_est_*``
     - ``clk_core``
     - 4.9
     - 4.9
   * - ``xo_*``, ``ft_*``
     - ``clk_core``
     - 
     - 6.1
   * - ``fe_valid``, ``fe_data``
     - ``clk_fe``
     - 39.0
     - 
   * - ``test_mode``, ``scan_en``, ``scan_in[0:14]``, ``scan_out[0:14]``
     - ``clk_core``
     - 2.44 (20%)
     - 2.44 (20%)
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_fe``
     - 19.53 (20%)
     - 19.53 (20%)

Every minimum delay is 0. In ``func``, ``scan_en`` and ``test_mode`` are held at 0 by case analysis. In ``shift`` every port, ``scan_en`` and both resets included, gets 20% of the 50 ns period of ``clk_test`` (10 ns), counted from the mean arrival of ``clk_test`` at the ``clk_core`` registers.

With these budgets run r13 met setup, hold, recovery and removal at every corner in both modes, with sign-off's extraction and no negative slack on any endpoint. The flow's stage on the routed database resizes clock and SRAM input drivers and repairs the last hold misses with extracted parasitics, and in run r13 that took two hold buffers and 344 resized cells. It repairs ``func`` first. Because OpenROAD holds one set of constraints at a time, a second session then repairs hold in ``shift`` with the same margin, and a third times ``func`` again. The kit-update ECO and every later ECO on a routed database take the same three steps. The flow stops with an error when one of these worst slacks at ss or ff falls under its floor:

.. list-table::
   :header-rows: 1

   * - Session
     - Check
     - Floor (ns)
   * - ``shift`` repair
     - hold
     - 0.015
   * - ``shift`` repair
     - removal from the reset ports
     - 0.05
   * - ``func`` check
     - setup
     - 0
   * - ``func`` check
     - hold
     - 0.015

Each of these sessions reads the parasitics before the constraints, as sign-off does, because the port budgets take their reference register from the clock arrival when the constraints are read. The ``func`` repair of run r13 read its constraints first, and so timed the port budgets from another register. It saw +0.022 ns of hold at ff after its repair, where the same database timed as at sign-off has +0.010 ns (+0.008 ns at sign-off on the final database), and it saw +0.297 ns of setup at ss against +0.403 ns. Timed as at sign-off, the database of run r13 after that repair gives the sign-off figures at ff within 2 ps (hold +0.010 ns in ``func`` and +0.007 ns in ``shift``, removal +0.102 ns). The hold floor therefore lies just under the closed level's repair margin of 0.02 ns, and leaves room only for the placement of the repaired cells. The removal floor is the part of the reset root's margin that is kept at sign-off (section Resets).

.. list-table:: Sign-off WNS of run r14, the release run of 1.0.1 (run r13 gave the same figures)
   :header-rows: 1

   * - Level and mode
     - Setup WNS, ss / tt / ff (ns)
     - Hold WNS, ss / tt / ff (ns)
   * - closed, ``func``
     - +0.403 / +2.773 / +3.650
     - +0.243 / +0.091 / +0.008
   * - closed, ``shift``
     - +23.636 / +23.922 / +24.008
     - +0.274 / +0.089 / +0.007
   * - kit-update ECO, ``func``
     - +0.366 / +2.686 / +3.616
     - +0.317 / +0.131 / +0.046
   * - kit-update ECO, ``shift``
     - +23.668 / +23.938 / +24.016
     - +0.317 / +0.131 / +0.046

Symbol bus
----------

The 128-bit symbol bus and its valid cross the block from the west edge to the east edge through two ``clk_core`` register stages without reset. ``sym_out_valid`` and ``sym_out_data`` equal ``sym_in_valid`` and ``sym_in_data`` of exactly two ``clk_core`` edges earlier, in every cycle and through a core reset. The bus has no handshake, and the top must account for the two cycles in its own schedule.

.. list-table::
   :header-rows: 1

   * - Hop
     - Length
     - Time inside the block
   * - west pin to stage 1 (inner end of the west bus channel)
     - about 700 um
     - about 6.3 ns
   * - stage 1 to stage 2
     - about 1,500 um
     - one core period
   * - stage 2 (inner end of the east bus channel) to east pin
     - about 700 um
     - about 6.3 ns

The top has the 5.5 ns input and output budgets for its own part of each end, and the two pin hops take the rest of the period less uncertainty and setup. Stage 1 (129 flip-flops) is on scan chain 0 and stage 2 on chain 14, so the bus carries scan data while ``scan_en`` is high.

Timing views and corners
------------------------

The block is timed at three corners. Every corner uses the SRAM's only view, which is typical (``TT_1p8V_25C``), with its delays and checks derated by 10% each way, so SRAM timing at every corner is an estimate.

.. list-table::
   :header-rows: 1

   * - Corner
     - Role
     - Extraction rules
   * - ``ss_100C_1v60``
     - slow
     - ``rules.openrcx.sky130A.max.calibre``
   * - ``tt_025C_1v80``
     - typical, also for power and clock slew
     - ``rules.openrcx.sky130A.nom.calibre``
   * - ``ff_n40C_1v95``
     - fast
     - ``rules.openrcx.sky130A.min.calibre``

Setup and hold are signed off at all three corners in both modes, with 5% OCV and an uncertainty of 0.37 ns for setup and 50 ps for hold.

Because the SRAM view is typical only, ``make sram-slack`` gives the setup slack at ss of each SRAM pin group with the project's derate of 1.10 on the SRAM's delays and checks, and the derate at which the group's worst path reaches zero slack. The input groups carry only the SRAM's setup time of 0.103 ns, so they would need a setup time about 90 times the view's before they fail. The read data leave on the falling edge, and their paths would fail at 12.9 times the view's clock-to-output delay. Port 1's address and select and the write masks are held by tie cells, so those groups carry no timed path.

.. list-table:: SRAM setup slack at ss, closed database of run r13 (estimates)
   :header-rows: 1

   * - Group
     - Pins
     - Slack (ns)
     - Break-even derate
   * - launch to ``addr0``
     - 72
     - +9.096
     - 89.4
   * - launch to ``din0``
     - 256
     - +9.712
     - 95.4
   * - launch to ``csb0``
     - 8
     - +9.180
     - 90.2
   * - launch to ``web0``
     - 8
     - +7.909
     - 77.9
   * - ``dout0`` to capture
     - 256
     - +4.740
     - 12.86
   * - ``wmask0``, ``addr1``, ``csb1``, ``dout1``
     - 368
     - tied
     -

The view's setup and hold tables end at an input slew of 0.04 ns and do not change with slew, so they cannot show what a slow edge does to the SRAM's input registers. The kit's ``dfxtp_1`` needs up to 0.07 ns more setup at ss at 0.2 ns than at 0.04 ns, which the input groups' slack covers many times over, so every SRAM input is held to 0.2 ns at ss. The timer takes no slew limit on a pin in an SDC (STA-0100 on a pin, an instance or a library cell), so the flow's run-time copy of the view carries the limit, the flow's last stage resizes the drivers of SRAM inputs over 0.12 ns on the routed database, and ``make sram-slack`` fails on any SRAM input over 0.2 ns. Sign-off holds the SRAM pins to the design's 1.5 ns under ``[[timing.macro_pin]]``. The worst SRAM input in run r13 has 0.154 ns at ss (``u_est_mem.u_sram_est2.u_macro/din0[9]``).

``make views`` writes the hand-off views of the closed database into ``build/tds_sync/views/``, and ``make views VIEW_BUILD=build/tds_sync_eco KIT_OVERRIDE=build/kit_update/kit.tcl`` those of the ECO database into ``build/tds_sync_eco/views/``. The ECO's views need the override, so that its typical corner is extracted with the update's rules too. Each folder holds the same file names.

.. list-table::
   :header-rows: 1

   * - View
     - File under ``views/``
     - Content
   * - layout
     - ``tds_sync.gds``
     - the final GDS with fill
   * - abstract
     - ``tds_sync.lef``
     - outline, 504 pins, every routing layer up to met5 obstructed over the whole block, and the supply pins on the met5 straps
   * - timing model
     - ``tds_sync_ss_100C_1v60.lib``, ``tds_sync_tt_025C_1v80.lib``, ``tds_sync_ff_n40C_1v95.lib``
     - one Liberty model a corner, written in a session that loads only that corner
   * - netlist
     - ``tds_sync.v``
     - gate netlist without tap, fill and decap cells
   * - parasitics
     - ``tds_sync_ss_100C_1v60.spef``, ``tds_sync_tt_025C_1v80.spef``, ``tds_sync_ff_n40C_1v95.spef``
     - extracted with the rules of the table above (scaled rules for the ECO database)
   * - constraints
     - ``tds_sync_func.sdc``, ``tds_sync_shift.sdc``
     - the mode's constraints written from the database, with the budgets as numbers

The timing models are written from the ``func`` constraints without ``set_driving_cell``, because the model would otherwise count the port driver into every arc. The output load of 10 fF is kept. Each model is written in its own session, because a session that holds several corners gives the fast model the slow clock-to-output. The models hold delays without derates, and the top applies its own.

The views of both databases of run r12 pass their checks. The ECO's scaled extraction shows in the parasitics and the clock-to-output arcs:

.. list-table::
   :header-rows: 1

   * - Figure (run r12)
     - Closed database
     - ECO database
   * - total net capacitance at ss / tt / ff (pF)
     - 769.2 / 710.8 / 636.4
     - 867.3 / 801.3 / 717.4
   * - ``sym_out_valid`` clock-to-output at ss / tt / ff (ns)
     - 6.962 / 3.845 / 2.541
     - 7.240 / 4.000 / 2.636

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` at 1.8 V. The grid has met1 rails, met4 straps over the standard cells (1.6 um wide, 27.14 um pitch) and met5 straps across the whole die (1.6 um wide, 27.2 um pitch for each net). The met5 straps also meet the SRAMs' met4 supply pins (``vccd1``, ``vssd1``). The top feeds the block at both ends of every met5 strap on the west and east die edges, which are the pins ``VDD`` and ``VSS``. There are 76 ``VDD`` straps (y = 35.36 to 2,075.36 um) and 76 ``VSS`` straps (y = 21.76 to 2,061.76 um), so 152 feed points for each net (runs r25 and r26). The grid has no connection on the north and south edges.

.. list-table::
   :header-rows: 1

   * - Figure (closed level, sign-off run of run r26)
     - Value
   * - power on the ``workload`` case, ``func`` at tt
     - 130.9 mW, estimate (79.1 mW of it the SRAMs: 64 mW that the sign-off limits add, 8 mW for each SRAM, and the rest from the SRAM's typical view on the workload)
   * - clock network power
     - 22.0 mW
   * - average supply current
     - 72.7 mA, estimate (130.9 mW at 1.8 V)
   * - static drop, ``VDD``
     - 0.224% (4.03 mV), estimate, worst at ``clk_core_root`` in the north centre
   * - static drop, ``VSS``
     - 0.223% (4.02 mV), estimate

The drop is the block's own, with ideal sources at the 304 feed points. The maps of run r13 (``runs/r13_ir_vdd.png``, ``runs/r13_ir_vss.png``, an earlier layout) show the least drop at the west and east strap ends and leave the SRAMs black, because the SRAMs are not in the voltage tables. The limit of 2% per rail is shared with the top, because the drops add, so the top's grid may drop at most 1.76% of 1.8 V (31.7 mV) at the strap ends while it delivers the block's current. The SRAMs' power, and every figure that includes it, rests on the SRAM's typical-only view and on the 8 mW for each macro that the specification sets. The sign-off limits add those 8 mW to the view's own power of each SRAM (0.7 to 2.3 mW on the workload), so the drop analysis is given 8.7 to 10.3 mW for each SRAM (its run script in the sign-off output, run r13).

Scan
----

Full scan uses 16 chains from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 hold the ``clk_core`` flip-flops and chain 15 the ``clk_fe`` flip-flops. The lengths below were counted in the final netlist of run r09 (``build/tds_sync/6_final.v``) by following each scan input from its port through buffers to the last flip-flop, and they equal the chain report of scan insertion, which gives the same lengths in run r12.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
   * - 0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13
     - ``clk_core``
     - 609
   * - 3, 7, 11, 14
     - ``clk_core``
     - 610
   * - 15
     - ``clk_fe``
     - 308

The 9,447 scan flip-flops are all clocked on the rising edge. For shift, ``test_mode`` and ``scan_en`` are held at 1, both resets are held high (section Resets gives what the tester may do with them in capture), and the tester drives ``clk_core`` and ``clk_fe`` from one 50 ns (20 MHz) clock, with each edge at the ``clk_fe`` pin 0.29 ns after the same edge at the ``clk_core`` pin (section Clocks). The tester may change any input, ``scan_en`` included, from a rising clock edge to 10 ns after it, and reads each output from 10 ns before the next rising edge, both times counted from the mean clock arrival at the ``clk_core`` registers. ``scan_en`` also opens every clock gate and holds every SRAM chip select inactive, so the SRAMs keep their content through shift. ``test_mode`` connects each reset port straight to its registers, so that the tester controls resets during capture. In ``func`` both are held at 0.

Outside test, ``scan_out[k]`` shows the functional value of chain k's last flip-flop. Each ``scan_out`` port has a buffer of its own, and the functional loads of the chain's last flip-flop are connected ahead of it (since run r11), so no functional path runs over the port's wire.

Shift timing is met in run r13 at every corner (setup +23.636 ns and hold +0.274 ns at ss, hold +0.007 ns at ff, sign-off). Hold in ``shift`` is repaired by the flow after the clock tree and again after the ``func`` repair on every routed database, each time in a session of its own, because OpenROAD holds one set of constraints at a time.

ECO database
------------

The kit update is absorbed by an ECO on the closed database, which writes ``build/tds_sync_eco/``, the database that a top level on the updated kit takes, with the file names of ``build/tds_sync/`` (``6_final.odb``, ``6_final.def``, ``6_final.gds``, ``6_final.v`` and ``6_final_<corner>.spef``). ``make kit-update`` writes the updated kit settings into ``build/kit_update/``, and ``make eco`` starts from ``build/tds_sync/6_final.odb`` under them. The update bans 23 cells (the delay-gate family, the drive-1 clock buffers and inverters and the drive-1 three- and four-input AOI and OAI cells) and raises the unit wire capacitance by 12% on met1 to met3 and by 8% on met4 and met5.

The ECO keeps the outline, the macros, the pins, the power grid and the clock structure. It replaces each banned instance in place by an allowed cell of the same function, repairs setup and hold with the scaled capacitance, and reroutes only the nets that changed. Replaced or resized cells that no longer fit in their place are moved by the legalizer, and no other cell moves; a resized cell that would move beyond the change check's 40.8 um bound keeps its old master and place instead. Once detailed routing is done, the ECO runs the closed flow's stage on the routed database with its own extraction under the updated rules, which repairs setup to 0.1 ns and then hold, so that a net that the first repair timed by a placement estimate is repaired again on its extracted wire (the kit-update ECO of run r16 passed at global route and missed setup by 0.105 ns after extraction without it). The pin map, the abstract's outline and the power hookup above therefore hold for both databases. What differs is the cells, the routing of the changed nets, and every timing and parasitic view, which for the ECO database are extracted with the scaled rules.

.. list-table::
   :header-rows: 1

   * - Figure (ECO of run r26, ``make eco-check``)
     - Value
   * - banned instances left
     - 0
   * - replaced one for one (the replacement table's cell)
     - 6,289
   * - added, removed, resized
     - 96, 0, 857
   * - changed beyond the replacements
     - 953 of 78,215 standard cells (1.22%, limit 8%)
   * - cells of a new master moved by the legalizer
     - 3,312, at most 19.04 um (bound 40.8 um)
   * - nets rerouted
     - 21,460
   * - ``func`` setup WNS at ss, hold WNS at ff (ns, sign-off)
     - +0.213, +0.058
   * - ``shift`` setup WNS at ss, hold WNS at ff (ns, sign-off)
     - +23.632, +0.058
   * - ``shift`` removal at ss and ff (ns, sign-off)
     - +1.090, +0.358
   * - worst clock-pin slew at tt
     - 129.96 ps
   * - worst SRAM input slew at ss
     - 0.143 ns

The closed database, timed under the updated kit without the ECO, misses ``func`` setup by 0.121 ns at ss (TNS -0.189 ns) and has +0.035 ns of hold slack at ff (the ECO flow's own timing with the scaled extraction, run r26), so a top on the updated kit must take the ECO database. The ECO level's whole sign-off run on the updated kit (run r26) gave SIGNOFF OPEN with 29 checks passed and only the ``sdc`` item on the SRAM hold-check derate open, a matter of the command. Static IR drop is 0.231% on VDD and 0.230% on VSS, power is 132.9 mW, DRC with the density rules and LVS are clean, and the ``[frozen]`` check passes with the 3,312 moved cells of a new master listed.
