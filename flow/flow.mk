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
	    $$(call $(1)_SETTING,floorplan_script) $(FLOW_COMMON) $($(1)_SETTINGS) $$(call $(1)_SETTING,extra_lefs),\
	    $(OPENROAD) flow/floorplan.tcl && \
	    cp $$($(1)_DB)/2_1_floorplan.odb $$($(1)_DB)/2_2_floorplan.odb && \
	    $(OPENROAD_PYTHON) $$(call $(1)_SETTING,floorplan_script) $($(1)_SETTINGS) $$($(1)_DB)/2_2_floorplan.odb && \
	    $(OPENROAD_PYTHON) $$($(1)_PINS) $($(1)_SETTINGS) $$($(1)_DB)/2_2_floorplan.odb && \
	    $(OPENROAD_PYTHON) flow/scan.py swap $($(1)_SETTINGS) $$($(1)_DB)/2_2_floorplan.odb $$($(1)_DB)/2_floorplan.odb)

$(1)-pdn: $(1)-floorplan
	$$(call flow_stage,$(1),3_pdn,3_pdn.odb,$$($(1)_DB)/2_floorplan.odb flow/pdn.tcl $$(call $(1)_SETTING,pdn_script) $(FLOW_COMMON) $($(1)_SETTINGS) \
	    $$(call $(1)_SETTING,pins_after_pdn),\
	    $(OPENROAD) flow/pdn.tcl $$(foreach script,$$(call $(1)_SETTING,pins_after_pdn),&& $(OPENROAD_PYTHON) $$(script) $($(1)_SETTINGS) $$($(1)_DB)/3_pdn.odb))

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

# BACK END
# From the placed database (or the level's scan-stitched one) to GDS and the views for the
# level above. Each stage also reads the level's back-end settings, $(1)_BACKEND.
# $(1)_BACK_EXTRA lists further files that those settings source.
define flow_backend
$(1)_START ?= 5_dpl
$(1)_START_TARGET ?= $(1)-place
$(1)_BACK_ENV = $$($(1)_ENV) FLOW_BACKEND=$($(1)_BACKEND)
$(1)_BACK_INPUTS = flow/corners.tcl $(FLOW_COMMON) $($(1)_SETTINGS) $($(1)_BACKEND) $$($(1)_SDC) $($(1)_BACK_EXTRA)

.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-slew $(1)-slew-check $(1)-fill $(1)-final $(1)-gds $(1)-abstract $(1)-route-image

$(1)-cts: $$($(1)_START_TARGET)
	$$(call flow_stage,$(1),6_cts,6_cts.odb,$$($(1)_DB)/$$($(1)_START).odb flow/cts.tcl $$($(1)_BACK_INPUTS),\
	    export $$($(1)_BACK_ENV) FLOW_START=$$($(1)_START); $(OPENROAD) flow/cts.tcl)
	@cat $$($(1)_DB)/reports/6_cts.rpt

$(1)-grt: $(1)-cts
	$$(call flow_stage,$(1),7_grt,7_grt.odb,$$($(1)_DB)/6_cts.odb flow/grt.tcl flow/macro_obstructions.tcl $$($(1)_BACK_INPUTS),\
	    export $$($(1)_BACK_ENV); $(OPENROAD) flow/grt.tcl)
	@cat $$($(1)_DB)/reports/7_grt.rpt

$(1)-route: $(1)-grt
	$$(call flow_stage,$(1),8_drt,8_drt.odb,$$($(1)_DB)/7_grt.odb flow/drt.tcl $$($(1)_BACK_INPUTS),\
	    export $$($(1)_BACK_ENV); $(OPENROAD) flow/drt.tcl)
	@grep "^detailed route:" $$($(1)_DB)/logs/8_drt.log

