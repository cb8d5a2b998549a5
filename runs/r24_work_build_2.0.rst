r24: first work build of release 2.0, and the distribution's nets read without their wires
===========================================================================================

Run r24 is the first work build of release 2.0 with the centre distribution as the flow's default: ``make final eco feco THREADS=8`` in the checkout of the head of main, with ``build/`` linked to an empty folder under /var/cache, on a machine with 15 cores and 47 GB. The machine of runs r22 and r23 had been replaced, so nothing of their builds was left, and the build started from synthesis. Figures are at ss in ``func`` unless stated.

Stated latency of ``clk_fe`` in ``shift``
-----------------------------------------

Release 1.1 matched the ``clk_fe`` tree to ``clk_core``'s with three ``clkdlybuf4s50_2`` cells at its pin. Release 2.0 has no delay cell, and the ``clk_fe`` tree arrives earlier (308 flip-flops below the same five stages with lighter loads), so the ``shift`` constraints state a source latency at the ``clk_fe`` pin (commit eadad58), which the integration notes give to the top and the tester.

The first attempt gave the latency two figures, ``-min`` 0.19 ns (the difference at ff) and ``-max`` 0.57 ns (at ss), meant as one figure for each corner. The timer takes the early figure on one side of a check and the late one on the other, so every path between the domains was skewed by 0.38 ns at every corner, and the ``shift`` hold repair after the tree inserted 68 buffers on input paths into the ``clk_fe`` registers (worst ``fe_data[31]`` to ``fe_word[31]``, -0.269 ns at ff before the repair). The build was stopped in global route. The constraints now state one figure for every corner, the same early and late, taken at ff where hold is tightest: first 0.19 ns, the difference in run r22's extraction, and since commit 7d27684 0.29 ns, the difference at detailed route in this run with the wires annotated (below).

The second build, with 0.19 ns
------------------------------

From ``build/tds_sync/logs`` (commit f58f208 for the final stage, eadad58 for the rest; the stages ran at eight threads, with a trial at two to four threads beside them):

.. code-block:: text

    3_place 302 s
    4_cts 1326 s
    clock clk_core ss_100C_1v60: 9147 pins, mean insertion 2.678 ns, spread 0.581 ns (2.296 to 2.877), placement estimate
    clock clk_core ff_n40C_1v95: 9147 pins, mean insertion 1.067 ns, spread 0.245 ns (0.926 to 1.171), placement estimate
    clock clk_fe ss_100C_1v60: 308 pins, mean insertion 1.844 ns, spread 0.343 ns (1.611 to 1.953), placement estimate
    clock clk_fe ff_n40C_1v95: 308 pins, mean insertion 0.736 ns, spread 0.148 ns (0.637 to 0.785), placement estimate
    ss_100C_1v60 setup wns 0.212 tns 0.000 hold wns 0.263 tns 0.000
    ff_n40C_1v95 setup wns 4.021 tns 0.000 hold wns 0.048 tns 0.000
    4_cts_shift 126 s
    ss_100C_1v60 setup wns 23.836 tns 0.000 hold wns 0.278 tns 0.000
    ff_n40C_1v95 setup wns 24.063 tns 0.000 hold wns 0.050 tns 0.000
    5_1_global_route 986 s
    ss_100C_1v60 setup wns -0.421 tns -2.325 hold wns 0.296 tns 0.000
    ff_n40C_1v95 setup wns 3.986 tns 0.000 hold wns 0.058 tns 0.000
    5_route 3010 s (detailed route 1,899 s, 0 violations, 0 antenna violations)
    clock routed balance: before, 9147 pins, mean 1.890 ns, min 1.680, 5% 1.728, 95% 1.995, max 2.062, spread 0.382 ns
    clock routed balance: 2 steps at the extremes; after, 9147 pins, mean 1.904 ns, min 1.711, 5% 1.792, 95% 1.998, max 2.025, spread 0.314 ns
    pin slew: round 0, worst 131.7 ps at u_profile.pair_first[20]$_DFFE_PP_/CLK, 3 pins over 130 ps
    eco fix: 0 cells added, 0 removed, 977 resized; 1642 nets changed, 0 of them routed again
    shift hold: 7 cells added, 0 removed, 0 resized; 14 nets changed
    check: func ss_100C_1v60 setup: worst slack 0.248 ns at cell_noise[52]$_DFFE_PN0P_/D, floor 0.000 ns
    check: func ff_n40C_1v95 hold: worst slack 0.040 ns at fe_word[14]$_DFF_P_/D, floor 0.015 ns
    5_3_eco_route 1591 s (detailed route 541 s)

