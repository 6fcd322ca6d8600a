# SCAN AND RESET CHECKS
SCAN_BUILD := build/scan
XCHECK_BUILD := build/xcheck

.PHONY: bank-scan top-scan scan-shift-bank scan-shift-top xcheck check-own-fail

# STITCHING
# Chains are stitched on each level's placed database and written as stage 5_1_scan.
bank-scan: bank-place
	$(call flow_stage,bank,5_1_scan,5_1_scan.odb,$(bank_RESULTS)/5_dpl.odb flow/scan_stitch.py flow/settings.py $(bank_SETTINGS),\
	    $(OPENROAD_PYTHON) flow/scan_stitch.py $(bank_SETTINGS) $(bank_RESULTS)/5_dpl.odb $(bank_RESULTS)/5_1_scan.odb $(bank_RESULTS)/scan_chains.txt)
	@grep "^scan_stitch: \(chain\|[0-9]\)" $(bank_RESULTS)/logs/5_1_scan.log

# The top is stitched after its placed repair.
top-scan: top-repair
	$(call flow_stage,top,5_1_scan,5_1_scan.odb,$(top_BUILD)/5_repair.odb flow/scan_stitch.py flow/settings.py $(top_SETTINGS),\
	    $(OPENROAD_PYTHON) flow/scan_stitch.py $(top_SETTINGS) $(top_BUILD)/5_repair.odb $(top_BUILD)/5_1_scan.odb $(top_BUILD)/scan_chains.txt)
	@grep "^scan_stitch: \(chain\|[0-9]\)" $(top_BUILD)/logs/5_1_scan.log

# SHIFT SIMULATION
# The top is simulated with the partition's own stitched netlist in each bank, so every one of
# its chains is shifted from the top's ports.
# SCAN_BANK_DB and SCAN_TOP_DB name other databases of the same stitching, such as the routed
# ones that sign-off simulates; the walk along each chain looks through port and hold buffers.
SCAN_BANK_DB ?= $(bank_RESULTS)/5_1_scan.odb
SCAN_TOP_DB ?= $(top_BUILD)/5_1_scan.odb
scan-shift-bank: bank-scan
	$(PYTHON) scripts/scan_shift_sim.py $(SCAN_BUILD)/bank $(SCAN_BANK_DB) $(bank_RESULTS)/scan_chains.txt

# The top's level exists only once its settings are written, so its stitching runs in a make of its own.
scan-shift-top: bank-scan
	$(MAKE) --no-print-directory top-scan
	$(PYTHON) scripts/scan_shift_sim.py $(SCAN_BUILD)/top $(SCAN_TOP_DB) $(top_BUILD)/scan_chains.txt \
	    --partition $(SCAN_BANK_DB) $(bank_RESULTS)/scan_chains.txt

# FOUR-STATE RESET SIMULATION
xcheck:
	$(PYTHON) scripts/reset_xcheck.py $(XCHECK_BUILD)/rtl

# BAD INPUTS
# Each check must fail on its bad input from tests/cases/, and for the reason planted there.
check-own-fail: bank-scan
	@mkdir -p $(SCAN_BUILD)/bad $(XCHECK_BUILD)
	@if $(OPENROAD_PYTHON) flow/scan_stitch.py $(bank_SETTINGS) tests/cases/scan_stitch_short_limit.tcl $(bank_RESULTS)/5_dpl.odb \
	        $(SCAN_BUILD)/bad/5_1_scan.odb $(SCAN_BUILD)/bad/scan_chains.txt > $(SCAN_BUILD)/bad/stitch.log 2>&1 \
	    || ! grep -q "over the limit" $(SCAN_BUILD)/bad/stitch.log; then \
	    echo "check-own-fail: scan stitching did not refuse chains over the limit"; exit 1; \
	fi
	@echo "check-own-fail: scan stitching refused chains over the limit"
	@if $(PYTHON) scripts/scan_shift_sim.py $(SCAN_BUILD)/bad/shift $(bank_RESULTS)/5_1_scan.odb $(bank_RESULTS)/scan_chains.txt \
	        --break-case tests/cases/scan_swapped_si.txt > $(SCAN_BUILD)/bad/shift.log 2>&1 \
	    || ! grep -q "^chain .*FAIL" $(SCAN_BUILD)/bad/shift.log; then \
	    echo "check-own-fail: the shift simulation did not flag swapped scan inputs"; exit 1; \
	fi
	@echo "check-own-fail: the shift simulation caught swapped scan inputs"
	@if $(PYTHON) scripts/reset_xcheck.py $(XCHECK_BUILD)/lost_reset --patch tests/cases/xcheck_lost_reset.patch \
	        > $(XCHECK_BUILD)/lost_reset.log 2>&1 \
	    || ! grep -q "XCHECK unknown" $(XCHECK_BUILD)/lost_reset.log; then \
	    echo "check-own-fail: the reset check did not flag a register without reset"; exit 1; \
	fi
	@echo "check-own-fail: the reset check caught a register without reset"
