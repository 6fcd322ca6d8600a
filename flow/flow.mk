# TOOLS
PYTHON ?= python3
FLOW_THREADS ?= 8
OPENROAD := openroad -no_init -exit -threads $(FLOW_THREADS)
OPENROAD_PYTHON := openroad -python -exit

FLOW_COMMON := flow/common.tcl flow/libs.tcl

# STAGE RECIPE
# $(1) level, $(2) stage name, $(3) output, $(4) inputs, $(5) commands
define flow_stage
	@mkdir -p $($(1)_RESULTS)/logs
	@if $(PYTHON) flow/stamp.py fresh $($(1)_RESULTS)/$(2).stamp $($(1)_RESULTS)/$(3) $(4); then \
	    echo "$(1) $(2): up to date"; \
	else \
	    echo "$(1) $(2): running"; \
	    rm -f $($(1)_RESULTS)/$(2).stamp; \
	    export $($(1)_ENV); \
	    ( $(5) ) > $($(1)_RESULTS)/logs/$(2).log 2>&1 || { tail -40 $($(1)_RESULTS)/logs/$(2).log; exit 1; }; \
	    $(PYTHON) flow/stamp.py write $($(1)_RESULTS)/$(2).stamp $($(1)_RESULTS)/$(3); \
	fi
endef

# LEVEL TARGETS
define flow_level
$(1)_RESULTS := $(or $($(1)_BUILD),build/$($(1)_DESIGN))
$(1)_ENV := FLOW_SETTINGS=$($(1)_SETTINGS) FLOW_RESULTS=$$($(1)_RESULTS) FLOW_THREADS=$(FLOW_THREADS) TMPDIR=/tmp
$(1)_RTL = $$(shell $(PYTHON) flow/settings.py $($(1)_SETTINGS) rtl_files)
$(1)_SDC_DIR = $$(shell $(PYTHON) flow/settings.py $($(1)_SETTINGS) sdc_dir)
$(1)_SDC = $$(wildcard $$($(1)_SDC_DIR)/$($(1)_DESIGN)_*.sdc)
$(1)_SETTING = $$(shell $(PYTHON) flow/settings.py $($(1)_SETTINGS) $$(1))
$(1)_DB = $$($(1)_RESULTS)
$(1)_PINS = $$(or $$(call $(1)_SETTING,pins_script),flow/pins.py)

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-gpl $(1)-place $(1)-timing $(1)-check $(1)-ci $(1)-image

$(1)-synth:
	$$(call flow_stage,$(1),1_synth,1_synth.v,flow/synth.tcl flow/libs.tcl $($(1)_SETTINGS) $$($(1)_RTL),\
	    FLOW_RTL="$$($(1)_RTL)" yosys -c flow/synth.tcl)
	@grep -m1 -A0 "cells$$$$" $$($(1)_DB)/reports/synth_stat.txt | sed 's/^/$(1) synthesis: /'

$(1)-floorplan: $(1)-synth
	$$(call flow_stage,$(1),2_floorplan,2_floorplan.odb,$$($(1)_DB)/1_synth.v flow/floorplan.tcl $$($(1)_PINS) flow/scan.py flow/settings.py \
	    $$(call $(1)_SETTING,floorplan_script) $(FLOW_COMMON) $($(1)_SETTINGS),\
	    $(OPENROAD) flow/floorplan.tcl && \
	    cp $$($(1)_DB)/2_1_floorplan.odb $$($(1)_DB)/2_2_floorplan.odb && \
	    $(OPENROAD_PYTHON) $$(call $(1)_SETTING,floorplan_script) $($(1)_SETTINGS) $$($(1)_DB)/2_2_floorplan.odb && \
	    $(OPENROAD_PYTHON) $$($(1)_PINS) $($(1)_SETTINGS) $$($(1)_DB)/2_2_floorplan.odb && \
	    $(OPENROAD_PYTHON) flow/scan.py swap $($(1)_SETTINGS) $$($(1)_DB)/2_2_floorplan.odb $$($(1)_DB)/2_floorplan.odb)

$(1)-pdn: $(1)-floorplan
	$$(call flow_stage,$(1),3_pdn,3_pdn.odb,$$($(1)_DB)/2_floorplan.odb flow/pdn.tcl $$(call $(1)_SETTING,pdn_script) $(FLOW_COMMON) $($(1)_SETTINGS),\
	    $(OPENROAD) flow/pdn.tcl)

$(1)-gpl: $(1)-pdn
	$$(call flow_stage,$(1),4_gpl,4_gpl.odb,$$($(1)_DB)/3_pdn.odb flow/gpl.tcl $(FLOW_COMMON) $($(1)_SETTINGS) $$($(1)_SDC),\
	    $(OPENROAD) flow/gpl.tcl)

$(1)-place: $(1)-gpl
	$$(call flow_stage,$(1),5_dpl,5_dpl.odb,$$($(1)_DB)/4_gpl.odb flow/dpl.tcl $(FLOW_COMMON) $($(1)_SETTINGS) $$($(1)_SDC),\
	    $(OPENROAD) flow/dpl.tcl)

$(1)-timing: $$(foreach mode,$$(call $(1)_SETTING,timed_modes),$(1)-timing-$$(mode))
	@grep -H "^wns\|^tns\|^hold\|^cells SL" $$($(1)_DB)/reports/5_dpl_timing_*.rpt

$(1)-timing-%: $(1)-place
	$$(call flow_stage,$(1),5_timing_$$*,reports/5_dpl_timing_$$*.rpt,$$($(1)_DB)/5_dpl.odb flow/timing.tcl $(FLOW_COMMON) $($(1)_SETTINGS) $$($(1)_SDC),\
	    FLOW_MODE=$$* FLOW_STAGE=5_dpl $(OPENROAD) flow/timing.tcl)

# A small picture of the placed level: 64 colours keep it near 50 kB.
$(1)-image: $(1)-place
	export $$($(1)_ENV) FLOW_STAGE=5_dpl QT_QPA_PLATFORM=offscreen; $(OPENROAD) flow/image.tcl > $$($(1)_DB)/logs/image.log 2>&1
	convert $$($(1)_DB)/reports/5_dpl.png -colors 64 PNG8:runs/$($(1)_DESIGN)_place.png

$(1)-check: $(1)-place
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $($(1)_SETTINGS) $$($(1)_DB)/5_dpl.odb

# The CI gate: constraints checked at global placement, then the floorplan check.
$(1)-ci: $(1)-gpl
	@! grep -H "WARNING STA-[0-9]*\].* not found" $$($(1)_DB)/logs/4_gpl.log
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $($(1)_SETTINGS) $$($(1)_DB)/4_gpl.odb
endef

# PARTITION
bank_DESIGN := l2c_tag_bank
bank_SETTINGS := flow/bank/settings.tcl
$(eval $(call flow_level,bank))

.PHONY: bank-check-bad
bank-check-bad: bank-gpl
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py $(bank_SETTINGS) tests/cases/check_floorplan_bad_settings.tcl $(bank_RESULTS)/4_gpl.odb; then \
	    echo "bank-check-bad: the wrong settings were not caught"; exit 1; \
	else \
	    echo "bank-check-bad: the wrong settings were caught"; \
	fi
