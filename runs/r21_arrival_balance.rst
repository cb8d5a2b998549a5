r21: balancing by arrival, merged clusters and the repair's incremental route (release 2.0)
===========================================================================================

.. note::

   Correction from run r24: every figure in this record that was read with extracted parasitics of a routed database is not valid. The distribution's script named each cell's output net after the cell, and the timer does not annotate a net named like a cell from a SPEF file, so those readings left out the wires of every stage below the root (the trunk, whose net had a name of its own, was read). On run r24's routed database of structure N the same reading gave 1.908 ns of mean insertion and 0.313 ns of spread at ss with the names as they were, and 2.537 ns and 0.496 ns with the nets renamed. Figures read with the placement estimate (after the tree, at global route) are not affected, since the estimate works on the database's nets. Run r24's record gives the figures with the names kept apart.

Run r21 continued run r19's clock distribution from the centre on the same placement (``3_place.odb`` of work build r17), beside the release run of 1.1, at two to six threads. Each structure was built by ``flow/lib/cts.tcl`` with ``CLOCK_DISTRIBUTION=centre`` in a trial folder holding the scripts of its time and taken through the ``shift`` hold step and global route (``flow/lib/grt.tcl``); K and L were routed in detail (``flow/lib/drt.tcl``, six threads), extracted (``ECO_STAGE=extract flow/lib/eco_fix.tcl``) and read by ``scripts/clock_skew.tcl`` at that stage. The script that L ran is commit 31639c7. Figures after the tree are the flow's placement estimate (``setRC.tcl``: clock wires as met3, 0.215 fF and 0.157 ohm per um), at ss unless said.

Structures
----------

.. list-table::
   :header-rows: 1

   * - Structure
     - Cells
     - ``clk_core`` after the tree: mean, spread (ns), at ss; at ff
     - Hold buffers: tree, ``shift`` step, global route
     - Global route, after its repair: ``func`` setup at ss, hold at ff (ns)
   * - I: run r19's G, with a second balancing pass that sizes the taps and then the leaf cells towards the median arrival (for a leaf cell, the mean arrival at the pins that it drives), SRAM clock pins in the free registers' clusters, ``sdlclkp_1`` in the gate family, and a size step kept only where the output slew stays within 0.25 ns
     - 8 half-quadrant inverters, 44 branches, 162 taps, 2,028 leaf cells (1,599 gate copies)
     - 2.686, 0.745; 1.110, 0.288
     - 98, 50, 0
     - +0.072, +0.058
   * - J: I with gated clusters of up to 12 registers within 100 um (8 within 80 in I)
     - 39 branches, 142 taps, 1,687 leaf cells (1,258 gate copies)
     - 2.713, 0.792; 1.120, 0.314
     - 
     - stopped in the repair with GRT-0232 (below)
   * - K: I with the second pass over every stage from the top, taps of up to 12 leaf cells and branches of up to 3 taps (16 and 4 before)
     - 123 branches, 246 taps, 2,028 leaf cells
     - 2.651, 0.584; 1.088, 0.240
     - 46, 51, 14
     - +0.061, +0.037
   * - L: K with clusters of one or two sinks merged into the nearest cluster of their class that stays within the cluster size and 1.5 times its reach (commit 31639c7)
     - 98 branches, 196 taps, 1,642 leaf cells (1,283 gate copies)
     - 2.638, 0.518; 1.084, 0.214
     - 20 at global route
     - -0.048 (TNS -0.048), +0.021, with the route after repair below

``clk_fe`` is unchanged by these steps: 1.912 ns mean and 0.173 to 0.226 ns spread at ss in K and L, 0.73 ns before ``clk_core`` in the estimate.

What the passes showed
----------------------

In I the arrival pass left the leaf cells' range where it was (2.244 to 2.986 ns before it, 2.241 to 2.986 after): the extremes already had their smallest or largest size. A trace of each extreme pin's chain (explore script, not kept) showed that the late pins were gate copies (``sdlclkp_4``, five to eight registers) under six taps of the north-west quadrant, whose half-quadrant inverter came 0.135 ns after the earliest one, whose branch buffer took 0.60 ns for four far taps against 0.43 ns elsewhere and whose taps took 0.54 ns for 16 leaf cells; the early pins were single free registers on ``clkbuf_2`` leaf cells (0.21 ns) in the ``u_corr_ctrl`` region. K's lighter taps and branches and its pass over the upper stages cut the estimate's spread to 0.584 ns, and L's merge removed most single-sink leaf cells (2,028 to 1,642) for 0.518 ns.

K extracted: the estimate does not carry over
---------------------------------------------

K was routed in detail (4,482 s at six threads beside the release run, 0 violations, one antenna net left for the later stages) and extracted::

    clock     corner          pins      mean       min        5%       95%       max    spread  latest pin
    clk_core  ff_n40C_1v95    9147     0.772     0.638     0.718     0.849     0.873     0.235  u_cfg.region_start_shadow[12]$_DFF_PN0_/CLK
    clk_core  ss_100C_1v60    9147     1.992     1.657     1.815     2.202     2.260     0.603  u_cfg.cell_shadow[8]$_DFF_PN0_/CLK
    clk_fe    ff_n40C_1v95     308     0.557     0.490     0.531     0.583     0.583     0.093  u_sample_fifo.storage[86]$_DFFE_PP_/CLK
    clk_fe    ss_100C_1v60     308     1.403     1.265     1.366     1.427     1.454     0.189  fe_word[4]$_DFF_P_/CLK

