# the project's own checks of what the sign-off does not measure

BUILD ?= build
OWN_DIR ?= $(BUILD)/own
OWN_FLOW ?= $(BUILD)/flow
OWN_THREADS := 2
OWN_CORNERS := SS TT FF
OWN_POWER_CORNER := TT

# inputs from the layout flow
OWN_SYNTH_NETLIST ?= $(OWN_FLOW)/synth.v
OWN_PLACED_DEF ?= $(OWN_FLOW)/placed.def
OWN_FINAL_NETLIST ?= $(OWN_FLOW)/final.v
OWN_FINAL_DEF ?= $(OWN_FLOW)/final.def
OWN_SCAN_NETLIST ?= $(OWN_FINAL_NETLIST)
OWN_SCAN_CHAINS ?= $(OWN_FLOW)/reports/scan_chains.txt
OWN_FOUR_STATE_NETLIST ?= $(OWN_SYNTH_NETLIST)
OWN_SDC_FUNC ?= constraints/lzd_engine_func.sdc
OWN_SDC_SHIFT ?= constraints/lzd_engine_shift.sdc
# The layout flow writes no SPEF of the final design, so the parasitics are extracted here from
# the final DEF unless OWN_SPEF names one.
OWN_SPEF ?= $(OWN_DIR)/parasitics/final.spef
OWN_POWER_SEED ?= 1
# a settings file whose outline the layout must keep, for a layout that takes another's place
OWN_OUTLINE ?=

OWN_OPENROAD = openroad -no_init -no_splash -threads $(OWN_THREADS) -exit
OWN_TIMING_ENV = LZD_NETLIST=$(OWN_FINAL_NETLIST) LZD_DEF=$(OWN_FINAL_DEF) LZD_SPEF=$(OWN_SPEF)
OWN_SIM_MAKE = $(MAKE) -s -f tools/scripts_tools.mk OWN_DIR=$(OWN_DIR)

OWN_CHECKS := own-clock-report own-clock-slew own-idle-power own-slvt-share own-utilization \
  own-four-state own-scan-shift

.PHONY: own-checks own-parasitics $(OWN_CHECKS)

$(OWN_DIR)/parasitics/final.spef: $(OWN_FINAL_DEF) scripts/extract_spef.tcl scripts/own_load.tcl
	mkdir -p $(dir $@)
	LZD_DEF=$(OWN_FINAL_DEF) LZD_SPEF_OUT=$@ $(OWN_OPENROAD) scripts/extract_spef.tcl > $(OWN_DIR)/parasitics/extract.log 2>&1 \
	  || { tail -5 $(OWN_DIR)/parasitics/extract.log; exit 1; }
	tail -1 $(OWN_DIR)/parasitics/extract.log

own-parasitics: $(OWN_SPEF)

# insertion and skew, and the per-pair hand-off report, at every corner
own-clock-report: $(OWN_SPEF)
	mkdir -p $(OWN_DIR)/clock
	rm -f $(OWN_DIR)/clock/clocks_*.csv $(OWN_DIR)/clock/crossing_pairs_*.csv
	@failed=0; for corner in $(OWN_CORNERS); do \
	  LZD_CORNER=$$corner LZD_SDC=$(OWN_SDC_FUNC) LZD_OUT=$(OWN_DIR)/clock $(OWN_TIMING_ENV) \
	    $(OWN_OPENROAD) scripts/clock_report.tcl > $(OWN_DIR)/clock/clock_report_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(insertion|crossings|parasitics|  |PASS|FAIL)' $(OWN_DIR)/clock/clock_report_$$corner.log; \
	  grep -qx "PASS: clock insertion and skew within the limits at corner $$corner" $(OWN_DIR)/clock/clock_report_$$corner.log || failed=1; \
	done; \
	cat $(foreach corner,$(OWN_CORNERS),$(OWN_DIR)/clock/clocks_$(corner).csv) > $(OWN_DIR)/clock_report.txt 2>/dev/null; \
	if [ $$failed -ne 0 ]; then echo "FAIL: clock insertion or skew" | tee -a $(OWN_DIR)/clock_report.txt; exit 1; fi; \
	echo "PASS: clock insertion and skew at $(OWN_CORNERS)" | tee -a $(OWN_DIR)/clock_report.txt

