# Moray-L2C build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := help

export TMPDIR ?= /tmp
export FLOW_HOME ?= /opt/orfs/flow

-include flow/flow.mk
-include flow/top/top.mk
-include tb/bench.mk
-include model/model.mk
-include flow/signoff.mk
-include flow/flat.mk

.PHONY: help lock check-bench check-bench-bank check-bench-top check-early ci ci-steps

help:
	@echo "make ci           checks run by .ci/run"
	@echo "make bench        every testbench run under Verilator"
	@echo "make model        Murphi models (outside CI)"
	@echo "make bank-place   partition through detailed placement"
	@echo "make top-place    top level through detailed placement"
	@echo "make bank-gds     partition to GDS, make top-gds the top"
	@echo "make signoff      both levels to GDS, the sign-off command and the own checks"
	@echo "make handoff      hand-off views of the top in build/handoff"

lock:
	signoff lock

# SIGN-OFF GROUPS THAT NEED ONLY SOURCES
CHECK_CORES ?= 4

check-bench: check-bench-bank check-bench-top

check-bench-bank:
	signoff run signoff/l2c_tag_bank.toml --only lock,design,bench,mutants,coverage -j $(CHECK_CORES) --out build/signoff/ci_bank_bench

check-bench-top:
	signoff run signoff/moray_l2c.toml --only lock,design,bench,mutants,coverage -j $(CHECK_CORES) --out build/signoff/ci_top_bench

# CONSTRAINTS AND TAPS BEFORE ROUTING
# The partition from its globally placed database, the top from its netlist.
# The top's targets exist once its settings are written, so it is made by a second make.
check-early: bank-gpl
	$(MAKE) top-synth
	signoff run signoff/l2c_tag_bank.toml --early build/l2c_tag_bank/4_gpl.odb --out build/signoff/ci_bank_early
	signoff run signoff/moray_l2c.toml --early build/moray_l2c/1_synth.v --out build/signoff/ci_top_early

# The groups, the partition's flow and the top's synthesis run side by side
ci:
	$(MAKE) -j 3 ci-steps

ci-steps: check-bench bank-ci bank-check-bad check-early xcheck