The insertion aim is met (1.992 ns against at most 2.5) and the spread is worse than structure E's extracted 0.483 ns, although K's estimate was better (0.584 against 0.746 ns). The earliest pins are four SRAM clock pins (1.657 ns) and the latest the ``u_cfg`` shadow registers behind gate copies in the dense centre (2.260 ns). By leaf cell, the extracted mean arrival at the pins that a cell drives has a median of 2.019 ns for the clock gates and their copies and 1.836 ns for the clock buffers, 0.18 ns apart, where the estimate that the passes balanced had them together.

To see whether a different wire model would let the passes balance what extraction reads, K's routed database was read again with the placement estimate and other clock wire values (``set_wire_rc -clock``), and each leaf cell's estimated arrival was compared with its extracted one:

.. list-table::
   :header-rows: 1

   * - clock wire (fF/um, ohm/um)
     - estimate minus extraction: mean, standard deviation (ns)
     - for the clock gates
     - for the clock buffers
   * - 0.215, 0.157 (the flow's)
     - 0.656, 0.116
     - 0.629
     - 0.770
   * - 0.150, 0.157
     - 0.390, 0.087
     - 0.368
     - 0.483
   * - 0.120, 0.080
     - 0.244, 0.073
     - 0.225
     - 0.325
   * - 0.080, 0.157
     - 0.100, 0.058
     - 0.084
     - 0.170

No single wire value removes the bias between the two kinds of leaf cell (0.09 ns at the lowest capacitance tried, against 0.14 ns with the flow's values): the clock buffers drive larger clusters (16 registers within 150 um) than the gates (8 within 80 um), and the estimate overstates those nets more. A pass that balances in the estimate therefore leaves the gated registers late once routed.

The repair's incremental route
------------------------------

J's global route, and L's, ended without overflow after four of the router's extra iterations, and the repair after it then stopped in ``repair_design`` with GRT-0232 ("Routing congestion too high"), as run r19's F and G had. Every one of these reports names the same place: one gcell column at x 1,504 to 1,511 um, y 1,621 to 1,649 um, with a vertical capacity of 11 and a usage of 12, on signal nets of ``u_profile`` and the ``scan_en`` tree, the same spot with release 1.1's tree in the same placement (685 against 693 cells in a 120 x 100 um window around it). The incremental route that the repair keeps up runs no congestion iterations. With ``-allow_congestion`` on the incremental route only (J, trial copy of ``flow/lib/grt.tcl``), the repair ended and the end of the incremental route warned GRT-0115 without writing a congestion report, and the stage then stopped at its own ``estimate_parasitics -global_routing`` (EST-0005) after antenna repair. Commit 31639c7 lets the incremental route end congested and then routes the whole design again with congestion iterations, which fails as the first route does if an overflow stays. On L this ended without overflow (four extra iterations, 68 s), antenna repair left no violation, and the timing after repair was ``func`` setup -0.048 ns (TNS -0.048) at ss and hold +0.021 ns at ff, inside the limits at which ``flow/lib/drt.tcl`` starts detailed route.

L extracted
-----------

L was routed in detail (3,779 s at six threads beside the release run, 0 violations, one antenna net left for the later stages), extracted and read the same way::

    clock     corner          pins      mean       min        5%       95%       max    spread  latest pin
    clk_core  ff_n40C_1v95    9147     0.761     0.652     0.724     0.795     0.817     0.165  codes[410]$_DFF_PN0_/CLK
    clk_core  ss_100C_1v60    9147     1.970     1.694     1.829     2.074     2.148     0.454  u_cfg.code_shadow[434]$_DFF_PN0_/CLK
    clk_fe    ff_n40C_1v95     308     0.557     0.518     0.531     0.580     0.580     0.062  u_sample_fifo.storage[86]$_DFFE_PP_/CLK
    clk_fe    ss_100C_1v60     308     1.403     1.336     1.355     1.428     1.455     0.119  fe_word[4]$_DFF_P_/CLK

This is the best extracted spread so far (E: 0.483 ns, 0.258 ns between the 5th and 95th percentiles; L: 0.454 and 0.245 ns), with the insertion aim met (1.970 ns). The earliest pins are still the SRAM clock pins (1.694 ns at ``u_capture.u_sram_sample0``), now on leaf cells shared with free registers, and the latest ``u_cfg`` shadow registers behind gate copies (2.147 ns). The spread aim is missed by 0.154 ns.

What follows
------------

- The passes balance what the placement estimate reads, and K's extraction shows that the estimate puts the clock gates' and the clock buffers' leaf cells 0.18 ns closer than routing does. The next structure balances on extracted wires: a stage on the routed database that reads the extracted parasitics, sizes the leaf cells and taps towards the median arrival, and routes the changed nets again (as the closed flow's stages on the routed database do for slew), or leaf clusters of equal reach for both kinds of cell, so that the estimate's error is the same for both.
- Hold: K needed 111 hold buffers up to global route and L 20 at global route, against 837 hold cells in release 1.1's closed database.
- ``clk_fe`` is still 0.59 ns before ``clk_core`` at ss extracted (K: 1.403 against 1.992 ns), to be matched by structure or by a stated latency at its root.
