r27: the bench with correction_tie, on the netlists of a rebuild of run r26's layout
====================================================================================

Run r27 is a work build on commit 6f87d3a, whose only change since run r26 is the bench: ``early`` runs the scenario ``correction_tie`` after its own (verification notes, section Cases). ``make final THREADS=8`` and then ``make signoff THREADS=8 RECORD=1`` ran in the checkout of the head of main, with ``build/`` linked to a new, empty folder under /var/cache, on a machine of 15 cores and 47 GB. The RTL, the constraints and the flow are those of run r26, so every stage was built again from synthesis only because the folder was empty.

Result
------

The closed flow took 1 h 50 min and ``make signoff`` 2 h 14 min. The closed layout's picture is byte for byte that of run r26 (``runs/r26_final_small.png``), the flow's final timing at both levels and every sign-off figure are run r26's, ``make eco-frozen`` wrote the committed ``[frozen]`` list again, and ``runs/signoff.csv`` did not change.

.. list-table::
   :header-rows: 1

   * - Step
     - Closed level
     - Kit-update level
   * - ``signoff run --record``
     - SIGNOFF OPEN, 28 passed, only ``sdc`` open under its ``tool:`` row; 53 minutes at ``-j 7`` beside the ECO build, 12.1 GB at most
     - SIGNOFF OPEN, 29 passed (``frozen`` among them), only ``sdc`` open under its ``tool:`` row; 54 minutes at ``-j 8``, 13.8 GB at most, of which ``drc`` took 54 minutes
   * - ``bench``, ``gatesim``
     - 16 of 16 items, 24 of 24 runs on the synthesized and the final netlist
     - 16 of 16, 24 of 24
   * - ``coverage``, ``mutants``
     - 98.37% of lines, 97.53% of branches; 28 of 30 and 18 of 20, the survivors of run r26
     - the same
   * - figures
     - ``func`` setup +0.137 ns, hold +0.036 ns, 130.87 mW, loop latency 2,251 cycles
     - +0.213 ns, +0.058 ns, 132.88 mW

The project's own checks gave run r26's figures: ``make scan-shift`` (16 chains, 2,864 flip-flops cleared, 40 set, 6,549 holding), ``make four-state``, ``make sram-derate``, ``make sram-slack`` (0.138 and 0.143 ns), ``make reset-timing`` (removal +0.344 and +0.357 ns at ff), ``make reset-pulse`` (1.845 and 1.817 ns), the floorplan check, ``make kit-margin`` and ``make eco-check`` (953 of 78,215 cells changed) pass, and ``scripts/clock_skew.tcl`` misses both aims as before (2.504 ns of mean insertion, 0.621 ns of spread at ss), open under ``signoff/pending``.

The final netlist holds 83 ``dlygate4sd3_1`` hold cells, where run r26's record counts 79. Run r26's database is gone, so the two layouts were compared only by the picture and the figures above, and the difference in the count was not traced.

Not run or not checked
----------------------

This is a work build in the working checkout, not the release run from a clean clone, and the hand-off views (``make views``) were not written. The comparison with C of the eighth-chip correction is held at no tie by any case (verification notes, section Mutants).
