# simulator commands of the project's own checks, called by the scripts in scripts/

OWN_DIR ?= build/own
OWN_SIM := poppy sim
OWN_SIM_THREADS := 2

# kit cell models for netlists, written from the kit's RVT models for every threshold voltage
OWN_SIM_CELLS := $(OWN_DIR)/cells/asap7_cells.v
OWN_SIM_MACROS := tb/macros/fakeram7_2048x39.v tb/macros/fakeregfile_128x64.v
OWN_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
OWN_BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

# set by the calling script
OWN_SIM_NETLIST ?=
OWN_SIM_LOG ?=
OWN_SIM_INCLUDE ?=
OWN_SIM_SEED ?= 1
OWN_SIM_PLUSARGS ?=
OWN_SIM_ACTIVITY ?=
OWN_SIM_ACTIVITY_FROM ?=
OWN_SIM_END ?=

.PHONY: own-sim-four-state-rtl own-sim-four-state-netlist own-sim-scan-shift own-sim-workload

$(OWN_SIM_CELLS): scripts/sim_cells.py
	mkdir -p $(dir $@)
	python3 scripts/sim_cells.py --models $(FLOW_HOME)/platforms/asap7/verilog/stdcell --output $@

own-sim-four-state-rtl:
	$(OWN_SIM) --threads $(OWN_SIM_THREADS) --top four_state_tb $(OWN_RTL_FILES) tb/cells/*.v $(OWN_SIM_MACROS) \
	  tests/four_state/four_state_tb.sv > $(OWN_SIM_LOG) 2>&1

own-sim-four-state-netlist: $(OWN_SIM_CELLS)
	$(OWN_SIM) --threads $(OWN_SIM_THREADS) --top four_state_tb -nospecify $(OWN_SIM_NETLIST) $(OWN_SIM_CELLS) \
	  $(OWN_SIM_MACROS) tests/four_state/four_state_tb.sv > $(OWN_SIM_LOG) 2>&1

own-sim-scan-shift: $(OWN_SIM_CELLS)
	$(OWN_SIM) --threads $(OWN_SIM_THREADS) --top scan_shift_tb -nospecify -I $(OWN_SIM_INCLUDE) $(OWN_SIM_NETLIST) \
	  $(OWN_SIM_CELLS) $(OWN_SIM_MACROS) tests/scan/scan_shift_tb.sv +seed=$(OWN_SIM_SEED) > $(OWN_SIM_LOG) 2>&1

# The workload run of the testbench on a netlist. With OWN_SIM_ACTIVITY set it writes the
# switching activity as SAIF from OWN_SIM_ACTIVITY_FROM on, and OWN_SIM_END ends the run at
# that time; both are in ps, the simulator's tick here. A run cut off there exits 1, which its
# status file tells apart from a failure. Registers start from a random state drawn from
# OWN_SIM_SEED.
own-sim-workload: $(OWN_SIM_CELLS)
	$(OWN_SIM) --threads $(OWN_SIM_THREADS) --top lzd_tb -nospecify -initreg random:$(OWN_SIM_SEED) --timescale 1ns/1ps $(OWN_SIM_NETLIST) \
	  $(OWN_SIM_CELLS) $(OWN_SIM_MACROS) rtl/lzd_pkg.sv $(OWN_BENCH_FILES) +test=workload $(OWN_SIM_PLUSARGS) \
	  $(if $(OWN_SIM_ACTIVITY),--activity $(OWN_SIM_ACTIVITY) --activity-scope lzd_tb.dut --activity-from $(OWN_SIM_ACTIVITY_FROM)) \
	  $(if $(OWN_SIM_END),-timeout $(OWN_SIM_END) --status $(OWN_SIM_LOG).status --status-ended) > $(OWN_SIM_LOG) 2>&1 \
	  $(if $(OWN_SIM_END),|| grep -qE '^timeout [0-9]+$$' $(OWN_SIM_LOG).status)
