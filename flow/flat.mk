# FLAT TIMING
# The top's final netlist with the partition's in every bank, each level's extracted SPEF (the
# partition's once per instance), every mode at SS and FF, one corner a session.
FLAT_BUILD := build/flat
FLAT_MODES := func shift mbist
FLAT_CORNERS := SS FF
FLAT_STA := sta -no_init -exit -threads 4
# The sign-off command keeps no parasitics in its output folder, so these are the flow's own
# final netlists and the SPEF that its final stage extracts at each corner.
FLAT_BANK_NETLIST ?= build/l2c_tag_bank/final.v
FLAT_BANK_SPEF_SS ?= build/l2c_tag_bank/final_slow.spef
FLAT_BANK_SPEF_FF ?= build/l2c_tag_bank/final_fast.spef
FLAT_TOP_NETLIST ?= build/moray_l2c/final.v
FLAT_TOP_SPEF_SS ?= build/moray_l2c/final_slow.spef
FLAT_TOP_SPEF_FF ?= build/moray_l2c/final_fast.spef
FLAT_CLOCKS ?= propagated
FLAT_OUT ?= $(FLAT_BUILD)
FLAT_INPUTS :=

# PLACED TOP
# Until the top is signed off, FLAT_TOP=placed times a copy of one of its databases on
# estimates (scripts/flat_top_estimate.tcl: its global routes where it holds them, else
# placement), with ideal clocks. A database with its tree (FLAT_TOP_DB=build/moray_l2c/6_cts.odb)
# takes FLAT_CLOCKS=propagated and FLAT_PLACED=build/flat/cts. Every figure from these is an estimate.
FLAT_PLACED ?= $(FLAT_BUILD)/placed
FLAT_TOP_DB ?= build/moray_l2c/5_1_scan.odb
ifeq ($(FLAT_TOP),placed)
FLAT_TOP_NETLIST := $(FLAT_PLACED)/moray_l2c.v
FLAT_TOP_SPEF_SS := $(FLAT_PLACED)/moray_l2c.spef
FLAT_TOP_SPEF_FF := $(FLAT_PLACED)/moray_l2c.spef
FLAT_CLOCKS := $(if $(filter command line,$(origin FLAT_CLOCKS)),$(FLAT_CLOCKS),ideal)
FLAT_OUT := $(FLAT_PLACED)
FLAT_INPUTS := $(FLAT_PLACED)/moray_l2c.v
endif

$(FLAT_PLACED)/moray_l2c.odb: $(FLAT_TOP_DB)
	@mkdir -p $(FLAT_PLACED)
	cp $< $@

$(FLAT_PLACED)/moray_l2c.v $(FLAT_PLACED)/moray_l2c.spef &: $(FLAT_PLACED)/moray_l2c.odb scripts/flat_top_estimate.tcl
	FLOW_SETTINGS=build/moray_l2c/settings.tcl FLOW_RESULTS=$(FLAT_PLACED) FLOW_THREADS=4 FLAT_TOP_ODB=$< \
	    openroad -no_init -exit -threads 4 scripts/flat_top_estimate.tcl > $(FLAT_PLACED)/estimate.log 2>&1

# RUNS
# $(1) mode, $(2) corner, $(3) report name, $(4) further variables
flat_run = FLOW_HOME=$(FLOW_HOME) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CLOCKS=$(FLAT_CLOCKS) \
    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) \
    FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF_$(2)) \
    FLAT_REPORT=$(FLAT_OUT)/$(3).rpt $(4) $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_OUT)/$(3).log 2>&1

