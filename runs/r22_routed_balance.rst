r22: buffers at the centre, a balance on the routed database and slew-bounded gate clusters (release 2.0)
=========================================================================================================

.. note::

   Correction from run r24: every figure in this record that was read with extracted parasitics of a routed database is not valid. The distribution's script named each cell's output net after the cell, and the timer does not annotate a net named like a cell from a SPEF file, so those readings left out the wires of every stage below the root (the trunk, whose net had a name of its own, was read). On run r24's routed database of structure N the same reading gave 1.908 ns of mean insertion and 0.313 ns of spread at ss with the names as they were, and 2.537 ns and 0.496 ns with the nets renamed. Figures read with the placement estimate (after the tree, at global route) are not affected, since the estimate works on the database's nets. Run r24's record gives the figures with the names kept apart.

Run r22 continued run r21 on the same placement (``3_place.odb`` of work build r17), beside the fourth release run of 1.1, at two to six threads. It read structure L's routed and extracted database (run r21) with new scripts, and built structures M and N from the placement with ``CLOCK_DISTRIBUTION=centre``, in trial folders holding the scripts of their time. Figures are at ss in ``func`` unless said; "estimate" is the flow's placement estimate after the tree, "extracted" the extraction of the routed database (``ECO_STAGE=extract flow/lib/eco_fix.tcl``) read by ``scripts/clock_skew.tcl`` or by the routed balance.

L's routed database, read again
-------------------------------

**The SRAMs' falling edge.** The earliest pins of L's extraction were four SRAM ``clk0`` pins (1.694 ns and up). ``scripts/clock_skew.tcl`` takes each pin's launching edge, and an SRAM launches its read data on the falling edge of ``clk0`` (the view's ``dout`` arcs are ``falling_edge``), while the registers launch on the rising edge. On the same leaf net, ``u_capture.u_sram_sample0.u_macro/clk0`` reads 1.694 ns on its falling edge and its two registers 1.805 ns on their rising edge. Following that pin's chain up to the port, stage by stage (arrival of the edge that reaches the registers' rising clock, against the edge that reaches the SRAM's falling clock, ns)::

    clk_core_root/Y     clkinv_16   0.706   0.529   (the registers' edge is the root's falling output)
    clk_core_half_0_0_0 clkinv_16   1.098   0.911
    clk_core_branch_0   clkbuf_16   1.358   1.204
    clk_core_tap_0      clkbuf_16   1.587   1.458
    clk_core_leaf_11    clkbuf_8    1.805   1.694

The root inverter alone puts the registers' edge 0.18 ns behind the SRAMs' (the buffer stages below take 0.02 to 0.03 ns each back, so 0.11 ns remain at the pins): the constraints model the port's driver as ``sky130_fd_sc_hd__buf_2`` (``set_driving_cell`` on every input), which charges the ``clkinv_16`` input (0.038 pF, against 0.0075 pF for ``clkbuf_16``) slowly, and the root's output drives the trunk with eight more ``clkinv_16`` inputs. The buffer stages below differ by 0.02 to 0.03 ns between edges, in the other direction. Commit 3419b6c makes the root and the eight half-quadrant cells ``clkbuf_16`` buffers (structure M), so that both edges pass the same transitions at every stage.

**A balance on the extraction.** ``flow/tds_sync/clock_routed.tcl`` (commit 3419b6c) reads the routed database with its extraction at ss and sizes the distribution's cells by the arrival at the pins below each cell (their mid-range), stage by stage from the top and then at the extremes (the latest pin's chain one size up, the earliest pin's one size down, kept while the spread does not grow). On L's routed database, before any ECO route::

    clock routed balance: before, 9147 pins, mean 1.970 ns, min 1.694, 5% 1.829, 95% 2.074, max 2.148, spread 0.454 ns
    clock routed balance: tap cells, round 1, ... spread 0.374 ns
    clock routed balance: 3 steps at the extremes; after, 9147 pins, mean 1.899 ns, min 1.687, 5% 1.805, 95% 1.991, max 2.033, spread 0.346 ns
    clock routed balance: 489 cells resized

(606 s at two threads.) Without the four SRAM pins the spread after the balance was 0.292 ns (1.741 to 2.033 ns); the SRAMs' falling edge stayed the floor, since the leaf cells that drive them could not be made slower within the slew guard.