# The last setup and hold fixes, on extracted parasitics of the routed database. A partition's
# timing views enter here, so new views rerun only the fixes, while a new LEF reruns the level.
# $(1)_ECO_HOLD_MODES names the passes after the first: a mode's name gives a hold pass in that
# mode, and refine a second repair pass (flow/eco.tcl).
# It is a make variable of the level's make file, not a setting, because the settings file is
# an input of every stage and a new entry there would rebuild the level from synthesis.
# The first pass writes 8_1_eco.odb, and pass n of the list after it 8_<n+1>_<name>.odb, each
# with a stamp of its own, so that a pass reruns only when its own inputs change. Fill starts
# from the last one, $(1)_ECO_LAST.
# $(1)_ECO_BYPASS, where a level's make file sets it, says why that level's ECO cannot run yet:
# the stage then passes the routed database on unchanged and its report says so.
# On the levels named in SLEW_FIX_LEVELS, the first pass and refine also run the slew fix
# (flow/slew_fix.tcl with the level's flow/LEVEL/slew_eco.tcl, below) before their reroute.
# $(1)_ECO_PARTIAL_CELLS, where a level's make file sets it, bounds the changed cells that a
# pass reroutes in part (flow/eco.tcl, 100 when unset).
$(1)_ECO_SLEW = $$(if $$(filter $(1),$$(SLEW_FIX_LEVELS)),$$($(1)_SLEW_ECO))
$(1)_ECO_SLEW_INPUTS = $$(if $$($(1)_ECO_SLEW),flow/slew_fix.tcl $$($(1)_ECO_SLEW) \
    $$(filter-out "" {},$$(shell sed -n 's/^set slew_sizes //p' $$($(1)_ECO_SLEW))))
$(1)_ECO_INPUTS = flow/extract.tcl flow/eco.tcl flow/reroute.tcl flow/macro_obstructions.tcl $$($(1)_BACK_INPUTS) \
    $$(call $(1)_SETTING,extra_libs) $$(call $(1)_SETTING,extra_libs_fast) $$(wildcard flow/$(1)/$(1).mk) \
    $$($(1)_ECO_SLEW_INPUTS)
$(1)_ECO_ENV = FLOW_SLEW_ECO=$$($(1)_ECO_SLEW) FLOW_ECO_PARTIAL_CELLS=$$($(1)_ECO_PARTIAL_CELLS)
$(1)_ECO_LAST = $$(if $$($(1)_ECO_HOLD_MODES),8_$$(words x $$($(1)_ECO_HOLD_MODES))_$$(lastword $$($(1)_ECO_HOLD_MODES)),8_1_eco)
$(1)-eco: $(1)-route
	$$(call flow_stage,$(1),8_1_eco,8_1_eco.odb,$$($(1)_DB)/8_drt.odb $$($(1)_ECO_INPUTS),\
	    $$(if $$($(1)_ECO_BYPASS),\
	        cp $$($(1)_DB)/8_drt.odb $$($(1)_DB)/8_1_eco.odb && echo "mode bypass: $$($(1)_ECO_BYPASS)" > $$($(1)_DB)/reports/8_1_eco.rpt,\
	        export $$($(1)_BACK_ENV) $$($(1)_ECO_ENV); FLOW_STAGE=8_drt $(OPENROAD) flow/extract.tcl && $(OPENROAD) flow/eco.tcl))
	@cat $$($(1)_DB)/reports/8_1_eco.rpt
	@start=8_1_eco; number=1; \
	for pass in $$($(1)_ECO_HOLD_MODES); do \
	    number=$$$$((number + 1)); out=8_$$$${number}_$$$$pass; \
	    if $(PYTHON) flow/stamp.py fresh $$($(1)_DB)/$$$$out.stamp $$($(1)_DB)/$$$$out.odb $$($(1)_DB)/$$$$start.odb $$($(1)_ECO_INPUTS); then \
	        echo "$(1) $$$$out: up to date"; \
	    else \
	        echo "$(1) $$$$out: running"; \
	        rm -f $$($(1)_DB)/$$$$out.stamp; \
	        export $$($(1)_ENV) $$($(1)_BACK_ENV) $$($(1)_ECO_ENV); \
	        ( FLOW_STAGE=$$$$start $(OPENROAD) flow/extract.tcl && \
	          FLOW_ECO_MODE=$$$$pass FLOW_ECO_START=$$$$start FLOW_ECO_OUT=$$$$out $(OPENROAD) flow/eco.tcl ) \
	            > $$($(1)_DB)/logs/$$$$out.log 2>&1 || { tail -40 $$($(1)_DB)/logs/$$$$out.log; exit 1; }; \
	        $(PYTHON) flow/stamp.py write $$($(1)_DB)/$$$$out.stamp $$($(1)_DB)/$$$$out.odb; \
	    fi; \
	    cat $$($(1)_DB)/reports/$$$$out.rpt; \
	    start=$$$$out; \
	done

