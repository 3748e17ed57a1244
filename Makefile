# lzd_engine build and checks
SHELL := /bin/bash
BUILD := build
THREADS ?= 4
export TMPDIR := /tmp

.PHONY: all check bench mutants model signoff power-sources clean

all: check

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include model/murphi/model.mk
include model/proofs/proofs.mk
include scripts/own_checks.mk
include tools/eco_tools.mk
include eco/eco.mk
include eco/eco2.mk
include flow/grade_timing.mk
include tools/grade_tools.mk
include grade/grade.mk

# function checks of the sign-off on the RTL and the bench
bench:
	signoff run signoff/lzd_engine.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run signoff/lzd_engine.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/mutants

# The test command, in two chains that make -j 2 runs side by side: the function checks of the
# 1.1 design and of the first ECO's patched copies, with the 1.1 flow through global placement,
# its fault checks, the floorplan check, the early sign-off and equivalence of the placed
# netlist; and the function checks with mutants and coverage of the second ECO's copies, the
# configuration whose bench passes whole, with the same flow checks of the speed grade.
.PHONY: check-released check-grade
check: check-released check-grade

check-released:
	$(MAKE) -j 1 bench place placed-check flow-early equiv eco-bench

check-grade:
	$(MAKE) -j 1 eco2-mutants grade-place grade-placed-check grade-early grade-equiv

# The IR feed points follow the M9 straps of the floorplan, so the committed list must be the
# one that the final DEF gives.
power-sources: layout
	python3 scripts/power_sources.py --def $(BACKEND_DIR)/final.def --out $(BUILD)/power_sources.toml
	@cmp -s $(BUILD)/power_sources.toml signoff/power_sources.toml \
	  || { echo "signoff/power_sources.toml differs from $(BUILD)/power_sources.toml: copy it after checking the straps"; exit 1; }

# every stage from the sources to GDS, both ECOs and the hand-off views of the second ECO's layout,
# then the whole sign-off of the three configurations side by side, the hand-off's with THREADS
# and the two earlier layouts' with SIGNOFF_SIDE_THREADS each, beside the project's own checks on
# the second ECO's layout; SIGNOFF_FLAGS=--record writes runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_SIDE_THREADS ?= 4
signoff: place placed-check layout power-sources eco-layout eco2-layout eco2-views
	@status=0; \
	$(MAKE) -s eco2-own-checks > $(BUILD)/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/lzd_engine_eco2.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_lzd_engine_eco2.log 2>&1 & third=$$!; \
	sleep 120; \
	signoff run signoff/lzd_engine.toml -j $(SIGNOFF_SIDE_THREADS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_lzd_engine.log 2>&1 & first=$$!; \
	sleep 120; \
	signoff run signoff/lzd_engine_eco1.toml -j $(SIGNOFF_SIDE_THREADS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_lzd_engine_eco1.log 2>&1 & second=$$!; \
	wait $$first || status=1; cat $(BUILD)/signoff_lzd_engine.log; \
	wait $$second || status=1; cat $(BUILD)/signoff_lzd_engine_eco1.log; \
	wait $$third || status=1; cat $(BUILD)/signoff_lzd_engine_eco2.log; \
	wait $$own || status=1; cat $(BUILD)/own_checks.log; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
