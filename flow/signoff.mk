# SIGN-OFF OF BOTH LEVELS
# Every level is rebuilt to GDS and judged, with the project's own checks beside the command.
# A step that fails stops nothing after it: each runs, each leaves one summary line, and the
# target fails at the end if any step did. The top's targets exist only once its settings
# are written, so they are made by a second make.
SIGNOFF_STEPS := build/signoff/steps
SIGNOFF_SUMMARY := $(SIGNOFF_STEPS)/summary.txt
SIGNOFF_CORES ?= $(FLOW_THREADS)

# $(1) step, $(2) command
signoff_step = if ( $(2) ) > $(SIGNOFF_STEPS)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
    echo "$$result  $(1)" | tee -a $(SIGNOFF_SUMMARY)

# $(1) configuration. SIGNOFF OPEN exits 0 with misses on the pending list, so only SIGNOFF PASS
# counts, whatever the exit status.
signoff_level = signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) --out build/signoff/$(1) > $(SIGNOFF_STEPS)/$(1).log 2>&1; \
    verdict=$$(grep -o "^SIGNOFF [A-Z]*" $(SIGNOFF_STEPS)/$(1).log | tail -1); \
    if [ "$$verdict" = "SIGNOFF PASS" ]; then result=PASS; else result=FAIL; fi; \
    echo "$$result  signoff $(1): $${verdict:-no verdict}" | tee -a $(SIGNOFF_SUMMARY)

.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_STEPS)
	@mkdir -p $(SIGNOFF_STEPS)
# PARTITION
	@$(call signoff_step,bank-gds,$(MAKE) --no-print-directory bank-gds)
	@$(call signoff_step,bank-abstract,$(MAKE) --no-print-directory bank-abstract)
	@$(call signoff_level,l2c_tag_bank)
	@$(call signoff_step,bank-sram-paths,$(MAKE) --no-print-directory bank-sram-paths)
	@$(call signoff_step,scan-shift-bank,$(MAKE) --no-print-directory scan-shift-bank SCAN_BANK_DB=$(bank_RESULTS)/final.odb)
# TOP
	@$(call signoff_step,top-gds,$(MAKE) --no-print-directory top-gds)
	@$(call signoff_step,top-check-floorplan,$(MAKE) --no-print-directory top-check-floorplan)
	@$(call signoff_step,scan-shift-top,$(MAKE) --no-print-directory scan-shift-top SCAN_BANK_DB=$(bank_RESULTS)/final.odb SCAN_TOP_DB=$(top_BUILD)/final.odb)
	@$(call signoff_level,moray_l2c)
	@$(call signoff_step,top-drc-sram-pins,$(MAKE) --no-print-directory top-drc-sram-pins)
# BOTH LEVELS
	@$(call signoff_step,flat-timing,$(MAKE) --no-print-directory flat-timing)
	@$(call signoff_step,xcheck,$(MAKE) --no-print-directory xcheck)
	@echo "signoff: logs in $(SIGNOFF_STEPS)"
	@cat $(SIGNOFF_SUMMARY)
	@! grep -q "^FAIL" $(SIGNOFF_SUMMARY)

# SRAM PINS IN THE TOP'S DRC
# The sign-off's drc of the top takes the partition's SRAMs, which have no layout, as empty
# cells and not as their LEF pins, so the partition's supply vias onto their M4 pins read as
# M4.W.3 markers there. Every marker of that rule must lie on such a pin. The second target
# must fail: its list holds one marker away from every SRAM.
TOP_DRC_LIST ?= build/signoff/moray_l2c/drc/violations.txt
TOP_DRC_PINS = $(OPENROAD_PYTHON) scripts/check_drc_sram_pins.py $(top_BUILD)/final.odb $(bank_RESULTS)/final.odb fakeram_256x64

.PHONY: top-drc-sram-pins top-drc-sram-pins-bad
top-drc-sram-pins:
	$(TOP_DRC_PINS) $(TOP_DRC_LIST)

top-drc-sram-pins-bad:
	@if $(TOP_DRC_PINS) tests/cases/drc_sram_pins_off_pin.txt > $(top_BUILD)/logs/drc_sram_pins_bad.log 2>&1 \
	    || ! grep -q "^drc_sram_pins: FAIL, 1 markers" $(top_BUILD)/logs/drc_sram_pins_bad.log; then \
	    echo "top-drc-sram-pins-bad: the marker away from the SRAMs was not caught"; exit 1; \
	fi
	@echo "top-drc-sram-pins-bad: the marker away from the SRAMs was caught"

# HAND-OFF VIEWS
# From the routed top: GDS with the partitions merged, an abstract with the L outline, one
# Liberty view a corner, netlist, parasitics and the constraints of each mode, and the
# partition's netlist and parasitics for flat timing. Each Liberty view is written in a session
# of its own, from constraints without the input driver.
HANDOFF := build/handoff
HANDOFF_ENV = FLOW_SETTINGS=$(top_SETTINGS) HANDOFF_DB=$(top_BUILD)/final.odb \
    HANDOFF_SPEF=$(top_BUILD)/final_slow.spef HANDOFF_DIR=$(HANDOFF)

.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory bank-final top-gds
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/logs
	cp $(top_BUILD)/final.gds $(HANDOFF)/moray_l2c.gds
	cp $(top_BUILD)/final.v $(HANDOFF)/moray_l2c.v
	cp $(top_BUILD)/final_slow.spef $(HANDOFF)/moray_l2c.spef
	cp $(bank_RESULTS)/final.v $(HANDOFF)/l2c_tag_bank.v
	cp $(bank_RESULTS)/final_slow.spef $(HANDOFF)/l2c_tag_bank.spef
	for corner in SS TT FF; do \
	    $(HANDOFF_ENV) HANDOFF_CORNER=$$corner $(OPENROAD) flow/top/handoff.tcl > $(HANDOFF)/logs/views_$$corner.log 2>&1 \
	        || { tail -20 $(HANDOFF)/logs/views_$$corner.log; exit 1; }; \
	done
	for mode in $$($(PYTHON) flow/settings.py $(top_SETTINGS) modes); do \
	    $(HANDOFF_ENV) HANDOFF_MODE=$$mode $(OPENROAD) flow/top/handoff_sdc.tcl > $(HANDOFF)/logs/sdc_$$mode.log 2>&1 \
	        || { tail -20 $(HANDOFF)/logs/sdc_$$mode.log; exit 1; }; \
	done
	@ls -l $(HANDOFF)
