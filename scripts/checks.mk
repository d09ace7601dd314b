# ============================================================================
# checks.mk -- cell, utilization and clock tree checks
# ============================================================================

RKB_FINAL    = $(RKB_RESULTS)/6_final.odb
RKB_OPENROAD = openroad -exit -no_init -threads $(RKB_THREADS)

# Alone, each check builds the final layout first. make signoff builds it
# once and runs the checks with RKB_CHECK_DEPS empty, beside the whole
# sign-off run: the finish target streams the GDS again (the flow's
# check-klayout step), which must not happen under a running sign-off.
RKB_CHECK_DEPS ?= finish

.PHONY: check-cells check-clock check-bad

check-cells: $(RKB_CHECK_DEPS)
	RKB_ODB=$(RKB_FINAL) $(RKB_OPENROAD) scripts/check_cells.tcl

# Both corners run even when the first fails.
check-clock: $(RKB_CHECK_DEPS)
	status=0; \
	for corner in slow fast; do \
	  RKB_ODB=$(RKB_FINAL) RKB_CORNER=$$corner $(RKB_OPENROAD) scripts/check_clock.tcl || status=1; \
	done; \
	exit $$status

# Each test passes only when the check that it feeds fails.
check-bad: $(RKB_CHECK_DEPS)
	status=0; \
	for test in cells_bad clock_bad unwired_bad open_bad markers_bad wide_bad; do \
	  RKB_ODB=$(RKB_FINAL) $(RKB_OPENROAD) tests/cases/$$test.tcl || status=1; \
	done; \
	exit $$status
