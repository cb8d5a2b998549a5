# tds_sync

`tds_sync` is the TD-SCDMA midamble channel-estimation and synchronization block of a handset baseband. It takes both receive antennas' samples from the front end on their own clock, interpolates them to an eighth of a chip, correlates the midamble with the codes of the serving cell and three neighbours in an array of 32 complex lanes, averages the tap power, finds the first significant path and the frequency error of the serving cell, and drives the frame timer word `ft_word` and the crystal word `xo_word`. The joint detector reads the serving-cell estimates as a stream, and its 128-bit symbol bus crosses the block through two register stages. It is one flat block on sky130hd (`sky130_fd_sc_hd`) at 81.92 MHz with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![routed layout, run r12](runs/r12_route_small.png)

## Status

The RTL is frozen at commit beb5132, the last RTL change (skid registers behind `pkt_out_ready` and `jd_est_ready`). A later RTL change needs a reason from a report, a review finding or a failing test.

The block is **not signed off**. Run r12 (layout of commit f53f4c5, the flow of this commit) took the full-size design through the flow to a GDS and ran the whole sign-off command on it, and the kit-update ECO (run r12e) was built from that database and its level was signed off on the updated kit. Both verdicts are SIGNOFF FAIL on one item that now stands in `signoff/pending`: one clock pin of 9,447 is 1.15 ps (ECO: 3.08 ps) over the 150 ps slew limit at the typical corner. The other open items are the SRAM hold-check derate, which the command misreads (a `tool:` row; `make sram-derate` stands in and passes), and the project's own clock aims, which five tree structures and four later steps did not meet. The records of runs r11, r12 and r12e give the figures and causes, and the table below comes from runs r12 and r12e. Release v1.0 is tagged on the commit of this README; it was not preceded by a `make signoff` from a clean checkout, and `signoff run --release` was not run, since its bars allow no open item. CI passed on a fresh clone (7 steps, about 22 minutes). Figures that rest on the typical-only SRAM view are estimates.

| Target | Required | Closed database (run r12) | Kit-update ECO (run r12e) | State |
| --- | --- | --- | --- | --- |
| core clock, setup | 81.92 MHz at ss, 1.60 V, 100 C, 5% OCV, 0.37 ns uncertainty | `func` WNS +0.438 ns at ss, +2.790 tt, +3.659 ff; TNS 0 | `func` WNS +0.422 ns at ss, +2.736 tt, +3.642 ff; TNS 0 | met |
| hold, 50 ps uncertainty | not negative at ss and ff | `func` +0.246 ss, +0.006 ff; `shift` +0.270 ss, +0.005 ff | `func` and `shift` +0.283 ss, +0.050 ff | met |
| scan shift timing | `shift` met at 20 MHz | setup +23.63 ns at ss, port skew 0.55 of 1.5 ns | setup +23.66 ns at ss, port skew 0.53 of 1.5 ns | met |
| port budgets and skew | registers within 0.5 ns of the mean | 0.40 ns at ss in `func` | 0.41 ns at ss in `func` | met |
| clock-pin slew | 150 ps at tt | 1 pin at 151.15 ps | 1 pin at 153.08 ps | open (pending) |
| power | sustained workload | 132.3 mW (79.1 mW of it the SRAMs at 8 mW each, an estimate) | 134.1 mW (SRAMs as in the closed database, an estimate) | measured |
| static IR drop | within 2% per rail, SRAMs at 8 mW, fed at the met5 strap ends west and east | VDD 0.237% (4.26 mV), VSS 0.230% (4.14 mV) | VDD 0.244% (4.39 mV), VSS 0.237% (4.26 mV) | met |
| loop latency | at most 12,000 core cycles | 2,251 cycles (bench) | same RTL | met |
| size | about 37,000 cells, LANES 32 to 64 | 62,652 cells synthesized at LANES 32; 84,640 placed cells with taps, buffers and tree, fill aside | | estimate exceeded, check passes |
| outline | 1.4:1, long side east-west, die at most 6,200,000 um2 | 2,936.18 x 2,097.12 um (1.4001:1), 6,157,522 um2 | same | met |
| starting utilization | 46% | 45.94% (51.2% after routing, fill aside) | | met |
| routing | met1 to met4, met5 power only | 0 router violations, 0 antenna | 0 router violations, 0 antenna; 21,717 nets routed again | met |
| DRC, LVS | clean | DRC 0 with the kit's density rules, LVS clean (SRAMs as black boxes) | DRC 0 with the density rules, LVS clean; `[frozen]` ports, logic, pins, outline and placement pass, with the 4,020 moved cells listed | met |
| scan | full scan, chains of at most about 700 | 15 chains of 609 or 610 on `clk_core`, one of 308 on `clk_fe`; shift simulation of all 16 chains passes | | met |
| kit update margin | at least 0.6 ns on the broadcast and bus nets | sample 2.78, chip phase 1.85, code ring 1.43, symbol bus 3.30 ns at ss with the raised capacitance | | met |
| kit update ECO | no banned instance, at most 8% changed beyond one-for-one | | 0 banned left; 6,509 replaced one for one; 919 of 82,897 (1.11%) added or resized | met |
| clock aims of the plan | about 0.3 ns spread, under about 2.5 ns insertion at ss | 4.466 ns mean insertion, 0.887 ns spread (0.49 ns between the 5th and 95th percentiles) | | open (pending) |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL (27 passed; clocks failed, sdc open) | SIGNOFF FAIL (28 passed; clocks failed, sdc open) | open |

