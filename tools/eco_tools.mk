# tool commands of the release 1.2 ECO

# synthesis of the patched RTL by the frozen script, run in the patched copy because the
# script reads rtl/ and constraints/ from its working folder: ECO_SYNTH_RUN,SOURCE_DIR,OUT_DIR
ECO_SYNTH_RUN = cd $(1) && gatesyn $(CURDIR)/tools/synth.tcl $(abspath $(2)) $(FLOW_THREADS)

# equivalence of a netlist with its patched RTL, as `equiv` proves the placed one:
# ECO_EQUIV_RUN,SOURCE_DIR,SYNTH_DIR,NETLIST,EQUIV_DIR
define ECO_EQUIV_RUN
	@test -s $(3) || { echo "no netlist $(3); run its synthesis or layout target"; exit 1; }
	rm -rf $(4)
	mkdir -p $(4)
	cd $(1) && gatesyn ref --top lzd_engine --threads $(FLOW_THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out --findings $(abspath $(4))/ref.findings -o $(abspath $(4))/ref.v \
	  rtl/lzd_pkg.sv $(filter-out rtl/lzd_pkg.sv,$(sort $(wildcard rtl/*.sv))) > $(abspath $(4))/ref.log 2>&1
	python3 tools/drop_port.py scan_out $(3) $(4)/placed.v
	cp -r $(2)/stages $(4)/stages
	sed 's|@LIB_DIR@|$(EQUIV_LIB_DIR)|' tools/equiv.yaml > $(4)/job.yaml
	cd "$$(realpath $(4))/.." && eqcheck --config equiv/job.yaml > equiv/run.out 2>&1 || { tail -5 equiv/run.out; exit 1; }
	tail -3 $(4)/run.out
endef

ECO_EQUIV_DIR = $(BUILD)/eco/equiv
.PHONY: eco-equiv eco2-equiv
eco-equiv: eco-synth
	$(call ECO_EQUIV_RUN,$(BUILD)/eco/src,$(BUILD)/eco/synth,$(BUILD)/eco/flow/final.v,$(ECO_EQUIV_DIR))

# The second ECO's netlist is proved against the RTL under both patches in two steps, because
# the one-step job ended INCONCLUSIVE on it: the patched RTL against its synthesized netlist,
# as for the first ECO, then that netlist against the ECO'd one register by register, since
# the ECO stage gives every new register its synthesized name.
ECO2_EQUIV_DIR = $(BUILD)/eco2/equiv
ECO2_PAIRED_DIR = $(BUILD)/eco2/equiv_paired/equiv
eco2-equiv: eco2-synth
	$(call ECO_EQUIV_RUN,$(BUILD)/eco2/src,$(BUILD)/eco2/synth,$(BUILD)/eco2/synth/synth.v,$(ECO2_EQUIV_DIR))
	@test -s $(BUILD)/eco2/flow/final.v || { echo "no ECO'd netlist; run make eco2-layout"; exit 1; }
	rm -rf $(ECO2_PAIRED_DIR)
	mkdir -p $(ECO2_PAIRED_DIR)
	python3 tools/drop_port.py scan_out $(BUILD)/eco2/synth/synth.v $(ECO2_PAIRED_DIR)/synth.v
	python3 tools/drop_port.py scan_out $(BUILD)/eco2/flow/final.v $(ECO2_PAIRED_DIR)/placed.v
	sed 's|@LIB_DIR@|$(EQUIV_LIB_DIR)|' tools/equiv_paired.yaml > $(ECO2_PAIRED_DIR)/job.yaml
	cd "$$(realpath $(ECO2_PAIRED_DIR))/.." && eqcheck --config equiv/job.yaml > equiv/run.out 2>&1 || { tail -5 equiv/run.out; exit 1; }
	tail -3 $(ECO2_PAIRED_DIR)/run.out

# The third ECO's netlist is proved in the same two steps as the second's.
ECO3_EQUIV_DIR = $(BUILD)/eco3/equiv
ECO3_PAIRED_DIR = $(BUILD)/eco3/equiv_paired/equiv
.PHONY: eco3-equiv
eco3-equiv: eco3-synth
	$(call ECO_EQUIV_RUN,$(BUILD)/eco3/src,$(BUILD)/eco3/synth,$(BUILD)/eco3/synth/synth.v,$(ECO3_EQUIV_DIR))
	@test -s $(BUILD)/eco3/flow/final.v || { echo "no ECO'd netlist; run make eco3-layout"; exit 1; }
	rm -rf $(ECO3_PAIRED_DIR)
	mkdir -p $(ECO3_PAIRED_DIR)
	python3 tools/drop_port.py scan_out $(BUILD)/eco3/synth/synth.v $(ECO3_PAIRED_DIR)/synth.v
	python3 tools/drop_port.py scan_out $(BUILD)/eco3/flow/final.v $(ECO3_PAIRED_DIR)/placed.v
	sed 's|@LIB_DIR@|$(EQUIV_LIB_DIR)|' tools/equiv_paired.yaml > $(ECO3_PAIRED_DIR)/job.yaml
	cd "$$(realpath $(ECO3_PAIRED_DIR))/.." && eqcheck --config equiv/job.yaml > equiv/run.out 2>&1 || { tail -5 equiv/run.out; exit 1; }
	tail -3 $(ECO3_PAIRED_DIR)/run.out
