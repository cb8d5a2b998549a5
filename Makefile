SHELL := /bin/bash
.DELETE_ON_ERROR:

THREADS ?= 8
LANES ?=
# centre: release 2.0's clock distribution from the centre of the sinks (flow/tds_sync/clock_centre.tcl); builder: the
# tree builder's tree of release 1.1
CLOCK_DISTRIBUTION ?= centre
# with the centre distribution, 1 puts the clock gates at a stage above the leaf buffers
CLOCK_GATE_LEVEL ?=
export CLOCK_DISTRIBUTION CLOCK_GATE_LEVEL
KIT_OVERRIDE ?=
RECORD ?= 0
export THREADS LANES KIT_OVERRIDE

DESIGN := tds_sync
BUILD := build/$(DESIGN)
ECO_BUILD := build/$(DESIGN)_eco
BANNED_CELLS := build/kit_update/banned_cells.txt
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
OPENROAD := openroad -no_init -no_splash -exit
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

SETUP := flow/tds_sync/setup.tcl $(KIT_OVERRIDE)
VIEWS := flow/lib/views.tcl flow/lib/checks.tcl $(SETUP)
SDC := constraints/tds_sync_func.sdc constraints/tds_sync_shift.sdc constraints/tds_sync_common.sdc

.PHONY: clock-image reset-timing reset-timing-selftest reset-pulse reset-pulse-selftest clock-slew-selftest eco-frozen sram-slack sram-slack-selftest tools eco synth floorplan place cts grt route final check-floorplan check-floorplan-selftest scan-shift scan-shift-selftest kit-update kit-update-selftest kit-margin kit-margin-selftest early cases function four-state four-state-selftest signoff signoff-resume-selftest ci clean FORCE sram-derate sram-derate-selftest early-eco eco-check eco-check-selftest views views-selftest

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_2_pdn.odb
place: $(BUILD)/3_place.odb $(REPORTS)/3_place.png
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_global_route.odb $(REPORTS)/5_1_congestion.png
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.gds $(REPORTS)/6_final.png

# A stage reruns when the content of its inputs changes. Its stamp holds their hash and is rewritten only when the hash
# differs, so that make's date comparison sees content.
define stamp
@mkdir -p $(@D) $(LOGS) $(REPORTS)
@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run
@echo "$(1) > $(LOGS)/$(2).log"
@start=$$(date +%s); $(1) > $(LOGS)/$(2).log 2>&1 || { tail -n 30 $(LOGS)/$(2).log; exit 1; }; \
  echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/stage_times.txt
endef

$(BUILD)/1_synth.stamp: design.json $(RTL) flow/lib/synth.tcl $(SETUP) FORCE
	$(call stamp,LANES=$(LANES))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	$(call run,yosys -c flow/lib/synth.tcl,1_synth)
	@cat $(REPORTS)/synth_stat.txt

$(BUILD)/2_1_floorplan.stamp: $(BUILD)/1_synth.v flow/lib/floorplan.tcl flow/tds_sync/floorplan.tcl scripts/scan_replace.tcl $(VIEWS) FORCE
	$(call stamp)

$(BUILD)/2_1_floorplan.odb: $(BUILD)/2_1_floorplan.stamp
	$(call run,$(OPENROAD) flow/lib/floorplan.tcl,2_1_floorplan)
	@grep "^floorplan:" $(LOGS)/2_1_floorplan.log

$(BUILD)/2_2_pdn.stamp: $(BUILD)/2_1_floorplan.odb flow/lib/pdn.tcl $(VIEWS) FORCE
	$(call stamp)

$(BUILD)/2_2_pdn.odb: $(BUILD)/2_2_pdn.stamp
	$(call run,$(OPENROAD) flow/lib/pdn.tcl,2_2_pdn)

$(BUILD)/3_place.stamp: $(BUILD)/2_2_pdn.odb $(BUILD)/1_synth.v flow/lib/place.tcl scripts/scan_stitch.tcl scripts/clock_root.tcl scripts/fanout_tree.tcl $(SDC) $(VIEWS) FORCE
	$(call stamp)

$(BUILD)/3_place.odb: $(BUILD)/3_place.stamp
	$(call run,$(OPENROAD) flow/lib/place.tcl,3_place)
	@head -n 2 $(REPORTS)/place_timing.txt

$(REPORTS)/3_place.png: $(BUILD)/3_place.odb flow/lib/image.tcl scripts/shrink_png.py
	$(call run,xvfb-run -a openroad -no_init -no_splash -gui flow/lib/image.tcl,3_place_image)
	python3 scripts/shrink_png.py $@ $(REPORTS)/3_place_small.png 3

$(BUILD)/4_cts.stamp: $(BUILD)/3_place.odb flow/lib/cts.tcl flow/lib/hold_shift.tcl flow/tds_sync/clock.tcl flow/tds_sync/clock_balance.tcl flow/tds_sync/clock_centre.tcl flow/tds_sync/clock_sizing.tcl flow/lib/summary.tcl $(SDC) $(VIEWS) FORCE
	$(call stamp,CLOCK_DISTRIBUTION=$(CLOCK_DISTRIBUTION) CLOCK_GATE_LEVEL=$(CLOCK_GATE_LEVEL))

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.stamp
	$(call run,$(OPENROAD) flow/lib/cts.tcl,4_cts)
	@grep -E "^(ss|ff)_" $(REPORTS)/cts_timing.txt
	$(call run,$(OPENROAD) flow/lib/hold_shift.tcl,4_cts_shift)
	@grep -E "^(ss|ff)_" $(REPORTS)/cts_shift_timing.txt

# the clock nets after the tree, by stage
$(REPORTS)/4_cts_clock.png: $(BUILD)/4_cts.odb flow/lib/clock_image.tcl
	$(call run,xvfb-run -a openroad -no_init -no_splash -gui flow/lib/clock_image.tcl,4_cts_clock_image)

clock-image: $(REPORTS)/4_cts_clock.png

$(BUILD)/5_1_global_route.stamp: $(BUILD)/4_cts.odb flow/lib/grt.tcl flow/lib/summary.tcl $(SDC) $(VIEWS) FORCE
	$(call stamp)

