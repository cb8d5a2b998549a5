r10: smaller clock leaf clusters
================================

Run r09 left 2,244 of 9,447 clock pins over sign-off's 150 ps slew limit at the typical corner, because the leaf clusters of up to 40 sinks within 120 um loaded each leaf buffer too heavily. This run builds the tree on run r09's placement with clusters of up to 20 sinks within 50 um and takes it through routing, fill and extraction with the flow otherwise unchanged. Only the timing checks of the sign-off command were run on it (``--only parasitics,slack,clocks,electrical``), so DRC, LVS, IR drop and the rest stand as run r09 left them.

Tool lines::

    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    fail setup/shift/ss_100C_1v60: -6.5578 ns (at least 0), scan_en to fe_word[10]$_DFF_P_/SCE; 308 of 28758 endpoints miss
    fail slew/func/tt_025C_1v80: 353.07 ps (at most 150), u_cfg.overrun_count[4]$_DFFE_PN0P_/CLK; 70 of 9447 pins over
    fail pending/hold/*/ff_n40C_1v95: nothing fails under the pending row tds_sync:slack:hold/*/ff_n40C_1v95: remove the row

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - r09
     - r10
   * - clock pins over 150 ps at tt
     - 2,244
     - 70
   * - worst clock-pin slew at tt
     - 376.7 ps
     - 353.1 ps
   * - ``func`` setup WNS ss / tt / ff (ns)
     - +0.536 / +2.848 / +3.691
     - +0.517 / +2.839 / +3.692
   * - ``func`` hold WNS ss / tt / ff (ns)
     - +0.246 / +0.076 / -0.0007
     - +0.309 / +0.085 / +0.0016
   * - ``shift`` setup WNS ss / tt / ff (ns)
     - -6.871 / -2.959 / -1.154
     - -6.558 / -2.788 / -1.034
   * - port skew, worst at ss (ns, at most 0.5 in ``func``)
     - 0.363
     - within the limit (clocks 14 of 16, only slew failing)
   * - ``clk_core`` mean insertion at ss, ``scripts/clock_skew.tcl``
     - 4.669 ns
     - 4.317 ns
   * - ``clk_core`` spread at ss (5th to 95th percentile)
     - 1.010 ns (0.49 ns)
     - 1.084 ns (0.53 ns)
   * - detailed route
     - 32.4 min, 0 violations
     - 30.9 min, 0 violations, 46 antenna nets repaired, 0 left

The hold miss of run r09 is gone and its pending row is removed. The paths to the remaining 70 clock pins over the slew limit were not read yet. A whole sign-off run of this layout has not been made.
