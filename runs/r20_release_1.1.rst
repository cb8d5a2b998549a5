r20: release runs of 1.1
========================

Run r20 is the release run of 1.1: ``make signoff RECORD=1`` at ``THREADS=8`` from a clean clone of the release commit, in its own folder under /var/cache with ``build/`` linked to an empty folder there and the locked limits beside it, on a machine with 15 cores and 47 GB, the whole output kept in a log and the memory in use sampled every 30 s. Two attempts stopped on faults of the release commit, each fixed in a commit of its own, and the third runs from a clean clone of commit 39402ba. This record holds the first two; the third adds its figures when it has ended.

First attempt: commit 84539b8
-----------------------------

Started at 01:33 UTC on 2026-12-23. The work session in which it ran ended during its detailed route; it resumed at 03:00 in the same clone, where the stages that had ended stood by their content stamps and detailed route started again (2,530 s). The closed flow reached its GDS and layout picture, and ``make signoff`` then stopped at its first command::

    THREADS=8 RECORD=1 scripts/signoff.sh
    /bin/bash: line 1: scripts/signoff.sh: Permission denied
    make: *** [Makefile:730: signoff] Error 126

``scripts/signoff.sh`` had been committed with mode 100644 when it was rewritten for the resume rule, and nothing had run it through ``make`` since (its self-test sources it). Commit 6595d62 gives it mode 100755 and has ``make signoff`` run it through ``bash``.

Second attempt: commit 6595d62
------------------------------

Started at 04:36 UTC from a clean clone. The closed flow took 1 h 49 min (synthesis 92 s, placement 222 s, tree 314 s and ``shift`` hold 125 s, global route 1,343 s, detailed route 2,615 s, the stage on the routed database 1,364 s, final stages 401 s). The closed level's sign-off (``-j 7``, beside the kit-update ECO) took 59 min with a largest process of 12.3 GB and ended::

    ERROR ir           0 of 2 items passed, 1026 s
            error drop/VDD: power.sources: ['met5', 2935.38, 35.36] lies on no wire of VDD
            error drop/VSS: power.sources: ['met5', 2935.38, 21.76] lies on no wire of VSS
    SIGNOFF FAIL tds_sync (not signed off): 27 passed; failed: ir; open: sdc; not applicable: frozen, rebuilt, levels, faults, record

The power source points in the configurations were those of release 1.0.1's grid. Release 1.1's synthesis keeps register arrays word by word, its netlist is smaller (62,412 cells against 62,652), and the floorplan, which sizes the die from the cell area, made the die 2,932.50 x 2,094.40 um against 2,936.18 x 2,097.12 um, so the east feed points at x 2,935.38 um lay beyond its edge and the grid has 76 straps of each supply where it had 77. ``scripts/power_sources.tcl`` writes the points of the grid only when it is run, and no step compared them with the grid. Commit 39402ba writes them from the 1.1 grid into all three configurations (the script now writes the functional ECO level's too), adds a CI step that compares the committed points with what the script writes from the grid that CI builds (it fails on the configurations of commit 6595d62: 305 lines differ in each of the two that the old script wrote), and makes ``make signoff`` write and compare them before the first level. With the new points, ``signoff run signoff/tds_sync.toml --only ir`` (own output folder, 3 jobs) on the closed database of work build r17, whose DEF is byte for byte that of both attempts (md5 4d5cefd8e059ed57b72f0d6312785c6e in all three), passed: 0.242% (4.36 mV) on VDD and 0.2435% (4.38 mV) on VSS, both at the ``clk_core`` root buffer, against at most 2%.

Every other check of the closed level passed, with the ``sdc`` items of the SRAM hold-check derate open under their ``tool:`` row. Its figures, which a release run of the same flow inputs repeats: ``func`` setup slack +0.176 ns and hold slack +0.024 ns over the sign-off corners, 131.47 mW on the workload (clock group 22.28 mW, SRAMs 79.12 mW, an estimate), worst clock pin 125.4 ps at tt (at most 142), ``clk_core`` port skew 0.347 ns at ss (at most 0.5), 837 hold cells (834 ``dlygate4sd3_1`` and 3 ``buf_2``, all named ``hold*``), two surviving mutants of 50 listed as notes. The kit-update ECO was built beside it in 4,054 s, and ``make eco-frozen`` wrote the committed ``[frozen]`` list of run r17 unchanged (``frozen_list`` passed). With every level bound to fail the same IR items, the run was stopped at 07:36 UTC during the kit-update level's sign-off and the functional ECO's build; its build stays as a dry run, in which the functional ECO level is built and signed off at six threads with the corrected points, beside the third attempt.

In that dry run the functional ECO was built at six threads (``make feco THREADS=6``, 1 h 7 min, largest process 6.4 GB), with the flow timing of run r17 (``func`` setup +0.106 ns and hold +0.295 ns at ss, +3.629 ns and +0.035 ns at ff, updated kit), and ``make feco-frozen`` wrote the committed ``[frozen]`` list unchanged. Its sign-off run (``signoff run signoff/tds_sync_feco.toml -j 6``, own output folder, beside the third attempt's kit-update ECO and closed sign-off) passed every check that it reached, ``equiv``, ``frozen``, ``ir``, ``rtl`` and ``lvs`` among them, with the ``sdc`` items of the SRAM hold-check derate open under their ``tool:`` row, and was then killed by the kernel for lack of memory after 64 minutes (largest process 13.7 GB), before ``drc`` and the project checks (``goals``, ``faults``, ``record``) had run. It is no sign-off result: the level is signed off only in the release run. The third attempt's processes were not touched; other work beside a release run in its two-level phase stays under its memory, not only under six threads.

Third attempt: commit 39402ba
-----------------------------

Started at 07:36 UTC from a clean clone. The closed flow took 1 h 51 min; ``make signoff`` then wrote the power source points and found them as committed (``power_sources`` and ``power_sources_list`` passed), and at 10:24 UTC it was building the kit-update ECO beside the closed level's sign-off. It had not ended when this was written, and it resumes in the same clone.