$(BUILD)/5_1_global_route.odb: $(BUILD)/5_1_global_route.stamp
	$(call run,$(OPENROAD) flow/lib/grt.tcl,5_1_global_route)
	@grep -E "^route:" $(LOGS)/5_1_global_route.log

$(REPORTS)/5_1_congestion.png: $(BUILD)/5_1_global_route.odb flow/lib/congestion_image.tcl
	$(call run,xvfb-run -a openroad -no_init -no_splash -gui flow/lib/congestion_image.tcl,5_1_congestion_image)

$(BUILD)/5_route.stamp: $(BUILD)/5_1_global_route.odb flow/lib/drt.tcl flow/lib/summary.tcl $(SDC) $(VIEWS) FORCE
	$(call stamp)

$(BUILD)/5_route.odb: $(BUILD)/5_route.stamp
	$(call run,$(OPENROAD) flow/lib/drt.tcl,5_route)
	@grep -E "^route:" $(LOGS)/5_route.log

# the last hold misses of the routed database, repaired with extracted parasitics and routed again; with the centre
# distribution, its cells are first sized again on the extraction (flow/tds_sync/clock_routed.tcl; an empty list
# without it), and the clock slew step and the repair start from those sizes
$(BUILD)/5_3_eco_route.stamp: $(BUILD)/5_route.odb flow/lib/eco_fix.tcl flow/lib/eco.tcl flow/lib/spef_keep.tcl scripts/spef_keep.py flow/lib/pin_slew.tcl flow/tds_sync/clock_routed.tcl flow/tds_sync/clock_sizing.tcl flow/lib/summary.tcl $(SDC) $(VIEWS) FORCE
	$(call stamp)

$(BUILD)/5_3_eco_route.odb: $(BUILD)/5_3_eco_route.stamp
	$(call run,env ECO_STAGE=extract $(OPENROAD) flow/lib/eco_fix.tcl,5_2_eco_extract)
	$(call run,env RESIZE=$(BUILD)/5_2_clock_balance.txt REPORT=$(REPORTS)/clock_routed_balance.txt $(OPENROAD) flow/tds_sync/clock_routed.tcl,5_2_clock_balance)
	@grep "^clock routed balance: \(before\|.*after\|no centre\)" $(LOGS)/5_2_clock_balance.log
	$(call run,env SLEW_PINS=clock SLEW_APPLY=$(BUILD)/5_2_clock_balance.txt SLEW_DB=$(BUILD)/5_route.odb SLEW_SPEF=$(BUILD)/5_route_tt_025C_1v80.spef SLEW_RESIZE=$(BUILD)/5_2_clock_resize.txt $(OPENROAD) flow/lib/pin_slew.tcl,5_2_clock_slew)
	@grep "^pin slew: round" $(LOGS)/5_2_clock_slew.log
	$(call run,env SLEW_PINS=sram SLEW_DB=$(BUILD)/5_route.odb SLEW_SPEF=$(BUILD)/5_route_ss_100C_1v60.spef SLEW_RESIZE=$(BUILD)/5_2_sram_resize.txt $(OPENROAD) flow/lib/pin_slew.tcl,5_2_sram_slew)
	@grep "^pin slew: round" $(LOGS)/5_2_sram_slew.log
	$(call run,env ECO_STAGE=repair CLOCK_BALANCE_RESIZE=$(BUILD)/5_2_clock_balance.txt $(OPENROAD) flow/lib/eco_fix.tcl,5_2_eco_repair)
	@grep "^eco fix:" $(LOGS)/5_2_eco_repair.log
	$(call run,env ECO_STAGE=shift $(OPENROAD) flow/lib/eco_fix.tcl,5_2_eco_shift)
	@grep -E "^(shift hold|check):" $(LOGS)/5_2_eco_shift.log
	$(call run,env ECO_STAGE=recheck $(OPENROAD) flow/lib/eco_fix.tcl,5_2_eco_recheck)
	@grep "^check:" $(LOGS)/5_2_eco_recheck.log
	$(call run,env ECO_STAGE=route $(OPENROAD) flow/lib/eco_fix.tcl,5_3_eco_route)
	@grep "^eco fix:" $(LOGS)/5_3_eco_route.log

$(BUILD)/6_final.stamp: $(BUILD)/5_3_eco_route.odb flow/lib/final.tcl flow/lib/summary.tcl $(SDC) $(VIEWS) FORCE
	$(call stamp)

$(BUILD)/6_final.odb: $(BUILD)/6_final.stamp
	$(call run,$(OPENROAD) flow/lib/final.tcl,6_final)

# timing of the final database with extracted parasitics, one session for each mode
$(REPORTS)/final_%.txt: $(BUILD)/6_final.odb flow/lib/final_timing.tcl flow/lib/summary.tcl $(SDC)
	$(call run,env MODE=$* $(OPENROAD) flow/lib/final_timing.tcl,6_timing_$*)
	@grep -E "^(ss|ff)_" $@

# The platform's layer map leaves metal fill unmapped, so a run-time copy sends it to the kit's fill layers. The closed
# database and its ECO both take the SRAM master from the closed build's antenna LEF.
define layer_map
@mkdir -p $(@D)
sed -e "s|<lef-files>.*</lef-files>|<lef-files>$$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef</lef-files><lef-files>$$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef</lef-files><lef-files>$(abspath $(BUILD))/kit/sky130_sram_2kbyte_1rw1r_32x512_8_antenna.lef</lef-files>|" \
  -e "s|'via.pin : 68/58')|'via.pin : 68/58';'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28')|" \
  $$FLOW_HOME/platforms/sky130hd/sky130hd.lyt > $@
@grep -q "met5.FILL : 59/28" $@
@grep -q "_antenna.lef" $@
endef

# the DEF and the layer map of the GDS's own folder
define def2stream
$(call run,klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(@D)/6_final.def \
  -rd in_files="$$FLOW_HOME/platforms/sky130hd/gds/sky130_fd_sc_hd.gds $$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds" \
  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(@D)/kit/klayout.lyt -rd layer_map="" \
  -r $$FLOW_HOME/util/def2stream.py,6_gds)
