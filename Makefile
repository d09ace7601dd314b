# ============================================================================
# Makefile -- build, check and sign off the rkb level
# ============================================================================

SIGNOFF_CONFIG := signoff/rkb.toml
SIGNOFF_OUT    := build/signoff

include flow/flow.mk
include model/model.mk
include scripts/checks.mk
include scripts/scansim.mk
include scripts/views.mk

.PHONY: ci ci-parts bench-bad selftest function early check-floorplan picture picture-final signoff clean

# ----------------------------------------------------------------------------
# Continuous integration: function, then the flow through placement
# ----------------------------------------------------------------------------

# The function checks and the flow run side by side: together they took
# about 45 minutes one after the other.
ci:
	$(MAKE) --no-print-directory -j 3 ci-parts

ci-parts: selftest function bench-bad xcheck xcheck-bad early check-floorplan

# The east-port scoreboard must fail on a discarded TLP's line.
bench-bad:
	tests/cases/bench_discard_bad.sh build/bench_discard_bad

selftest:
	python3 model/rkb_model.py selftest

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(RKB_THREADS) --out $(SIGNOFF_OUT)/function

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RKB_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/early

check-floorplan: place
	openroad -exit -no_init scripts/check_floorplan.tcl
	openroad -exit -no_init tests/cases/floorplan_bad.tcl

# ----------------------------------------------------------------------------
# Whole sign-off, outside CI: the final layout from a clean checkout, the
# project's own checks with their bad-input tests, then every sign-off check
# ----------------------------------------------------------------------------

signoff: finish
	status=0; \
	for target in check-cells check-clock check-bad scan-shift scan-bad xcheck xcheck-bad; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -j $(RKB_THREADS) --out $(SIGNOFF_OUT)/whole || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Layout pictures of the placed and the final database, for runs/
# ----------------------------------------------------------------------------

picture: place
	RKB_ODB=$(RKB_RESULTS)/3_place.odb RKB_DEF=build/rkb/3_place.def openroad -exit -no_init scripts/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd def=build/rkb/3_place.def -rd png=build/rkb/3_place.png

picture-final: finish
	klayout -zz -r scripts/layout_picture.py -rd def=$(RKB_RESULTS)/6_final.def -rd png=build/rkb/6_final.png

clean:
	rm -rf build/rkb build/signoff build/model
