# the 1.16 GHz speed grade lzd_engine_1160, the RTL under the three ECO patches laid out
# afresh in the outline of lzd_engine

GRADE_DIR := $(BUILD)/grade
GRADE_FLOW := $(GRADE_DIR)/flow
GRADE_REPORTS := $(GRADE_FLOW)/reports
GRADE_SDC := constraints/lzd_engine_1160.sdc
GRADE_SETTINGS := grade/settings.tcl grade/backend_settings.tcl

# The engine period is written once, in the grade's constraints, and every tool of the grade's
# build gets it from there through the environment.
GRADE_PERIOD := $(shell sed -n 's/^set ::env(LZD_ENGINE_PERIOD) \([0-9.]*\)$$/\1/p' $(GRADE_SDC))
GRADE_HOLD_ONLY := $(shell sed -n 's/^set ::env(LZD_SCAN_IN_HOLD_ONLY) \([01]\)$$/\1/p' $(GRADE_SDC))
GRADE_ENV = LZD_ENGINE_PERIOD=$(GRADE_PERIOD) $(if $(GRADE_HOLD_ONLY),LZD_SCAN_IN_HOLD_ONLY=$(GRADE_HOLD_ONLY)) LZD_FLOW_DIR=$(GRADE_FLOW) \
  LZD_GRADE_SETTINGS=grade/settings.tcl LZD_GRADE_BACKEND_SETTINGS=grade/backend_settings.tcl \
  LZD_GRADE_TOOL_SETTINGS=$(GRADE_TOOL_SETTINGS)

ifeq ($(BACKEND_DIR),$(GRADE_FLOW))
BACKEND_COMMON += $(GRADE_SDC) $(GRADE_SETTINGS) constraints/lzd_engine_shift.sdc tools/grade_tools.mk $(GRADE_TOOL_SETTINGS)
export LZD_ENGINE_PERIOD := $(GRADE_PERIOD)
ifneq ($(GRADE_HOLD_ONLY),)
export LZD_SCAN_IN_HOLD_ONLY := $(GRADE_HOLD_ONLY)
endif
export LZD_FLOW_DIR := $(GRADE_FLOW)
export LZD_GRADE_SETTINGS := grade/settings.tcl
export LZD_GRADE_BACKEND_SETTINGS := grade/backend_settings.tcl
export LZD_GRADE_TOOL_SETTINGS := $(GRADE_TOOL_SETTINGS)
endif

.PHONY: grade-period grade-synth grade-place grade-placed-check grade-early grade-layout

grade-period:
	@test -n "$(GRADE_PERIOD)" || { echo "no engine period in $(GRADE_SDC)"; exit 1; }
	@echo "grade: engine period $(GRADE_PERIOD) ps"

# synthesis of the RTL under the three patches at the grade's period, in the third ECO's copy
grade-synth: grade-period eco3-sources
	@mkdir -p $(GRADE_REPORTS)
	@stamp=$(GRADE_FLOW)/synth.inputs; \
	{ cd $(ECO3_SRC) && find rtl constraints -type f | sort | xargs sha256sum; cd $(CURDIR); \
	  sha256sum tools/synth.tcl tools/grade_tools.mk $(GRADE_SDC); } > $$stamp.new || exit 1; \
	if [ -f $(GRADE_FLOW)/synth.v ] && cmp -s $$stamp.new $$stamp; then \
	  rm $$stamp.new; echo "grade synthesis: inputs unchanged"; \
	else \
	  rm -f $$stamp; echo "grade synthesis: running, log in $(GRADE_FLOW)/synth.log"; \
	  ( $(GRADE_SYNTH_RUN) ) > $(GRADE_FLOW)/synth.log 2>&1 || { tail -20 $(GRADE_FLOW)/synth.log; exit 1; }; \
	  if grep -E '$(SYNTH_LOG_FAULTS)' $(GRADE_FLOW)/synth.log; then echo "grade synthesis: faults above" >&2; exit 1; fi; \
	  mv $$stamp.new $$stamp; \
	fi
	@cat $(GRADE_REPORTS)/synth_summary.txt

# Floorplan and placement by the release flow's scripts with the grade's settings. Each stage
# runs again only when the content of one of its inputs changes.
# grade_front_stage,NAME,SCRIPT,DATABASE,INPUTS
define grade_front_stage
	@stamp=$(GRADE_FLOW)/$(1).inputs; \
	{ sha256sum $(2) $(4) flow/settings.tcl $(GRADE_SDC) $(GRADE_SETTINGS) $(SDC_FILES) tools/grade_tools.mk $(GRADE_TOOL_SETTINGS); } > $$stamp.new || exit 1; \
	if [ -f $(GRADE_FLOW)/$(3) ] && cmp -s $$stamp.new $$stamp; then \
	  rm $$stamp.new; echo "grade $(1): inputs unchanged"; \
	else \
	  rm -f $$stamp; echo "grade $(1): running, log in $(GRADE_FLOW)/$(1).log"; start=$$(date +%s); \
	  $(GRADE_ENV) $(call GRADE_LAYOUT_RUN,$(2),$(GRADE_FLOW)/$(1).log) > /dev/null 2>&1 \
	    || { tail -20 $(GRADE_FLOW)/$(1).log; exit 1; }; \
	  if grep -E '$(LAYOUT_LOG_FAULTS)' $(GRADE_FLOW)/$(1).log; then echo "grade $(1): faults above" >&2; exit 1; fi; \
	  echo "grade $(1): $$(( $$(date +%s) - start )) s"; \
	  mv $$stamp.new $$stamp; \
	fi
endef

grade-place: grade-synth
	$(call grade_front_stage,floorplan,flow/floorplan.tcl,floorplan.odb,$(GRADE_FLOW)/synth.v flow/scan_swap.tcl flow/pdn.tcl)
	@cat $(GRADE_REPORTS)/floorplan.txt
	$(call grade_front_stage,place,flow/place.tcl,placed.odb,$(GRADE_FLOW)/floorplan.odb flow/scan_stitch.tcl)
	@if [ -s $(GRADE_REPORTS)/placement_faults.txt ]; then cat $(GRADE_REPORTS)/placement_faults.txt; exit 1; fi
	@if grep -q . $(GRADE_REPORTS)/placed_unconstrained.txt; then cat $(GRADE_REPORTS)/placed_unconstrained.txt; exit 1; fi
	$(call grade_front_stage,shift_check,flow/shift_check.tcl,reports/placed_shift_slack.txt,$(GRADE_FLOW)/placed.odb)
	@if grep -q . $(GRADE_REPORTS)/placed_shift_unconstrained.txt; then cat $(GRADE_REPORTS)/placed_shift_unconstrained.txt; exit 1; fi
	@cat $(GRADE_REPORTS)/placed_slack.txt $(GRADE_REPORTS)/placed_shift_slack.txt

# floorplan and scan targets of lzd_engine on the grade's placed design
grade-placed-check: grade-place
	$(GRADE_ENV) python3 scripts/check_placed.py --def $(GRADE_FLOW)/placed.def --settings flow/settings.tcl \
	  --netlist $(GRADE_FLOW)/synth.v

# constraints and taps of the grade on its placed design
grade-early: grade-place
	signoff run signoff/lzd_engine_1160.toml -j $(FLOW_THREADS) --early $(GRADE_FLOW)/placed.def --out $(GRADE_DIR)/early

# clock tree, routing, the ECO stage, fill and the GDS merge, by the release flow's scripts
grade-layout: grade-place
	$(MAKE) -s gds BACKEND_DIR=$(GRADE_FLOW) BACKEND_PLACED=$(GRADE_FLOW)/placed.odb