The bench runs pass on the RTL and on the netlists, coverage is 98.3% of lines and 97.5% of branches, and the mutant check catches 28 of 30 and 18 of 20. Four survivors remain, and the verification plan, section Mutants, gives the reason for each.

## Test

```
make ci
```

runs the model check and compares the regenerated cases with the committed ones, the sign-off command on the RTL (`lock`, `design`, `bench`, `coverage`, `mutants`), the four-state reset run of the RTL in Icarus Verilog (`make four-state`), the flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check on the placed database, and `signoff run --early` on it. `.ci/run` installs what these use and calls it.

```
make signoff
```

rebuilds the block from a clean checkout to the GDS (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, the ECO stage on the routed database that repairs the last hold misses with extracted parasitics, and `final`, each stage saving its database in `build/tds_sync/` and rerunning only when the content of its inputs changes), then the kit update (`make kit-update`, which writes the banned cells and the scaled layer RC and extraction rules into `build/kit_update/`) and the kit-update ECO (`make eco`, in `build/tds_sync_eco/`). It runs `signoff run` whole on both levels, `signoff/tds_sync.toml` and `signoff/tds_sync_eco.toml`, side by side, and then the project's own checks, which the command does not make: the gate-level scan shift through all 16 chains of the final netlist (`make scan-shift`), the four-state reset run (`make four-state`), clock spread and insertion over every register and SRAM clock pin (`scripts/clock_skew.tcl`), the floorplan, pin, layer and scan check on the final database (`scripts/check_floorplan.tcl`), the SRAM derates against the same timing without them (`make sram-derate`), which stands in for the command's derate rule on the SRAM's hold checks, the timing of the closed database at ss with the kit update's wire capacitance and at least 0.6 ns on the broadcast and symbol-bus nets (`make kit-margin`), and the ECO's own targets (`make eco-check`: no banned instance, at most 8% of the standard cells added, removed or resized beyond the one-for-one replacement, with the change report in `build/tds_sync_eco/reports/eco_change.txt`). The symbol bus's two-cycle latency is checked by the bench on every run, on the RTL and on the netlists. It takes about four hours on eight threads. `RECORD=1` renews `runs/signoff.csv`.

Two lists in the sign-off configurations follow the layout and are written by scripts: the power source points (`scripts/power_sources.tcl`, from the grid database, when the grid moves) and the ECO level's `[frozen]` exceptions, the cells whose master changed and that moved (`make eco-frozen`, from both databases, which `make signoff` runs before the ECO level's run).

The project needs the `signoff` command installed on the machine: it is the project's sign-off, and only its SIGNOFF PASS signs the design off. It also uses Yosys, OpenROAD (with `sta`), KLayout, Magic, Netgen, Verilator, Icarus Verilog, `xvfb-run` (Debian package `xvfb`, for the layout pictures), `/usr/bin/time` (package `time`), Python 3 with NumPy, and the sky130A PDK with its SRAM macros and the OpenROAD flow's sky130hd platform from `$PDK_ROOT` and `$FLOW_HOME`. `make tools` looks for all of them, and `make signoff` runs it before it builds anything.

## Hand-off views

```
make views
```

writes the views that a top level needs into `build/tds_sync/views/` and checks them. `VIEW_BUILD` names another routed database, such as the kit-update ECO's (`VIEW_BUILD=build/tds_sync_eco KIT_OVERRIDE=build/kit_update/kit.tcl`, so that its typical corner is extracted with the update's rules). The GDS view is a copy of the flow's `6_final.gds`, so `make views` first builds that when it is out of date.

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
| `tb/` | self-checking testbench, scan shift testbench and a quiet model of the SRAM |
| `model/` | bit-exact reference model and the case generator (`make cases`) |
| `tests/cases/` | generated stimulus and expected outputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow library (`flow/lib/`) and this block's setup and floorplan (`flow/tds_sync/`) |
| `scripts/` | scan stitching, the floorplan and scan check, the gate-level scan shift check, the hand-off view checks, CI |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface manual, design review, verification plan |
| `runs/` | runs table and the record of each run that decided something |

`THREADS` (default 8) sets the thread count of every OpenROAD step and of the sign-off command.