@grep -iE "error|warning" $(LOGS)/6_gds.log | head -n 20 || true
endef

$(BUILD)/kit/klayout.lyt: $(BUILD)/6_final.odb
	$(layer_map)

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/kit/klayout.lyt $(REPORTS)/final_func.txt $(REPORTS)/final_shift.txt
	$(def2stream)

$(REPORTS)/6_final.png: $(BUILD)/6_final.odb flow/lib/image.tcl scripts/shrink_png.py
	$(call run,env IMAGE_STAGE=6_final xvfb-run -a openroad -no_init -no_splash -gui flow/lib/image.tcl,6_final_image)
	python3 scripts/shrink_png.py $@ $(REPORTS)/6_final_small.png 3

check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# the check must fail on a routing-layer setting that lets signals onto met5, on a macro turned the wrong way, and on
# an SRAM moved 1 um off its routing tile
check-floorplan-selftest: $(BUILD)/3_place.odb
	@mkdir -p $(BUILD)/selftest
	@echo 'set signal_layers met1-met5' > $(BUILD)/selftest/met5_signals.tcl
	@if KIT_OVERRIDE=$(BUILD)/selftest/met5_signals.tcl $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/selftest/layers.log 2>&1; \
	  then echo "check_floorplan passed signals on met5"; exit 1; fi
	@grep -q "signal layers" $(BUILD)/selftest/layers.log
	@echo 'read_db $(BUILD)/3_place.odb; foreach inst [[ord::get_db_block] getInsts] { if {[string match *u_sram_prof0* [$$inst getName]]} { $$inst setPlacementStatus PLACED; $$inst setOrient R0; $$inst setPlacementStatus FIRM } }; write_db $(BUILD)/selftest/turned.odb' > $(BUILD)/selftest/turn_macro.tcl
	@$(OPENROAD) $(BUILD)/selftest/turn_macro.tcl > $(BUILD)/selftest/turn_macro.log 2>&1
	@if PLACED_DB=$(BUILD)/selftest/turned.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/selftest/macro.log 2>&1; \
	  then echo "check_floorplan passed a macro turned the wrong way"; exit 1; fi
	@grep -q "orientation" $(BUILD)/selftest/macro.log
	@echo 'read_db $(BUILD)/3_place.odb; foreach inst [[ord::get_db_block] getInsts] { if {[string match *u_sram_est1* [$$inst getName]]} { $$inst setPlacementStatus PLACED; lassign [$$inst getLocation] x y; $$inst setLocation $$x [expr {$$y + 1000}]; $$inst setPlacementStatus FIRM } }; write_db $(BUILD)/selftest/shifted.odb' > $(BUILD)/selftest/shift_macro.tcl
	@$(OPENROAD) $(BUILD)/selftest/shift_macro.tcl > $(BUILD)/selftest/shift_macro.log 2>&1
	@if PLACED_DB=$(BUILD)/selftest/shifted.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/selftest/tile.log 2>&1; \
	  then echo "check_floorplan passed an SRAM pin edge off its routing tile"; exit 1; fi
	@grep -q "routing tile" $(BUILD)/selftest/tile.log
	@echo "check_floorplan failed on all three bad inputs, as it must"

# SRAM derates on the final database against the same timing with unit SRAM factors. The targets leave the database
# to the script, which fails without it, so a copied database is checked as it is and not rebuilt.
sram-derate:
	$(OPENROAD) scripts/check_sram_derate.tcl

# the check must fail when the SDC's early check factor on the SRAM is 1.10, which moves its negative hold times earlier
sram-derate-selftest:
	@mkdir -p $(BUILD)/selftest
	@{ echo 'source constraints/tds_sync_func.sdc'; \
	  echo 'set_timing_derate -early -cell_check 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]'; } > $(BUILD)/selftest/sram_hold_optimistic.sdc
	@if SDC=$(BUILD)/selftest/sram_hold_optimistic.sdc REPORT=$(BUILD)/selftest/sram_derate_optimistic.txt \
	  $(OPENROAD) scripts/check_sram_derate.tcl > $(BUILD)/selftest/sram_derate_optimistic.log 2>&1; \
	  then echo "check_sram_derate passed an early check factor of 1.10"; exit 1; fi
	@grep -q "^FAIL ss_100C_1v60 .* hold: " $(BUILD)/selftest/sram_derate_optimistic.log
	@grep -q "^FAIL ff_n40C_1v95 .* hold: " $(BUILD)/selftest/sram_derate_optimistic.log
	@if grep "^FAIL" $(BUILD)/selftest/sram_derate_optimistic.log | grep -v " hold: "; \
	  then echo "check_sram_derate failed on more than the hold checks"; exit 1; fi
	@grep "^check_sram_derate:" $(BUILD)/selftest/sram_derate_optimistic.log
	@REPORT=$(BUILD)/selftest/sram_derate_project.txt $(OPENROAD) scripts/check_sram_derate.tcl > $(BUILD)/selftest/sram_derate_project.log 2>&1 \
	  || { tail -n 20 $(BUILD)/selftest/sram_derate_project.log; echo "check_sram_derate failed on the project's SDC"; exit 1; }
	@grep "^check_sram_derate:" $(BUILD)/selftest/sram_derate_project.log
	@echo "check_sram_derate failed on the optimistic hold factor and passed the project's SDC, as it must"

# SRAM setup slack at ss by pin group, the derate at which each group reaches zero, and the worst SRAM input slew
sram-slack:
	$(OPENROAD) scripts/sram_slack.tcl

# the check must fail when the SRAM derate lies past the break-even of a group, and on a slew limit below the layout's
sram-slack-selftest:
	@mkdir -p $(BUILD)/selftest
	@if SRAM_DERATE=100 REPORT=$(BUILD)/selftest/sram_slack_derate.txt $(OPENROAD) scripts/sram_slack.tcl > $(BUILD)/selftest/sram_slack_derate.log 2>&1; \
	  then echo "sram slack passed an SRAM derate of 100"; exit 1; fi
	@grep -q "^FAIL dout0: setup slack" $(BUILD)/selftest/sram_slack_derate.log
	@if SRAM_SLEW_LIMIT=0.01 REPORT=$(BUILD)/selftest/sram_slack_slew.txt $(OPENROAD) scripts/sram_slack.tcl > $(BUILD)/selftest/sram_slack_slew.log 2>&1; \
	  then echo "sram slack passed a slew limit of 0.01 ns"; exit 1; fi
	@grep -q "^FAIL SRAM input slew" $(BUILD)/selftest/sram_slack_slew.log
	@echo "sram slack failed on a derate past break-even and on a slew limit below the layout's, as it must"

