# tool commands of the release 1.2 ECO

# synthesis of the patched RTL by the frozen script, run in the patched copy because the
# script reads rtl/ and constraints/ from its working folder: ECO_SYNTH_RUN,SOURCE_DIR,OUT_DIR
ECO_SYNTH_RUN = cd $(1) && gatesyn $(CURDIR)/tools/synth.tcl $(abspath $(2)) $(FLOW_THREADS)

# equivalence of the ECO'd final netlist with the patched RTL, as `equiv` proves the placed one
ECO_EQUIV_DIR = $(BUILD)/eco/equiv
.PHONY: eco-equiv
eco-equiv: eco-synth
	@test -s $(BUILD)/eco/flow/final.v || { echo "eco-equiv: no ECO'd netlist; run make eco-layout"; exit 1; }
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)
	cd $(BUILD)/eco/src && gatesyn ref --top lzd_engine --threads $(FLOW_THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out --findings $(abspath $(ECO_EQUIV_DIR))/ref.findings -o $(abspath $(ECO_EQUIV_DIR))/ref.v \
	  rtl/lzd_pkg.sv $(filter-out rtl/lzd_pkg.sv,$(sort $(wildcard rtl/*.sv))) > $(abspath $(ECO_EQUIV_DIR))/ref.log 2>&1
	python3 tools/drop_port.py scan_out $(BUILD)/eco/flow/final.v $(ECO_EQUIV_DIR)/placed.v
	cp -r $(BUILD)/eco/synth/stages $(ECO_EQUIV_DIR)/stages
	sed 's|@LIB_DIR@|$(EQUIV_LIB_DIR)|' tools/equiv.yaml > $(ECO_EQUIV_DIR)/job.yaml
	cd "$$(realpath $(ECO_EQUIV_DIR))/.." && eqcheck --config equiv/job.yaml > equiv/run.out 2>&1 || { tail -5 equiv/run.out; exit 1; }
	tail -3 $(ECO_EQUIV_DIR)/run.out
