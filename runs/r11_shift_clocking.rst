r11: one test clock in scan shift, leaf buffers for stray clock sinks
=====================================================================

Run r10 left two classes of sign-off failure besides the SRAM derate matter. In ``shift`` the 10 ns input budget of ``scan_en`` counted from the ``clk_core`` mean arrival (4.3 ns at ss), and its paths to the 308 ``clk_fe`` scan flip-flops were bounded as crossings by the 12.207 ns ``set_max_delay``, which no tree can meet (-6.56 ns). And 70 clock pins were over the 150 ps slew limit at the typical corner.

Shift clocking
--------------

In scan shift the tester drives both clock ports from one 20 MHz test clock, so the ``shift`` constraints now create one clock, ``clk_test``, on both ports, and the two domains have ordinary setup and hold checks between them in that mode. The crossing bounds stay in ``func``, where the domains are asynchronous, and the two FIFO crossing entries are limited to ``func``. Checked on the r09 layout first (``--only crossings,constrained,exceptions,sdc,slack,clocks``): shift setup met, crossings, constrained and exceptions pass, but two new misses showed the next step::

    fail hold/shift/ss_100C_1v60: -2.3628 ns (at least 0), u_sample_fifo.u_sync_wr_gray.d[1]$_DFFE_PN0P_/Q to u_sample_fifo.u_sync_wr_gray.stage1[1]$_DFF_PN0_/D; 36 of 28758 endpoints miss
    fail port_skew/shift/ss_100C_1v60/clk_test: 3.3568 ns (at most 1.5), u_sample_fifo.u_sync_rd_gray.stage1[1]$_DFF_PN0_/CLK at 1.22, mean 4.577; 308 of 9447 port registers over

The ``clk_fe`` tree is short and arrived 2.7 ns before ``clk_core``. The clock step now puts ``clkdlybuf4s50_2`` cells between the ``clk_fe`` port and its root buffer until the two means meet at ss (three cells of 0.87 ns; the gap left is 0.25 ns at ss and 0.14 ns at ff). A first trial put the delay cell after the root buffer, where it drove the whole tree and gave 2.07 ns in one cell. Hold in ``shift`` is repaired by the flow in a session of its own after the tree (``flow/lib/hold_shift.tcl``, 111 buffers), because OpenROAD holds one set of constraints at a time.

Clock slew
----------

The 70 pins of run r10 sat on the tree's branch nets: the sink clustering left some registers, and the joined SRAM clock pins, on nets driven by the upper levels of the tree, up to 656 um across (``clknet_5_2__leaf_clk_core_root_regs``, 18 loads, 0.49 ns at tt). The clock step now groups the sinks of every branch net within 50 um and gives each group a leaf buffer (476 buffers on 308 nets), and each SRAM clock pin a copy of its nearest leaf buffer on the same input, beside it.

Scan port buffers
-----------------

The worst ``func`` path after the tree ran from ``u_cfg.u_parser.word_data[1]`` through ``scan_out_4_buffer`` at the north edge and back into the parser. The buffer given to a scan port after stitching left a ``buf_2`` load of the chain's last flop on the port's side, since the step skipped every ``buf_*`` cell. Every cell pin of the port's net now moves behind the buffer.

Result
------

Whole sign-off run of the layout of commit 4645394 (8 threads, 4,693 s)::

    SIGNOFF FAIL tds_sync (not signed off): 26 passed; failed: slack, record; open: clocks, sdc
    fail hold/func/ff_n40C_1v95: -0.00574 ns (at least 0), pkt_in_data[16] to u_cfg.u_parser.header_length[6]$_DFF_P_/D; 1 of 19261 endpoints miss
    fail slew/func/tt_025C_1v80: 169.42 ps (at most 150), u_sym_pipe.stage1_data[45]$_DFF_P_/CLK; 31 of 9447 pins over

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - r10
     - r11
   * - ``func`` setup WNS ss / tt / ff (ns)
     - +0.517 / +2.839 / +3.692
     - +0.406 / +2.772 / +3.649
   * - ``func`` hold WNS ss / tt / ff (ns)
     - +0.309 / +0.085 / +0.0016
     - +0.204 / +0.059 / -0.0057 (1 endpoint)
   * - ``shift`` setup WNS ss / tt / ff (ns)
     - -6.558 / -2.788 / -1.034
     - +23.62 / +23.91 / +24.00
   * - ``shift`` hold WNS ss / tt / ff (ns)
     - as ``func``
     - +0.219 / +0.056 / -0.0072 (the same endpoint)
   * - port skew at ss, ``func`` / ``shift`` (ns)
     - within 0.5 / not met with two clocks
     - 0.363 of 0.5 / 0.629 of 1.5
   * - clock pins over 150 ps at tt
     - 70 (353.1 ps)
     - 31 (169.4 ps)
   * - power on the workload case
     - 122.3 mW (r09)
     - 132.0 mW
   * - static IR drop VDD / VSS
     - 0.21% / 0.20% (r09)
     - 0.24% / 0.23%
   * - DRC, LVS, antenna, routing
     - clean (r09)
     - clean

The 31 pins over the slew limit are symbol-bus stage 1 registers behind one ``clkbuf_4`` that drives 19 of them, so the leaf buffers are now sized by their sinks (``clkbuf_4`` up to 4, ``clkbuf_8`` up to 10, ``clkbuf_16`` above, at most 20 sinks a group). The hold miss by 6 ps is a port path (``pkt_in_data[16]``, whose register is clocked 0.16 ns after the mean at ff) and is left to the flow's ECO stage on the routed database, which repaired it with one buffer in a trial on this layout. Both changes go into run r12. The ``record`` item fails because the figures moved from run r09's record; the next recorded run renews it.
