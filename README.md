# tds_sync

`tds_sync` is the TD-SCDMA midamble channel-estimation and synchronization block of a handset baseband. It takes both receive antennas' samples from the front end on their own clock, interpolates them to an eighth of a chip, correlates the midamble with the codes of the serving cell and three neighbours in an array of 32 complex lanes, averages the tap power, finds the first significant path and the frequency error of the serving cell, and drives the frame timer word `ft_word` and the crystal word `xo_word`. The joint detector reads the serving-cell estimates as a stream, and its 128-bit symbol bus crosses the block through two register stages. It is one flat block on sky130hd (`sky130_fd_sc_hd`) at 81.92 MHz with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![routed layout of the closed level, run r26](runs/r26_final_small.png)

## Status

The RTL in `rtl/` is the one that both levels are built from. It carries release 1.1's two corrections of the sample counter (commit a75eb18) and six mends of faults at the ports (commits 4a514ec and cf035f9): an `ALIGN` that meets the chip opening a region, the front-end reset's asynchronous clear under logic that it does not reset, `ft_word` one step short after an update in the cycle of an apply, a measurement that lost its loop update, a commit that waited forever while no region could open, and a commit that let the open region complete a window that neither configuration places. Two mends of capture follow (commit 652edd1): a region opened while a measurement ran could be followed by one written into the sample half that the measurement was reading, and a region closed before its second window completed counted no abandon. The interface manual and the block specification state the rules that these mends follow. Each fault has a bench scenario that fails on the RTL before its mend (records of runs r25 and r26).

The block is **not signed off**. Run r26 built both levels anew on this RTL with the centre clock distribution (`flow/tds_sync/clock_centre.tcl`, the flow's default; `CLOCK_DISTRIBUTION=builder` builds release 1.1's tree) and ran `make signoff RECORD=1` on them (work build at `THREADS=8` in the working checkout, not a release run from a clean clone). The closed level ended SIGNOFF OPEN with 28 checks passed and the kit-update level, on the updated kit, SIGNOFF OPEN with 29 passed, each with only the `sdc` item of the SRAM hold-check derate open, and both runs renewed `runs/signoff.csv`. The project's own checks pass at both levels except `clock_skew`, listed below. Run r27 built both levels again from an empty build folder on the same RTL and flow, with the bench of commit 6f87d3a, and `make signoff RECORD=1` gave the same layout, verdicts and figures, so the figures below are those of both runs. The die is run r25's, 2,928.36 x 2,091.68 um, so the pins are those of run r25 and differ from release 1.1's (integration notes, section Pins).

Open items: the SRAM hold-check derate, which the command misreads (a `tool:` row, `make sram-derate` stands in and passes; version 1.6d of the command still reads it so in run r26), and the plan's clock aims (`clock_skew`: 2.504 ns of mean insertion and 0.621 ns of spread at ss, against 2.5 and 0.3 ns). The broadcast's margin under the kit update's capacitance, open after run r25, passes in run r26 (`make kit-margin`, code ring 1.035 ns against 0.6 ns). The records of runs r25 and r26 give the causes and the four fixes of the flow that run r25 needed.

Release 1.1 (commit 04b9c30) delivered a third level, `tds_sync_feco`, the kit-update database with the corrections patched in. Since `rtl/` carries them, that level is no longer built or run. Its patches (`eco/`), scripts (`scripts/feco_*.py`, `flow/tds_sync/feco*.tcl`) and sign-off configuration stay in the tree and run at commit 04b9c30.

## Releases