.PHONY: flat-timing flat-timing-bad
flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	    $(call flat_run,$(mode),$(corner),$(mode)_$(corner)) || { status=1; \
	        grep -q "^FAIL" $(FLAT_OUT)/$(mode)_$(corner).log || echo "FAIL $(mode) $(corner) stopped, see $(FLAT_OUT)/$(mode)_$(corner).log" \
	        >> $(FLAT_OUT)/$(mode)_$(corner).log; }; \
	    grep "^flat_timing\|^flat_sram_paths\|^boundary\|^FAIL" $(FLAT_OUT)/$(mode)_$(corner).log;)) \
	grep -h "^flat_timing\|^flat_sram_paths\|^boundary\|^FAIL" $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	    $(FLAT_OUT)/$(mode)_$(corner).log)) > $(FLAT_OUT)/summary.txt; \
	exit $$status

# BAD INPUTS
# Each case must fail for the reason planted in it. A 300 ps clock leaves paths of a full
# 1111 ps cycle at least 500 ps short, which no run at the real period comes near. A bank
# without its SPEF must fail the annotation check and name that bank. A 2000 ps bar for the
# SRAM paths is more than any path of one cycle can keep, so every macro must fall under it
# with both of its sides timed.
flat-timing-bad: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_OUT)
	@if $(call flat_run,func,SS,bad_tight_clock,FLAT_TOP_SDC=tests/cases/flat_func_tight_clock.sdc); then \
	    echo "flat-timing-bad: the 300 ps clock passed"; exit 1; \
	fi; \
	grep "^FAIL" $(FLAT_OUT)/bad_tight_clock.log; \
	if ! grep "^FAIL setup func SS WNS" $(FLAT_OUT)/bad_tight_clock.log | awk '$$6 > -500 {exit 1}' || \
	    ! grep -q "^FAIL setup func SS WNS" $(FLAT_OUT)/bad_tight_clock.log; then \
	    echo "flat-timing-bad: the 300 ps clock failed for another reason"; exit 1; \
	fi
	@echo "flat-timing-bad: the 300 ps clock was caught"
	@if $(call flat_run,func,SS,bad_three_banks,FLAT_BANK_SPEF_PATHS="$(shell grep -v '^#' tests/cases/flat_spef_three_banks.txt)"); then \
	    echo "flat-timing-bad: a bank without parasitics passed"; exit 1; \
	fi; \
	grep "^FAIL" $(FLAT_OUT)/bad_three_banks.log; \
	if ! grep -q "^FAIL annotation func SS .* in u_bank3," $(FLAT_OUT)/bad_three_banks.log; then \
	    echo "flat-timing-bad: the bank without parasitics failed for another reason"; exit 1; \
	fi
	@echo "flat-timing-bad: the bank without parasitics was caught"
	@if $(call flat_run,func,SS,bad_sram_bar,FLAT_SRAM_BAR=2000); then \
	    echo "flat-timing-bad: the 2000 ps SRAM bar passed"; exit 1; \
	fi; \
	grep "^flat_sram_paths: worst\|^FAIL" $(FLAT_OUT)/bad_sram_bar.log; \
	if ! grep -q "^FAIL sram_paths func SS 22 of 22 macros under the 2000 ps bar" $(FLAT_OUT)/bad_sram_bar.log || \
	    grep -q "^FAIL sram_paths .* no timed path" $(FLAT_OUT)/bad_sram_bar.log; then \
	    echo "flat-timing-bad: the 2000 ps SRAM bar failed for another reason"; exit 1; \
	fi
	@echo "flat-timing-bad: the 2000 ps SRAM bar was caught"

# SIZES FOR THE TOP'S SLEW FIX
# From flat timing of func at SS on a database of the top before the slew fix's edits: the
# global-routed one with FLAT_TOP=placed (the command in flow/top/slew_eco.tcl), since the fix
# runs inside the ECO's first pass. The list is committed with its generator and named in
# flow/top/slew_eco.tcl.
FLAT_SIZING_OUT ?= flow/top/flat_sizes.txt
.PHONY: flat-sizing
flat-sizing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_OUT)
	$(call flat_run,func,SS,sizing,FLAT_HOOK=scripts/flat_sizing.tcl FLAT_SIZING_OUT=$(FLAT_SIZING_OUT))
	@grep "^flat_sizing" $(FLAT_OUT)/sizing.log
