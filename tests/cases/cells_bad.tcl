# ============================================================================
# cells_bad.tcl -- SLVT, crowding and hold buffers must fail the cell check
# ============================================================================

set procs_only 1
source scripts/check_cells.tcl

if {![file exists $odb]} {
  puts "TEST FAIL: $odb is missing"
  exit 1
}
read_db $odb
set db    [ord::get_db]
set block [ord::get_db_block]

# Each figure is pushed one point over its bar in memory, SLVT last because
# added cells dilute its share. The database on disk stays as it is.

# buffers named as hold repair names them
set figures [cell_figures]
set buffer  [$db findMaster BUFx2_ASAP7_75t_L]
set area    [expr {[$buffer getWidth] * [$buffer getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
set share   [expr {($hold_limit + 1.0) / 100.0}]
set wanted  [expr {int(ceil(($share * [dict get $figures cell_area] - [dict get $figures hold_area]) / ((1.0 - $share) * $area)))}]
for {set index 0} {$index < $wanted} {incr index} {
  odb::dbInst_create $block $buffer hold[expr {900000 + $index}]
}

# key-store macros added until the core is crowded
set figures [cell_figures]
set macro   [$db findMaster fakeram_256x128]
set area    [expr {[$macro getWidth] * [$macro getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
set needed  [expr {($utilization_limit + 1.0) / 100.0 * [dict get $figures core_area] \
                   - [dict get $figures cell_area] - [dict get $figures macro_area]}]
for {set index 0} {$index < int(ceil($needed / $area))} {incr index} {
  odb::dbInst_create $block $macro extra_store_$index
}

# LVT cells swapped to their SLVT twins
set figures [cell_figures]
set wanted  [expr {int(ceil(($slvt_limit + 1.0) / 100.0 * [dict get $figures cells])) - [dict get $figures slvt]}]
foreach inst [$block getInsts] {
  if {$wanted <= 0} break
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name]} continue
  set twin [$db findMaster [regsub {_L$} $name _SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr wanted -1
  }
}

set failed   [check_cells [cell_figures]]
set expected {slvt_share utilization hold_buffers}
set missing  [lmap name $expected {expr {$name in $failed ? [continue] : $name}}]
if {[llength $missing]} {
  puts "TEST FAIL: the check passed [join $missing {, }]"
  exit 1
}
puts "TEST PASS: the check rejects SLVT, utilization and hold buffers one point over their bars"
