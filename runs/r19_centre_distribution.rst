r19: first structures of the clock distribution from the centre (release 2.0)
=============================================================================

.. note::

   Correction from run r24: every figure in this record that was read with extracted parasitics of a routed database is not valid. The distribution's script named each cell's output net after the cell, and the timer does not annotate a net named like a cell from a SPEF file, so those readings left out the wires of every stage below the root (the trunk, whose net had a name of its own, was read). On run r24's routed database of structure N the same reading gave 1.908 ns of mean insertion and 0.313 ns of spread at ss with the names as they were, and 2.537 ns and 0.496 ns with the nets renamed. Figures read with the placement estimate (after the tree, at global route) are not affected, since the estimate works on the database's nets. Run r24's record gives the figures with the names kept apart.

Run r19 tried structures for release 2.0's ``clk_core`` and ``clk_fe`` distribution on the placement of work build r17 (``3_place.odb``, the closed flow's placement of release 1.1's candidate), beside the release run of 1.1 at four and six threads. Each structure was built by the script of its time, without the tree builder, and judged right after it with the flow's placement estimate of the wires (clock nets on met3 at 0.215 fF and 0.157 ohm per um, ``setRC.tcl``), since the aims are checked with extracted parasitics only after routing. Structure E is ``flow/tds_sync/clock_centre.tcl`` of commit fd3aa8a, F that of commit 047d174, G the script as committed after them (``make ... CLOCK_DISTRIBUTION=centre``), and H the same script with ``CLOCK_GATE_LEVEL=1``; A to D were earlier states of the script and are not kept. The figures are the clock report that ``flow/lib/cts.tcl`` prints after the tree, over every register and SRAM clock pin.

What the cells allow
--------------------

From the slow corner's Liberty (rise, input slew 0.22 ns): a ``clkbuf_16`` takes about 0.26 ns plus 1.08 ns per pF, a ``clkinv_16`` 0.10 ns plus 0.72 ns per pF but loads its driver with 38 fF, and a ``sdlclkp_4``, the strongest clock gate of the library, 0.32 ns plus 3.2 ns per pF. A met3 clock wire of 1 mm carries 0.215 pF, so a stage that drives more than about 600 um takes 0.4 ns or more. The port's driving cell of the SDC (``buf_2``) puts 0.25 ns before a ``clkinv_16`` root. The sinks reach 3.3 mm of Manhattan distance from the ``clk_core`` pin, so any tree has five or six stages below the port, and 2.5 ns of mean insertion at ss leaves about 0.4 ns for each.

Structures
----------

