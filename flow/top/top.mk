# TOP LEVEL
# The top's settings are flow/top/settings.tcl plus the die, which die.py sizes from the
# partition's LEF.
top_DESIGN := moray_l2c
top_BUILD := build/moray_l2c
top_SETTINGS := $(top_BUILD)/settings.tcl
TOP_BANK := $(top_BUILD)/bank
TOP_BANK_DB := build/l2c_tag_bank/5_1_scan.odb
TOP_BANK_VIEWS := $(TOP_BANK)/l2c_tag_bank.lef $(TOP_BANK)/l2c_tag_bank_slow.lib $(TOP_BANK)/l2c_tag_bank_typical.lib \
    $(TOP_BANK)/l2c_tag_bank_fast.lib
TOP_BANK_RTL = $(shell $(PYTHON) flow/settings.py flow/bank/settings.tcl rtl_files)
TOP_CELL_STUBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# PASSES AFTER THE ROUTED REPAIR
# The first pass changes more cells than a partial reroute takes, so every wire is routed
# again, and a second repair pass (refine) works on the parasitics of that route. The repair
# mode times the reset pins' removal as shift does (flow/top/repair_removal.sdc), and a hold
# pass in the shift mode comes last for the scan paths at the tester's budgets.
top_ECO_HOLD_MODES := refine shift
# Every pass that changes a cell reroutes every signal net from its guides (top_ECO_PARTIAL_CELLS
# = 0; 1 h 19 min to 1 h 28 min a pass at 10 and 14 threads). A pass that changes no cell still
# reroutes, alone, the nets in the violations of the pass before (flow/eco.tcl); the shift pass
# of b0962ae so rerouted one net to 0 violations. On the top, a partial reroute has stopped with DRT-1231
# at the pins of flops that it had not touched, and the router runs after it in the same session
# stalled: the shift pass of 8e3a4de at 135 violations, the refine pass of 149a968 at 5,058, and
# that pass's whole reroute from the guides, in the same session, still at 5,080 after 15
# iterations, in the spine east of the victim buffer. The first pass's whole reroute, the first
# router run of its session, left 0 violations in that rebuild and 6 on the layout of 61f8fa1.
top_ECO_PARTIAL_CELLS := 0

# SETTINGS WITH THE DIE
# Included so that make writes the settings before it reads the level's variables, and only
# for the top's own targets.
ifneq ($(filter top-%,$(MAKECMDGOALS)),)
-include $(top_BUILD)/settings.mk
endif
$(top_BUILD)/settings.mk: flow/top/settings.tcl flow/top/die.py $(TOP_BANK_VIEWS)
	@mkdir -p $(top_BUILD)
	$(PYTHON) flow/top/die.py flow/top/settings.tcl $(TOP_BANK)/l2c_tag_bank.lef $(top_SETTINGS)
	@echo "# $(top_SETTINGS) written from flow/top/settings.tcl" > $@

# PARTITION VIEWS
# From the routed partition with its extracted parasitics when it exists, else from its stitched
# placed database, one corner a session. Until then a placeholder from the partition's ports and
# the planned size stands in, and every figure that rests on the last two is an estimate.
TOP_BANK_ROUTED := build/l2c_tag_bank/final.odb
TOP_BANK_SPEF := build/l2c_tag_bank/final_slow.spef
ifneq ($(wildcard $(TOP_BANK_ROUTED)),)
TOP_BANK_DB := $(TOP_BANK_ROUTED)
TOP_BANK_SOURCE := $(TOP_BANK_ROUTED) $(TOP_BANK_SPEF)
else
TOP_BANK_SPEF :=
TOP_BANK_SOURCE := $(TOP_BANK_DB)
endif
TOP_VIEW_ENV = FLOW_SETTINGS=flow/bank/settings.tcl BANK_DB=$(TOP_BANK_DB) BANK_SPEF=$(TOP_BANK_SPEF) BANK_VIEWS=$(TOP_BANK)

