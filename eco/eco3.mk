# release 1.6: the third functional ECO, on the routed database of release 1.4

ECO3_DIR := $(BUILD)/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_PATCHES := $(ECO2_PATCHES) eco/eco3_rtl.patch eco/eco3_tb.patch

.PHONY: eco3-sources

# copies of the RTL and the testbench under all three ECOs' patches, made as eco-sources makes
# the first ECO's. The own checks of the third ECO and of the grade both start here and run side
# by side in make signoff, so the copy holds a lock: without it one run removes the other's
# src.new while that one still copies into it.
eco3-sources:
	mkdir -p $(ECO3_SRC)
	exec 9> $(ECO3_DIR)/sources.lock && flock 9 && \
	rm -rf $(ECO3_DIR)/src.new && \
	mkdir -p $(ECO3_DIR)/src.new && \
	cp -r rtl tb constraints $(ECO3_DIR)/src.new/ && \
	for patch in $(ECO3_PATCHES); do \
	  patch -p1 -s -d $(ECO3_DIR)/src.new --no-backup-if-mismatch < $$patch || exit 1; \
	done && \
	rsync -rc --delete $(ECO3_DIR)/src.new/ $(ECO3_SRC)/ && \
	rm -rf $(ECO3_DIR)/src.new

# synthesis of the RTL under the three patches, redone when those sources change
ECO3_SYNTH_DIR := $(ECO3_DIR)/synth
ECO3_SYNTH := $(ECO3_SYNTH_DIR)/synth.v
.PHONY: eco3-synth
eco3-synth: eco3-sources
	@mkdir -p $(ECO3_SYNTH_DIR)/reports
	@stamp=$(ECO3_SYNTH_DIR)/synth.inputs; \
	{ cd $(ECO3_SRC) && find rtl constraints -type f | sort | xargs sha256sum; cd $(CURDIR); sha256sum tools/synth.tcl; } > $$stamp.new || exit 1; \
	if [ -f $(ECO3_SYNTH) ] && cmp -s $$stamp.new $$stamp; then \
	  rm $$stamp.new; echo "eco3 synthesis: inputs unchanged"; \
	else \
	  rm -f $$stamp; echo "eco3 synthesis: running, log in $(ECO3_SYNTH_DIR)/synth.log"; \
	  ( $(call ECO_SYNTH_RUN,$(ECO3_SRC),$(ECO3_SYNTH_DIR)) ) > $(ECO3_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(ECO3_SYNTH_DIR)/synth.log; exit 1; }; \
	  if grep -E '$(SYNTH_LOG_FAULTS)' $(ECO3_SYNTH_DIR)/synth.log; then echo "eco3 synthesis: faults above" >&2; exit 1; fi; \
	  mv $$stamp.new $$stamp; \
	fi
	@cat $(ECO3_SYNTH_DIR)/reports/synth_summary.txt

# The ECO 3 stage on the final database of the second ECO, then the release flow's ECO stage for
# timing repair, its finishing stage and the GDS merge, all in build/eco3/flow.
ECO3_FLOW := $(ECO3_DIR)/flow
ifeq ($(BACKEND_DIR),$(ECO3_FLOW))
BACKEND_COMMON += $(ECO3_SYNTH)
endif

.PHONY: eco3-layout eco3-stages
eco3-layout: eco2-layout eco3-synth
	$(MAKE) -s eco3-stages BACKEND_DIR=$(ECO3_FLOW) ECO_SYNTH=$(ECO3_SYNTH)

eco3-stages:
	$(call backend_stage,eco3,eco/eco3.tcl,$(ECO2_FLOW)/final.odb)
	@cat $(BACKEND_REPORTS)/eco3.timing.txt
	$(call backend_stage,eco,flow/eco.tcl,$(BACKEND_DIR)/eco3.odb)
	@cat $(BACKEND_REPORTS)/eco.timing.txt
	$(call backend_stage,final,flow/finish.tcl,$(BACKEND_DIR)/eco.odb)
	$(MAKE) -s -o finish gds BACKEND_DIR=$(BACKEND_DIR)