| Release | Commit | Closed level | ECO level | Open at release |
| --- | --- | --- | --- | --- |
| 1.0 | 69e57db | SIGNOFF FAIL in run r12 (27 passed; clocks failed, sdc open) | SIGNOFF FAIL in run r12e (28 passed; clocks failed, sdc open) | one clock pin over the 150 ps slew limit at both levels (151.15 and 153.08 ps), listed as pending; the SRAM hold-check derate (`tool:`); the clock aims. A later `make signoff` from a clean clone of this commit stopped at the final layout picture on a missing `xvfb-run`, and, with that installed, lost the ECO level's sign-off run to the kernel for lack of memory; run alone, the ECO level gave SIGNOFF OPEN (29 passed), and the closed level gave SIGNOFF OPEN (28 passed) once its pin had a pending row. |
| 1.0.1 | 0daed56 | SIGNOFF OPEN in run r14 (28 passed; open: sdc, a `tool:` row) | SIGNOFF OPEN in run r14 (29 passed; open: sdc, a `tool:` row) | the SRAM hold-check derate (`tool:`, `make sram-derate` stands in); the clock aims; the bench cases `period_lower`, `period_range` and `align_behind_commit` on the released RTL (`make bench-misses`). `signoff run --release` (run r14): SIGNOFF FAIL at both levels on the `tool:` row's `sdc` items alone, which the release bars count (29 and 30 passed) |
| 1.1 | 04b9c30 | run r23: SIGNOFF OPEN (28 passed; open: sdc, a `tool:` row) | run r23: SIGNOFF OPEN (29 passed; open: sdc); functional ECO level SIGNOFF OPEN (30 passed; open: sdc) | the SRAM hold-check derate (`tool:`) at each level; the clock aims (`clock_skew`, `clock_skew_feco`); the listed bench misses of the released RTL (`bench_misses`). Run r20 (commit 39402ba) had the same verdicts and failed `make reset-pulse` against the 2.0 ns then stated. |

| Target | Required | Closed level (run r26) | Kit-update ECO (run r26) | State |
| --- | --- | --- | --- | --- |
| core clock, setup | 81.92 MHz at ss, 1.60 V, 100 C, 5% OCV, 0.37 ns uncertainty | `func` WNS +0.137 ns at ss, +3.083 tt, +3.862 ff; TNS 0 | +0.213 ss, +3.129 tt, +3.877 ff; TNS 0 (updated kit) | met |
| hold, 50 ps uncertainty | not negative at ss and ff | +0.300 ss, +0.036 ff (`func` and `shift`); TNS 0 | +0.314 ss, +0.058 ff (`func` and `shift`) | met |
| recovery and removal | not negative at ss and ff (`make reset-timing`) | removal +1.046 ss, +0.344 ff; recovery +36.595 ff | removal +1.088 ss, +0.357 ff | met |
| reset pulse width | within the 3.0 ns that the integration notes state (`make reset-pulse`) | 1.845 ns needed | 1.817 ns | met |
| scan shift timing | `shift` met at 20 MHz | setup +23.631 ns at ss | +23.632 ns | met |
| clock-pin slew | 150 ps at tt (at most 142 ps at the closed level, to leave room for the update) | 127.5 ps | 130.0 ps | met |
| SRAM input slew | 0.2 ns at ss (`make sram-slack`) | 0.138 ns | 0.143 ns | met |
| power | sustained workload | 130.87 mW; clock group 22.00 mW; SRAMs 79.12 mW (an estimate on the typical-only view) | 132.88 mW; clock 22.80 mW | measured |
| static IR drop | within 2% per rail, SRAMs at 8 mW, fed at the met5 strap ends west and east | 0.2237% (4.03 mV) | 0.2308% (4.16 mV) | met |
| loop latency | at most 12,000 core cycles | 2,251 to 2,273 cycles in the bench runs; 2,233 to 2,500 at 32 lanes by the pipeline (specification, section Loop latency) | same RTL | met |
| size | about 37,000 cells, LANES 32 to 64 | 59,137 cells synthesized at LANES 32 (56,659 without buffers and ties); 80,003 placed cells with taps, buffers and tree, fill aside | 80,136 placed | estimate exceeded, check passes |
| outline | 1.4:1, long side east-west, die at most 6,200,000 um2 | 2,928.36 x 2,091.68 um, 6,125,192 um2 | same | met |
| routing, DRC, LVS | met1 to met4, met5 power only; clean | 0 router violations, DRC 0, LVS clean (SRAMs as black boxes) | the same | met |
| scan | full scan, chains of at most about 700 | 15 chains of 609 or 610 on `clk_core`, one of 308 on `clk_fe`; shift and reset simulation of all 16 chains passes | same chains | met |
| kit update ECO | no banned instance, at most 8% changed beyond one-for-one | | 0 banned; 953 of 78,215 cells changed (1.22%); 6,289 replaced one for one; farthest move 19.04 um | met |
| clock aims of the plan | about 0.3 ns spread, under about 2.5 ns insertion at ss | 2.504 ns mean insertion, 0.621 ns spread (`clock_skew`) | | open (pending) |
| broadcast margin for the update | at least 0.6 ns on the broadcast and symbol-bus nets under the update's capacitance (`make kit-margin`) | code ring 1.035 ns; sample 2.276, chip phase 1.240, symbol bus 3.211 ns | | met |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN (28 passed; open: sdc, a `tool:` row) | SIGNOFF OPEN (29 passed, `frozen` among them; open: sdc, a `tool:` row) | open |

