# ============================================================================
# flow.mk -- synthesis, floorplan and placement of the rkb level
# ============================================================================

RKB_ROOT    := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)
RKB_WORK    ?= $(RKB_ROOT)/build/rkb
RKB_THREADS ?= 6

RKB_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(RKB_ROOT)/flow/config.mk \
               WORK_HOME=$(RKB_WORK) \
               NUM_CORES=$(RKB_THREADS)
RKB_RESULTS  = $(RKB_WORK)/results/asap7/sepiolite_rkb/base

.PHONY: synth floorplan place

synth:
	$(RKB_ORFS) synth

floorplan: synth
	$(RKB_ORFS) floorplan

place: floorplan
	$(RKB_ORFS) place
