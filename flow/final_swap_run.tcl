# ============================================================================
# final_swap_run.tcl -- the flavour-swap step after the finish stage
# ============================================================================
# Run through the flow's own 'run' target (flow/flow.mk, finish), which
# provides the stage environment; reads the finished database and its SPEF.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
# The extraction into each corner on its own (see flow/final_eco.tcl): read
# once for both, the fast corner took wire loads reduced with the slow
# corner's pin loads, lower than extracted.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(RKB_FLOW)/final_swap.tcl