ifneq ($(wildcard $(TOP_BANK_DB)),)
$(TOP_BANK_VIEWS) &: $(TOP_BANK_SOURCE) flow/top/bank_views.tcl constraints/l2c_tag_bank_mbist.sdc constraints/l2c_tag_bank_common.sdc
	@mkdir -p $(TOP_BANK)
	$(TOP_VIEW_ENV) CORNER=SS openroad -no_init -exit -threads 4 flow/top/bank_views.tcl > $(TOP_BANK)/views_slow.log 2>&1
	$(TOP_VIEW_ENV) CORNER=TT openroad -no_init -exit -threads 4 flow/top/bank_views.tcl > $(TOP_BANK)/views_typical.log 2>&1
	$(TOP_VIEW_ENV) CORNER=FF openroad -no_init -exit -threads 4 flow/top/bank_views.tcl > $(TOP_BANK)/views_fast.log 2>&1
else
$(TOP_BANK_VIEWS) &: $(TOP_BANK_RTL) flow/top/bank_placeholder.py flow/bank/settings.tcl
	@mkdir -p $(TOP_BANK)
	TMPDIR=/tmp yosys -q -p "$(foreach lib,$(TOP_CELL_STUBS),read_liberty -lib $(lib);) \
	    read_slang --top l2c_tag_bank -D SYNTHESIS $(TOP_BANK_RTL); tee -q -o $(TOP_BANK)/ports.txt portlist l2c_tag_bank"
	$(PYTHON) flow/top/bank_placeholder.py $(TOP_BANK)/ports.txt flow/bank/settings.tcl \
	    $(shell $(PYTHON) flow/settings.py flow/top/settings.tcl bank_estimate) $(TOP_BANK)
endif

# The level's variables read the settings, so they wait until the settings exist.
ifneq ($(wildcard $(top_SETTINGS)),)
$(eval $(call flow_level,top))
endif

.PHONY: top-bank-views top-picture
top-bank-views: $(TOP_BANK_VIEWS)

top-picture: top-repair
	$(OPENROAD_PYTHON) flow/top/picture.py $(top_BUILD)/5_repair.odb runs/moray_l2c_placed.png

# PLACED REPAIR
# The generic placement repairs only slew and capacitance, under the functional constraints.
.PHONY: top-repair top-repair-timing
top-repair: top-place
	$(call flow_stage,top,5_repair,5_repair.odb,$(top_BUILD)/5_dpl.odb flow/top/repair.tcl $(FLOW_COMMON) $(top_SETTINGS) $(top_SDC),\
	    $(OPENROAD) flow/top/repair.tcl)

top-repair-timing: top-repair
	@for mode in $(call top_SETTING,timed_modes); do \
	    FLOW_SETTINGS=$(top_SETTINGS) FLOW_RESULTS=$(top_BUILD) FLOW_THREADS=$(FLOW_THREADS) FLOW_MODE=$$mode FLOW_STAGE=5_repair \
	        $(OPENROAD) flow/timing.tcl > $(top_BUILD)/logs/5_repair_timing_$$mode.log 2>&1 || exit 1; \
	done
	@grep -H "^wns\|^tns\|^hold\|^cells SL" $(top_BUILD)/reports/5_repair_timing_*.rpt

# FLOORPLAN TARGETS
# Channels, macro orientation, the notch, pin sides, routing layers and the SLVT share,
# checked on the repaired placement.
.PHONY: top-check-floorplan top-check-floorplan-bad
top-check-floorplan: top-repair
	$(OPENROAD_PYTHON) scripts/check_floorplan_top.py $(top_SETTINGS) $(top_BUILD)/5_repair.odb

# The case passes only on the channel failure, so that a fault of the placed top itself
# cannot stand in for it.
top-check-floorplan-bad: top-repair
	@output=$$($(OPENROAD_PYTHON) scripts/check_floorplan_top.py $(top_SETTINGS) \
	    tests/cases/check_floorplan_top_bad_settings.tcl $(top_BUILD)/5_repair.odb 2>&1); status=$$?; \
	echo "$$output" | grep "^FAIL"; \
	if [ $$status -eq 0 ] || ! echo "$$output" | grep -q "^FAIL middle channel"; then \
	    echo "top-check-floorplan-bad: the wrong settings were not caught"; exit 1; \
	else \
	    echo "top-check-floorplan-bad: the wrong settings were caught"; \
	fi

# BACK END
# From the stitched placement to GDS, as for the partition, once the level's settings exist.
top_BACKEND := flow/top/backend.tcl
top_BACK_EXTRA := flow/top/repair_removal.sdc
top_START := 5_1_scan
top_START_TARGET := top-scan
ifneq ($(wildcard $(top_SETTINGS)),)
$(eval $(call flow_backend,top))
endif
