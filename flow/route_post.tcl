# ============================================================================
# route_post.tcl -- hold repair on the routed database
# ============================================================================

# Hold repair on global-route parasitics placed about 60 buffers a minute in
# run R4, so hold is repaired here, on extracted parasitics at both corners,
# and only the nets of the new buffers are routed again.

proc rkb_route_slack {label} {
  puts "==== $label"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
}

proc rkb_extract {name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  # The rules hold one RC corner, so one annotation serves both corners; a
  # copy for each corner took several more GB beside the router's own.
  read_spef $spef
}

define_process_corner -ext_model_index 0 X
set block [ord::get_db_block]

# The routed database as detailed routing left it, for a restart after a
# failed repair.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

rkb_extract 5_2_route_pre_hold
sta::redirect_file_begin $::env(REPORTS_DIR)/5_2_route_hold.rpt
rkb_route_slack "extracted, before hold repair"
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
sta::redirect_file_end

set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst [[$inst getMaster] getName]
}

global_route -start_incremental
# The route stage clears the flow's hold margin with the other variables
# of earlier stages, so the margin has a name of its own.
repair_timing -hold -hold_margin $::env(RKB_ROUTE_HOLD_MARGIN) -verbose

set added {}
set changed [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before $inst] || [dict get $before $inst] ne [[$inst getMaster] getName]} {
    lappend added $inst
    dict set changed $inst 1
  }
}
utl::info FLW 970 "Hold repair on the routed database added or resized [llength $added] cells."
if {[llength $added] == 0} {
  global_route -end_incremental
  return
}

# Only the new and resized cells move: every other cell is locked while
# they are placed, and their nets lose their wires so that they are routed
# again.
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $changed $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 971 "[dict size $touched] nets routed again."
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# The final stage extracts the layout again and reports its timing.