Hold cells up to the routed database: 45 in the tree step's ``func`` repair, 113 in its ``shift`` repair (82 of them on ``sym_in_data`` and 32 on ``pkt_in_data`` input paths, whose budgets count from the register nearest the mean arrival of ``clk_test``), none at global route and 7 on the routed database, with 2 ``dlymetal6s6s_1`` cells at the ``rst_core_n`` port.

The final stage then stopped at its check that no cell has the name of a net: 680 cells did, every cell of the distribution but the gate copies (clk_core: 8 half-quadrant buffers, 99 branch buffers, 198 taps, 316 leaf buffers; clk_fe: 5, 9, 9 and 36), because ``clock_distribution::driver`` named each cell's output net after the cell. Commit f58f208 renamed such nets at the final stage, and the final database then read, with ``scripts/clock_skew.tcl`` at ``STAGE=6_final``::

    clk_core  ff_n40C_1v95    9147     0.960     0.845     0.872     1.054     1.111     0.266  chip_data[54]$_DFFE_PN0P_/CLK
    clk_core  ss_100C_1v60    9147     2.612     2.236     2.348     2.896     3.034     0.798  pkt_out_data[26]$_DFFE_PN0P_/CLK

with ``func`` setup -0.131 ns at ss (TNS -0.229, ``pkt_out_valid`` to ``pkt_out_data[6]``, launched at 3.065 ns of clock and captured at 2.487 ns) and hold +0.012 ns at ff, where the routed-database stage had checked +0.248 ns and +0.040 ns.

The nets named like cells
-------------------------

The same reading on the ECO-routed database, with an extraction that kept the names as built (explore script ``extract53.tcl``, not kept), gave 1.908 ns of mean insertion and 0.313 ns of spread at ss. The nets' capacitance was the same in both SPEF files (trunk 0.189 pF, ``clk_core_half_0_0_0`` 0.304 pF, ``clk_core_tap_0`` 0.090 pF), so the difference lay in the reading: with the names as built, the path to ``pkt_out_valid``'s clock pin had 0.07 pF on its half-quadrant net and no wire on its branch, tap and leaf nets, where the final database had 0.36, 0.09, 0.10 and 0.05 pF. The timer does not annotate a net named like a cell from a SPEF file, and it says nothing about it. The trunk, whose net had a name of its own, was read. Every extracted reading of the distribution on a routed database, in runs r19, r21 and r22 and in the stages of this build on the routed database (the routed balance, the clock slew step, the repair and its checks), therefore left out the wires of every stage below the root. The placement estimate works on the database's nets and was not affected.

Commit 7d27684 names each net of the distribution after its cell with the suffix ``_net``, stops the tree step on any net named like a cell, and makes the final stage's check an error again. With the nets of this build's routed database renamed and extracted at each corner (explore script ``rename_extract.tcl``, not kept), ``scripts/clock_skew.tcl`` reads, at detailed route::

    clk_core  ff_n40C_1v95    9147     0.938     0.838     0.879     0.978     0.996     0.157  codes[267]$_DFF_PN0_/CLK
    clk_core  ss_100C_1v60    9147     2.537     2.220     2.351     2.662     2.717     0.496  codes[271]$_DFF_PN0_/CLK
    clk_fe    ff_n40C_1v95     308     0.650     0.578     0.589     0.687     0.690     0.112  u_sample_fifo.storage[153]$_DFFE_PP_/CLK
    clk_fe    ss_100C_1v60     308     1.712     1.524     1.568     1.797     1.798     0.275  u_reset_core_in_fe.stage1$_DFF_PN0_/CLK
    clk_fe mean arrival 0.825 ns before clk_core's at ss_100C_1v60
    clk_fe mean arrival 0.288 ns before clk_core's at ff_n40C_1v95

Structure N thus misses both aims at detailed route: 2.537 ns of mean insertion against at most 2.5 ns, and 0.496 ns of spread against at most 0.3 ns (5th to 95th percentile 0.311 ns). Release 1.1's tree had 4.471 ns and 0.885 ns (run r14). The earliest pins are registers of ``u_corr_ctrl.u_bcast`` on light leaf cells (2.220 ns), the latest ``u_cfg`` code registers behind gate copies (2.717 ns). Along two of the paths (late-derated, ss):