# function checks of the third ECO's configuration on its patched copies
.PHONY: eco3-bench eco3-mutants
eco3-bench: eco3-sources
	signoff run signoff/lzd_engine_eco3.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/eco3_bench

eco3-mutants: eco3-sources
	signoff run signoff/lzd_engine_eco3.toml -j $(THREADS) --only lock,design,bench,mutants,coverage $(if $(SEED),--seed $(SEED)) \
	  --out $(BUILD)/signoff/eco3_mutants$(if $(SEED),_$(SEED))

# hand-off views, own checks and hand-off records of the ECO 3 layout
ECO3_DESIGN_FILES = $(shell python3 -c "import json; d = json.load(open('eco/eco3_design.json')); print(' '.join(d$(1)))")
ECO3_OWN = OWN_DIR=$(ECO3_DIR)/own OWN_FLOW=$(ECO3_FLOW) OWN_SYNTH_NETLIST=$(ECO3_SYNTH) \
  OWN_PLACED_DEF=$(BUILD)/flow/placed.def OWN_SCAN_CHAINS=$(ECO3_FLOW)/reports/scan_chains.txt \
  OWN_RTL_FILES="$(call ECO3_DESIGN_FILES,['files'])" OWN_BENCH_FILES="$(call ECO3_DESIGN_FILES,['bench']['files'])"

.PHONY: eco3-views eco3-views-readback eco3-own-checks eco3-handoff-records eco3-layout-picture
eco3-views: eco3-layout
	$(MAKE) -s -o gds views BACKEND_DIR=$(ECO3_FLOW)

eco3-views-readback:
	$(MAKE) -s views-readback BACKEND_DIR=$(ECO3_FLOW)

eco3-own-checks: eco3-sources
	$(MAKE) -s own-checks $(ECO3_OWN)

eco3-handoff-records: eco3-sources
	$(MAKE) -s handoff-records $(ECO3_OWN)

eco3-layout-picture:
	$(MAKE) -s -o finish layout-picture BACKEND_DIR=$(ECO3_FLOW)

# The drc windows whose shapes the third ECO changed, from a layout XOR of its GDS against the
# second ECO's, each widened by the deck's largest spacing rule. Draws of the drc check on the
# new GDS must read every one of them.
ECO3_DRC_DRAWS := runs/drc/eco3
.PHONY: eco3-drc-xor eco3-drc-draw eco3-drc-union
eco3-drc-xor:
	mkdir -p $(ECO3_DRC_DRAWS)
	$(PYTHON_EXE) scripts/gds_xor.py --new $(ECO3_FLOW)/final.gds --old $(ECO2_FLOW)/final.gds \
	  --def $(ECO3_FLOW)/final.def --threads 2 --out $(ECO3_DRC_DRAWS)/xor.txt

eco3-drc-draw:
	signoff run signoff/lzd_engine_eco3.toml -j $(THREADS) --only drc $(if $(SEED),--seed $(SEED)) \
	  --out $(BUILD)/signoff/eco3_drc_$(ECO_DRC_NAME)
	mkdir -p $(ECO3_DRC_DRAWS)
	$(PYTHON_EXE) scripts/drc_windows.py draw --run $(BUILD)/signoff/eco3_drc_$(ECO_DRC_NAME) \
	  --def $(ECO3_FLOW)/final.def --draw $(ECO_DRC_NAME) --out $(ECO3_DRC_DRAWS)/draw_$(ECO_DRC_NAME).txt

eco3-drc-union:
	$(PYTHON_EXE) scripts/drc_windows.py union --out $(ECO3_DRC_DRAWS)/union.txt --required $(ECO3_DRC_DRAWS)/xor.txt \
	  --start $(ECO2_FLOW)/final.def --final $(ECO3_FLOW)/final.def $(ECO3_DRC_DRAWS)/draw_*.txt