# recovery and removal in shift at the pins that the reset ports clear and set, on the final database unless DB names
# another
reset-timing:
	$(OPENROAD) scripts/reset_timing.tcl

# the check must fail when the reset paths are made twice as fast on the early side
reset-timing-selftest:
	@mkdir -p $(BUILD)/selftest
	@{ echo 'source constraints/tds_sync_shift.sdc'; echo 'set_timing_derate -early -cell_delay 0.5'; } > $(BUILD)/selftest/reset_fast.sdc
	@if SDC=$(BUILD)/selftest/reset_fast.sdc REPORT=$(BUILD)/selftest/reset_timing.txt $(OPENROAD) scripts/reset_timing.tcl > $(BUILD)/selftest/reset_timing.log 2>&1; \
	  then echo "reset timing passed reset paths at half their early delay"; exit 1; fi
	@grep -q "removal: worst slack -" $(BUILD)/selftest/reset_timing.log
	@echo "reset timing failed on reset paths at half their early delay, as it must"

# the minimum reset pulse width at the ports at ss against the width in the integration notes, on the final database
# unless DB names another
reset-pulse:
	$(OPENROAD) scripts/reset_pulse.tcl

# the check must fail on a stated width short of the derived one and on notes that do not state it
reset-pulse-selftest:
	@mkdir -p $(BUILD)/selftest
	@if RESET_PULSE_NS=0.5 REPORT=$(BUILD)/selftest/reset_pulse_short.txt $(OPENROAD) scripts/reset_pulse.tcl > $(BUILD)/selftest/reset_pulse_short.log 2>&1; \
	  then echo "reset pulse passed a stated width of 0.5 ns"; exit 1; fi
	@grep -q "^the stated width is short of the derived one" $(BUILD)/selftest/reset_pulse_short.log
	@grep -v "minimum reset pulse width of" doc/integration.rst > $(BUILD)/selftest/integration_unstated.rst
	@if NOTES=$(BUILD)/selftest/integration_unstated.rst REPORT=$(BUILD)/selftest/reset_pulse_unstated.txt $(OPENROAD) scripts/reset_pulse.tcl > $(BUILD)/selftest/reset_pulse_unstated.log 2>&1; \
	  then echo "reset pulse passed notes without the width"; exit 1; fi
	@grep -q "states the minimum reset pulse width 0 times" $(BUILD)/selftest/reset_pulse_unstated.log
	@echo "reset pulse failed on a short stated width and on notes without it, as it must"

# The clock-slew stage must fail while a clock pin stays over its target and over the bound for pins behind the
# largest drive (both 100 ps here), the SRAM stage while an input stays over
# its target with a larger drive left, and the tt check on a limit below the layout's worst pin and without its
# parasitics. Both read the routed database and the typical parasitics of the
# closed flow's last stage.
clock-slew-selftest:
	@mkdir -p $(BUILD)/selftest
	@if SLEW_PINS=clock SLEW_TARGET=0.100 SLEW_LISTED_LIMIT=0.100 SLEW_DB=$(BUILD)/5_route.odb SLEW_SPEF=$(BUILD)/5_route_tt_025C_1v80.spef \
	  SLEW_RESIZE=$(BUILD)/selftest/clock_resize.txt $(OPENROAD) flow/lib/pin_slew.tcl > $(BUILD)/selftest/pin_slew_target.log 2>&1; \
	  then echo "the clock slew stage passed pins over a 100 ps target"; exit 1; fi
	@grep "clock pins over 100 ps after round" $(BUILD)/selftest/pin_slew_target.log
	@if SLEW_PINS=sram SLEW_TARGET=0.080 SLEW_DB=$(BUILD)/5_route.odb SLEW_SPEF=$(BUILD)/5_route_ss_100C_1v60.spef \
	  SLEW_RESIZE=$(BUILD)/selftest/sram_resize.txt $(OPENROAD) flow/lib/pin_slew.tcl > $(BUILD)/selftest/pin_slew_sram.log 2>&1; \
	  then echo "the SRAM slew stage passed pins over an 80 ps target with a larger drive left"; exit 1; fi
	@grep "SRAM inputs over 80 ps after round" $(BUILD)/selftest/pin_slew_sram.log
	@if DB=$(BUILD)/5_route.odb SPEF=$(BUILD)/5_route_tt_025C_1v80.spef CLOCK_SLEW_LIMIT=50 REPORT=$(BUILD)/selftest/clock_pin_slew.txt \
	  $(OPENROAD) scripts/clock_pin_slew.tcl > $(BUILD)/selftest/clock_pin_slew.log 2>&1; \
	  then echo "clock pin slew passed a limit of 50 ps"; exit 1; fi
	@grep "^clock pin slew: worst .* pins over 50 ps" $(BUILD)/selftest/clock_pin_slew.log
	@grep -q "^clock pin slew: FAIL" $(BUILD)/selftest/clock_pin_slew.log
	@if DB=$(BUILD)/5_route.odb SPEF=$(BUILD)/selftest/missing.spef REPORT=$(BUILD)/selftest/clock_pin_slew_missing.txt \
	  $(OPENROAD) scripts/clock_pin_slew.tcl > $(BUILD)/selftest/clock_pin_slew_missing.log 2>&1; \
	  then echo "clock pin slew passed without parasitics"; exit 1; fi
	@grep -q "no file at $(BUILD)/selftest/missing.spef" $(BUILD)/selftest/clock_pin_slew_missing.log
	@echo "the slew stages and the tt check failed on all four bad inputs, as they must"

