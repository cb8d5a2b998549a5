r19: first structures of the clock distribution from the centre (release 2.0)
============================================================================

Run r19 tried structures for release 2.0's ``clk_core`` and ``clk_fe`` distribution on the placement of work build r17 (``3_place.odb``, the closed flow's placement of release 1.1's candidate), beside the release run of 1.1 at four and six threads. Each structure was built by the script of its time, without the tree builder, and judged right after it with the flow's placement estimate of the wires (clock nets on met3 at 0.215 fF and 0.157 ohm per um, ``setRC.tcl``), since the aims are checked with extracted parasitics only after routing. The last one, E, is ``flow/tds_sync/clock_centre.tcl`` as committed (``make ... CLOCK_DISTRIBUTION=centre``); A to D were earlier states of that script and are not kept. The figures are the clock report that ``flow/lib/cts.tcl`` prints after the tree, over every register and SRAM clock pin.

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

``clk_fe`` in E: 308 sinks, mean insertion 1.789 ns and spread 0.298 ns at ss (0.731 and 0.134 ns at ff), the same five stages with lighter loads, so it arrives 0.89 ns before ``clk_core`` at ss.

Two balancing passes were tried on E and not kept. Resizing each stage's cells towards the stage's median delay (a round at a time, three rounds each) gave 2.788 ns and 0.608 ns, and the half-quadrant inverters changed size in every round without settling. Moving leaf cells between taps within 250 um so that a fast leaf cell hangs on a late tap (one move out of and one into each tap a round, 12 rounds) gave 2.802 ns and 0.752 ns: the mean rose by 0.13 ns and the extremes stayed. An unrestricted version of that pass moved about 1,000 cells a round and ended at 3.074 ns and 1.292 ns.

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

The picture of the clock nets after the tree (``flow/lib/clock_image.tcl``, flight lines from each driver to its loads; green the trunks, yellow the half-quadrant nets, cyan the branch nets, magenta the tap nets, red the leaf nets) is ``runs/r19_clock_small.png``.

What follows
------------

- E misses both aims in the estimate: 2.676 ns of mean insertion against 2.5, and 0.746 ns of spread against 0.3. The insertion lies near what five stages below the port allow with met3 wires (above). The same report on release 1.1's tree, built by the same ``flow/lib/cts.tcl`` on the same placement (the default, without ``CLOCK_DISTRIBUTION``), reads 4.665 ns and 1.016 ns at ss (1.844 and 0.397 ns at ff), where run r14's extraction of that tree read 4.471 and 0.885 ns; by that ratio E would read about 2.56 and 0.65 ns extracted, which its detailed route and extraction will show.
- The spread comes from the taps' and branches' loads, which follow the density of the sinks, and from leaf cells of one to 16 registers. Neither balancing pass that keeps the cells' number and places reduced it. The next structure balances by construction: taps at the centres of equal tiles of the H, each tile's leaf cells below as many taps as its load needs, so that every tap and branch drives about the same load.
- ``clk_fe`` is not yet matched to ``clk_core`` in ``shift``: either the same stages with the same loads (by structure), or a latency stated at its root for the tester, which the integration notes would give.
- Clock power and the hold cells of the whole flow are compared on release 1.1's release build, once it has ended.
