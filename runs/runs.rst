Runs
====

Each row is one run of the flow that decided something. Slack is at ``ss_100C_1v60`` in ``func`` mode with 5% OCV and 0.37 ns uncertainty, with ideal clocks before the clock tree. Hold, overflow and DRC count have no figure before clock tree and routing. Area is the core, and utilization is the starting figure (scan netlist over core) and the placed figure (with taps and repair cells).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - r01
     - 8863cd7
     - 48
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 71,049 cells
   * - r02a
     - 873e13c
     - 48
     - global placement
     - -1.085
     - -4.724
     - not run
     - not run
     - not run
     - 2943.54 x 2102.56 um, 46.02% / 49.45%
   * - r02b
     - 8863cd7
     - 48
     - global placement
     - 0.000 (worst +1.15)
     - 0.000
     - not run
     - not run
     - not run
     - 2943.54 x 2102.56 um, 46.02% / 49.45%
   * - r03
     - de30b25
     - 32
     - global placement
     - 0.000 (worst +0.18)
     - 0.000
     - not run
     - not run
     - not run
     - 2913.18 x 2080.80 um, 45.95% / 49.30%
   * - r04
     - 915c7eb
     - 32
     - global placement
     - 0.000 (worst +1.17)
     - 0.000
     - not run
     - not run
     - not run
     - 2909.50 x 2078.08 um, 46.01% / 49.44%
   * - r05
     - 3ad8cdd
     - 32
     - clock tree; global route overflowed
     - +0.608 after the tree
     - 0.000
     - +0.002 ss, -0.045 ff
     - 374
     - not run
     - 2909.50 x 2078.08 um, 46.01%
   * - r06
     - c2a32b3
     - 32
     - global route (detailed route trial below)
     - +0.057 at global route
     - 0.000
     - +0.293 ss, +0.049 ff
     - 0
     - 
     - 2909.50 x 2078.08 um, 46.01% / 50%
   * - r06 trial
     - c2a32b3
     - 32
     - detailed route of r06's global route
     - 
     - 
     - 
     - 0
     - 0 after 5 passes, 0 antenna
     - 
   * - r07
     - beb5132
     - 32
     - global route (stopped in detailed route)
     - +0.493 at global route
     - 0.000
     - +0.332 ss, +0.058 ff
     - 0
     - 
     - 2913.18 x 2080.80 um, 45.94%
   * - r08
     - c8fc4db
     - 32
     - clock tree (stopped; its placement is run r09's)
     - +0.597 after the tree
     - 0.000
     - +0.255 ss, +0.041 ff
     - 
     - 
     - 2913.18 x 2080.80 um, 45.94% / 50%
   * - r09
     - b93a850
     - 32
     - GDS and the whole sign-off run (SIGNOFF FAIL)
     - +0.540 ``func``; -6.87 ``shift`` (sign-off)
     - 0.000 ``func``
     - -0.0007 ff ``func`` (sign-off)
     - 0
     - 0 (router, sign-off)
     - 2913.18 x 2080.80 um, 45.94% / 50.56%
   * - r10
     - b576c2a
     - 32
     - GDS stage; sign-off timing checks only
     - +0.517 ``func``; -6.56 ``shift`` (sign-off)
     - 0.000 ``func``
     - +0.0016 ff (sign-off)
     - 0
     - 0 (router)
     - 2913.18 x 2080.80 um, 45.94%
   * - r11
     - 4645394
     - 32
     - GDS and the whole sign-off run (SIGNOFF FAIL: one hold miss, 31 clock pins over the slew limit)
     - +0.406 ``func``; +23.62 ``shift`` (sign-off)
     - 0.000
     - -0.0057 ff ``func``, one endpoint (sign-off)
     - 0
     - 0 (router, sign-off)
     - 2913.18 x 2080.80 um, 45.94%
   * - r12
     - f53f4c5
     - 32
     - GDS and the whole sign-off run (SIGNOFF FAIL: one clock pin 1.15 ps over the slew limit)
     - +0.438 ``func``; +23.63 ``shift`` (sign-off)
     - 0.000
     - +0.005 ff ``shift``, +0.006 ff ``func`` (sign-off)
     - 0
     - 0 (router, sign-off, density included)
     - 2913.18 x 2080.80 um, 45.94% / 51.20%
   * - r12e
     - f53f4c5 (ECO scripts of 0bbbea0)
     - 32
     - kit-update ECO to a GDS and its level's whole sign-off run (SIGNOFF FAIL: one clock pin 3.08 ps over the slew limit)
     - +0.422 ``func``; +23.66 ``shift`` (sign-off, updated kit)
     - 0.000
     - +0.050 ff (sign-off, updated kit)
     - 
     - 0 (router, sign-off, density included)
     - 2913.18 x 2080.80 um, 51.66% (1.11% of cells changed)
   * - r13
     - bccb2fe
     - 32
     - GDS and the whole sign-off run (SIGNOFF OPEN: sdc, a ``tool:`` row)
     - +0.403 ``func``; +23.64 ``shift`` (sign-off)
     - 0.000
     - +0.007 ff ``shift``, +0.008 ff ``func``; removal +0.102 ff ``shift`` (sign-off)
     - 0
     - 0 (router, sign-off, density included)
     - 2913.18 x 2080.80 um, 45.94% / 51.28%
   * - r13e
     - bccb2fe
     - 32
     - kit-update ECO to a GDS and its level's whole sign-off run (SIGNOFF OPEN: sdc, a ``tool:`` row)
     - +0.366 ``func``; +23.67 ``shift`` (sign-off, updated kit)
     - 0.000
     - +0.046 ff (sign-off, updated kit)
     - 
     - 0 (router, sign-off, density included)
     - 2913.18 x 2080.80 um, 51.76% (1.15% of cells changed)
   * - r14
     - 0daed56
     - 32
     - release run of 1.0.1 from a clean clone: GDS and the whole sign-off run (SIGNOFF OPEN: sdc, a ``tool:`` row), every figure that of run r13
     - +0.403 ``func``; +23.64 ``shift`` (sign-off)
     - 0.000
     - +0.007 ff ``shift``, +0.008 ff ``func``; removal +0.102 ff ``shift`` (sign-off)
     - 0
     - 0 (router, sign-off, density included)
     - 2913.18 x 2080.80 um, 45.94% / 51.28%
   * - r14e
     - 0daed56
     - 32
     - kit-update ECO of the release run (SIGNOFF OPEN: sdc, a ``tool:`` row), every figure that of run r13e
     - +0.366 ``func``; +23.67 ``shift`` (sign-off, updated kit)
     - 0.000
     - +0.046 ff (sign-off, updated kit)
     - 
     - 0 (router, sign-off, density included)
     - 2913.18 x 2080.80 um, 51.76% (1.15% of cells changed)
   * - r15
     - e71b4d8 (work build)
     - 32
     - functional ECO on the kit-update database to a GDS, and its level's sign-off run (``equiv`` failed on register names until its reference changed, ``sdc`` before its ``tool:`` rows)
     - +0.363 ``func``; +23.67 ``shift`` (flow, updated kit)
     - 0.000
     - +0.044 ff (flow, updated kit)
     - 0
     - 0 (router)
     - 2913.18 x 2080.80 um (2.09% of cells changed)
   * - r16
     - 861d157 (work build)
     - 32
     - closed flow and kit-update ECO of the 1.1 candidate to a GDS; the kit-update ECO missed setup after extraction and its change check (five resized registers moved up to 56 um)
     - +0.180 ``func`` closed; -0.105 ``func`` kit-update (flow, updated kit)
     - -0.145 kit-update
     - +0.025 ff closed, +0.039 ff kit-update (flow)
     - 
     - 0 (router)
     - 2913.18 x 2080.80 um (kit-update: 1.19% of cells changed)
   * - r17
     - c57200e (work build)
     - 32
     - closed flow, kit-update ECO with its repair on the routed database, and functional ECO; ``[frozen]`` exceptions of both ECO levels regenerated
     - +0.180 ``func`` closed; +0.111 ``func`` kit-update (flow, updated kit)
     - 0.000
     - +0.025 ff closed, +0.034 ff kit-update (flow)
     - 
     - 0 (router)
     - 2913.18 x 2080.80 um (kit-update: 1.17% of cells changed)
   * - r19
     - fd3aa8a (work build, ``CLOCK_DISTRIBUTION=centre``)
     - 32
     - release 2.0's clock distribution from the centre (structure E of eight) on run r17's placement, through detailed route and extraction; ``clk_core`` 1.930 ns mean insertion and 0.483 ns spread at ss extracted (run r17's tree: 4.456 and 0.957 ns)
     - -0.411 ``func`` at global route (run r17: -0.453)
     - -1.718
     - +0.041 ff (168 hold buffers to global route, run r17: 837)
     - 0
     - 0 (router), one antenna net before the routed-database stage
     - 2913.18 x 2080.80 um
   * - r20
     - 39402ba (release run of 1.1, third attempt; not a release: ``make reset-pulse`` failed)
     - 32
     - the three levels SIGNOFF OPEN with only the ``sdc`` ``tool:`` rows open; ``make reset-pulse`` failed at each level (2.068, 2.048, 2.173 ns against the 2.0 ns then stated)
     - +0.176 closed, +0.111 kit-update, +0.106 functional ECO (``func`` at ss)
     - 0
     - +0.024, +0.036, +0.036 ff
     - 0
     - 0 (router), DRC 0
     - 2913.18 x 2080.80 um (kit-update 1.17%, functional ECO 4.38% of cells changed)
   * - r21
     - 31639c7 (work build, ``CLOCK_DISTRIBUTION=centre``)
     - 32
     - release 2.0's distribution, structures I to L on run r17's placement; L through detailed route and extraction: ``clk_core`` 1.970 ns mean insertion and 0.454 ns spread at ss
     - -0.048 ``func`` at global route (L)
     - -0.048
     - +0.021 ff at global route (L, 20 hold buffers there)
     - 0
     - 0 (router), one antenna net before the routed-database stage
     - 2913.18 x 2080.80 um
   * - r22
     - 1b14d06 (work build, ``CLOCK_DISTRIBUTION=centre``)
     - 32
     - release 2.0's distribution, structures M and N on run r17's placement, and the balance on the routed database; N through the closed flow's routed-database stages and extraction: ``clk_core`` 1.911 ns mean insertion and 0.318 ns spread at ss
     - -0.412 ``func`` at global route (N), +0.350 after the routed-database stages
     - -2.288 at global route, 0 after
     - +0.025 ff after the routed-database stages (198 hold buffers to global route)
     - 0
     - 0 (router), 0 antenna violations after the ECO route
     - 2913.18 x 2080.80 um
   * - r23
     - 04b9c30 (release run of 1.1, fourth attempt; release 1.1)
     - 32
     - the three levels SIGNOFF OPEN with only the ``sdc`` ``tool:`` rows open; every own check passed or missed under its pending row, ``make reset-pulse`` passed at each level against 3.0 ns; ``runs/signoff.csv`` as in run r20
     - +0.176 closed, +0.111 kit-update, +0.106 functional ECO (``func`` at ss, as run r20)
     - 0
     - +0.024, +0.036, +0.036 ff
     - 0
     - 0 (router), DRC 0
     - 2913.18 x 2080.80 um (kit-update 1.17%, functional ECO 4.38% of cells changed)
   * - r24
     - eadad58 to 61ce9ab (work build, centre distribution as the default)
     - 32
     - closed level to the final database (third build, structure N); the distribution's nets named like their cells were not annotated from the SPEF files, so every earlier routed reading of the distribution left its wires out; with the wires, ``clk_core`` 2.546 ns mean insertion and 0.502 ns spread at ss on the final database
     - -0.421 at global route (second build), +0.096 on the final database
     - 0 on the final database
     - +0.044 ff on the final database (193 hold cells)
     - 0
     - 0 (router)
     - 2913.18 x 2080.80 um
   * - r25
     - a75eb18 to e19337b (closed level), to e06934b (kit-update ECO); work build
     - 32
     - both levels to the final database and the whole sign-off run of each, on the RTL with six mends at the ports and the centre distribution; stops on the SRAM input slew rounds, the unbuffered scan_en leaves of the clock gate copies (sign-off ``electrical``), the ECO's global-route check and the tie-held SRAM clock pins, each fixed
     - +0.259 closed, +0.333 kit-update (sign-off)
     - 0
     - +0.052 ff closed (79 hold cells), +0.053 ff kit-update
     - 0
     - 0 (router), DRC 0
     - 2905.36 x 2075.36 um (kit-update 1.03% of cells changed)
   * - r26
     - 652edd1 (RTL), 668ded6 (sign-off lists); work build
     - 32
     - both levels to the final database and ``make signoff RECORD=1``, on the RTL with the two mends of capture; no stop
     - +0.137 closed, +0.213 kit-update (sign-off)
     - 0
     - +0.036 ff closed (79 hold cells), +0.058 ff kit-update
     - 0
     - 0 (router), DRC 0
     - 2905.36 x 2075.36 um (kit-update 1.22% of cells changed)
   * - r27
     - 6f87d3a (bench with ``correction_tie``); work build
     - 32
     - both levels to the final database and ``make signoff RECORD=1`` on run r26's RTL and flow; the same layout and figures as run r26, and the bench's 24 netlist runs with ``correction_tie`` pass
     - +0.137 closed, +0.213 kit-update (sign-off)
     - 0
     - +0.036 ff closed, +0.058 ff kit-update
     - 0
     - 0 (router), DRC 0
     - 2905.36 x 2075.36 um (kit-update 1.22% of cells changed)