# gate-level scan shift through every chain and a reset pulse in test mode, on the final netlist unless NETLIST and CHAINS name
# others
NETLIST ?= $(BUILD)/6_final.v
CHAINS ?= $(REPORTS)/scan_chains.txt

$(BUILD)/6_final.v: $(BUILD)/6_final.odb scripts/write_netlist.tcl
	@mkdir -p $(LOGS)
	$(call run,NETLIST_DB=$< NETLIST=$@ $(OPENROAD) scripts/write_netlist.tcl,6_final_netlist)

scan-shift: $(NETLIST)
	python3 scripts/scan_shift.py --netlist $(NETLIST) --chains $(CHAINS) --work $(BUILD)/scan_shift

# the check must fail on a garbled chain report, a missing or broken netlist, a chain that skips a flop, an open scan input,
# an open clear pin, and a clear and a set pin tied inactive
scan-shift-selftest: $(NETLIST)
	python3 scripts/scan_shift.py --selftest --netlist $(NETLIST) --chains $(CHAINS) --work $(BUILD)/scan_shift_selftest

# banned cells and scaled RC from the installed kit, for KIT_OVERRIDE=$(KIT_UPDATE)/kit.tcl
KIT_UPDATE := build/kit_update
KIT_SOURCES = $(shell python3 scripts/kit_update.py --inputs)

# the kit files are named in setup.tcl, so they are listed only when the stamp is made
.SECONDEXPANSION:
$(KIT_UPDATE)/kit.stamp: scripts/kit_update.py flow/tds_sync/setup.tcl $$(KIT_SOURCES) FORCE
	$(call stamp)

$(KIT_UPDATE)/kit.tcl: $(KIT_UPDATE)/kit.stamp
	python3 scripts/kit_update.py --out $(KIT_UPDATE)

kit-update: $(KIT_UPDATE)/kit.tcl

# the update must fail on a Liberty without delay gates, on a capacitance left unscaled and on unscaled rules
kit-update-selftest:
	python3 scripts/kit_update.py --selftest --out $(KIT_UPDATE)

# setup slack of a closed database (DB, else the final one) with the present and the updated wire capacitance
DB ?=
KIT_MARGIN := env KIT_OVERRIDE= DB=$(DB) $(OPENROAD) scripts/kit_margin.tcl

kit-margin: $(KIT_UPDATE)/kit.tcl
	$(call run,env KIT_MARGIN_RULES=present $(KIT_MARGIN),kit_margin_present)
	$(call run,env KIT_MARGIN_RULES=update $(KIT_MARGIN),kit_margin)
	@grep "^kit margin:" $(LOGS)/kit_margin.log

# the check must fail when the limit lies above the slack of every group
kit-margin-selftest: $(KIT_UPDATE)/kit.tcl
	$(call run,env KIT_MARGIN_RULES=present $(KIT_MARGIN),kit_margin_present)
	@if env KIT_MARGIN_RULES=update KIT_MARGIN_LIMIT=100 REPORT=$(BUILD)/selftest/kit_margin.txt $(KIT_MARGIN) > $(LOGS)/kit_margin_selftest.log 2>&1; \
	  then echo "kit margin passed a limit of 100 ns"; exit 1; fi
	@grep "^kit margin: KIT MARGIN FAIL" $(LOGS)/kit_margin_selftest.log
	@test $$(grep -cE "^kit margin: (sample|chip_phase|code_ring|symbol_bus) .* FAIL$$" $(LOGS)/kit_margin_selftest.log) -eq 4
	@echo "kit margin failed on a limit above every slack, as it must"
# hand-off views of a routed database, build/tds_sync unless VIEW_BUILD names another
VIEW_BUILD ?= $(BUILD)
VIEW_DIR := $(VIEW_BUILD)/views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_FLOW_SPEF := $(VIEW_BUILD)/6_final_ss_100C_1v60.spef $(VIEW_BUILD)/6_final_ff_n40C_1v95.spef
VIEW_RUN := env VIEW_BUILD=$(VIEW_BUILD)

# the typical corner of the kit update's database must be extracted with the update's rules too
ifeq ($(VIEW_BUILD)$(KIT_OVERRIDE),build/tds_sync_eco)
$(error the views of build/tds_sync_eco need KIT_OVERRIDE=build/kit_update/kit.tcl)
endif

$(VIEW_DIR)/%: private LOGS = $(VIEW_BUILD)/logs
$(VIEW_DIR)/%: private REPORTS = $(VIEW_BUILD)/reports
.NOTINTERMEDIATE: $(VIEW_DIR)/sdc_%.stamp $(VIEW_DIR)/model_%.stamp

views: $(VIEW_DIR)/$(DESIGN).gds $(VIEW_DIR)/check.txt
	@cat $(VIEW_DIR)/check.txt

