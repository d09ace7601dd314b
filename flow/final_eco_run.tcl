# ============================================================================
# final_eco_run.tcl -- the last ECO after the flavour swaps (finish stage)
# ============================================================================
# Run through the flow's own 'run' target (flow/flow.mk, finish); reads the
# swapped database and the finish stage's SPEF, repairs (flow/final_eco.tcl),
# routes the changed nets, and writes the database, DEF, netlist and a new
# extraction.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
source $::env(RKB_FLOW)/final_eco.tcl
if {[info exists ::env(RKB_ECO_DRY)]} {
  exit
}

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
# The nets that this round routed, for the router's checker
# (flow/final_check_run.tcl)
set routed_file [open $::env(RESULTS_DIR)/6_3_final_eco.routed w]
if {[info exists touched]} {
  foreach name [dict keys $touched] {
    puts $routed_file $name
  }
}
close $routed_file
# The cells that this round added or resized, for the same check: a marker
# between one of them and a held net counts too.
set cells_file [open $::env(RESULTS_DIR)/6_3_final_eco.cells w]
if {[info exists changed_names]} {
  foreach name [dict keys $changed_names] {
    puts $cells_file $name
  }
}
close $cells_file
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

# The new extraction, and the timing on it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
# into each corner on its own (flow/final_eco.tcl)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
sta::redirect_file_append_begin $::env(REPORTS_DIR)/6_3_final_eco.rpt
rkb_eco_slack "after the final ECO's route (extracted)"
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
sta::redirect_file_end

# The flow repeats this step while the routed result misses (flow/flow.mk):
# the changed nets' route also moves their neighbours' wires, and in its
# first trial on run R8's database setup went from +5.2 ps on the estimate
# to -8.0 ps once routed, hold from +5.2 to -1.6 ps.
set setup [worst_slack -max]
set hold  [worst_slack -min]
set slew  [llength [rkb_slew_pins]]
set verdict [expr {$setup >= 0 && $hold >= 0 && $slew == 0 ? "met" : "missed"}]
set status [open $::env(RESULTS_DIR)/6_3_final_eco.status w]
puts $status [format "%s setup %.1f ps hold %.1f ps slew pins %d" $verdict $setup $hold $slew]
close $status
utl::info FLW 989 [format "Final ECO: %s (setup %.1f ps, hold %.1f ps, %d slew pins)." $verdict $setup $hold $slew]
