# ============================================================================
# final_check_run.tcl -- the router's checker on the nets that a round of the
# final ECO routed, in a process of its own (flow/flow.mk, finish)
# ============================================================================
# Run R12's round 1 routed its nets beside the held ones and the router
# ended at 0 violations, yet left four shorts against held wires that
# sign-off's lvs check found. The router's checker, loaded fresh from the
# round's database with every wire ROUTED, reports them
# (flow/eco_procs.tcl, rkb_routed_markers); within the ECO's own process it
# reuses the router's design and does not. The nets that its markers name
# go to 6_3_final_eco.markers, and the next round routes them again; the
# round's status is then 'missed'. Markers left after the last round stop
# the flow (flow/flow.mk).

read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(RKB_FLOW)/eco_procs.tcl
set block [ord::get_db_block]

set routed_file $::env(RESULTS_DIR)/6_3_final_eco.routed
if {![file exists $routed_file]} {
  utl::error FLW 948 "$routed_file is missing: the round wrote no list of routed nets."
}
set routed [rkb_read_net_names $block $routed_file]
set cells_file $::env(RESULTS_DIR)/6_3_final_eco.cells
if {![file exists $cells_file]} {
  utl::error FLW 938 "$cells_file is missing: the round wrote no list of changed cells."
}
set cells [rkb_read_inst_names $block $cells_file]
set markers_file $::env(RESULTS_DIR)/6_3_final_eco.markers
# The wide wires of the trunk rule, drawn also as patches of their full
# width (flow/eco_procs.tcl, rkb_patch_wide) before the checker first loads
# the design, and checked along their length whatever the round routed:
# run R13's four spacing faults beside cclk_trunk_4_net were seen only so.
set wide [rkb_ndr_nets $block]
rkb_patch_wide $wide
set markers [rkb_routed_markers $routed $::env(REPORTS_DIR)/6_3_final_eco_check $wide $cells]
set named [dict create]
set cell_named [dict create]
foreach marker $markers {
  set on_cell [expr {[llength [rkb_marker_cells $marker $cells]] > 0}]
  foreach name [rkb_marker_nets $marker] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 958 "The router's checker names net $name, which the database does not hold."
    }
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set named $name 1
      if {$on_cell} {
        dict set cell_named $name 1
      }
    }
  }
}
set f [open $markers_file w]
foreach name [dict keys $named] {
  puts $f $name
}
close $f
# Nets with a marker against a changed cell: the next round takes their
# wires off and routes them again (flow/final_eco.tcl).
set f [open $::env(RESULTS_DIR)/6_3_final_eco.cell_markers w]
foreach name [dict keys $cell_named] {
  puts $f $name
}
close $f
if {[llength $markers] > 0} {
  set status_file $::env(RESULTS_DIR)/6_3_final_eco.status
  set f [open $status_file]
  set status [string trim [read $f]]
  close $f
  regsub {^met} $status missed status
  set f [open $status_file w]
  puts $f "$status; [llength $markers] markers of the router's checker on [dict size $named] nets"
  close $f
  utl::warn FLW 949 "[llength $markers] markers of the router's checker on the routed nets; the next round routes [dict size $named] nets again."
} else {
  utl::info FLW 949 "No marker of the router's checker on the [dict size $routed] routed nets and the [dict size $wide] nets with a non-default rule."
}
