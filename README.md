# tds_sync

`tds_sync` is the TD-SCDMA midamble channel-estimation and synchronization block of a handset baseband. It takes both receive antennas' samples from the front end on their own clock, interpolates them to an eighth of a chip, correlates the midamble with the codes of the serving cell and three neighbours in an array of 32 complex lanes, averages the tap power, finds the first significant path and the frequency error of the serving cell, and drives the frame timer word `ft_word` and the crystal word `xo_word`. The joint detector reads the serving-cell estimates as a stream, and its 128-bit symbol bus crosses the block through two register stages. It is one flat block on sky130hd (`sky130_fd_sc_hd`) at 81.92 MHz with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![placed layout, run r04](runs/r04_place_capture_small.png)

## Status

The RTL, the reference model, the testbench and the flow through global placement are in place. The block is **not signed off**: clock tree, routing, the GDS and a whole sign-off run have not been done yet, and neither has the kit-update ECO. The figures below are from the commit that carries this README.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| core clock | 81.92 MHz at ss, 1.60 V, 100 C, 5% OCV, 0.37 ns setup uncertainty | placed WNS 0.000 ns, TNS 0.000 ns (worst +1.17 ns), ideal clocks | r04 |
| hold at ss and ff, 50 ps | slack not negative | not measured before the clock tree | open |
| loop latency | at most 12,000 core cycles | 2,251 cycles | bench, every run |
| size | about 37,000 cells, LANES 32 to 64 | 62,367 cells at LANES 32 (71,049 at 48 in the first synthesis) | r01, r04 |
| outline | 1.4:1, long side east-west | 2,932.50 x 2,094.40 um die (1.4002:1) | r04 |
| starting utilization | 46% | 46.01% | r04 |
| pin edges, bus pin band | as in the plan | met by the floorplan check | r04 |
| signal layers | met1 to met4, met5 power only | flow settings met by the floorplan check; no routing yet | r04 |
| scan | full scan, chains of at most about 700 flip-flops | 15 chains of 604 or 605 on `clk_core`, one of 308 on `clk_fe` | r04 |
| static IR drop | within 2% per rail | not measured | open |
| kit update ECO | no banned cell, at most 8% changed | not started | open |
| sign-off | SIGNOFF PASS | lock, design, bench, coverage and mutants pass; `--early` on the placed database gives PARTIAL with its five checks passed | r04 |

The bench runs pass on the RTL, coverage is above 90% of lines and branches, and the mutant check catches 28 of 30 and 18 of 20. Four survivors remain, and the verification plan, section Mutants, gives the reason for each.

## Test

```
make ci
```

runs the model check and compares the regenerated cases with the committed ones, the sign-off command on the RTL (`lock`, `design`, `bench`, `coverage`, `mutants`), the four-state reset run of the RTL in Icarus Verilog (`make four-state`), the flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check on the placed database, and `signoff run --early` on it. `.ci/run` installs what these use and calls it.

The project needs the `signoff` command installed on the machine: it is the project's sign-off, and only its SIGNOFF PASS signs the design off. It also uses Yosys, OpenROAD, Verilator, Icarus Verilog, Python 3 with NumPy, and the sky130A PDK with its SRAM macros and the OpenROAD flow's sky130hd platform from `$PDK_ROOT` and `$FLOW_HOME`.

## Layout of the repository

| Path | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `tds_sync` |
| `tb/` | self-checking testbench, scan shift testbench and a quiet model of the SRAM |
| `model/` | bit-exact reference model and the case generator (`make cases`) |
| `tests/cases/` | generated stimulus and expected outputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow library (`flow/lib/`) and this block's setup and floorplan (`flow/tds_sync/`) |
| `scripts/` | scan stitching, the floorplan and scan check, the gate-level scan shift check, CI |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface manual, design review, verification plan |
| `runs/` | runs table and the record of each run that decided something |

`make place` builds the placed database in `build/tds_sync/` and saves a database after each stage. `THREADS` (default 8) sets the thread count of every OpenROAD step.