$(VIEW_DIR)/$(DESIGN).gds: $(VIEW_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# the flow writes its parasitics with the database
$(VIEW_BUILD)/6_final_%.spef: $(VIEW_BUILD)/6_final.odb ;

$(VIEW_DIR)/handoff.stamp: $(VIEW_BUILD)/6_final.odb $(VIEW_FLOW_SPEF) flow/lib/handoff.tcl scripts/check_abstract.tcl $(SETUP) FORCE
	$(call stamp)

$(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).v $(VIEW_CORNERS:%=$(VIEW_DIR)/$(DESIGN)_%.spef) &: $(VIEW_DIR)/handoff.stamp
	$(call run,$(VIEW_RUN) $(OPENROAD) flow/lib/handoff.tcl,views_handoff)
	$(call run,$(VIEW_RUN) $(OPENROAD) scripts/check_abstract.tcl,views_abstract)
	@grep "^abstract:" $(LOGS)/views_abstract.log

# each mode's constraints as the timer holds them after its SDC, read back alone in a second session
$(VIEW_DIR)/sdc_%.stamp: $(VIEW_BUILD)/6_final.odb $(VIEW_FLOW_SPEF) flow/lib/handoff_sdc.tcl constraints/tds_sync_%.sdc constraints/tds_sync_common.sdc $(VIEWS) FORCE
	$(call stamp)

$(VIEW_DIR)/$(DESIGN)_%.sdc: $(VIEW_DIR)/sdc_%.stamp | $(VIEW_DIR)/$(DESIGN).lef
	$(call run,$(VIEW_RUN) MODE=$* $(OPENROAD) flow/lib/handoff_sdc.tcl,views_sdc_$*)
	$(call run,$(VIEW_RUN) MODE=$* READBACK=1 $(OPENROAD) flow/lib/handoff_sdc.tcl,views_sdc_$*_readback)
	@grep "^readback:" $(LOGS)/views_sdc_$*_readback.log

# one session for each corner's timing model
$(VIEW_DIR)/model_%.stamp: $(VIEW_BUILD)/6_final.odb $(VIEW_DIR)/$(DESIGN)_%.spef $(VIEW_DIR)/$(DESIGN)_func.sdc flow/lib/timing_model.tcl flow/lib/checks.tcl $(SETUP) FORCE
	$(call stamp)

$(VIEW_DIR)/$(DESIGN)_%.lib: $(VIEW_DIR)/model_%.stamp | $(VIEW_DIR)/$(DESIGN)_shift.sdc
	$(call run,$(VIEW_RUN) CORNER=$* $(OPENROAD) flow/lib/timing_model.tcl,views_model_$*)

# one openroad session at a time
$(VIEW_DIR)/$(DESIGN)_shift.sdc: | $(VIEW_DIR)/$(DESIGN)_func.sdc
$(VIEW_DIR)/$(DESIGN)_tt_025C_1v80.lib: | $(VIEW_DIR)/$(DESIGN)_ss_100C_1v60.lib
$(VIEW_DIR)/$(DESIGN)_ff_n40C_1v95.lib: | $(VIEW_DIR)/$(DESIGN)_tt_025C_1v80.lib

VIEW_CHECK = python3 scripts/check_views.py --design $(DESIGN) --build $(VIEW_BUILD) --corners $(VIEW_CORNERS) \
  --cell-lef $$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  --cell-lef $$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

$(VIEW_DIR)/check.txt: $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN)_func.sdc $(VIEW_DIR)/$(DESIGN)_shift.sdc $(VIEW_CORNERS:%=$(VIEW_DIR)/$(DESIGN)_%.lib) scripts/check_views.py
	$(VIEW_CHECK) --report $@

# The file check must fail on a fast model with the slow clock-to-output, a model without a port, a filler cell in the
# netlist, an abstract without a pin, a typical SPEF with the slow capacitance and an SDC that sources another file.
# The abstract's readback must fail without a pin and with met4 open, and the SDC readback on port delays that lost
# their reference register.
VIEW_SELFTEST := $(VIEW_DIR)/selftest

views-selftest: $(VIEW_DIR)/check.txt
	$(VIEW_CHECK) --selftest $(VIEW_SELFTEST)
	@sed '/^  PIN sym_out_valid$$/,/^  END sym_out_valid$$/d' $(VIEW_DIR)/$(DESIGN).lef > $(VIEW_SELFTEST)/no_pin.lef
	@if $(VIEW_RUN) ABSTRACT=$(VIEW_SELFTEST)/no_pin.lef $(OPENROAD) scripts/check_abstract.tcl > $(VIEW_SELFTEST)/no_pin.log 2>&1; \
	  then echo "the abstract check passed an abstract without a pin"; exit 1; fi
	@grep "pins for .* ports" $(VIEW_SELFTEST)/no_pin.log
	@sed '/^    LAYER met4 ;$$/,+1d' $(VIEW_DIR)/$(DESIGN).lef > $(VIEW_SELFTEST)/open_met4.lef
	@if $(VIEW_RUN) ABSTRACT=$(VIEW_SELFTEST)/open_met4.lef $(OPENROAD) scripts/check_abstract.tcl > $(VIEW_SELFTEST)/open_met4.log 2>&1; \
	  then echo "the abstract check passed an abstract with met4 open"; exit 1; fi
	@grep "leaves met4 open" $(VIEW_SELFTEST)/open_met4.log
	@sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(VIEW_DIR)/$(DESIGN)_func.sdc > $(VIEW_SELFTEST)/no_reference.sdc
	@if $(VIEW_RUN) MODE=func READBACK=1 VIEW_SDC=$(VIEW_SELFTEST)/no_reference.sdc $(OPENROAD) flow/lib/handoff_sdc.tcl > $(VIEW_SELFTEST)/no_reference.log 2>&1; \
	  then echo "the SDC readback passed port delays without their reference register"; exit 1; fi
	@grep "the mode's own constraints" $(VIEW_SELFTEST)/no_reference.log
	@echo "the view checks failed on all nine bad inputs, as they must"

early: $(BUILD)/3_place.odb
	signoff run signoff/tds_sync.toml -j $(THREADS) --early $(BUILD)/3_place.odb --out $(BUILD)/early

# The ECO level's constraints are judged on the closed flow's placed database, since CI builds no ECO database. Its
# corners name the kit update's extraction rules, so the update is written first.
early-eco: $(BUILD)/3_place.odb kit-update
	signoff run signoff/tds_sync_eco.toml -j $(THREADS) --early $(BUILD)/3_place.odb --out $(ECO_BUILD)/early

# banned cells and changed instances of the kit-update ECO against the closed database
# Kit-update ECO in a folder of its own. The closed database is an input and not a target, so that no later change to
# the flow's scripts rebuilds it. Its content and the kit update's files join the first stamp.
ECO_SETUP := flow/tds_sync/eco_setup.tcl
ECO_VIEWS := flow/lib/views.tcl flow/lib/checks.tcl flow/tds_sync/setup.tcl $(ECO_SETUP)
ECO_OPENROAD := env KIT_OVERRIDE=$(ECO_SETUP) ECO_DIR=$(ECO_BUILD) $(OPENROAD)
CLOSED := $(ECO_BUILD)/closed

$(ECO_BUILD)/%: LOGS = $(ECO_BUILD)/logs
$(ECO_BUILD)/%: REPORTS = $(ECO_BUILD)/reports

eco: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.v $(CLOSED)/reports/final_func.txt $(CLOSED)/reports/final_shift.txt

