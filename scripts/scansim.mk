# ============================================================================
# scansim.mk -- scan shift and four-state reset simulations
# ============================================================================

SCAN_NETLIST ?= $(RKB_RESULTS)/6_final.v

.PHONY: scan-shift scan-bad xcheck xcheck-bad

# ----------------------------------------------------------------------------
# Scan shift on the final netlist
# ----------------------------------------------------------------------------

scan-shift:
	@$(RKB_FINAL_MET)
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --build build/scan

scan-bad:
	python3 tests/cases/scan_broken.py $(SCAN_NETLIST) build/scan_broken

# ----------------------------------------------------------------------------
# Four-state reset simulation of the RTL
# ----------------------------------------------------------------------------

xcheck:
	scripts/xcheck.sh build/xcheck

xcheck-bad:
	tests/cases/xcheck_bad.sh build/xcheck_bad
