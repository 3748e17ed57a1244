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
include eco/eco3.mk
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

# Every stage from the sources to GDS, both ECOs, the speed grade and the hand-off views of the
# second ECO's and the grade's layouts, then the four configurations' sign-off and the own checks
# of those two layouts in two batches, each entry NAME:THREADS:PEAK_GIB:DISK_GB. The grade's
# development sign-off peaked at 21.8 GiB over its whole process tree with 8 threads, in 56
# minutes, of which about 8.5 GiB was the sign-off's own process; the figures below, at fewer
# threads and for the other configurations, are estimates from it. A batch starts only when the
# free memory covers their sum with 6 GiB to spare; SIGNOFF_FLAGS=--record writes runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_BATCH_1 ?= lzd_engine_1160:5:18:12 lzd_engine:3:15:10 own-checks-eco2:2:3:2
SIGNOFF_BATCH_2 ?= lzd_engine_eco2:5:18:12 lzd_engine_eco1:3:15:10 own-checks-1160:2:3:2
signoff: place placed-check layout power-sources eco-layout eco2-layout eco2-views \
  grade-placed-check grade-power-sources grade-views
	BUILD=$(BUILD) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" bash scripts/signoff_schedule.sh "$(SIGNOFF_BATCH_1)" "$(SIGNOFF_BATCH_2)"

clean:
	rm -rf $(BUILD)/*