$(ECO_BUILD)/5_1_global_route.stamp: flow/tds_sync/eco.tcl flow/lib/eco.tcl flow/lib/spef_keep.tcl scripts/spef_keep.py flow/lib/pin_slew.tcl flow/lib/summary.tcl $(KIT_UPDATE)/kit.tcl $(SDC) $(ECO_VIEWS) FORCE
	@test -f $(BUILD)/6_final.odb || { echo "no closed database at $(BUILD)/6_final.odb"; exit 1; }
	$(call stamp,$$(sha256sum $(BUILD)/6_final.odb $(KIT_UPDATE)/*.txt $(KIT_UPDATE)/*.tcl $(KIT_UPDATE)/*.calibre))

$(ECO_BUILD)/5_1_global_route.odb: $(ECO_BUILD)/5_1_global_route.stamp
	$(call run,env ECO_STAGE=extract $(ECO_OPENROAD) flow/tds_sync/eco.tcl,5_0_eco_extract)
	$(call run,env SLEW_PINS=clock SLEW_DB=$(BUILD)/6_final.odb SLEW_SPEF=$(ECO_BUILD)/closed/6_final_tt_025C_1v80.spef SLEW_RESIZE=$(ECO_BUILD)/clock_resize.txt $(ECO_OPENROAD) flow/lib/pin_slew.tcl,5_0_clock_slew)
	@grep "^pin slew: round" $(LOGS)/5_0_clock_slew.log
	$(call run,env SLEW_PINS=sram SLEW_DB=$(BUILD)/6_final.odb SLEW_SPEF=$(ECO_BUILD)/closed/6_final_ss_100C_1v60.spef SLEW_RESIZE=$(ECO_BUILD)/sram_resize.txt $(ECO_OPENROAD) flow/lib/pin_slew.tcl,5_0_sram_slew)
	@grep "^pin slew: round" $(LOGS)/5_0_sram_slew.log
	$(call run,env ECO_STAGE=repair $(ECO_OPENROAD) flow/tds_sync/eco.tcl,5_1_eco_repair)
	@grep "^eco:" $(LOGS)/5_1_eco_repair.log
	$(call run,env ECO_STAGE=shift $(ECO_OPENROAD) flow/tds_sync/eco.tcl,5_1_eco_shift)
	@grep -E "^(shift hold|check):" $(LOGS)/5_1_eco_shift.log
	$(call run,env ECO_STAGE=recheck $(ECO_OPENROAD) flow/tds_sync/eco.tcl,5_1_eco_recheck)
	@grep "^check:" $(LOGS)/5_1_eco_recheck.log

$(ECO_BUILD)/5_route.stamp: $(ECO_BUILD)/5_1_global_route.odb flow/tds_sync/eco.tcl flow/lib/eco.tcl $(ECO_VIEWS) FORCE
	$(call stamp)

$(ECO_BUILD)/5_route.odb: $(ECO_BUILD)/5_route.stamp
	$(call run,env ECO_STAGE=route $(ECO_OPENROAD) flow/tds_sync/eco.tcl,5_2_eco_route)
	@grep "^eco:" $(LOGS)/5_2_eco_route.log

# The last setup and hold misses of an ECO level's routed database, repaired with its own extraction under the updated
# rules as in the closed flow's stage on the routed database, with setup repaired first to FIX_SETUP_MARGIN.
# $(1): the level's folder, $(2): its openroad command
ECO_FIX_DEPS := flow/lib/eco_fix.tcl flow/lib/eco.tcl flow/lib/spef_keep.tcl scripts/spef_keep.py flow/lib/pin_slew.tcl flow/lib/summary.tcl $(SDC)
define eco_fix_stages
	$(call run,env ECO_STAGE=extract $(2) flow/lib/eco_fix.tcl,5_2_eco_extract)
	$(call run,env SLEW_PINS=clock SLEW_DB=$(1)/5_route.odb SLEW_SPEF=$(1)/5_route_tt_025C_1v80.spef SLEW_RESIZE=$(1)/5_2_clock_resize.txt $(2) flow/lib/pin_slew.tcl,5_2_clock_slew)
	@grep "^pin slew: round" $(LOGS)/5_2_clock_slew.log
	$(call run,env SLEW_PINS=sram SLEW_DB=$(1)/5_route.odb SLEW_SPEF=$(1)/5_route_ss_100C_1v60.spef SLEW_RESIZE=$(1)/5_2_sram_resize.txt $(2) flow/lib/pin_slew.tcl,5_2_sram_slew)
	@grep "^pin slew: round" $(LOGS)/5_2_sram_slew.log
	$(call run,env ECO_STAGE=repair FIX_SETUP_MARGIN=0.1 $(2) flow/lib/eco_fix.tcl,5_2_eco_repair)
	@grep -E "^(eco fix|legalise):" $(LOGS)/5_2_eco_repair.log
	$(call run,env ECO_STAGE=shift $(2) flow/lib/eco_fix.tcl,5_2_eco_shift)
	@grep -E "^(shift hold|check):" $(LOGS)/5_2_eco_shift.log
	$(call run,env ECO_STAGE=recheck $(2) flow/lib/eco_fix.tcl,5_2_eco_recheck)
	@grep "^check:" $(LOGS)/5_2_eco_recheck.log
	$(call run,env ECO_STAGE=route $(2) flow/lib/eco_fix.tcl,5_3_eco_route)
	@grep "^eco fix:" $(LOGS)/5_3_eco_route.log
endef

$(ECO_BUILD)/5_3_eco_route.stamp: $(ECO_BUILD)/5_route.odb $(ECO_FIX_DEPS) $(ECO_VIEWS) FORCE
	$(call stamp)

$(ECO_BUILD)/5_3_eco_route.odb: $(ECO_BUILD)/5_3_eco_route.stamp
	$(call eco_fix_stages,$(ECO_BUILD),$(ECO_OPENROAD))

# clock-pin slew at tt on the ECO's own last routing, extracted with the updated rules by its route stage
$(ECO_BUILD)/reports/clock_pin_slew.txt: $(ECO_BUILD)/5_3_eco_route.odb scripts/clock_pin_slew.tcl
	$(call run,env DB=$< SPEF=$(ECO_BUILD)/5_3_eco_route_tt_025C_1v80.spef REPORT=$@ $(ECO_OPENROAD) scripts/clock_pin_slew.tcl,5_3_clock_pin_slew)
	@grep "^clock pin slew:" $(LOGS)/5_3_clock_pin_slew.log

$(ECO_BUILD)/6_final.stamp: $(ECO_BUILD)/5_3_eco_route.odb $(ECO_BUILD)/reports/clock_pin_slew.txt flow/lib/final.tcl $(ECO_VIEWS) FORCE
	$(call stamp)

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.stamp
	$(call run,$(ECO_OPENROAD) flow/lib/final.tcl,6_final)

$(ECO_BUILD)/reports/final_%.txt: $(ECO_BUILD)/6_final.odb flow/lib/final_timing.tcl flow/lib/summary.tcl $(SDC)
	$(call run,env MODE=$* $(ECO_OPENROAD) flow/lib/final_timing.tcl,6_timing_$*)
	@grep -E "^(ss|ff)_" $@

# the closed database under the updated kit, with the parasitics that the repair stage extracted
$(CLOSED)/reports/final_%.txt: $(ECO_BUILD)/5_1_global_route.odb flow/lib/final_timing.tcl flow/lib/summary.tcl $(SDC)
	@mkdir -p $(CLOSED)/reports
	@ln -sf $(abspath $(BUILD))/6_final.odb $(CLOSED)/6_final.odb
	$(call run,env MODE=$* KIT_OVERRIDE=$(ECO_SETUP) ECO_DIR=$(CLOSED) $(OPENROAD) flow/lib/final_timing.tcl,closed_timing_$*)
	@grep -E "^(ss|ff)_" $@

$(ECO_BUILD)/kit/klayout.lyt: $(ECO_BUILD)/6_final.odb
	$(layer_map)

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/kit/klayout.lyt $(ECO_BUILD)/reports/final_func.txt $(ECO_BUILD)/reports/final_shift.txt
	$(def2stream)

$(ECO_BUILD)/6_final.v: $(ECO_BUILD)/6_final.odb scripts/write_netlist.tcl
	$(call run,NETLIST_DB=$< NETLIST=$@ $(OPENROAD) scripts/write_netlist.tcl,6_final_netlist)

eco-check: $(BUILD)/6_final.odb $(ECO_BUILD)/6_final.odb $(BANNED_CELLS)
	python3 scripts/eco_check.py --closed $(BUILD) --eco $(ECO_BUILD) --banned $(BANNED_CELLS) \
	  --table $(ECO_BUILD)/reports/eco_replacements.txt --report $(ECO_BUILD)/reports/eco_change.txt \
	  --work $(ECO_BUILD)/eco_check

# the check must count an edited copy of the closed database exactly and count replaced cells at a larger drive than
# the replacement table's as resized, and fail on a banned cell left in, on 9% of the cells resized, on a replaced cell
# moved past the bound, on a missing database, a garbled, empty or unknown banned list, a DEF of another database and
# a missing, unparsed or wrong replacement table, a row past the next allowed drive among them
eco-check-selftest: $(BUILD)/6_final.odb
	python3 scripts/eco_check.py --selftest --closed $(BUILD) --work build/eco_check_selftest

# the ECO level's [frozen] exceptions, from both databases
eco-frozen: $(BUILD)/6_final.odb $(ECO_BUILD)/6_final.odb
	python3 scripts/eco_frozen.py

# reference model check and the generated cases
cases:
	python3 model/check_model.py
	python3 model/gen_cases.py

# bench, coverage and mutants through the sign-off command
function:
	signoff run signoff/tds_sync.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# one reset with unknown start values, in Icarus Verilog
four-state:
	scripts/four_state.sh

# the run must fail on unknown outputs when the reset is left out, and on an unknown SRAM port 1 select
four-state-selftest:
	@mkdir -p build/four_state
	@if scripts/four_state.sh +skip_reset > build/four_state/selftest_reset.log 2>&1; \
	  then echo "four-state run passed without a reset"; exit 1; fi
	@grep "^FOUR-STATE FAIL.*unknown control output" build/four_state/selftest_reset.log
	@if scripts/four_state.sh +port1_unknown > build/four_state/selftest_port1.log 2>&1; \
	  then echo "four-state run passed an unknown csb1"; exit 1; fi
	@grep "^FOUR-STATE FAIL.*SRAM port 1" build/four_state/selftest_port1.log
	@echo "four-state run failed on both bad inputs, as it must"

# tools of the whole build and sign-off, checked before anything is built
SIGNOFF_TOOLS := signoff yosys openroad sta klayout magic netgen verilator iverilog xvfb-run patch python3

tools:
	@missing=""; for tool in $(SIGNOFF_TOOLS); do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	  python3 -c "import numpy" 2> /dev/null || missing="$$missing numpy"; \
	  test -x /usr/bin/time || missing="$$missing /usr/bin/time"; \
	  test -n "$$PDK_ROOT" -a -d "$$PDK_ROOT/sky130A" || missing="$$missing PDK_ROOT"; \
	  test -n "$$FLOW_HOME" -a -d "$$FLOW_HOME/platforms/sky130hd" || missing="$$missing FLOW_HOME"; \
	  if [ -n "$$missing" ]; then echo "not installed:$$missing"; exit 1; fi
	@echo "tools: $(SIGNOFF_TOOLS) numpy /usr/bin/time, PDK_ROOT and FLOW_HOME found"

# The whole sign-off run and the project's own checks. The ECO is built while the closed level is signed off, and the
# ECO level is signed off alone afterwards, since both sign-off runs at once did not fit in 47 GB.
signoff: tools $(BUILD)/6_final.gds $(REPORTS)/6_final.png $(KIT_UPDATE)/kit.tcl
	THREADS=$(THREADS) RECORD=$(RECORD) bash scripts/signoff.sh

# The resume rule of make signoff, with a stub sign-off command. A level must run again on a changed report.json,
# record option, lock, tracked file or tool version, and a failed version query must fail its key.
signoff-resume-selftest:
	scripts/signoff_resume_selftest.sh

# every landing
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)

FORCE:
