# release 1.2: the functional ECO on the routed database of release 1.1

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: eco-sources

# Patched copies of the RTL and the testbench. They are made afresh each time and copied over
# only where their content changed, so that later steps see no new dates.
eco-sources:
	rm -rf $(ECO_DIR)/src.new
	mkdir -p $(ECO_DIR)/src.new $(ECO_SRC)
	cp -r rtl tb constraints $(ECO_DIR)/src.new/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_DIR)/src.new --no-backup-if-mismatch < $$patch || exit 1; \
	done
	rsync -rc --delete $(ECO_DIR)/src.new/ $(ECO_SRC)/
	rm -rf $(ECO_DIR)/src.new

# synthesis of the patched RTL, redone when the patched sources change
ECO_SYNTH_DIR := $(ECO_DIR)/synth
.PHONY: eco-synth
eco-synth: eco-sources
	@mkdir -p $(ECO_SYNTH_DIR)/reports
	@stamp=$(ECO_SYNTH_DIR)/synth.inputs; \
	{ cd $(ECO_SRC) && find rtl constraints -type f | sort | xargs sha256sum; cd $(CURDIR); sha256sum tools/synth.tcl; } > $$stamp.new || exit 1; \
	if [ -f $(ECO_SYNTH_DIR)/synth.v ] && cmp -s $$stamp.new $$stamp; then \
	  rm $$stamp.new; echo "eco synthesis: inputs unchanged"; \
	else \
	  rm -f $$stamp; echo "eco synthesis: running, log in $(ECO_SYNTH_DIR)/synth.log"; \
	  ( $(call ECO_SYNTH_RUN,$(ECO_SRC),$(ECO_SYNTH_DIR)) ) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }; \
	  if grep -E '$(SYNTH_LOG_FAULTS)' $(ECO_SYNTH_DIR)/synth.log; then echo "eco synthesis: faults above" >&2; exit 1; fi; \
	  mv $$stamp.new $$stamp; \
	fi
	@cat $(ECO_SYNTH_DIR)/reports/synth_summary.txt

# The ECO stage on the final database of release 1.1, then the release flow's own ECO stage
# for timing repair, its finishing stage and the GDS merge, all in build/eco/flow.
ECO_FLOW := $(ECO_DIR)/flow
export ECO_SYNTH := $(ECO_SYNTH_DIR)/synth.v
ifeq ($(BACKEND_DIR),$(ECO_FLOW))
BACKEND_COMMON += $(ECO_SYNTH)
endif

.PHONY: eco-layout eco-stages
eco-layout: layout eco-synth
	$(MAKE) -s eco-stages BACKEND_DIR=$(ECO_FLOW)

eco-stages:
	$(call backend_stage,eco1,eco/eco1.tcl,$(BUILD)/flow/final.odb)
	@cat $(BACKEND_REPORTS)/eco1.timing.txt
	$(call backend_stage,eco,flow/eco.tcl,$(BACKEND_DIR)/eco1.odb)
	@cat $(BACKEND_REPORTS)/eco.timing.txt
	$(call backend_stage,final,flow/finish.tcl,$(BACKEND_DIR)/eco.odb)
	$(MAKE) -s -o finish gds BACKEND_DIR=$(BACKEND_DIR)

# function checks of the ECO's configuration on the patched copies
.PHONY: eco-bench
eco-bench: eco-sources
	signoff run signoff/lzd_engine_eco1.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/eco1_bench

# The hand-off views, the project's own checks and the hand-off records of the ECO'd layout,
# with the patched RTL and testbench where a check simulates.
ECO_DESIGN_FILES = $(shell python3 -c "import json; d = json.load(open('eco/design.json')); print(' '.join(d$(1)))")
ECO_OWN = OWN_DIR=$(ECO_DIR)/own OWN_FLOW=$(ECO_FLOW) OWN_SYNTH_NETLIST=$(ECO_SYNTH) \
  OWN_PLACED_DEF=$(BUILD)/flow/placed.def OWN_SCAN_CHAINS=$(ECO_FLOW)/reports/scan_chains.txt \
  OWN_RTL_FILES="$(call ECO_DESIGN_FILES,['files'])" OWN_BENCH_FILES="$(call ECO_DESIGN_FILES,['bench']['files'])"

.PHONY: eco-views eco-views-readback eco-own-checks eco-handoff-records
eco-views: eco-layout
	$(MAKE) -s -o gds views BACKEND_DIR=$(ECO_FLOW)

eco-views-readback:
	$(MAKE) -s views-readback BACKEND_DIR=$(ECO_FLOW)

eco-own-checks: eco-sources
	$(MAKE) -s own-checks $(ECO_OWN)

eco-handoff-records: eco-sources
	$(MAKE) -s handoff-records $(ECO_OWN)

# the layout picture from the ECO'd final DEF
.PHONY: eco-layout-picture
eco-layout-picture:
	$(MAKE) -s -o finish layout-picture BACKEND_DIR=$(ECO_FLOW)

# the drc check's windows that hold the ECO's cells, from a sign-off run's window files
ECO_DRC_DIR ?= $(BUILD)/signoff/lzd_engine_eco1/drc
.PHONY: eco-drc-windows
eco-drc-windows:
	$(PYTHON_EXE) scripts/eco_windows.py --start $(BUILD)/flow/final.def --final $(ECO_FLOW)/final.def --drc $(ECO_DRC_DIR)

# One draw of the drc check on the ECO'd layout (SEED=N, or none for the default draw) and the
# list of its windows in runs/drc, then the union of every listed draw with the windows unread.
ECO_DRC_DRAWS := runs/drc
SEED ?=
ECO_DRC_NAME = $(if $(SEED),$(SEED),default)
.PHONY: eco-drc-draw eco-drc-union
eco-drc-draw:
	signoff run signoff/lzd_engine_eco1.toml -j $(THREADS) --only drc $(if $(SEED),--seed $(SEED)) \
	  --out $(BUILD)/signoff/eco1_drc_$(ECO_DRC_NAME)
	mkdir -p $(ECO_DRC_DRAWS)
	$(PYTHON_EXE) scripts/drc_windows.py draw --run $(BUILD)/signoff/eco1_drc_$(ECO_DRC_NAME) \
	  --def $(ECO_FLOW)/final.def --draw $(ECO_DRC_NAME) --out $(ECO_DRC_DRAWS)/draw_$(ECO_DRC_NAME).txt

eco-drc-union:
	$(PYTHON_EXE) scripts/drc_windows.py union --out $(ECO_DRC_DRAWS)/union.txt \
	  --start $(BUILD)/flow/final.def --final $(ECO_FLOW)/final.def $(ECO_DRC_DRAWS)/draw_*.txt