**Clock-pin slew.** The clock slew step (``flow/lib/pin_slew.tcl`` at tt, 130 ps target, a pin up to 140 ps listed where its driver is the largest of its family) then failed on L's balanced sizes: 292 pins over 130 ps in its first round. A reading of L's routed database at tt with its own sizes (explore script, not kept) gave clock-gate leaf cells that the tree step's balance had taken down to ``sdlclkp_1`` and ``sdlclkp_2`` at 150 to 169 ps, where the slew guard of 0.25 ns at ss allowed it (a leaf's slew at ss is about 1.7 times its slew at tt), and 21 of the 832 ``sdlclkp_4`` leaf cells over 120 ps, five over 130 ps: clusters of 8 registers within 74 to 77 um at 123 to 126 ps, and clusters that the merge of small clusters had stretched to 104 to 108 um (or that held an SRAM ``clk0``, 6.9 fF) at 128 to 155 ps, the largest gate with no larger size. The closed level's limit at the clock pins is 142 ps at tt. Two changes follow (structure N): the slew guard of both balances is 0.20 ns at ss, and a gated cluster is split, and a small cluster merged into it, only while its estimated load (pin capacitances from Liberty and its half-perimeter wire) stays within 0.040 pF.

**Through the ECO route.** To see whether the balance holds once the resized cells are placed and routed again, L's balanced sizes (from the 0.25 ns guard) were taken through the closed flow's routed-database stages in L's trial folder (explore script ``eco_chain_l.sh``, not kept: the make recipe's steps in order, two threads), with the clock slew step's listed limit raised to 160 ps for this trial alone so that it would not stop, then extracted again at ss and ff::

    pin slew: round 0, worst 161.4 ps at u_corr_ctrl.u_array.lane[27].u_lane.accumulator_q[3]$_DFF_P_/CLK, 292 pins over 130 ps
    pin slew: round 1, worst 154.9 ps at cell_noise[38]$_DFFE_PN0P_/CLK, 28 pins over 130 ps
    eco fix: 0 cells added, 0 removed, 843 resized; 1447 nets changed, 0 of them routed again
    check: func ss_100C_1v60 setup: worst slack 0.216 ns at pkt_out_data[6]$_DFFE_PN0P_/D, floor 0.000 ns
    check: func ff_n40C_1v95 hold: worst slack 0.022 ns at fe_word[13]$_DFF_P_/D, floor 0.015 ns
    eco fix: detailed route in 1725 s

    clock     corner          pins      mean       min        5%       95%       max    spread  latest pin
    clk_core  ff_n40C_1v95    9147     0.731     0.649     0.710     0.762     0.782     0.132  u_tf_unit.entry_power[0][6]$_DFFE_PP_/CLK
    clk_core  ss_100C_1v60    9147     1.901     1.689     1.810     1.993     2.035     0.346  cell_noise[38]$_DFFE_PN0P_/CLK

The spread after the ECO route is the balance's own prediction (0.346 ns), with 48 clock cells resized again for slew in between: the balance on the extraction carries over to the routed result, as the placement estimate's did not. The 28 pins left over 130 ps (up to 154.9 ps) would have stopped the step, which is why the trial raised the listed limit; the make recipe keeps 140 ps.

Structures
----------

.. list-table::
   :header-rows: 1

   * - Structure
     - Cells
     - ``clk_core`` estimate after the tree: mean, spread (ns) at ss; at ff
     - Global route, after its repair: ``func`` setup at ss, hold at ff (ns)
     - What followed
   * - M: L with ``clkbuf_16`` at the root and the centre (commit 3419b6c)
     - 8 half-quadrant buffers, 98 branches, 196 taps, 1,642 leaf cells (1,283 gate copies)
     - 2.693, 0.615; 1.073, 0.256
     - -0.515 (TNS -3.782, ``pkt_out_valid`` to ``pkt_out_data``), +0.039
     - stopped in detailed route once L's slew reading showed that its gate clusters and sizes break the clock slew step; N carries its change
   * - N: M with the slew guard at 0.20 ns and gated clusters within 0.040 pF (commit 1b14d06)
     - 8 half-quadrant buffers, 99 branches, 198 taps, 1,764 leaf cells (1,405 gate copies)
     - 2.678, 0.581; 1.067, 0.245
     - -0.412 (TNS -2.288, the same paths), -0.026 (TNS -0.138)
     - routed in detail (3,790 s at six threads, 0 violations, one antenna net left for the later stages), extracted, and taken through the closed flow's routed-database stages (below)

N routed and balanced
---------------------

Extracted at detailed route, before the routed-database stages::

    clock     corner          pins      mean       min        5%       95%       max    spread  latest pin
    clk_core  ff_n40C_1v95    9147     0.711     0.644     0.663     0.745     0.768     0.125  codes[54]$_DFF_PN0_/CLK
    clk_core  ss_100C_1v60    9147     1.894     1.683     1.732     1.999     2.068     0.385  u_cfg.code_shadow[129]$_DFF_PN0_/CLK
    clk_fe    ff_n40C_1v95     308     0.523     0.484     0.495     0.547     0.547     0.063  u_sample_fifo.storage[9]$_DFFE_PP_/CLK
    clk_fe    ss_100C_1v60     308     1.340     1.270     1.286     1.377     1.377     0.106  u_sample_fifo.storage[9]$_DFFE_PP_/CLK

