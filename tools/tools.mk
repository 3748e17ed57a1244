# tool commands for synthesis, layout and equivalence

FLOW_THREADS := 4

# synthesis: gatesyn SCRIPT OUT_DIR THREADS
SYNTH_RUN = gatesyn tools/synth.tcl $(1) $(FLOW_THREADS)
# SDC-002 is a constraint that failed or matched nothing
SYNTH_LOG_FAULTS := \[SDC-[0-9]+\]|^ERROR:

# layout: laypnr SCRIPT with its log
LAYOUT_RUN = LZD_FLOW_DIR=$(FLOW_DIR) laypnr -threads $(FLOW_THREADS) -no_splash -log $(2) -exit $(1)
# names that match nothing, constraints that do nothing, and supply parts cut off from the grid
LAYOUT_LOG_FAULTS := \[WARNING STA-[0-9]+\] .*(not found|does nothing|names nothing)|\[WARNING PSM-9098\]|\[ERROR

# pictures from the open tools, since laypnr draws none
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit $(1) > $(2) 2>&1

# a log check that fails the step: LOG_CHECK,LOG,PATTERNS
LOG_CHECK = if grep -E '$(2)' $(1); then echo "$(1): faults above" >&2; exit 1; fi

# equivalence of the placed netlist with the RTL
# eqcheck refuses inputs behind a symbolic link or in its own folder, so it runs in the real
# build folder with its inputs one level below. The scan outputs are left out of both sides.
EQUIV_DIR = $(BUILD)/flow/equiv
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib)) $(EQUIV_LIB_DIR)/fakeram7_2048x39.lib $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib

.PHONY: equiv
equiv: $(BUILD)/flow/placed.odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)
	gatesyn ref --top lzd_engine --threads $(FLOW_THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/ref.findings -o $(EQUIV_DIR)/ref.v \
	  rtl/lzd_pkg.sv $(filter-out rtl/lzd_pkg.sv,$(sort $(wildcard rtl/*.sv))) > $(EQUIV_DIR)/ref.log 2>&1
	python3 tools/drop_port.py scan_out $(BUILD)/flow/placed.v $(EQUIV_DIR)/placed.v
	cp -r $(BUILD)/flow/stages $(EQUIV_DIR)/stages
	sed 's|@LIB_DIR@|$(EQUIV_LIB_DIR)|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))/.." && eqcheck --config equiv/job.yaml > equiv/run.out 2>&1 || { tail -5 equiv/run.out; exit 1; }
	tail -3 $(EQUIV_DIR)/run.out
