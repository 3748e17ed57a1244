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
# netlist; and the function checks with mutants and coverage of the third ECO's copies, the
# hand-off configuration, with the same flow checks of the speed grade.
.PHONY: check-released check-grade
check: check-released check-grade

check-released:
	$(MAKE) -j 1 bench place placed-check flow-early equiv eco-bench

check-grade:
	$(MAKE) -j 1 eco3-mutants grade-place grade-placed-check grade-early grade-equiv

# The IR feed points follow the M9 straps of the floorplan, so the committed list must be the
# one that the final DEF gives.
power-sources: layout
	python3 scripts/power_sources.py --def $(BACKEND_DIR)/final.def --out $(BUILD)/power_sources.toml
	@cmp -s $(BUILD)/power_sources.toml signoff/power_sources.toml \
	  || { echo "signoff/power_sources.toml differs from $(BUILD)/power_sources.toml: copy it after checking the straps"; exit 1; }

# Every stage from the sources to GDS, the three ECOs, the speed grade and the hand-off views of
# the third ECO's and the grade's layouts, then the sign-off of the two configurations that
# release 1.6 changes, lzd_engine_eco3 and lzd_engine_1160, and the own checks of their layouts,
# each entry NAME:THREADS:PEAK_GIB:DISK_GB. The peaks are those measured over each run's whole
# process tree in the release run of 1.5 (lzd_engine_eco2 22.2 GiB, lzd_engine_1160 19.3 GiB at
# 5 threads). A batch starts only when the free memory covers their sum with the margin to
# spare; the margin is 3 GiB here, because the peaks of two sign-offs do not coincide: in that
# run a batch whose peaks summed to 47 GiB left 6 GiB of 46 free at the least.
# SIGNOFF_FLAGS=--record writes runs/signoff.csv. The three released configurations
# (lzd_engine, lzd_engine_eco1, lzd_engine_eco2) are rebuilt by the same target and signed off
# again by make signoff-released.
SIGNOFF_FLAGS ?=
SIGNOFF_BATCH_1 ?= lzd_engine_eco3:5:22:12 lzd_engine_1160:5:19:12
SIGNOFF_BATCH_2 ?= own-checks-eco3:2:3:2 own-checks-1160:2:3:2
SIGNOFF_RELEASED_1 ?= lzd_engine_eco2:5:22:12 lzd_engine:3:18:10
SIGNOFF_RELEASED_2 ?= lzd_engine_eco1:3:22:10
signoff: place placed-check layout power-sources eco-layout eco2-layout eco3-layout eco3-views \
  grade-placed-check grade-power-sources grade-views
	BUILD=$(BUILD) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" SCHEDULE_MARGIN_GIB=3 bash scripts/signoff_schedule.sh "$(SIGNOFF_BATCH_1)" "$(SIGNOFF_BATCH_2)"

.PHONY: signoff-released
signoff-released: place placed-check layout power-sources eco-layout eco2-layout
	BUILD=$(BUILD) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" bash scripts/signoff_schedule.sh "$(SIGNOFF_RELEASED_1)" "$(SIGNOFF_RELEASED_2)"

clean:
	rm -rf $(BUILD)/*
