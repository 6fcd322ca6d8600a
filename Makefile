# Moray-L2C build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := help

export TMPDIR ?= /tmp

-include flow/flow.mk
-include flow/top/top.mk
-include tb/bench.mk
-include model/model.mk

.PHONY: help lock check-bench check-early ci

help:
	@echo "make ci           checks run by .ci/run"
	@echo "make bench        every testbench run under Verilator"
	@echo "make model        Murphi models (outside CI)"
	@echo "make bank-place   partition through detailed placement"
	@echo "make top-place    top level through detailed placement"

lock:
	signoff lock

# SIGN-OFF GROUPS THAT NEED ONLY SOURCES
check-bench:
	signoff run signoff/l2c_tag_bank.toml --only lock,design,bench --out build/signoff/ci_bank_bench
	signoff run signoff/moray_l2c.toml --only lock,design,bench --out build/signoff/ci_top_bench

# CONSTRAINTS AND TAPS BEFORE ROUTING
# The partition from its globally placed database, the top from its netlist.
check-early: bank-gpl top-synth
	signoff run signoff/l2c_tag_bank.toml --early build/l2c_tag_bank/4_gpl.odb --out build/signoff/ci_bank_early
	signoff run signoff/moray_l2c.toml --early build/moray_l2c/1_synth.v --out build/signoff/ci_top_early

ci: check-bench bank-ci bank-check-bad check-early