# Slew fix (flow/slew_fix.tcl), with the level's own file flow/LEVEL/slew_eco.tcl: sizes from
# flat timing, larger drivers, split high-fanout nets and guides on higher layers for long nets
# that a partition drives. On the levels named in SLEW_FIX_LEVELS (the top's) it runs inside the
# ECO's first pass and its check inside refine, before their reroutes (above). Setting
# SLEW_FIX_LEVELS empty on make's command line builds a level without it, as the flat sizing
# list needs (flow/flat.mk).
# The two stages below run it on its own after the ECO's last pass, with only the changed nets
# routed again, each paying the router's pass over the whole die. Fill started from them up to
# ba7bed8; the flow no longer runs them.
SLEW_FIX_LEVELS ?= top
$(1)_SLEW_ECO = $$(wildcard flow/$(1)/slew_eco.tcl)
$(1)-slew: $(1)-eco
	$$(if $$($(1)_SLEW_ECO),,$$(error $(1)-slew: flow/$(1)/slew_eco.tcl does not exist))
	$$(call flow_stage,$(1),9_0_slew,9_0_slew.odb,$$($(1)_DB)/$$($(1)_ECO_LAST).odb $$($(1)_DB)/reports/$$($(1)_ECO_LAST)_violations.rpt \
	    flow/extract.tcl flow/slew_fix.tcl flow/reroute.tcl flow/macro_obstructions.tcl $$($(1)_SLEW_ECO) \
	    $$(if $$($(1)_SLEW_ECO),$$(filter-out "" {},$$(shell sed -n 's/^set slew_sizes //p' $$($(1)_SLEW_ECO)))) $$($(1)_BACK_INPUTS) \
	    $$(call $(1)_SETTING,extra_libs) $$(call $(1)_SETTING,extra_libs_fast),\
	    export $$($(1)_BACK_ENV) FLOW_ECO_LAST=$$($(1)_ECO_LAST) FLOW_SLEW_ECO=$$($(1)_SLEW_ECO); \
	    FLOW_STAGE=$$($(1)_ECO_LAST) $(OPENROAD) flow/extract.tcl && $(OPENROAD) flow/slew_fix.tcl)
	@cat $$($(1)_DB)/reports/9_0_slew.rpt

# Its check pass (9_1_slew): the same script with FLOW_SLEW_PASS=check, on the extraction of the
# first pass's database, sizes the drivers of pins that the reroute's new neighbours took over
# the target, and routes only their nets again.
$(1)-slew-check: $(1)-slew
	$$(call flow_stage,$(1),9_1_slew,9_1_slew.odb,$$($(1)_DB)/9_0_slew.odb $$($(1)_DB)/reports/9_0_slew_violations.rpt \
	    flow/extract.tcl flow/slew_fix.tcl flow/reroute.tcl flow/macro_obstructions.tcl $$($(1)_SLEW_ECO) $$($(1)_BACK_INPUTS) \
	    $$(call $(1)_SETTING,extra_libs) $$(call $(1)_SETTING,extra_libs_fast),\
	    export $$($(1)_BACK_ENV) FLOW_SLEW_ECO=$$($(1)_SLEW_ECO) FLOW_SLEW_PASS=check; \
	    FLOW_STAGE=9_0_slew $(OPENROAD) flow/extract.tcl && $(OPENROAD) flow/slew_fix.tcl)
	@cat $$($(1)_DB)/reports/9_1_slew.rpt

