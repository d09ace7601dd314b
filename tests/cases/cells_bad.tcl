# ============================================================================
# cells_bad.tcl -- SLVT, crowding and hold buffers must fail the cell check
# ============================================================================

set procs_only 1
source scripts/check_cells.tcl

load_design $odb
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu2  [expr {double([$block getDbUnitsPerMicron]) ** 2}]

proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / $::dbu2}
}

# Each figure is pushed one point over its bar in memory, SLVT last because
# added cells dilute its share. The database on disk stays as it is.

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# Chains of buffers named as hold repair names them, each between two new
# flops on the clock net of a scan flop. A minimum delay of 300 ps on every chain, less than
# a chain's own delay at either corner, makes every buffer needed at both.
# The chains alone reach one point over the bar, so the total share is over
# as well.
set flop   [$db findMaster DFFHQNx1_ASAP7_75t_L]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set length 100
set share  [expr {($hold_limit + 1.0) / 100.0}]
set chain  [expr {$length * [master_area $buffer]}]
set chains [expr {int(ceil($share * [dict get [cell_figures] cell_area] \
                  / ($chain - $share * ($chain + 2 * [master_area $flop]))))}]

set clock_net ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    break
  }
}
if {$clock_net in {"" NULL}} {
  puts "TEST FAIL: no scan flop with a clock net in $odb"
  exit 1
}

set index 900000
for {set chain_index 0} {$chain_index < $chains} {incr chain_index} {
  set launch  [odb::dbInst_create $block $flop chain_launch_$chain_index]
  set capture [odb::dbInst_create $block $flop chain_capture_$chain_index]
  [$launch findITerm CLK] connect $clock_net
  [$capture findITerm CLK] connect $clock_net
  set net [odb::dbNet_create $block chain_${chain_index}_0]
  [$launch findITerm QN] connect $net
  for {set stage 1} {$stage <= $length} {incr stage} {
    set hold [odb::dbInst_create $block $buffer hold[incr index]]
    [$hold findITerm A] connect $net
    set net [odb::dbNet_create $block chain_${chain_index}_$stage]
    [$hold findITerm Y] connect $net
  }
  [$capture findITerm D] connect $net
}

set_min_delay 300 -to [get_pins chain_capture_*/D]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# key-store macros added until the core is crowded
set figures [cell_figures]
set macro   [$db findMaster fakeram_256x128]
set needed  [expr {($utilization_limit + 1.0) / 100.0 * [dict get $figures core_area] \
                   - [dict get $figures cell_area] - [dict get $figures macro_area]}]
for {set index 0} {$index < int(ceil($needed / [master_area $macro]))} {incr index} {
  odb::dbInst_create $block $macro extra_store_$index
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set figures  [cell_figures]
set failed   [check_cells $figures]
lappend failed {*}[check_needed [needed_hold_buffers] [dict get $figures cell_area]]
set expected {slvt_share utilization hold_buffers hold_needed_slow hold_needed_fast}
set missing  [lmap name $expected {expr {$name in $failed ? [continue] : $name}}]
if {[llength $missing]} {
  puts "TEST FAIL: the check passed [join $missing {, }]"
  exit 1
}
puts "TEST PASS: the check rejects SLVT, utilization, hold buffers and hold buffers needed at SS and FF one point over their bars"
