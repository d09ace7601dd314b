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

.PHONY: ci ci-parts bench-bad reset-lines-bad stopped-pin-bad finish-bad selftest function early check-floorplan picture picture-final signoff clean

# ----------------------------------------------------------------------------
# Continuous integration: function, then the flow through placement
# ----------------------------------------------------------------------------

# The function checks and the flow run side by side: together they took
# about 45 minutes one after the other.
ci:
	$(MAKE) --no-print-directory -j 3 ci-parts

ci-parts: selftest function bench-bad reset-lines-bad xcheck xcheck-bad early check-floorplan stopped-pin-bad finish-bad

# The final ECO's retry after a router stop on DRT-1231 (scripts/stopped_pin.sh)
# must name the pin once and refuse any other stop.
stopped-pin-bad:
	tests/cases/stopped_pin_bad.sh build/stopped_pin_bad

# The finish recipe, with a stand-in for the flow, must fail and write no
# GDS when no final-ECO round ends met with no checker marker.
finish-bad:
	tests/cases/finish_stop_bad.sh build/finish_stop_bad

# The east-port scoreboard must fail on a discarded TLP's line.
bench-bad:
	tests/cases/bench_discard_bad.sh build/bench_discard_bad

# The bench's reset_lines run must fail on a copy of the RTL whose cclk reset
# keeps the egress unit's waiting lines.
reset-lines-bad:
	tests/cases/bench_reset_lines_bad.sh build/bench_reset_lines_bad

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

# The whole sign-off runs in the background beside the project's own checks
# (they took 30 minutes one after the other in run R8, the sign-off 66), on
# the layout that the finish target built once; its output goes to
# build/signoff/whole.log and is printed when both are done. The whole run
# records its figures in runs/signoff.csv (--record), so that the release
# run's figures come from make signoff itself.
RKB_SIGNOFF_JOBS ?= 10

#
# The rtl check gives different verdicts on one final netlist: on runs R8
# and R17 it failed in every whole run (1,157 to 1,159 registers unmatched
# or differing; patience 4, 8 or 12) and passed every time it ran on its
# own (7 of 7 items); on runs R9 and R15 it passed both ways. The failure
# stands as a 'tool:' row in signoff/pending. Both are run: the check on
# its own beside the rest, and make signoff fails unless it prints PASS
# for rtl there.
signoff: finish
	status=0; \
	mkdir -p $(SIGNOFF_OUT); \
	signoff run $(SIGNOFF_CONFIG) -j $(RKB_SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/whole > $(SIGNOFF_OUT)/whole.log 2>&1 & \
	whole=$$!; \
	signoff run $(SIGNOFF_CONFIG) --only rtl -j 2 --out $(SIGNOFF_OUT)/rtl > $(SIGNOFF_OUT)/rtl.log 2>&1 & \
	rtl=$$!; \
	for target in check-cells check-clock check-bad scan-shift scan-bad xcheck xcheck-bad; do \
	  $(MAKE) --no-print-directory RKB_CHECK_DEPS= $$target || status=1; \
	done; \
	wait $$rtl || status=1; \
	cat $(SIGNOFF_OUT)/rtl.log; \
	grep -q '^PASS  rtl ' $(SIGNOFF_OUT)/rtl.log || { echo "rtl run on its own: no PASS"; status=1; }; \
	wait $$whole || status=1; \
	cat $(SIGNOFF_OUT)/whole.log; \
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