# Before the fillers, fill moves the cells at router violations against the supply's via
# stacks that the last reroute left, and routes their nets again (flow/route_fix.tcl).
$(1)_FILL_START = $$($(1)_ECO_LAST)
$(1)-fill: $(1)-eco
	$$(call flow_stage,$(1),9_fill,9_fill.odb,$$($(1)_DB)/$$($(1)_FILL_START).odb $$($(1)_DB)/reports/$$($(1)_FILL_START)_violations.rpt flow/fill.tcl flow/route_fix.tcl \
	    flow/reroute.tcl flow/macro_obstructions.tcl $$($(1)_BACK_INPUTS),\
	    export $$($(1)_BACK_ENV) FLOW_FILL_START=$$($(1)_FILL_START); $(OPENROAD) flow/fill.tcl)

# The database, DEF, netlist and one SPEF a corner, then the routed timing of every mode, each
# with a stamp of its own.
$(1)_REPORT_INPUTS = $$($(1)_DB)/final.odb $$($(1)_DB)/final_slow.spef $$($(1)_DB)/final_fast.spef flow/report.tcl \
    $$($(1)_BACK_INPUTS) $$(call $(1)_SETTING,extra_libs) $$(call $(1)_SETTING,extra_libs_fast)
$(1)-final: $(1)-fill
	$$(call flow_stage,$(1),final,final.odb,$$($(1)_DB)/9_fill.odb flow/final.tcl $$($(1)_BACK_INPUTS),\
	    export $$($(1)_BACK_ENV); $(OPENROAD) flow/final.tcl)
	@for mode in $$(call $(1)_SETTING,modes); do \
	    stamp=$$($(1)_DB)/final_timing_$$$$mode.stamp; \
	    report=$$($(1)_DB)/reports/final_timing_$$$$mode.rpt; \
	    if $(PYTHON) flow/stamp.py fresh $$$$stamp $$$$report $$($(1)_REPORT_INPUTS); then \
	        echo "$(1) final timing $$$$mode: up to date"; \
	    else \
	        rm -f $$$$stamp; \
	        export $$($(1)_BACK_ENV) FLOW_MODE=$$$$mode; \
	        $(OPENROAD) flow/report.tcl > $$($(1)_DB)/logs/final_timing_$$$$mode.log 2>&1 || exit 1; \
	        $(PYTHON) flow/stamp.py write $$$$stamp $$$$report; \
	    fi; \
	    tail -7 $$$$report; \
	done

# Cells keep their library layouts as instances, and the platform macros, which ship no
# layout, stay empty black boxes.
$(1)-gds: $(1)-final
	$$(call flow_stage,$(1),final_gds,final.gds,$$($(1)_DB)/final.odb $$($(1)_DB)/final.def flow/gds.py $$(call $(1)_SETTING,extra_gds),\
	    klayout -zz -r flow/gds.py -rd tech=$(ASAP7)/KLayout/asap7.lyt \
	        -rd lefs="$$(call level_lefs,$(1))" -rd def_file=$$($(1)_DB)/final.def \
	        -rd cells="$$(foreach vt,$$(call $(1)_SETTING,vt_list),$(ASAP7)/gds/asap7sc7p5t_28_$$(vt)_220121a.gds) $$(call $(1)_SETTING,extra_gds)" \
	        -rd top=$($(1)_DESIGN) -rd allow_empty="fake.*" -rd out=$$($(1)_DB)/final.gds)
	@grep "^gds:" $$($(1)_DB)/logs/final_gds.log

