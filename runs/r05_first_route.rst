r05: first clock tree and global route
======================================

The clock-tree, routing and final stages (``make cts``, ``make route``, ``make final``) were run for the first time on the placed database of run r04. The clock tree was built and met timing with placement parasitics. Global routing stopped with overflow, so detailed routing, the final stage and the GDS were not reached.

Clock tree
----------

The SRAM clock pins are taken off before the tree builder runs and joined afterwards to the nearest leaf of their own register tree, and each clock gets a ``clkbuf_16`` root buffer at its pin. The tree then runs from the north ``clk_core`` pin across the whole die. Figures from ``reports/cts_timing.txt`` after hold repair (566 hold buffers)::

    ss_100C_1v60 setup wns 0.608 tns 0.000 hold wns 0.002 tns 0.000
    ff_n40C_1v95 setup wns 3.729 tns 0.000 hold wns -0.045 tns -0.045
    u_capture.u_sram_sample0.u_macro/clk0 clk_core ss_100C_1v60 arrival 4.642 ns, register mean 4.149 ns
    u_profile.u_sram_prof1.u_macro/clk0 clk_core ss_100C_1v60 arrival 3.942 ns, register mean 4.149 ns

Figures at SRAM pins rest on the typical-only SRAM view and are estimates. The mean register insertion delay on ``clk_core`` is 4.15 ns at ss, and the SRAM clock pins arrive between 0.21 ns before and 0.49 ns after that mean. One hold miss of 45 ps was left at ff after the tree. The tree's insertion delay and spread are too large for the input ports, whose budgets count from the mean arrival.

Global route
------------

Global routing ended with GRT-0116::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            622000        195743           31.47%             0 /  1 /  2
    met2            636025        152634           24.00%             0 /  3 / 283
    met3            679880        121762           17.91%             2 /  1 / 67
    met4            429818         34254            7.97%             1 /  1 / 22
    Total          2367723        504393           21.30%             3 /  6 / 374

Usage is 21% of the resources, so the overflow is local. Of the 298 overflow units in the congestion report, 297 are vertical, in the two rows of 6.9 um routing tiles at y = 441.6 um and y = 1380.0 um, and every one of those tiles has a vertical capacity of 0. These rows hold the top edges of ``sample0``, ``sample1``, ``est1`` and ``est3``, whose ``din0``, ``dout0`` and address pins (met4) face up into the SRAM channels. Each top edge stood 0.8 um above a tile boundary, so the SRAM covered the bottom 0.8 um of the edge tile. The global router takes every vertical track of a tile that a macro's obstruction touches, and gives back one track only for each macro pin in it. The interface registers parked in the first rows above the edge were therefore in tiles with no vertical track, and every net from them overflowed.

The fix is in the floorplan (run r06): each SRAM edge that carries pins is placed just inside a tile boundary, so that the tile beyond it is free, and no row is left in a tile that a macro touches.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
   * - clock tree, ``clk_core`` mean insertion at ss
     - 4.15 ns
   * - setup WNS after the tree, ss / ff (ns)
     - +0.608 / +3.729
   * - hold WNS after the tree, ss / ff (ns)
     - +0.002 / -0.045
   * - global-route overflow
     - 374 (298 in the report, 297 vertical in the two edge rows)
   * - detailed route, final, GDS
     - not reached