# The grid's feed points follow the M9 straps, so the grade must give the committed list too.
.PHONY: grade-power-sources
grade-power-sources: grade-layout
	python3 scripts/power_sources.py --def $(GRADE_FLOW)/final.def --out $(GRADE_DIR)/power_sources.toml
	@cmp -s $(GRADE_DIR)/power_sources.toml signoff/power_sources.toml \
	  || { echo "signoff/power_sources.toml differs from $(GRADE_DIR)/power_sources.toml"; exit 1; }

# equivalence of the RTL under the three patches with the grade's placed and final netlists
.PHONY: grade-equiv grade-final-equiv
grade-equiv: grade-place
	$(call ECO_EQUIV_RUN,$(ECO3_SRC),$(GRADE_FLOW),$(GRADE_FLOW)/placed.v,$(GRADE_DIR)/equiv)

grade-final-equiv: eco3-sources
	$(call ECO_EQUIV_RUN,$(ECO3_SRC),$(GRADE_FLOW),$(GRADE_FLOW)/final.v,$(GRADE_DIR)/final/equiv)

# hand-off views, own checks, hand-off records and picture of the grade's layout
GRADE_OWN = OWN_DIR=$(GRADE_DIR)/own OWN_FLOW=$(GRADE_FLOW) OWN_OUTLINE=flow/settings.tcl \
  OWN_SIM_PLUSARGS=+period_ns=$(shell python3 -c "print($(GRADE_PERIOD) / 1000)") \
  OWN_RTL_FILES="$(call ECO3_DESIGN_FILES,['files'])" OWN_BENCH_FILES="$(call ECO3_DESIGN_FILES,['bench']['files'])" \
  LZD_ENGINE_PERIOD=$(GRADE_PERIOD) $(if $(GRADE_HOLD_ONLY),LZD_SCAN_IN_HOLD_ONLY=$(GRADE_HOLD_ONLY)) RECORD_DIR=runs/handoff_1160

.PHONY: grade-views grade-views-readback grade-own-checks grade-handoff-records grade-layout-picture
grade-views: grade-layout
	$(MAKE) -s -o gds views BACKEND_DIR=$(GRADE_FLOW)

grade-views-readback:
	$(MAKE) -s views-readback BACKEND_DIR=$(GRADE_FLOW)

grade-own-checks: eco3-sources
	$(MAKE) -s own-checks $(GRADE_OWN)

grade-handoff-records: eco3-sources
	$(MAKE) -s handoff-records $(GRADE_OWN)

grade-layout-picture:
	$(MAKE) -s -o finish layout-picture BACKEND_DIR=$(GRADE_FLOW) LAYOUT_PICTURE=doc/images/layout_1160.png

# function checks of the grade on the third ECO's copies, at the grade's period
.PHONY: grade-bench
grade-bench: eco3-sources
	signoff run signoff/lzd_engine_1160.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/grade_bench

# Draws of the drc check on the grade's GDS (SEED=N, or none for the default draw), each listed
# in runs/drc/1160, and the union of the listed draws with the windows still unread.
GRADE_DRC_DRAWS := runs/drc/1160
.PHONY: grade-drc-draw grade-drc-union
grade-drc-draw:
	signoff run signoff/lzd_engine_1160.toml -j $(THREADS) --only drc $(if $(SEED),--seed $(SEED)) \
	  --out $(BUILD)/signoff/grade_drc_$(ECO_DRC_NAME)
	mkdir -p $(GRADE_DRC_DRAWS)
	$(PYTHON_EXE) scripts/drc_windows.py draw --run $(BUILD)/signoff/grade_drc_$(ECO_DRC_NAME) \
	  --def $(GRADE_FLOW)/final.def --draw $(ECO_DRC_NAME) --out $(GRADE_DRC_DRAWS)/draw_$(ECO_DRC_NAME).txt

grade-drc-union:
	$(PYTHON_EXE) scripts/drc_windows.py union --out $(GRADE_DRC_DRAWS)/union.txt $(GRADE_DRC_DRAWS)/draw_*.txt