# A small picture of the routed level, as for the placed one.
$(1)-route-image: $(1)-final
	export $$($(1)_ENV) FLOW_STAGE=final QT_QPA_PLATFORM=offscreen; $(OPENROAD) flow/image.tcl > $$($(1)_DB)/logs/route_image.log 2>&1
	convert $$($(1)_DB)/reports/final.png -colors 64 PNG8:runs/$($(1)_DESIGN)_route.png

# LEF and one Liberty view a corner for the level above, each corner in a session of its own.
$(1)-abstract: $(1)-final
	$$(call flow_stage,$(1),abstract,$($(1)_DESIGN)_fast.lib,$$($(1)_DB)/final.odb $$($(1)_DB)/final_slow.spef flow/abstract.tcl $$($(1)_BACK_INPUTS),\
	    export $$($(1)_BACK_ENV); \
	    FLOW_CORNER=SS FLOW_VIEW=slow $(OPENROAD) flow/abstract.tcl && \
	    FLOW_CORNER=FF FLOW_VIEW=fast $(OPENROAD) flow/abstract.tcl)
	@ls $$($(1)_DB)/$($(1)_DESIGN).lef $$($(1)_DB)/$($(1)_DESIGN)_slow.lib $$($(1)_DB)/$($(1)_DESIGN)_fast.lib
endef

ASAP7 := $(FLOW_HOME)/platforms/asap7
level_lefs = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(call $(1)_SETTING,vt_list),$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(call $(1)_SETTING,macros),$(ASAP7)/lef/$(macro).lef) $(call $(1)_SETTING,extra_lefs)

# Scan stitching, from its own makefile when present
ifeq ($(filter flow/scan.mk,$(MAKEFILE_LIST)),)
-include flow/scan.mk
endif

bank_BACKEND := flow/bank/backend.tcl
ifneq ($(wildcard flow/scan.mk),)
bank_START := 5_1_scan
bank_START_TARGET := bank-scan
endif
$(eval $(call flow_backend,bank))

# FUNCTIONAL SRAM PATHS
# At least 40 ps of setup slack in func at SS on the routed, extracted partition. The second
# target must fail: it runs the check on a copy of the constraints that no layout can meet.
SRAM_PATH_ENV = FLOW_SETTINGS=$(bank_SETTINGS) SRAM_PATH_DB=$(bank_RESULTS)/final.odb \
    SRAM_PATH_SPEF=$(bank_RESULTS)/final_slow.spef SRAM_PATH_BAR=40

.PHONY: bank-sram-paths bank-sram-paths-bad
bank-sram-paths: bank-final
	$(SRAM_PATH_ENV) SRAM_PATH_SDC=constraints/l2c_tag_bank_func.sdc \
	    $(OPENROAD) scripts/sram_path_slack.tcl > $(bank_RESULTS)/logs/sram_path_slack.log 2>&1 \
	    || { grep "^sram_path_slack" $(bank_RESULTS)/logs/sram_path_slack.log; exit 1; }
	@grep "^sram_path_slack" $(bank_RESULTS)/logs/sram_path_slack.log

bank-sram-paths-bad: bank-final
	@if $(SRAM_PATH_ENV) SRAM_PATH_SDC=tests/cases/sram_path_tight_func.sdc \
	        $(OPENROAD) scripts/sram_path_slack.tcl > $(bank_RESULTS)/logs/sram_path_slack_bad.log 2>&1 \
	    || ! grep -q "^sram_path_slack: FAIL" $(bank_RESULTS)/logs/sram_path_slack_bad.log; then \
	    echo "bank-sram-paths-bad: the tightened constraints passed"; exit 1; \
	fi
	@echo "bank-sram-paths-bad: the tightened constraints were caught"

# SIGN-OFF
# The whole run takes a while, so it is a target of its own and not part of the flow.
.PHONY: bank-signoff
bank-signoff: bank-gds
	signoff run signoff/l2c_tag_bank.toml --out build/signoff/l2c_tag_bank