# clock-path slew at every corner in both modes
own-clock-slew: $(OWN_SPEF)
	mkdir -p $(OWN_DIR)/clock
	@failed=0; rm -f $(OWN_DIR)/clock_slew.txt; for mode in func shift; do for corner in $(OWN_CORNERS); do \
	  sdc=$(OWN_SDC_FUNC); [ $$mode = shift ] && sdc=$(OWN_SDC_SHIFT); \
	  LZD_CORNER=$$corner LZD_MODE=$$mode LZD_SDC=$$sdc LZD_OUT=$(OWN_DIR)/clock $(OWN_TIMING_ENV) \
	    $(OWN_OPENROAD) scripts/clock_slew.tcl > $(OWN_DIR)/clock/clock_slew_$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(mode|limit|  |PASS|FAIL)' $(OWN_DIR)/clock/clock_slew_$${mode}_$$corner.log | tee -a $(OWN_DIR)/clock_slew.txt; \
	  grep -q '^PASS: ' $(OWN_DIR)/clock/clock_slew_$${mode}_$$corner.log || failed=1; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "FAIL: clock-path slew" | tee -a $(OWN_DIR)/clock_slew.txt; exit 1; fi

# Idle power. A first workload run gives the windows from its FIGURE lines, and one run for
# each window writes its activity, ending at the window's end. The runs start from a random
# register state (OWN_POWER_SEED) instead of unknowns, as the layout's power is judged.
OWN_POWER_DIR := $(OWN_DIR)/power
own-idle-power: $(OWN_SPEF)
	mkdir -p $(OWN_POWER_DIR)
	rm -f $(OWN_DIR)/idle_power_windows.csv $(OWN_POWER_DIR)/idle_power.log
	$(OWN_SIM_MAKE) own-sim-workload OWN_SIM_NETLIST=$(OWN_FINAL_NETLIST) OWN_SIM_SEED=$(OWN_POWER_SEED) \
	  OWN_SIM_LOG=$(OWN_POWER_DIR)/workload.log || { tail -5 $(OWN_POWER_DIR)/workload.log; exit 1; }
	@grep -qx 'BENCH PASS' $(OWN_POWER_DIR)/workload.log || { echo "FAIL: the workload run did not pass"; tail -5 $(OWN_POWER_DIR)/workload.log; exit 1; }
	grep -E '^FIGURE (sustained|idle)_(start|end)_ns ' $(OWN_POWER_DIR)/workload.log > $(OWN_POWER_DIR)/windows.txt
	@[ $$(wc -l < $(OWN_POWER_DIR)/windows.txt) -eq 4 ] || { echo "FAIL: the workload run names no four power windows"; exit 1; }
	@for window in sustained idle; do \
	  start=$$(awk -v name=$${window}_start_ns '$$2 == name { printf "%.0f", $$3 * 1000 }' $(OWN_POWER_DIR)/windows.txt); \
	  end=$$(awk -v name=$${window}_end_ns '$$2 == name { printf "%.0f", $$3 * 1000 }' $(OWN_POWER_DIR)/windows.txt); \
	  echo "activity of the $$window window, $$start to $$end ps"; \
	  $(OWN_SIM_MAKE) own-sim-workload OWN_SIM_NETLIST=$(OWN_FINAL_NETLIST) OWN_SIM_SEED=$(OWN_POWER_SEED) \
	    OWN_SIM_LOG=$(OWN_POWER_DIR)/$$window.log OWN_SIM_ACTIVITY=$(OWN_POWER_DIR)/$$window.saif \
	    OWN_SIM_ACTIVITY_FROM=$$start OWN_SIM_END=$$end || exit 1; \
	  python3 scripts/saif_activity.py --scope lzd_tb/dut $(OWN_POWER_DIR)/$$window.saif $(OWN_POWER_DIR)/$$window.tcl || exit 1; \
	done
	LZD_CORNER=$(OWN_POWER_CORNER) LZD_SDC=$(OWN_SDC_FUNC) LZD_OUT=$(OWN_DIR) $(OWN_TIMING_ENV) \
	  LZD_ACTIVITY_SUSTAINED=$(OWN_POWER_DIR)/sustained.tcl LZD_ACTIVITY_IDLE=$(OWN_POWER_DIR)/idle.tcl \
	  LZD_WINDOWS=$(OWN_POWER_DIR)/windows.txt $(OWN_OPENROAD) scripts/idle_power.tcl > $(OWN_POWER_DIR)/idle_power.log 2>&1; \
	  status=$$?; grep -E '^(activity|power|parasitics|idle|PASS|FAIL|FIGURE)' $(OWN_POWER_DIR)/idle_power.log; exit $$status

