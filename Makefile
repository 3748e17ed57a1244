# lzd_engine build and checks
SHELL := /bin/bash
BUILD := build
THREADS ?= 4
export TMPDIR := /tmp

.PHONY: all check bench mutants early model signoff clean

all: check

-include tools/tools.mk
-include flow/flow.mk
-include model/murphi/model.mk
-include scripts/own_checks.mk

# function checks of the sign-off on the RTL and the bench
bench:
	signoff run signoff/lzd_engine.toml --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run signoff/lzd_engine.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

clean:
	rm -rf $(BUILD)/*
