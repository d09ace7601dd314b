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

# Only a finish whose final ECO ended met touches the stamp. A failed one
# leaves its last round's database and the flow's first GDS in place, so a
# check that reads the final files without the finish target tests this
# first.
RKB_FINAL_MET = [ -e $(RKB_SWAPPED) ] && [ ! $(RKB_FINAL) -nt $(RKB_SWAPPED) ] || \
  { echo "$(RKB_FINAL) is not the database of a final ECO that ended met: no newer $(RKB_SWAPPED), run 'make finish'" >&2; exit 1; }

.PHONY: check-cells check-clock check-bad

check-cells: $(RKB_CHECK_DEPS)
	@$(RKB_FINAL_MET)
	RKB_ODB=$(RKB_FINAL) $(RKB_OPENROAD) scripts/check_cells.tcl

# Both corners run even when the first fails.
check-clock: $(RKB_CHECK_DEPS)
	@$(RKB_FINAL_MET)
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
