# the second ECO's routed layout timed at a speed grade's periods, with no new layout

BUILD ?= build
GRADE_TIMING_RUN ?= $(BUILD)/signoff/lzd_engine_eco2
GRADE_TIMING_ODB ?= $(GRADE_TIMING_RUN)/layout/final.odb
GRADE_TIMING_SPEF_DIR ?= $(GRADE_TIMING_RUN)/parasitics
GRADE_TIMING_DIR ?= $(BUILD)/grade_timing_eco2
# engine period in ps; empty keeps the constraints' own
GRADE_TIMING_PERIOD ?= 862
# Mode shift is left out: with SE at 1 the kit's clock gates pass no rising edge in the timer, so
# no register behind them is timed, and the session fails.
GRADE_TIMING_SESSIONS ?= func_SS func_FF
# 1 times scan_in for hold alone in mode func, as the constraints allow; empty times both
GRADE_TIMING_SCAN_IN_HOLD_ONLY ?=
GRADE_TIMING_SETUP_PATHS ?= 10
GRADE_TIMING_HOLD_PATHS ?= 5

GRADE_TIMING_INPUTS = $(GRADE_TIMING_ODB) constraints/lzd_engine_func.sdc constraints/lzd_engine_shift.sdc \
  $(foreach corner,$(sort $(foreach session,$(GRADE_TIMING_SESSIONS),$(lastword $(subst _, ,$(session))))),$(GRADE_TIMING_SPEF_DIR)/$(corner).spef)
# env takes its -u options before any assignment
GRADE_TIMING_ENV = $(if $(GRADE_TIMING_PERIOD),,-u LZD_ENGINE_PERIOD) $(if $(GRADE_TIMING_SCAN_IN_HOLD_ONLY),,-u LZD_SCAN_IN_HOLD_ONLY) \
  $(if $(GRADE_TIMING_PERIOD),LZD_ENGINE_PERIOD=$(GRADE_TIMING_PERIOD)) \
  $(if $(GRADE_TIMING_SCAN_IN_HOLD_ONLY),LZD_SCAN_IN_HOLD_ONLY=$(GRADE_TIMING_SCAN_IN_HOLD_ONLY)) \
  LZD_ODB=$(GRADE_TIMING_ODB) LZD_SETUP_PATHS=$(GRADE_TIMING_SETUP_PATHS) LZD_HOLD_PATHS=$(GRADE_TIMING_HOLD_PATHS)

.PHONY: grade-timing-eco2

# one corner per session, one session at a time
grade-timing-eco2:
	@for file in $(GRADE_TIMING_INPUTS); do \
	  test -s $$file || { echo "grade-timing-eco2: missing input $$file"; exit 1; }; \
	done
	@mkdir -p $(GRADE_TIMING_DIR)
	@untimed=""; timed=""; for session in $(GRADE_TIMING_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  rm -rf $(GRADE_TIMING_DIR)/$$session; \
	  env $(GRADE_TIMING_ENV) LZD_MODE=$$mode LZD_CORNER=$$corner LZD_SDC=constraints/lzd_engine_$$mode.sdc \
	    LZD_SPEF=$(GRADE_TIMING_SPEF_DIR)/$$corner.spef LZD_OUT=$(GRADE_TIMING_DIR)/$$session \
	    openroad -no_init -no_splash -threads 4 -exit scripts/grade_timing.tcl > $(GRADE_TIMING_DIR)/$$session.log 2>&1; \
	  status=$$?; \
	  grep -E '^(mode|parasitic|clocks|register|setup|hold|FAIL)' $(GRADE_TIMING_DIR)/$$session.log; \
	  if [ $$status -eq 0 ] && grep -q '^done: ' $(GRADE_TIMING_DIR)/$$session.log; then \
	    timed="$$timed $$session"; \
	  else \
	    echo "grade-timing-eco2: session $$session failed, log in $(GRADE_TIMING_DIR)/$$session.log"; untimed="$$untimed $$session"; \
	  fi; \
	done; \
	rm -f $(GRADE_TIMING_DIR)/classes.txt $(GRADE_TIMING_DIR)/classes.csv; \
	for session in $$timed; do cat $(GRADE_TIMING_DIR)/$$session/classes.txt; echo; done > $(GRADE_TIMING_DIR)/classes.txt; \
	[ -z "$$timed" ] || awk 'FNR > 1 || NR == 1' $$(for session in $$timed; do echo $(GRADE_TIMING_DIR)/$$session/classes.csv; done) \
	  > $(GRADE_TIMING_DIR)/classes.csv; \
	if [ -n "$$untimed" ]; then echo "sessions not timed:$$untimed" >> $(GRADE_TIMING_DIR)/classes.txt; fi; \
	cat $(GRADE_TIMING_DIR)/classes.txt; \
	[ -z "$$untimed" ]
