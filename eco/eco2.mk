# release 1.4: the second functional ECO, on the routed database of release 1.2

ECO2_DIR := $(BUILD)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(ECO_PATCHES) eco/eco2_rtl.patch eco/eco2_tb.patch

.PHONY: eco2-sources

# Copies of the RTL and the testbench with both ECOs' patches, made as eco-sources makes the
# first ECO's.
eco2-sources:
	rm -rf $(ECO2_DIR)/src.new
	mkdir -p $(ECO2_DIR)/src.new $(ECO2_SRC)
	cp -r rtl tb constraints $(ECO2_DIR)/src.new/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 -s -d $(ECO2_DIR)/src.new --no-backup-if-mismatch < $$patch || exit 1; \
	done
	rsync -rc --delete $(ECO2_DIR)/src.new/ $(ECO2_SRC)/
	rm -rf $(ECO2_DIR)/src.new

# synthesis of the twice patched RTL, redone when those sources change
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_SYNTH := $(ECO2_SYNTH_DIR)/synth.v
.PHONY: eco2-synth
eco2-synth: eco2-sources
	@mkdir -p $(ECO2_SYNTH_DIR)/reports
	@stamp=$(ECO2_SYNTH_DIR)/synth.inputs; \
	{ cd $(ECO2_SRC) && find rtl constraints -type f | sort | xargs sha256sum; cd $(CURDIR); sha256sum tools/synth.tcl; } > $$stamp.new || exit 1; \
	if [ -f $(ECO2_SYNTH) ] && cmp -s $$stamp.new $$stamp; then \
	  rm $$stamp.new; echo "eco2 synthesis: inputs unchanged"; \
	else \
	  rm -f $$stamp; echo "eco2 synthesis: running, log in $(ECO2_SYNTH_DIR)/synth.log"; \
	  ( $(call ECO_SYNTH_RUN,$(ECO2_SRC),$(ECO2_SYNTH_DIR)) ) > $(ECO2_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }; \
	  if grep -E '$(SYNTH_LOG_FAULTS)' $(ECO2_SYNTH_DIR)/synth.log; then echo "eco2 synthesis: faults above" >&2; exit 1; fi; \
	  mv $$stamp.new $$stamp; \
	fi
	@cat $(ECO2_SYNTH_DIR)/reports/synth_summary.txt

# The ECO 2 stage on the final database of the first ECO, then the release flow's ECO stage for
# timing repair, its finishing stage and the GDS merge, all in build/eco2/flow.
ECO2_FLOW := $(ECO2_DIR)/flow
ifeq ($(BACKEND_DIR),$(ECO2_FLOW))
BACKEND_COMMON += $(ECO2_SYNTH)
endif

.PHONY: eco2-layout eco2-stages
eco2-layout: eco-layout eco2-synth
	$(MAKE) -s eco2-stages BACKEND_DIR=$(ECO2_FLOW) ECO_SYNTH=$(ECO2_SYNTH)

eco2-stages:
	$(call backend_stage,eco2,eco/eco2.tcl,$(ECO_FLOW)/final.odb)
	@cat $(BACKEND_REPORTS)/eco2.timing.txt
	$(call backend_stage,eco,flow/eco.tcl,$(BACKEND_DIR)/eco2.odb)
	@cat $(BACKEND_REPORTS)/eco.timing.txt
	$(call backend_stage,final,flow/finish.tcl,$(BACKEND_DIR)/eco.odb)
	$(MAKE) -s -o finish gds BACKEND_DIR=$(BACKEND_DIR)

# function checks of the second ECO's configuration on its patched copies, with the mutants
# and coverage that the failing fault case keeps from the other two configurations
.PHONY: eco2-bench eco2-mutants
eco2-bench: eco2-sources
	signoff run signoff/lzd_engine_eco2.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/eco2_bench

eco2-mutants: eco2-sources
	signoff run signoff/lzd_engine_eco2.toml -j $(THREADS) --only lock,design,bench,mutants,coverage $(if $(SEED),--seed $(SEED)) \
	  --out $(BUILD)/signoff/eco2_mutants$(if $(SEED),_$(SEED))

# hand-off views, own checks and hand-off records of the ECO 2 layout
ECO2_DESIGN_FILES = $(shell python3 -c "import json; d = json.load(open('eco/eco2_design.json')); print(' '.join(d$(1)))")
ECO2_OWN = OWN_DIR=$(ECO2_DIR)/own OWN_FLOW=$(ECO2_FLOW) OWN_SYNTH_NETLIST=$(ECO2_SYNTH) \
  OWN_PLACED_DEF=$(BUILD)/flow/placed.def OWN_SCAN_CHAINS=$(ECO2_FLOW)/reports/scan_chains.txt \
  OWN_RTL_FILES="$(call ECO2_DESIGN_FILES,['files'])" OWN_BENCH_FILES="$(call ECO2_DESIGN_FILES,['bench']['files'])"

.PHONY: eco2-views eco2-views-readback eco2-own-checks eco2-handoff-records eco2-layout-picture
eco2-views: eco2-layout
	$(MAKE) -s -o gds views BACKEND_DIR=$(ECO2_FLOW)

eco2-views-readback:
	$(MAKE) -s views-readback BACKEND_DIR=$(ECO2_FLOW)

eco2-own-checks: eco2-sources
	$(MAKE) -s own-checks $(ECO2_OWN)

eco2-handoff-records: eco2-sources
	$(MAKE) -s handoff-records $(ECO2_OWN)

eco2-layout-picture:
	$(MAKE) -s -o finish layout-picture BACKEND_DIR=$(ECO2_FLOW)

# The drc windows whose shapes the second ECO changed, from a layout XOR of its GDS against the
# first ECO's, each widened by the deck's largest spacing rule. Draws of the drc check on the new
# GDS must read every one of them; the other windows carry the draws of the first ECO's GDS.
ECO2_DRC_DRAWS := runs/drc/eco2
.PHONY: eco2-drc-xor eco2-drc-draw eco2-drc-union
eco2-drc-xor:
	mkdir -p $(ECO2_DRC_DRAWS)
	$(PYTHON_EXE) scripts/gds_xor.py --new $(ECO2_FLOW)/final.gds --old $(ECO_FLOW)/final.gds \
	  --def $(ECO2_FLOW)/final.def --threads 2 --out $(ECO2_DRC_DRAWS)/xor.txt

eco2-drc-draw:
	signoff run signoff/lzd_engine_eco2.toml -j $(THREADS) --only drc $(if $(SEED),--seed $(SEED)) \
	  --out $(BUILD)/signoff/eco2_drc_$(ECO_DRC_NAME)
	mkdir -p $(ECO2_DRC_DRAWS)
	$(PYTHON_EXE) scripts/drc_windows.py draw --run $(BUILD)/signoff/eco2_drc_$(ECO_DRC_NAME) \
	  --def $(ECO2_FLOW)/final.def --draw $(ECO_DRC_NAME) --out $(ECO2_DRC_DRAWS)/draw_$(ECO_DRC_NAME).txt

eco2-drc-union:
	$(PYTHON_EXE) scripts/drc_windows.py union --out $(ECO2_DRC_DRAWS)/union.txt --required $(ECO2_DRC_DRAWS)/xor.txt \
	  --start $(ECO_FLOW)/final.def --final $(ECO2_FLOW)/final.def $(ECO2_DRC_DRAWS)/draw_*.txt
