# synthesis and layout through detailed placement

FLOW_DIR := $(BUILD)/flow
FLOW_REPORTS := $(FLOW_DIR)/reports
RTL_FILES := $(wildcard rtl/*.sv)
FLOW_SETTINGS := flow/settings.tcl
SDC_FILES := constraints/lzd_engine_func.sdc constraints/lzd_engine_shift.sdc

.PHONY: synth floorplan place placed-check placed-picture flow-early flow-ci

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/placed.odb

$(FLOW_DIR)/synth.v: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	mkdir -p $(FLOW_REPORTS)
	$(call SYNTH_RUN,$(FLOW_DIR)) > $(FLOW_DIR)/synth.log 2>&1 || { tail -20 $(FLOW_DIR)/synth.log; exit 1; }
	@$(call LOG_CHECK,$(FLOW_DIR)/synth.log,$(SYNTH_LOG_FAULTS))
	cat $(FLOW_REPORTS)/synth_summary.txt

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth.v $(FLOW_SETTINGS) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl
	$(call LAYOUT_RUN,flow/floorplan.tcl,$(FLOW_DIR)/floorplan.log) > /dev/null 2>&1 || { tail -20 $(FLOW_DIR)/floorplan.log; exit 1; }
	@$(call LOG_CHECK,$(FLOW_DIR)/floorplan.log,$(LAYOUT_LOG_FAULTS))
	cat $(FLOW_REPORTS)/floorplan.txt

$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/shift_check.tcl
	$(call LAYOUT_RUN,flow/place.tcl,$(FLOW_DIR)/place.log) > /dev/null 2>&1 || { tail -20 $(FLOW_DIR)/place.log; exit 1; }
	@$(call LOG_CHECK,$(FLOW_DIR)/place.log,$(LAYOUT_LOG_FAULTS))
	@if [ -s $(FLOW_REPORTS)/placement_faults.txt ]; then cat $(FLOW_REPORTS)/placement_faults.txt; exit 1; fi
	@if grep -q . $(FLOW_REPORTS)/placed_unconstrained.txt; then cat $(FLOW_REPORTS)/placed_unconstrained.txt; exit 1; fi
	$(call LAYOUT_RUN,flow/shift_check.tcl,$(FLOW_DIR)/shift_check.log) > /dev/null 2>&1 || { tail -20 $(FLOW_DIR)/shift_check.log; exit 1; }
	@$(call LOG_CHECK,$(FLOW_DIR)/shift_check.log,$(LAYOUT_LOG_FAULTS))
	@if grep -q . $(FLOW_REPORTS)/placed_shift_unconstrained.txt; then cat $(FLOW_REPORTS)/placed_shift_unconstrained.txt; exit 1; fi
	cat $(FLOW_REPORTS)/placed_slack.txt $(FLOW_REPORTS)/placed_shift_slack.txt

$(FLOW_DIR)/placed.def: $(FLOW_DIR)/placed.odb

# floorplan and scan targets on the placed design
placed-check: $(FLOW_DIR)/placed.def
	python3 scripts/check_placed.py --def $(FLOW_DIR)/placed.def --settings $(FLOW_SETTINGS) \
	  --netlist $(FLOW_DIR)/synth.v

placed-picture: doc/images/placed.png

doc/images/placed.png: $(FLOW_DIR)/placed.def flow/picture.tcl
	mkdir -p doc/images
	$(call PICTURE_RUN,flow/picture.tcl,$(FLOW_DIR)/picture.log)

# constraints and taps on the placed design
flow-early: $(FLOW_DIR)/placed.def
	signoff run signoff/lzd_engine.toml -j $(FLOW_THREADS) --early $(FLOW_DIR)/placed.def --out $(FLOW_DIR)/early

flow-ci: place placed-check flow-early