The twelve bench runs pass on the RTL and on the netlists (run r26), coverage is 98.37% of lines and 97.53% of branches, and the mutant check catches 28 of 30 and 18 of 20. Since run r26, `early` also runs the scenario `correction_tie`, which holds the eighth-chip correction where 4 (R - L) equals -C. With it, the bench passes on the RTL and, in run r27, on the netlists (24 of 24 gate-level runs at each level), with the same coverage and mutant figures. Of the four survivors three are shown equivalent, and one, an inverted bit of the sample FIFO's read pointer, is a listed weakness that the testbench's fixed clock ratio cannot show. The verification notes (section Mutants) also list a second weakness: no case meets 4 (R - L) = C, so a comparison with C that takes that tie passes every case.

## Test

```
make ci
```

runs the model check and compares the regenerated cases with the committed ones, runs the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks on the RTL (`make function`), the four-state reset run of the RTL in Icarus Verilog (`make four-state`), the flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the power source points of both sign-off configurations against what `scripts/power_sources.tcl` writes from that grid, the floorplan and scan check on the placed database, and `signoff run --early` on it for both levels. `.ci/run` installs what these use and calls it.

```
make signoff
```

rebuilds the block from a clean checkout to the GDS (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, the stage on the routed database that resizes clock and SRAM input drivers and repairs hold in `func` and then hold and removal in `shift` with extracted parasitics, and `final`, each stage saving its database in `build/tds_sync/` and rerunning only when the content of its inputs changes), then the kit update (`make kit-update`, into `build/kit_update/`) and the kit-update ECO (`make eco`, in `build/tds_sync_eco/`), which ends with the same stage on its own routed database, with setup repaired first by sizing. It runs `signoff run` whole on the closed level (`signoff/tds_sync.toml`) while the kit-update ECO is built, on the cores that the build leaves, then writes the ECO level's `[frozen]` exceptions (`make eco-frozen`) and runs the kit-update level (`signoff/tds_sync_eco.toml`) alone. Exceptions that differ from the committed ones after they are written fail the run. A level's sign-off run is not repeated while the content of its inputs is unchanged (the tracked sources, the build files that its configuration names and the command's version), so a `make signoff` cut short resumes where it stopped. Then come the project's own checks, which the command does not make: the gate-level scan shift through all 16 chains of the closed netlist (`make scan-shift`), the four-state reset run of the RTL (`make four-state`), clock spread and insertion over every register and SRAM clock pin (`scripts/clock_skew.tcl`), the floorplan, pin, layer and scan check on the final databases (`scripts/check_floorplan.tcl`), the SRAM derates against the same timing without them (`make sram-derate`), which stands in for the command's derate rule on the SRAM's hold checks, the SRAM setup slack by pin group with its break-even derate and the 0.2 ns limit on every SRAM input at ss (`make sram-slack`), recovery and removal in `shift` at every clear and set pin (`make reset-timing`), the minimum reset pulse width at the ports against the integration notes (`make reset-pulse`), each of these three at both levels, the timing of the closed database at ss with the kit update's wire capacitance and at least 0.6 ns on the broadcast and symbol-bus nets (`make kit-margin`), and the kit-update ECO's own targets (`make eco-check`: no banned instance, at most 8% of the standard cells added, removed or resized beyond the one-for-one replacement, with the change report in `build/tds_sync_eco/reports/eco_change.txt`). The symbol bus's two-cycle latency is checked by the bench on every run, on the RTL and on the netlists. `RECORD=1` renews `runs/signoff.csv`.

The run of release 1.0.1 (run r14, two levels, at `THREADS=8` on 15 cores and 47 GB) took 4 h 6 min in all: the closed flow about 1 h 50 min, the closed level's sign-off 59 minutes beside the 48-minute kit-update ECO (largest process 12.8 GB), the kit-update level's sign-off 60 minutes after it, with up to twelve threads of other work beside it for about an hour (largest process 14.0 GB) and the own checks 29 minutes.

Two lists in the sign-off configurations follow the layout and are written by scripts: the power source points (`scripts/power_sources.tcl`, from the grid database, into both configurations) and the ECO level's `[frozen]` exceptions (`make eco-frozen`: the cells whose master changed and that moved). `make signoff` writes the points before the first level and the exceptions before the ECO level's run, and a list that then differs from the committed one fails its step.

The project needs the `signoff` command installed on the machine: it is the project's sign-off, and only its SIGNOFF PASS signs the design off. It also uses Yosys, OpenROAD (with `sta`), KLayout, Magic, Netgen, Verilator, Icarus Verilog, `xvfb-run` (Debian package `xvfb`, for the layout pictures), `/usr/bin/time` (package `time`), `patch`, Python 3 with NumPy, and the sky130A PDK with its SRAM macros and the OpenROAD flow's sky130hd platform from `$PDK_ROOT` and `$FLOW_HOME`. `make tools` looks for all of them, and `make signoff` runs it before it builds anything.

## Hand-off views

```
make views
```

writes the views that a top level needs into `build/tds_sync/views/` and checks them. `VIEW_BUILD` names another routed database, such as the kit-update ECO's, which a top level on the updated kit uses (`VIEW_BUILD=build/tds_sync_eco KIT_OVERRIDE=build/kit_update/kit.tcl`, so that its typical corner is extracted with the update's rules). The GDS view is a copy of the flow's `6_final.gds`, so `make views` first builds that when it is out of date.

