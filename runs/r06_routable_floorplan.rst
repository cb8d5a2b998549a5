r06: SRAM edges on the routing tiles, spread placement, global route without overflow
======================================================================================

Run r05 overflowed in the tile rows over the SRAM pin edges, where the global router had closed every vertical track (DR-21). This run moves every SRAM so that its pin edge and its inner edge lie 0.3 um inside a 6.9 um tile boundary, cuts every row in a tile that a macro touches, and widens the shared channels to 16 whole tiles (110.4 um) of rows out of the height that the bus channel did not need. The launch and capture registers are parked in the first whole tile beyond each pin edge. The outline is unchanged.

The centre was also packed into clumps at the old target density of 0.5, with most of it empty. The target density is now set from the measured area, twice the mean density of the standard cells over the rows (0.281), with one site of padding on each side of every cell and routability-driven placement.

Placement
---------

The picture shows the flip-flops coloured by unit: front end, FIFO, interpolator and capture (green) in the south, the lane array (yellow) between the sample and estimate SRAMs, ``cfg`` (dark green), ``profile`` (magenta) and ``tf_unit`` (red) in the north, the estimate-memory interface (cyan) in the channels and the symbol-bus stages (purple) at the inner ends of the bus channel. The placer follows the data flow without region guides.

.. image:: r06_place.png
   :width: 800

From ``logs/3_place.log`` and ``reports/place_timing.txt``::

    place: cells cover 14.0% of the rows, target density 0.281
    [INFO RSZ-0038] Inserted 14374 buffers in 6491 nets.
    Design area 3010616 um^2 50% utilization.
    jd_est_ready (input)   jd_addr[2]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_1)    0.65
    violations: slew 644 capacitance 0 fanout 0

Spreading lengthened the nets, so placement repair added 14,374 buffers and the placed utilization is 50%.

Global route
------------

The clock tree of this run was a trial (a buffered trunk to the sink centroid, with each clock gate's net given to the tree builder as a root of its own); its figures are in the clock-tree table below. Global routing with layer adjustments of 0.5, 0.4, 0.2 and 0.2 on met1 to met4::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            582482        245677           42.18%             0 /  0 /  0
    met2            597949        188125           31.46%             0 /  0 /  0
    met3            600311        113734           18.95%             0 /  0 /  0
    met4            373268         37138            9.95%             0 /  0 /  0
    Total          2154010        584674           27.14%             0 /  0 /  0

After repair at global route (``reports/grt_timing.txt``)::

    ss_100C_1v60 setup wns 0.057 tns 0.000 hold wns 0.293 tns 0.000
    ff_n40C_1v95 setup wns 3.611 tns 0.000 hold wns 0.049 tns 0.000
    violations: slew 349 capacitance 0 fanout 0

The congestion map (global-route usage against the adjusted capacity, macros in red) is hottest at the mouths of the two shared channels, where the interface nets turn into the centre, along the bus channel and over ``tf_unit``; no tile overflows.

.. image:: r06_congestion.png
   :width: 800

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - global-route overflow
     - 374
     - 0
   * - overflow in the tile rows over the SRAM pin edges
     - 297, vertical capacity 0
     - 0
   * - shared channels
     - 80.26 um
     - 110.4 um of rows
   * - bus channel
     - 208.6 um
     - 147.3 um of rows
   * - target density
     - 0.5
     - 0.281
   * - placed utilization
     - 49.44%
     - 50%
   * - setup WNS at ss after repair at global route
     - not reached
     - +0.057 ns
   * - hold WNS at ss / ff after repair at global route
     - not reached
     - +0.293 / +0.049 ns

Clock tree
----------

Four tree structures were built on this run's placement and measured over every register and SRAM clock pin at ss with placement parasitics (``scripts/clock_skew.tcl``):

.. list-table::
   :header-rows: 1

   * - Structure
     - Mean insertion (ns)
     - 5% to 95% (ns)
     - Spread (ns)
   * - root buffer at the pin, leaf clusters of 24 sinks within 60 um (run r05's)
     - 4.99
     - 4.53 to 5.57
     - 1.56
   * - trunk of four ``clkbuf_16`` to the sink centroid, gate nets given to the tree builder as roots
     - 4.99
     - not measured
     - 2.29
   * - trunk, and each clock gate cloned once for each 200 um square of its registers (198 clones)
     - 5.47
     - 4.96 to 5.86
     - 1.23
   * - trunk alone
     - 5.79
     - not measured
     - 1.57
   * - root buffer at the pin, leaf clusters of 40 sinks within 120 um
     - 4.66
     - 4.37 to 4.98
     - 1.42

The tree builder puts the clock gates on a tree of their own and pads the free registers with delay buffers to match the gated branches (seven delay buffers, about 2 ns, on the way to one lane-array gate). Given gate nets as roots, it no longer balances the gated branches, and the trunk adds its own delay in front of a tree that the builder balances from the root anyway. The last structure is kept. It misses the aims of about 0.3 ns of spread and 2.5 ns of insertion, which stand as open items.
