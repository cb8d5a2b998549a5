r01: first full synthesis and the choice of LANES
=================================================

The first synthesis of the complete RTL, at the planned 48 lanes, was run with the flow's delay mapping (``synth -noabc``, then ABC with the area script at a 12.207 ns delay target, slow-corner Liberty)::

    lanes RTL default
    cells 71049
    logic_cells 68389
    buffers 2658
    ties 2
    flops 10458
    macros 8

The requirements estimate about 37,000 cells. The correlator at 48 lanes is about 26,000 of them and the rest of the block about 45,000, so no value of ``LANES`` from 32 to 64 comes near the estimate. The nearest is 32 lanes::

    lanes 32
    cells 62723
    logic_cells 60314
    buffers 2407
    ties 2
    flops 9387
    macros 8

``LANES`` is therefore 32. At 32 lanes every lane of the last shift group is used, a measurement takes 64 passes, and the bench's largest loop latency rose from 1,727 to 2,251 core cycles, against the limit of 12,000. The design was neither padded nor cut to approach the estimate.

A second mapping was measured at 48 lanes: the platform's Kogge-Stone adder map gave 61,700 cells with 1.55 ns of worst slack at the floorplan, against 72,800 cells and 2.59 ns with the mapping kept. The kept mapping was chosen for its margin. Both figures come from the floorplan stage without wires.
