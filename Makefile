SHELL := /bin/bash
.DELETE_ON_ERROR:

THREADS ?= 8
LANES ?=
KIT_OVERRIDE ?=
export THREADS LANES KIT_OVERRIDE

DESIGN := tds_sync
BUILD := build/$(DESIGN)
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
OPENROAD := openroad -no_init -no_splash -exit
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

SETUP := flow/tds_sync/setup.tcl $(KIT_OVERRIDE)
VIEWS := flow/lib/views.tcl flow/lib/checks.tcl $(SETUP)
SDC := constraints/tds_sync_func.sdc constraints/tds_sync_shift.sdc constraints/tds_sync_clocks.sdc

.PHONY: synth floorplan place check-floorplan check-floorplan-selftest early cases function ci clean FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_2_pdn.odb
place: $(BUILD)/3_place.odb $(REPORTS)/3_place.png

# A stage reruns when the content of its inputs changes. Its stamp holds their hash and is rewritten only when the hash
# differs, so that make's date comparison sees content.
define stamp
@mkdir -p $(@D) $(LOGS) $(REPORTS)
@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run
@echo "$(1) > $(LOGS)/$(2).log"
@$(1) > $(LOGS)/$(2).log 2>&1 || { tail -n 30 $(LOGS)/$(2).log; exit 1; }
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

$(BUILD)/3_place.stamp: $(BUILD)/2_2_pdn.odb $(BUILD)/1_synth.v flow/lib/place.tcl scripts/scan_stitch.tcl scripts/clock_root.tcl $(SDC) $(VIEWS) FORCE
	$(call stamp)

$(BUILD)/3_place.odb: $(BUILD)/3_place.stamp
	$(call run,$(OPENROAD) flow/lib/place.tcl,3_place)
	@head -n 2 $(REPORTS)/place_timing.txt

$(REPORTS)/3_place.png: $(BUILD)/3_place.odb flow/lib/image.tcl scripts/shrink_png.py
	$(call run,xvfb-run -a openroad -no_init -no_splash -gui flow/lib/image.tcl,3_place_image)
	python3 scripts/shrink_png.py $@ $(REPORTS)/3_place_small.png 3

check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# the check must fail on a routing-layer setting that lets signals onto met5, and on a macro turned the wrong way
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
	@echo "check_floorplan failed on both bad inputs, as it must"

early: $(BUILD)/3_place.odb
	signoff run signoff/tds_sync.toml -j $(THREADS) --early $(BUILD)/3_place.odb --out $(BUILD)/early

# reference model check and the generated cases
cases:
	python3 model/check_model.py
	python3 model/gen_cases.py

# bench, coverage and mutants through the sign-off command
function:
	signoff run signoff/tds_sync.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# every landing
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)

FORCE:
