# ============================================================================
# checks.mk -- cell, utilization and clock tree checks
# ============================================================================

RKB_FINAL    = $(RKB_RESULTS)/6_final.odb
RKB_OPENROAD = openroad -exit -no_init -threads $(RKB_THREADS)

.PHONY: check-cells check-clock check-bad

check-cells: finish
	RKB_ODB=$(RKB_FINAL) $(RKB_OPENROAD) scripts/check_cells.tcl

# Both corners run even when the first fails.
check-clock: finish
	status=0; \
	for corner in slow fast; do \
	  RKB_ODB=$(RKB_FINAL) RKB_CORNER=$$corner $(RKB_OPENROAD) scripts/check_clock.tcl || status=1; \
	done; \
	exit $$status

# Each test passes only when the check that it feeds fails.
check-bad: finish
	status=0; \
	for test in cells_bad clock_bad; do \
	  RKB_ODB=$(RKB_FINAL) $(RKB_OPENROAD) tests/cases/$$test.tcl || status=1; \
	done; \
	exit $$status
