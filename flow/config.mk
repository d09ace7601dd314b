# ============================================================================
# config.mk -- OpenROAD-flow-scripts settings for sepiolite_rkb
# ============================================================================

RKB_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)
export RKB_FLOW := $(RKB_ROOT)/flow
RKB_RTL  ?= $(RKB_ROOT)/rtl

export PLATFORM        = asap7
export DESIGN_NAME     = sepiolite_rkb
export DESIGN_NICKNAME = sepiolite_rkb

# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------

export VERILOG_FILES      = $(sort $(wildcard $(RKB_RTL)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export RKB_CONSTRAINTS    = $(RKB_ROOT)/constraints
export SDC_FILE           = $(RKB_CONSTRAINTS)/func.sdc

RKB_MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64

export ADDITIONAL_LEFS = $(foreach macro,$(RKB_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(RKB_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The register file ships no layout; its cell stays empty in the GDS.
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT is the base flavour (flops, ties and clock buffers). SLVT may take at
# most 32% of cells; placement reports its share. RVT is loaded only for the
# clock gate that the RTL names and the port driver of the constraints.
export ASAP7_USE_VT = LVT RVT SLVT

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns this list outright, so it is overridden here. DFFHQx4
# has no scan twin; without it every flop maps to DFFHQN, swapped to SDFH.
# Neither synthesis nor repair picks an RVT cell.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export ABC_CLOCK_PERIOD_IN_PS  = 888
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_CANONICALIZE_TCL  = $(RKB_FLOW)/synth_canonicalize.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Scan netlist standard-cell area in um2, as the floorplan check measures it
# in 2_floorplan.odb. The core holds it and the 19 macros at 52% in a die of
# 1.6:1, whose height is a multiple of 2.16 um (rows of 0.27 um and M4 tracks
# of 0.048 um).
export RKB_CELL_AREA   ?= 16035
export RKB_ENGINES     ?= 3
export RKB_UTILIZATION  = 0.52
export RKB_ASPECT       = 1.6
export RKB_MARGIN       = 2.16

RKB_MACRO_AREA := $(shell awk 'BEGIN { print 4*8.36*33.6 + 2*16.72*42.0 + (4 + 3*$(RKB_ENGINES))*16.72*84.0 }')
RKB_DIE_HEIGHT := $(shell awk 'BEGIN { \
  area = ($(RKB_CELL_AREA) + $(RKB_MACRO_AREA)) / $(RKB_UTILIZATION); \
  a = $(RKB_ASPECT); m = $(RKB_MARGIN); \
  b = -2*m*(a + 1); c = 4*m*m - area; \
  h = (-b + sqrt(b*b - 4*a*c)) / (2*a); \
  printf "%.3f", int(h/2.16 + 0.5)*2.16 }')
RKB_DIE_WIDTH  := $(shell awk 'BEGIN { printf "%.3f", $(RKB_ASPECT)*$(RKB_DIE_HEIGHT) }')

export DIE_AREA  = 0 0 $(RKB_DIE_WIDTH) $(RKB_DIE_HEIGHT)
export CORE_AREA = $(RKB_MARGIN) $(RKB_MARGIN) \
                   $(shell awk 'BEGIN { printf "%.3f %.3f", $(RKB_DIE_WIDTH) - $(RKB_MARGIN), $(RKB_DIE_HEIGHT) - $(RKB_MARGIN) }')

# ----------------------------------------------------------------------------
# Floorplan, pins and power grid
# ----------------------------------------------------------------------------

export FOOTPRINT_TCL      = $(RKB_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(RKB_FLOW)/floorplan.tcl
export PDN_TCL            = $(RKB_FLOW)/pdn.tcl

# Rows stop 2.16 um short of every macro edge.
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY           = 0.60
# The routability loop of global placement diverged in runs P2, P4 and P5
# (overflow back to 0.96 after every revert); without it placement converged
# in 403 iterations (run P6).
export GPL_ROUTABILITY_DRIVEN  = 0
export POST_GLOBAL_PLACE_TCL   = $(RKB_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL   = $(RKB_FLOW)/detail_place.tcl
export HOLD_SLACK_MARGIN       = 10
export SKIP_REPORT_METRICS     = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT buffers only; the macros are attached after the tree at the taps of the
# skew schedule, and timing is repaired once the constraints are read again.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Clustered by buffer load, 7,063 free flops made 891 leaf clusters and a tree
# 8 buffers deep. Clusters of 50 flops within 80 um take a level off the free
# tree and the gated subtrees, and brought the latest flop from 670 to 606 ps
# on the placed database of run P4 (clock-tree trials in runs/). On run R2's
# tree those leaves gave clock-pin edges up to 139 ps at the typical corner
# (1,327 pins over the 60 ps limit, placement parasitics), so leaves are
# clusters of 30 within 50 um again (trial T4's size, a shorter diameter).
export CTS_CLUSTER_SIZE       = 30
export CTS_CLUSTER_DIAMETER   = 50
export PRE_CTS_TCL            = $(RKB_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(RKB_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export RKB_SKEW_SCHEDULE      = $(RKB_FLOW)/skew_schedule.csv

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(RKB_FLOW)/global_route.tcl
# Overflow left after the extra rounds goes to detailed routing rather than
# stopping the flow; the global route report gives its figure.
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# Setup repair on global-route parasitics took run R2 from -252 ps to -61 ps
# in 8 minutes and then made no progress in 20 more. The flow's own unbounded
# repair is skipped; flow/global_route_post.tcl repairs the nets in full and
# timing within a bound of passes and of the share of failing endpoints.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(RKB_FLOW)/global_route_post.tcl
export RKB_GRT_REPAIR_PASSES   = 50
export RKB_GRT_REPAIR_TNS      = 10
# Run R2's first detailed-routing round left 56,187 violations after 22
# minutes at 42 GB. The rounds are bounded, so that the run ends with its
# violations reported rather than running on for hours.
export DETAILED_ROUTE_END_ITERATION = 30
export POST_DETAIL_ROUTE_TCL        = $(RKB_FLOW)/route_post.tcl
# Run R7's ECO left the worst hold at +4.4 ps on estimated parasitics with a
# 10-ps margin, and the second routing took it to -1.7 ps (sign-off read
# -1.0 ps at FF). Run R8 tried 15 ps: 8,092 hold buffers in place of 1,332,
# 16,311 nets routed again, and hold at -9.7 ps after the step all the same.
# The last hold repair is now the final ECO's, on the final extraction
# (flow/final_eco.tcl), so this step goes back to 10 ps.
export RKB_ROUTE_HOLD_MARGIN        = 10
export PRE_FINAL_REPORT_TCL = $(RKB_FLOW)/final_report.tcl
# Setup misses left on the finished layout are met by swapping combinational
# LVT cells on the failing paths to their SLVT twin (same outline and pins),
# in a step of its own after the finish stage (flow/flow.mk).
export RKB_SWAP_MAX          = 200
export RKB_SWAP_HOLD_FLOOR   = 5

# The last ECO after the swaps (flow/final_eco.tcl): hold margin in ps on the
# final extraction. Sign-off read hold 0.2 ps worse than the flow's own view
# of the same extraction on run R8 (-6.4 against -6.2 ps).
export RKB_FINAL_HOLD_MARGIN = 5
# Setup margin in ps for the same step: the changed nets are repaired on a
# placement estimate and routed after it.
export RKB_FINAL_SETUP_MARGIN = 5

# Clock-pin edge at TT (Design Specification, clocking: at most 60 ps at a
# register or macro clock pin). The final ECO's rounds are judged at SS and
# FF, so a step of its own reads the TT corner alone after each round
# (flow/clock_pins_run.tcl): a round is met only with no clock pin over the
# limit, and the next round sizes up the leaf driver of every pin over the
# target. Run R17's final layout had 3 pins of one ICGx4 gate copy (17
# log-entry flops) at 60.4 to 60.5 ps.
export RKB_CLOCK_PIN_EDGE_LIMIT  = 60
export RKB_CLOCK_PIN_EDGE_TARGET = 56
