# lzd_engine build and checks
SHELL := /bin/bash
BUILD := build
THREADS ?= 4
export TMPDIR := /tmp

.PHONY: all check bench mutants model signoff clean

all: check

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include model/murphi/model.mk
include scripts/own_checks.mk

# function checks of the sign-off on the RTL and the bench
bench:
	signoff run signoff/lzd_engine.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run signoff/lzd_engine.toml -j $(THREADS) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

# the test command: function checks with mutants, the flow through global placement with its
# fault checks, equivalence of the placed netlist, the early sign-off and the floorplan check
check: mutants place placed-check flow-early equiv

clean:
	rm -rf $(BUILD)/*