.. code-block:: text

    stage                        load (pF)  slew (ns)  delay (ns)
    clk_core port and root         0.25       0.39       0.56
    half-quadrant clkbuf_16        0.37       0.57       0.78
    branch (clkbuf_8, clkbuf_16)   0.05       0.12-0.16  0.60-0.62
    tap clkbuf_16                  0.08-0.09  0.14-0.16  0.33-0.36
    leaf cell or gate copy         0.03       0.16-0.17  0.38-0.44

The half-quadrant stage and the branch stage behind it take 1.4 ns: each half-quadrant buffer drives about 2.3 mm of wire (to its quadrant's centre and on to two sub-quadrant centres), whose resistance leaves a 0.57 ns slew at the branch inputs.

**The routed balance with the wires annotated.** ``flow/tds_sync/clock_routed.tcl`` on the renamed database (explore copy) took the spread from 0.496 to 0.536 ns (345 cells resized): each cell's step is kept where its own pins move towards the target, and its load moves its neighbours'. Commit 5cae797 undoes a whole stage round that widens the spread over all pins; with it, the balance kept 6 cells and held 0.496 ns. It does not narrow the spread of this structure.

**A repeater on each half (trial O).** To cut the half-quadrant stage's wire, a trial copy of the script (not kept) put a ``clkbuf_16`` for each half at its quadrant's centre, driven by the half-quadrant buffer and driving the half's branch buffers, and ran the tree step on this build's placement at six threads. In the placement estimate its stage medians were 0.631 ns (half), 0.639 ns (repeater) and 0.469 ns (branch), 1.739 ns in all against 1.338 ns (0.800 and 0.538 ns) for structure N: the cell's own delay at ss outweighs what it saves on the wire, so the trial was stopped after the tree step's balance of those stages. At ss each clock stage costs 0.33 to 0.6 ns whatever its load, and the distribution has six cells from the pin to a register, so the insertion aim leaves little room for a deeper structure.

**One buffer for each sub-quadrant at the centre (trial P).** A trial copy of the script (not kept) put sixteen buffers at the centre, one for each sub-quadrant (15 with sinks), in place of the eight half-quadrant buffers, so that each drives one run of about 1.75 mm to its sub-quadrant's branch buffers instead of two runs. After the tree step on this build's placement (six threads), with the placement estimate: stage medians 0.697 ns (centre buffers) and 0.449 ns (branch) against N's 0.800 and 0.538 ns, and ``clk_core`` 2.564 ns of mean insertion and 0.605 ns of spread at ss (N: 2.678 and 0.581 ns), 1.026 and 0.233 ns at ff. N's extraction at detailed route read 5% under its placement estimate, so P may meet the insertion aim once routed; it does not narrow the spread. P was then taken through the ``shift`` hold step, global route and detailed route in its trial folder, to be read with its wires (below, where that ended in this session).

The third build
---------------

With the nets named apart (commit 7d27684), the guarded routed balance (commit 5cae797) and the shift constraints' two test clocks (commit 0110598, below), ``make final`` ran again from placement. The tree step gave the same placement-estimate figures as the second build (the names do not enter it); its ``shift`` hold repair inserted 148 buffers (84 on ``sym_in_data``, 32 on ``pkt_in_data`` and 31 on ``fe_data`` input paths, 32 on paths between registers), since the input budgets of ``shift`` now count from the mean of the ``clk_core`` registers alone and the ``clk_fe`` registers see the edge 0.29 ns later.

**Shift constraints.** An early sign-off run on this build's placement (``signoff run --early``, own output folder) failed its ``sdc`` check on the latency at the ``clk_fe`` port: "set a source latency on the clock, not on a pin or port". The ``shift`` constraints now name the test clock ``clk_test`` at the ``clk_core`` pin and ``clk_test_fe`` at the ``clk_fe`` pin, with the 0.29 ns source latency on ``clk_test_fe``, and the three sign-off configurations declare the two clocks related (``related_clocks``). The early run then passed every check that it runs but the ``sdc`` items of the SRAM hold-check derate (``tool:`` rows, still failed by signoff 1.6d), and ``signoff run --only crossings`` on the second build's final database passed (7 of 7), with the two clocks "declared related, and left to timing".

**The closed level's final database (third build, structure N).** The routed-database stages read with the wires: the routed balance kept no size (0.503 ns before and after), the clock slew step found 19 pins over 130 ps at tt (worst 156.3 ps at ``u_est_mem.u_sram_est3.u_macro/clk0``) and none after one round, the repair resized 348 cells, and ``shift`` needed no cell there. Flow timing of the final database (``build/tds_sync/reports/final_*.txt``, flow extraction):

.. code-block:: text

    func  ss_100C_1v60 setup wns 0.096 tns 0.000 hold wns 0.326 tns 0.000
    func  ff_n40C_1v95 setup wns 3.642 tns 0.000 hold wns 0.044 tns 0.000
    shift ss_100C_1v60 setup wns 23.816 tns 0.000 hold wns 0.283 tns 0.000
    shift ff_n40C_1v95 setup wns 24.056 tns 0.000 hold wns 0.044 tns 0.000

``scripts/clock_skew.tcl`` at ``STAGE=6_final``::

    clk_core  ff_n40C_1v95    9147     0.940     0.842     0.881     0.983     0.999     0.157  codes[267]$_DFF_PN0_/CLK
    clk_core  ss_100C_1v60    9147     2.546     2.231     2.358     2.675     2.733     0.502  cell_noise[38]$_DFFE_PN0P_/CLK
    clk_fe    ff_n40C_1v95     308     0.650     0.578     0.588     0.686     0.687     0.109  u_sample_fifo.storage[153]$_DFFE_PP_/CLK
    clk_fe    ss_100C_1v60     308     1.711     1.523     1.565     1.798     1.803     0.280  u_reset_core_in_fe.stage1$_DFF_PN0_/CLK
    clk_fe mean arrival 0.835 ns before clk_core's at ss_100C_1v60; stated shift latency at the clk_fe pin 0.290 ns
    clk_fe mean arrival 0.291 ns before clk_core's at ff_n40C_1v95; stated shift latency at the clk_fe pin 0.290 ns
    MISS clk_core spread 0.502 ns at ss_100C_1v60, over 0.3 ns
    MISS clk_core mean insertion 2.546 ns at ss_100C_1v60, over 2.5 ns

Cells of the final database (explore script ``count_cells.tcl``, not kept): 193 hold cells (190 ``dlygate4sd3_1``, 3 ``buf_2``) against 837 in release 1.1's release build (run r20); besides them 2 ``dlymetal6s6s_1`` at the reset port, 3 ``dlymetal6s2s_1``, 5 ``clkdlybuf4s18_1`` and 1 ``clkdlybuf4s15_2``, none of them driving a clock net (their origin was not traced, as in run r20). The cells that drive clock nets are 682 ``clkbuf`` cells and 1,448 ``sdlclkp`` cells (43 gates and 1,405 copies); no delay cell stands in either tree. The layout picture is ``runs/r24_final_small.png`` and the clock nets by stage ``runs/r24_clock_small.png``. No sign-off run was made on this database in this record, and clock power was not measured.

**The kit-update ECO on structure N.** ``make eco feco THREADS=8`` then started on this final database. The kit-update ECO stopped at its global route stage's timing check: ``func`` setup -0.017 ns at ss at ``pkt_out_data[1]`` (floor 0.000 ns), with hold +0.061 ns at ff. These are the same ``pkt_out_valid`` to ``pkt_out_data`` paths that were the closed level's worst at global route (-0.421 ns there, +0.096 ns on the final database). The ECO levels are therefore not built on the distribution, and their ``[frozen]`` lists were not regenerated.

**Trial P routed.** In its trial folder, P went through the ``shift`` hold step, global route and detailed route (six threads, 08:19 to 09:28 UTC). Its routed database, extracted at ss and ff and read by ``scripts/clock_skew.tcl`` at ``STAGE=5_route``::

    clk_core  ff_n40C_1v95    9147     0.921     0.837     0.893     0.955     0.989     0.152  u_capture.sample1_rdata[16]$_DFF_P_/CLK
    clk_core  ss_100C_1v60    9147     2.471     2.156     2.372     2.580     2.671     0.515  u_profile.pair_first[28]$_DFFE_PP_/CLK
    clk_fe mean arrival 0.750 ns before clk_core's at ss_100C_1v60; stated shift latency at the clk_fe pin 0.290 ns
    clk_fe mean arrival 0.270 ns before clk_core's at ff_n40C_1v95; stated shift latency at the clk_fe pin 0.290 ns
    MISS clk_core spread 0.515 ns at ss_100C_1v60, over 0.3 ns

At detailed route P meets the insertion aim (2.471 ns against at most 2.5 ns; N had 2.537 ns at the same stage). It misses the spread aim (0.515 ns, 0.208 ns between the 5th and 95th percentiles; N had 0.496 and 0.311 ns). P is not committed. Whether it replaces N is to be decided on its routed-database stages and ECO levels.
