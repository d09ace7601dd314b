# ============================================================================
# views.mk -- hand-off views of the final layout
# ============================================================================

RKB_VIEWS       ?= $(RKB_WORK)/views
RKB_VIEW_INPUTS  = $(addprefix $(RKB_RESULTS)/6_final.,odb gds spef v)
RKB_VIEW_FOLDERS = gds lef lib netlist spef sdc skew work
RKB_VIEW_ENV     = RKB_RESULTS=$(RKB_RESULTS) RKB_VIEWS=$(RKB_VIEWS)

.PHONY: views views-check views-bad

# The views are cut from the final stage's files as they stand. A missing
# one stops here with a message, because a rule that reached back to the
# finish target would start the whole flow again.
$(RKB_VIEW_INPUTS):
	@echo "$@ is missing: build the final layout with 'make finish' first" >&2
	@exit 1

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The kit's extraction rules hold one RC corner, so the one SPEF serves the
# SS and the FF views alike. The constraints of each mode are written in a
# session of their own, and each corner's model in another.
views: $(RKB_VIEW_INPUTS)
	@$(RKB_FINAL_MET)
	rm -rf $(addprefix $(RKB_VIEWS)/,$(RKB_VIEW_FOLDERS) SHA256SUMS)
	mkdir -p $(addprefix $(RKB_VIEWS)/,$(RKB_VIEW_FOLDERS))
	cp $(RKB_RESULTS)/6_final.gds  $(RKB_VIEWS)/gds/sepiolite_rkb.gds
	cp $(RKB_RESULTS)/6_final.v    $(RKB_VIEWS)/netlist/sepiolite_rkb.v
	cp $(RKB_RESULTS)/6_final.spef $(RKB_VIEWS)/spef/sepiolite_rkb.spef
	cp flow/skew_schedule.csv doc/skew_schedule.rst $(RKB_VIEWS)/skew/
	$(RKB_VIEW_ENV) $(RKB_OPENROAD) scripts/write_views.tcl
	for mode in func shift; do \
	  $(RKB_VIEW_ENV) RKB_MODE=$$mode $(RKB_OPENROAD) scripts/write_views.tcl || exit 1; \
	done
	for corner in slow fast; do \
	  $(RKB_VIEW_ENV) RKB_CORNER=$$corner $(RKB_OPENROAD) scripts/write_models.tcl || exit 1; \
	  $(RKB_VIEW_ENV) RKB_CORNER=$$corner sta -no_init -exit scripts/compare_models.tcl || exit 1; \
	done
	cd $(RKB_VIEWS) && find gds lef lib netlist spef sdc skew -type f | sort | xargs sha256sum > SHA256SUMS

# ----------------------------------------------------------------------------
# Each view read back by the tool that uses it
# ----------------------------------------------------------------------------

# Each mode's constraints are also read as sign-off reads them, on the final
# database, and compared with the written view.
views-check:
	status=0; \
	RKB_VIEWS=$(RKB_VIEWS) $(RKB_OPENROAD) scripts/read_views.tcl || status=1; \
	RKB_VIEWS=$(RKB_VIEWS) sta -no_init -exit scripts/read_views.tcl || status=1; \
	for mode in func shift; do \
	  $(RKB_VIEW_ENV) RKB_MODE=$$mode $(RKB_OPENROAD) scripts/read_views.tcl || status=1; \
	done; \
	klayout -zz -r scripts/read_gds.py -rd views=$(RKB_VIEWS) || status=1; \
	exit $$status

# Passes only when the check rejects each broken copy of the views.
views-bad:
	$(RKB_VIEW_ENV) RKB_OPENROAD="$(RKB_OPENROAD)" tests/cases/views_bad.sh $(RKB_VIEWS)_bad