| File | Content |
| --- | --- |
| `tds_sync.gds` | copy of the final GDS |
| `tds_sync.lef` | abstract from `write_abstract_lef`: 504 pins, every routing layer up to met5 obstructed over the whole block (met5 carries fill between its straps), supply pins `VDD` and `VSS` on the met5 straps |
| `tds_sync.v` | gate netlist without filler, tap and decap cells, with the supply ports and every cell's supply pins, so that it has the abstract's pins and the top can check its supply connections by LVS |
| `tds_sync_<corner>.spef` | parasitics at `ss_100C_1v60` and `ff_n40C_1v95` (the flow's) and at `tt_025C_1v80`, extracted with the typical rules of the kit in force |
| `tds_sync_func.sdc`, `tds_sync_shift.sdc` | each mode's constraints as the timer holds them after the mode's SDC, written by `write_sdc`. Port delays name their reference register, so the file needs no sign-off procedure. |
| `tds_sync_<corner>.lib` | timing model of each corner, written by `write_timing_model` in an OpenROAD session that loads only that corner's Liberty (with the SRAM's typical view) and SPEF |

The models come from the `func` view with its `set_driving_cell` commands left out at run time, because the model would count the clock port's driving cell into every arc. The loads stay in the constraints. `write_timing_model` sets the derates aside, so the models hold delays without them, and the top applies its own. It also lists the supply ports as signal inputs, and they are rewritten as `pg_pin` groups.

The views pass when every one of these holds:

* The abstract reads back into OpenROAD with one pin for each port, on the layers of the port's shapes, and closes every routing layer over the die.
* The netlist's ports are the abstract's pins, each layout cell that has a signal pin is in it, no other cell is, and every instance is joined to both supply ports.
* The three SPEF files have the same nets, and their total capacitance falls from ss to tt to ff.
* Each written SDC, read again without the sign-off procedures, gives the same WNS and TNS at ss and ff as the mode's own SDC, within 0.5 ps.
* Each model has the ports and clocks of the design, and every clock-to-output arc, taken at its port's `set_load`, is slower at ss than at tt and at tt than at ff.

`make views-selftest` shows the checks failing on nine bad inputs.

## Layout of the repository

| Path | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `tds_sync` |
| `eco/` | RTL patches and bench runs of release 1.1's functional ECO level, no longer built (they run at commit 04b9c30) |
| `tb/` | self-checking testbench, scan shift testbench and a quiet model of the SRAM |
| `model/` | bit-exact reference model and the case generator (`make cases`) |
| `tests/cases/` | generated stimulus and expected outputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow library (`flow/lib/`) and this block's setup and floorplan (`flow/tds_sync/`) |
| `scripts/` | scan stitching, the floorplan and scan check, the gate-level scan shift check, the hand-off view checks, CI |
| `signoff/` | sign-off configurations of the closed and kit-update levels, and the specification's limits (release 1.1's functional ECO level's configuration is kept but not run) |
| `doc/` | specification, interface manual, design review, verification plan |
| `runs/` | runs table and the record of each run that decided something |

`THREADS` (default 8) sets the thread count of every OpenROAD step and of the sign-off command.
