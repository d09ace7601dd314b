# ============================================================================
# floorplan_bad.tcl -- moved and turned macro must fail the floorplan check
# ============================================================================

set results [expr {[info exists env(RKB_RESULTS)] ? $env(RKB_RESULTS) : "build/rkb/results/asap7/sepiolite_rkb/base"}]
set copy    [file join [file dirname $results] floorplan_bad]

file mkdir $copy
file copy -force $results/2_floorplan.odb $copy/2_floorplan.odb

# Hold-buffer bank 0 moves 60 um east into the first engine tile, and
# table-cache macro 0 turns its pins away from the ownership logic.
read_db $results/3_place.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128" && [string match *u_hold*0* [$inst getName]]} {
    set moved $inst
  }
  if {$master eq "fakeram_256x64" && [string match *u_owner*0* [$inst getName]]} {
    set turned $inst
  }
}
set box [$moved getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$box xMin] + round(60 * $dbu)}] [$box yMin]
set box [$turned getBBox]
$turned setPlacementStatus PLACED
$turned setOrient MY
$turned setLocation [$box xMin] [$box yMin]
write_db $copy/3_place.odb

set status [catch {exec env RKB_RESULTS=$copy openroad -exit -no_init scripts/check_floorplan.tcl} output]
puts $output

set expected {"FAIL  macro_region" "FAIL  macro_orientation" "FAIL  keep_out_rows" "FLOORPLAN CHECK FAIL"}
set missing [lmap line $expected {expr {[string first $line $output] < 0 ? $line : [continue]}}]
if {$status == 0 || [llength $missing]} {
  puts "TEST FAIL: the check missed [join $missing {, }]"
  exit 1
}
puts "TEST PASS: the check rejects the moved and the turned macro"