.. list-table::
   :header-rows: 1

   * - Structure
     - Cells
     - ``clk_core`` at ss: mean insertion, spread (ns)
     - at ff
     - What decided it
   * - A: an H-tree of ``clkbuf_16`` nodes, four children each, over 8 x 8 tiles; taps of up to 16 leaf cells; a leaf cell (``clkbuf_8``, or a copy of the registers' clock gate) for up to 16 registers within 200 um
     - 20 nodes, 99 taps, 978 leaf cells (643 gate copies)
     - 4.359, 1.335
     - 1.733, 0.476
     - The centre node drives the whole first H (3,660 um, 0.79 pF): 1.08 ns and a 1.11 ns slew; the next level 1.0 ns.
   * - B: a ``clkinv_16`` root; at the centre one ``clkinv_16`` a quadrant, whose H reaches its four sub-quadrant centres; there branch ``clkbuf_16`` of up to 4 taps; ``clkbuf_16`` taps of up to 12 leaf cells; leaf clusters per tile, a gate copy for up to 8 gated registers within 80 um, a ``clkbuf_8`` for up to 16 free ones within 150 um
     - 4 quadrant inverters, 73 branches, 236 taps, 1,948 leaf cells (1,576 gate copies)
     - 2.684, 0.572
     - 1.089, 0.255
     - Two inversions and a buffer a branch halve the upper stages; the quadrant stage still takes 0.8 ns (0.66 pF).
   * - C: as B, but the quadrant inverter drives only to the quadrant's centre, where one inverter a sub-quadrant drives on, and the branch cells are inverters too
     - 15 sub-quadrant inverters, 72 branch inverters, 242 taps, 2,029 leaf cells (1,607 gate copies)
     - 2.838, 1.015
     - 1.204, 0.409
     - A dense sub-quadrant's inverter drives up to 12 branch inverters of 38 fF each (0.55 to 0.61 pF against 0.16 pF for a sparse one): its arrivals range over 0.42 ns.
   * - D: a gate-level stage above the leaves: leaf ``clkbuf_8`` of up to 16 registers of one class, below a gate copy (or a ``clkbuf_4`` for free registers) of up to 3 leaf buffers; inverter taps at the sub-quadrant centres
     - 67 taps, 533 gate-level cells (330 gate copies), 1,214 leaf buffers
     - 2.885, 2.392 (one gate kept twice, a fault of the script); after the fix and a sizing pass 3.001, 1.134
     - 1.216, 0.876
     - One stage more than B; a gate copy that drives three leaf buffers takes about 0.5 ns, and the sizing pass (below) raised the mean.
   * - E: as B, with the quadrant's H split between two inverters at the centre (one for each half of the quadrant), taps at the centre of their group in a sub-quadrant (up to 16 leaf cells), and each leaf cell sized by its cluster's estimated load (``sdlclkp_2`` or ``_4``, ``clkbuf_2``, ``_4`` or ``_8``)
     - 8 half-quadrant inverters, 44 branches, 162 taps, 2,029 leaf cells (1,607 gate copies)
     - 2.676, 0.746
     - 1.104, 0.289
     - The committed script. The half stage takes 0.65 to 0.8 ns; branch outputs range over 0.32 ns and tap outputs over 0.48 ns, since the taps' loads follow the sink density.

   * - F: E with leaf clusters of at most 4 gated registers within 60 um and 8 free ones within 100 um, and a sizing pass after the tree: each stage's cells off the stage's median delay by more than 0.03 ns try the next size of their family and keep it only where it brought their delay nearer (three rounds a stage, the wire estimate unchanged by a size)
     - 8 half-quadrant inverters, 66 branches, 252 taps, 3,133 leaf cells (2,485 gate copies)
     - 2.665, 0.464
     - 1.096, 0.185
     - Commit 047d174. 1% to 99% of the pins lie within 2.508 to 2.826 ns; the earliest are single registers and SRAM pins on light leaf cells at their smallest size, the latest gate copies at their largest size under late taps in the dense centre. 18 hold buffers after the tree, 112 in the ``shift`` step. Global route then failed (GRT-0116): overflow 2 on met3, at single spots where the enable and scan test enable nets of the 2,485 gate copies crowd (``reports/congestion.rpt``). Its sizing pass also read delays without estimating the wires again after a size change, and a new master drops the estimate of its nets (EST-0104 in a later run), so its choices rested on incomplete wires; its figures were read after a new estimate.

   * - G: E's clusters with F's sizing pass, the wires estimated again before each reading; ``clk_fe``'s stages sized towards ``clk_core``'s stage medians instead of their own
     - as E
     - 2.716, 0.588
     - 1.116, 0.221
     - The committed script. ``clk_fe`` 2.041 ns at ss (E: 1.789 ns), 0.675 ns before ``clk_core``; its half-quadrant inverters reach the smallest size of their family (``clkinv_4``) short of the target. 36 hold buffers after the tree; the tree step took 21 minutes at four threads, most of it in the pass's 50-odd estimates of the wires. Global route itself ended without overflow, but the repair after it stopped in its incremental route with GRT-0232 ("Routing congestion too high"). OpenROAD's issue 7603 and issue 10254 show the same error from the repair's incremental route on designs that route, the latter from resources restored wrongly during the repair. With ``-allow_congestion`` on that incremental route, in the trial's copy of ``flow/lib/grt.tcl`` only, the repair ended (38 hold buffers) and the final route had no overflow, at ``func`` setup -0.511 ns (TNS -2.199) at ss, and ``flow/lib/drt.tcl`` refused to start on hold -0.021 ns at ff.

   * - H: G with D's gate-level stage (``CLOCK_GATE_LEVEL=1``): leaf ``clkbuf_8`` for up to 16 registers of one class within 150 um, below a gate copy or a ``clkbuf_4`` for up to 3 leaf buffers of the class within 200 um
     - 19 branches, 52 taps, 533 gate-level cells (330 gate copies), 1,214 leaf buffers
     - 3.207, 1.228
     - 1.296, 0.459
     - 86 hold buffers after the tree, 463 repair buffers. One stage more costs 0.5 ns in the estimate, and the spread doubles: the gate-level cells' delays spread with the distances of their one to three leaf buffers, which the sizing pass does not even out (stage median 0.450 ns). Not taken further.

``clk_fe`` in E: 308 sinks, mean insertion 1.789 ns and spread 0.298 ns at ss (0.731 and 0.134 ns at ff), the same five stages with lighter loads, so it arrives 0.89 ns before ``clk_core`` at ss.

Two balancing passes were tried on E. Resizing each stage's cells towards the stage's median delay (a round at a time, three rounds each, every step kept) gave 2.788 ns and 0.608 ns, and the half-quadrant inverters changed size in every round without settling; keeping only the steps that help became F's pass. Moving leaf cells between taps within 250 um so that a fast leaf cell hangs on a late tap (one move out of and one into each tap a round, 12 rounds) gave 2.802 ns and 0.752 ns: the mean rose by 0.13 ns and the extremes stayed. An unrestricted version of that pass moved about 1,000 cells a round and ended at 3.074 ns and 1.292 ns.

Structure E through global route
--------------------------------

E was taken through the closed flow's repair after the tree (``flow/lib/cts.tcl``), the ``shift`` hold step and global route (``flow/lib/grt.tcl``) at six threads, against work build r17's stages on the same placement:

.. list-table::
   :header-rows: 1

   * - 
     - Run r17 (tree builder, 1.1)
     - Run r19, structure E
   * - after the tree: ``func`` setup / hold at ss, at ff (ns)
     - +0.182 / +0.193, +3.591 / +0.030
     - +0.169 / +0.291, +3.952 / +0.049
   * - hold buffers: after the tree (``func``), ``shift`` step, global route
     - 797, 26, 14
     - 50, 117, 1
   * - delay cells at the reset ports (``shift`` removal)
     - 3
     - 2
   * - buffers from the repair after the tree (slew and capacitance)
     - 378
     - 574 (the enable nets of the gate copies)
   * - design area after the tree, SRAMs included
     - 3,095,395 um2
     - 3,070,784 um2
   * - global route: ``func`` setup at ss (TNS), hold at ff (ns)
     - -0.453 (-2.103), +0.025
     - -0.411 (-1.718), +0.041
   * - worst path at global route
     - ``pkt_out_valid`` to ``pkt_out_data[1]``
     - the same path

The 117 ``shift`` hold buffers stand on the paths between the two clocks, which arrive 0.89 ns apart; they are hold delay cells all the same, and the aim is to match the two clocks instead (below). Both runs end global route with the same worst path, which the stage on the routed database repairs in the closed flow.

Structure E was then routed in detail (``flow/lib/drt.tcl``, six threads, 3,467 s, 0 violations, one antenna net left for the later stages) and extracted (``ECO_STAGE=extract flow/lib/eco_fix.tcl``), and ``scripts/clock_skew.tcl`` read both clocks at that stage (``STAGE=5_route``), as it did on run r17's database at the same stage::

    clock     corner          pins      mean       min        5%       95%       max    spread  latest pin
    run r19, structure E
    clk_core  ff_n40C_1v95    9147     0.746     0.619     0.701     0.781     0.807     0.188  u_cfg.region_start_shadow[12]$_DFF_PN0_/CLK
    clk_core  ss_100C_1v60    9147     1.930     1.612     1.777     2.035     2.095     0.483  u_cfg.region_start_shadow[12]$_DFF_PN0_/CLK
    clk_fe    ff_n40C_1v95     308     0.559     0.504     0.539     0.571     0.571     0.067  u_sample_fifo.storage[86]$_DFFE_PP_/CLK
    clk_fe    ss_100C_1v60     308     1.413     1.290     1.370     1.432     1.438     0.147  u_sample_fifo.wr_pointer[2]$_DFFE_PN0P_/CLK
    run r17, release 1.1's tree
    clk_core  ff_n40C_1v95    9147     1.654     1.514     1.572     1.765     1.882     0.368  u_cfg.early_margin_shadow[2]$_DFF_PN0_/CLK
    clk_core  ss_100C_1v60    9147     4.456     4.120     4.261     4.725     5.077     0.957  u_cfg.early_margin_shadow[2]$_DFF_PN0_/CLK
    clk_fe    ff_n40C_1v95     308     1.719     1.650     1.658     1.785     1.787     0.137  u_reset_core_in_fe.stage1$_DFF_PN0_/CLK
    clk_fe    ss_100C_1v60     308     4.577     4.388     4.410     4.778     4.780     0.391  u_reset_core_in_fe.stage1$_DFF_PN0_/CLK

With extracted wires, structure E meets the insertion aim at this stage (1.930 ns against at most 2.5 ns) and misses the spread aim (0.483 ns against 0.3 ns; 0.258 ns between the 5th and 95th percentiles). The extraction reads 28% under the placement estimate here, against 4.5% for release 1.1's tree, whose delay is more in cells (its delay buffers) and less in long wires, which the estimate takes all on met3. The earliest ``clk_core`` pins are the SRAM clock pins (1.61 ns at ss), each behind a leaf cell that drives only the macro's pin, and the latest are ``u_cfg`` shadow registers behind gate copies in the dense centre (2.09 ns). ``clk_fe`` arrives 0.52 ns before ``clk_core`` at ss. These figures are at detailed route, before the closed flow's stages on the routed database, which resize clock drivers.

The picture of the clock nets after the tree (``flow/lib/clock_image.tcl``, flight lines from each driver to its loads; green the trunks, yellow the half-quadrant nets, cyan the branch nets, magenta the tap nets, red the leaf nets) is ``runs/r19_clock_small.png``, and of the routed clock nets at detailed route ``runs/r19_clock_route_small.png``.

What follows
------------

- In the placement estimate E misses both aims (2.676 ns and 0.746 ns), and release 1.1's tree, built by the same ``flow/lib/cts.tcl`` on the same placement (the default, without ``CLOCK_DISTRIBUTION``), reads 4.665 ns and 1.016 ns at ss (1.844 and 0.397 ns at ff). Extracted after detailed route (above), E meets the insertion aim and misses the spread aim.
- Routability: E passed global route only after the router's extra iterations to remove overflow, F ended it with overflow and G's repair after it stopped on congestion, while release 1.1's tree passes on the same placement. The distribution adds about 1,600 to 2,500 gate copies, whose enable and scan test enable nets took 574 to 629 repair buffers after the tree, and stacks its half-quadrant, branch and tap cells at a few points; the spots that F's report names lie on those nets. Fewer copies on the enable nets, or the copies' enables taken from one buffered net per region, and the stacked cells spread, come before the next structure is judged. Since E's extraction read 28% under its estimate and met the insertion aim with 0.57 ns to spare, a structure one stage deeper could fit the aim, but H, which puts the gates one stage above the leaves (330 copies against E's 1,607), doubled the spread in the estimate; its gate stage would need groups of equal reach first.
- The spread comes from the taps' and branches' loads, which follow the density of the sinks, and from the leaf cells' loads. F narrowed both in the estimate (0.464 ns against E's 0.746 ns) but did not pass global route, so the script went back to E's clusters and keeps F's sizing pass, now with the wires estimated again before each reading, and uses it to match ``clk_fe`` to ``clk_core`` (below). A structure that balances by construction (taps at the centres of equal tiles of the H, each tile's leaf cells below as many taps as its load needs) is the next one to try if that misses the spread aim extracted.
- ``clk_fe`` is not yet matched to ``clk_core`` in ``shift``. G gives it the same stages with ``clk_core``'s stage delays as far as its cells' sizes reach, which narrows the gap from 0.887 to 0.675 ns in the estimate; what is left needs either heavier stages by structure or a latency stated at its root for the tester, which the integration notes would give.
- Clock power and the hold cells of the whole flow are compared on release 1.1's release build. The closed level of its second attempt (run r20, the same flow inputs as the release commit) gives the baseline: 22.28 mW in the clock group of the sign-off power check on the workload (131.47 mW in all, 79.12 mW of it the SRAMs, an estimate) and 837 hold cells in the final database (834 ``dlygate4sd3_1`` and 3 ``buf_2``), besides 17 other delay cells (3 ``clkdlybuf4s50_2`` at the ``clk_fe`` port, 3 ``dlymetal6s6s_1`` at the reset ports, 3 ``dlymetal6s2s_1`` and 8 ``clkdlybuf4s18``, whose origin was not traced) and the tree's 10 ``clkbuf_1`` balance cells in front of clock gates.