Then the closed flow's routed-database stages, in the make recipe's order with its limits (explore script ``eco_chain.sh``, not kept; six threads)::

    clock routed balance: before, 9147 pins, mean 1.894 ns, min 1.683, 5% 1.732, 95% 1.999, max 2.068, spread 0.385 ns
    clock routed balance: 2 steps at the extremes; after, 9147 pins, mean 1.908 ns, min 1.711, 5% 1.796, 95% 2.002, max 2.032, spread 0.320 ns
    pin slew: round 0, worst 135.5 ps at u_profile.pair_first[20]$_DFFE_PP_/CLK, 3 pins over 130 ps
    pin slew: round 1, worst 124.8 ps at u_corr_ctrl.u_array.lane[3].u_lane.chain_in[0]$_DFF_P_/CLK, 0 pins over 130 ps
    eco fix: 0 cells added, 0 removed, 966 resized; 1621 nets changed, 0 of them routed again
    check: func ss_100C_1v60 setup: worst slack 0.350 ns at pkt_out_data[3]$_DFFE_PN0P_/D, floor 0.000 ns
    check: func ff_n40C_1v95 hold: worst slack 0.025 ns at fe_word[7]$_DFF_P_/D, floor 0.015 ns

The gate clusters within 0.040 pF and the 0.20 ns guard brought the clock slew step from 292 pins over 130 ps (L) to 3, all mended in one round. After the balance, the earliest pins are again SRAM ``clk0`` pins (1.711 to 1.746 ns), whose falling edge still leads the rising edge on the same net, now by 0.055 to 0.080 ns (0.063 ns at the root buffer, fed by the port's modelled ``buf_2``, and 0.028 ns at the half-quadrant buffer, less about 0.02 ns given back at each stage below): their leaf cells are at their slowest size already (a ``clkbuf_16`` leaf that a smaller size would make faster, since its input loads the tap less). The latest are ``u_cfg`` code registers on ``sdlclkp_4`` gate copies (6 registers, 0.177 ns slew at ss) under taps of 13 leaf cells at ``clkbuf_16``, the largest sizes.

After the repair, the ECO route (1,295 s at six threads, detailed route 612 s) and a new extraction at ss and ff (explore script, ``extract_parasitics`` on ``5_3_eco_route.odb``), ``scripts/clock_skew.tcl`` read::

    clock     corner          pins      mean       min        5%       95%       max    spread  latest pin
    clk_core  ff_n40C_1v95    9147     0.716     0.654     0.683     0.747     0.758     0.104  codes[130]$_DFF_PN0_/CLK
    clk_core  ss_100C_1v60    9147     1.911     1.715     1.798     2.004     2.033     0.318  codes[130]$_DFF_PN0_/CLK
    clk_fe    ff_n40C_1v95     308     0.523     0.484     0.495     0.547     0.547     0.063  u_sample_fifo.storage[9]$_DFFE_PP_/CLK
    clk_fe    ss_100C_1v60     308     1.340     1.270     1.286     1.377     1.377     0.106  u_sample_fifo.storage[9]$_DFFE_PP_/CLK
    MISS clk_core spread 0.318 ns at ss_100C_1v60, over 0.3 ns

This is the best spread so far (L: 0.454 ns; release 1.1's tree on the same placement, run r17: 0.957 ns), 0.206 ns between the 5th and 95th percentiles, and the insertion aim is met (1.911 ns against at most 2.5 ns). The spread aim is missed by 0.018 ns, between the SRAMs' falling edge (1.715 ns) and the ``u_cfg`` code registers (2.033 ns), each at the end of its cells' sizes. Hold cells added on the way: 45 by the tree step, 71 by the ``shift`` hold step and 82 at global route; the routed-database repair resized cells only.

The clock nets after the tree (net stars by stage from ``flow/lib/clock_image.tcl``, reduced by ``scripts/shrink_png.py``): ``runs/r22_clock_small.png``.

What follows
------------

- The spread aim stays missed after the structures of runs r19, r21 and r22 (best 0.318 ns, structure N with the routed balance). What limits it: an SRAM launches on the falling edge, which the root buffer (fed by the port's modelled ``buf_2``) and the half-quadrant buffers pass 0.063 and 0.028 ns sooner than the rising edge at ss, while the stages below give back about 0.02 ns each, and its leaf cells cannot be slowed further by size; the latest gated registers are on the largest gate below the largest tap. It stays listed under ``clock_skew`` with this figure, and release 2.0 goes on with structure N.
- ``clk_fe`` arrives 0.571 ns before ``clk_core`` at ss (1.340 against 1.911 ns). Sizing cannot close that: taking every ``clk_fe`` cell of L's routed database down to its smallest size within the slew guard made it earlier (1.403 to 1.275 ns; explore script ``fe_slow.tcl``, not kept), since smaller cells load the stage above less. The match in ``shift`` is still to be chosen between structure and a stated latency.
- Setup at ss after the routed-database stages is +0.350 ns and hold at ff +0.025 ns in ``func``, read by the flow's own checks; no level has been built or signed off with this distribution yet.