own-slvt-share:
	mkdir -p $(OWN_DIR)
	python3 scripts/slvt_share.py $(OWN_FINAL_NETLIST) --report $(OWN_DIR)/slvt_share.txt

own-utilization:
	mkdir -p $(OWN_DIR)
	python3 scripts/utilization.py --synth $(OWN_SYNTH_NETLIST) --placed $(OWN_PLACED_DEF) --routed $(OWN_FINAL_DEF) \
	  $(if $(OWN_OUTLINE),--outline $(OWN_OUTLINE)) --report $(OWN_DIR)/utilization.txt

own-four-state:
	@failed=0; \
	scripts/four_state.sh rtl $(OWN_DIR)/four_state_rtl.txt || failed=1; \
	scripts/four_state.sh netlist $(OWN_FOUR_STATE_NETLIST) $(OWN_DIR)/four_state_netlist.txt || failed=1; \
	exit $$failed

own-scan-shift:
	scripts/scan_shift.sh $(OWN_SCAN_NETLIST) $(OWN_SCAN_CHAINS) $(OWN_DIR)/scan_shift.txt

# every check runs, and the summary lists each verdict
own-checks:
	@mkdir -p $(OWN_DIR); failed=0; : > $(OWN_DIR)/own_checks.txt; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) $$check > $(OWN_DIR)/$$check.log 2>&1; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  echo "$$verdict $$check (log $(OWN_DIR)/$$check.log)" | tee -a $(OWN_DIR)/own_checks.txt; \
	done; exit $$failed

# Hand-off records of the clock report and the idle power check, written to runs/handoff. Both
# checks run first, and a record is written even where its check fails, because its verdict
# line is part of the record.
RECORD_DIR ?= runs/handoff
RECORD_RUN ?= the routed design of commit $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- rtl constraints flow tools signoff design.json || echo ' with uncommitted changes')
RECORD_SOURCES = --run "$(RECORD_RUN)" --command "make handoff-records" --out $(RECORD_DIR) \
  --netlist $(OWN_FINAL_NETLIST) --parasitics "$(OWN_SPEF), extracted from $(OWN_FINAL_DEF) with the kit's rules" \
  --sdc $(OWN_SDC_FUNC)

.PHONY: handoff-records
handoff-records:
	@mkdir -p $(OWN_DIR); status=0; \
	$(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) own-clock-report > $(OWN_DIR)/own-clock-report.log 2>&1 || status=1; \
	python3 scripts/handoff_records.py $(RECORD_SOURCES) --verdict $(OWN_DIR)/clock_report.txt \
	  clock --clock-dir $(OWN_DIR)/clock --corners $(OWN_CORNERS) || status=1; \
	$(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) own-idle-power > $(OWN_DIR)/own-idle-power.log 2>&1 || status=1; \
	python3 scripts/handoff_records.py $(RECORD_SOURCES) --verdict $(OWN_POWER_DIR)/idle_power.log \
	  power --windows $(OWN_DIR)/idle_power_windows.csv --corner $(OWN_POWER_CORNER) --seed $(OWN_POWER_SEED) || status=1; \
	exit $$status

# Worst functional setup path of mode func at SS for each pair of clocks, from the layout and
# SS parasitics of a sign-off run (runs/signoff.rst, section "Worst functional paths").
WORST_PATHS_RUN ?= $(BUILD)/signoff/lzd_engine_eco1
.PHONY: worst-paths
worst-paths:
	@test -s $(WORST_PATHS_RUN)/parasitics/SS.spef || { echo "worst-paths: no SS parasitics in $(WORST_PATHS_RUN)"; exit 1; }
	PATHS_RUN=$(WORST_PATHS_RUN) PATHS_OUT=$(WORST_PATHS_RUN)/worst_paths.txt \
	  openroad -no_init -no_splash -threads 1 -exit scripts/worst_paths.tcl > $(WORST_PATHS_RUN)/worst_paths.log 2>&1 \
	  || { tail -20 $(WORST_PATHS_RUN)/worst_paths.log; exit 1; }
	@grep -q "^Found 0 unannotated" $(WORST_PATHS_RUN)/worst_paths.log || grep "unannotated" $(WORST_PATHS_RUN)/worst_paths.log
	cat $(WORST_PATHS_RUN)/worst_paths.txt
