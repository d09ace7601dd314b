# ============================================================================
# flow.mk -- the rkb level from synthesis to the final layout
# ============================================================================

RKB_ROOT    := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)
RKB_WORK    ?= $(RKB_ROOT)/build/rkb
RKB_THREADS ?= 6
# Global placement did not converge on 8 threads (run P2); routing repeats
# exactly at its own fixed count. Detailed routing took 42 to 45 GB on 14
# threads (run R2) and 46.6 GB on 12 (run R4), on a machine of 47 GB, when
# the layouts reached it with tens of thousands of violations; on the
# closed layouts since, it peaked at 21.6 GB on 8 threads (run R8's first
# route) and 20.6 GB after 21 minutes of the same first pass on 12 (trial
# B from R8's global route), so the router's memory follows the layout, not
# the thread count. It runs on 12, so that make signoff fits a working day:
# run R8 spent 2 h 16 min in detailed routing on 8 threads.
RKB_ROUTE_THREADS ?= 12

# The flow's own makefile runs one step at a time: its rules race under -j
# (2_floorplan.sdc before 2_1_floorplan.sdc exists).
RKB_ORFS     = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(RKB_ROOT)/flow/config.mk \
               WORK_HOME=$(RKB_WORK) \
               NUM_CORES=$(RKB_THREADS)
RKB_RESULTS  = $(RKB_WORK)/results/asap7/sepiolite_rkb/base
RKB_LOGS     = $(RKB_WORK)/logs/asap7/sepiolite_rkb/base

.PHONY: synth floorplan place cts grt route finish

synth:
	$(RKB_ORFS) synth

floorplan: synth
	$(RKB_ORFS) floorplan

place: floorplan
	$(RKB_ORFS) place

cts: place
	$(RKB_ORFS) cts

# Global route with its repair, judged before detailed routing starts
grt: cts
	$(RKB_ORFS) NUM_CORES=$(RKB_ROUTE_THREADS) grt

route: grt
	$(RKB_ORFS) NUM_CORES=$(RKB_ROUTE_THREADS) route

# The finish stage, then the flavour swaps on its database and extraction
# (flow/final_swap.tcl), the last ECO with a route of the changed nets
# (flow/final_eco.tcl), then the GDS again from that database. The swaps
# and the ECO run once for each finished database: a stamp newer than
# 6_final.odb marks them done. Without it, every target that depends on
# finish ran the swaps and the GDS again (run R7: seven times in make
# signoff, each pass changing the database under the checks before it).
# The finish stage's own GDS, written before the swaps, is removed first, so
# that a final ECO that ends without a met round leaves no GDS at all. The
# clock-pin edges at TT are read before the first round and after each
# (flow/clock_pins_run.tcl): a round sizes up the leaf drivers that the last
# reading named, and is met only with no clock pin over the limit.
RKB_SWAPPED = $(RKB_RESULTS)/6_final.swapped
# Rounds of the final ECO at most, each on the last one's routed database
RKB_FINAL_ECO_ROUNDS ?= 4

finish: route
	$(RKB_ORFS) NUM_CORES=$(RKB_ROUTE_THREADS) finish
	if [ ! -e $(RKB_SWAPPED) ] || [ $(RKB_RESULTS)/6_final.odb -nt $(RKB_SWAPPED) ]; then \
	  rm -f $(RKB_RESULTS)/6_final.gds && \
	  $(RKB_ORFS) NUM_CORES=$(RKB_ROUTE_THREADS) run RUN_LOG_NAME_STEM=6_2_swap \
	    RUN_SCRIPT=$(RKB_ROOT)/flow/final_swap_run.tcl && \
	  rm -f $(RKB_RESULTS)/6_3_final_eco.markers $(RKB_RESULTS)/6_3_final_eco.routed \
	    $(RKB_RESULTS)/6_3_final_eco.pins $(RKB_RESULTS)/6_3_final_eco.status \
	    $(RKB_RESULTS)/6_3_final_eco.clock_drivers $(RKB_RESULTS)/6_3_final_eco.clock_pins \
	    $(RKB_RESULTS)/6_3_final_eco.cells $(RKB_RESULTS)/6_3_final_eco.cell_markers && \
	  $(RKB_ORFS) run RUN_LOG_NAME_STEM=6_3_clock_pins_0 \
	    RUN_SCRIPT=$(RKB_ROOT)/flow/clock_pins_run.tcl && \
	  met=0 && \
	  for round in $$(seq 1 $(RKB_FINAL_ECO_ROUNDS)); do \
	    rm -f $(RKB_RESULTS)/6_3_final_eco.status; \
	    if ! $(RKB_ORFS) NUM_CORES=$(RKB_ROUTE_THREADS) run RUN_LOG_NAME_STEM=6_3_final_eco_$$round \
	      RUN_SCRIPT=$(RKB_ROOT)/flow/final_eco_run.tcl; then \
	      scripts/stopped_pin.sh $(RKB_LOGS)/6_3_final_eco_$$round.log \
	        $(RKB_RESULTS)/6_3_final_eco.pins || exit 1; \
	      continue; \
	    fi; \
	    $(RKB_ORFS) NUM_CORES=$(RKB_ROUTE_THREADS) run RUN_LOG_NAME_STEM=6_3_final_check_$$round \
	      RUN_SCRIPT=$(RKB_ROOT)/flow/final_check_run.tcl || exit 1; \
	    rm -f $(RKB_RESULTS)/6_3_final_eco.clock_pins; \
	    $(RKB_ORFS) run RUN_LOG_NAME_STEM=6_3_clock_pins_$$round \
	      RUN_SCRIPT=$(RKB_ROOT)/flow/clock_pins_run.tcl || exit 1; \
	    cat $(RKB_RESULTS)/6_3_final_eco.status $(RKB_RESULTS)/6_3_final_eco.clock_pins || exit 1; \
	    if grep -q '^met' $(RKB_RESULTS)/6_3_final_eco.status && \
	       grep -q '^met' $(RKB_RESULTS)/6_3_final_eco.clock_pins && \
	       [ ! -s $(RKB_RESULTS)/6_3_final_eco.markers ]; then \
	      met=1; \
	      break; \
	    fi; \
	  done && \
	  if [ $$met != 1 ]; then \
	    echo "No final-ECO round ended met, with no marker of the router's checker and no clock pin over the clock-pin edge limit at TT; no GDS is written"; \
	    exit 1; \
	  fi && \
	  $(RKB_ORFS) NUM_CORES=$(RKB_ROUTE_THREADS) do-gds && \
	  touch $(RKB_SWAPPED); \
	else \
	  echo "Flavour swaps already made on this finished database ($(RKB_SWAPPED))"; \
	fi
