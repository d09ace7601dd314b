# ============================================================================
# detail_place.tcl -- placement reports: worst paths and flavour shares
# ============================================================================

sta::redirect_file_begin $::env(REPORTS_DIR)/3_place_timing.rpt

# ----------------------------------------------------------------------------
# Worst path of each clock at the slow corner
# ----------------------------------------------------------------------------

foreach clock {cclk lclk hclk} {
  puts "==== $clock, setup, slow corner"
  report_checks -corner slow -path_delay max -path_group $clock \
    -fields {fanout cap slew} -digits 1
}

puts "==== crossings and asynchronous inputs, slow corner"
report_checks -corner slow -path_delay max -path_group {{path delay}} -digits 1

puts "==== all corners"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Cell flavours
# ----------------------------------------------------------------------------

set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "==== SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

sta::redirect_file_end

# ----------------------------------------------------------------------------
# Flow checks
# ----------------------------------------------------------------------------

# The committed constraints are read again, shift mode first, so that every
# name they miss stops the flow. The functional mode read last holds scan_en
# low again, which is the view that sign-off times.
set missing {}
foreach mode {shift func} {
  utl::redirectStringBegin
  read_sdc $::env(RKB_CONSTRAINTS)/$mode.sdc
  set messages [utl::redirectStringEnd]
  foreach line [split $messages "\n"] {
    if {[string match "*not found*" $line]} {
      lappend missing "$mode: $line"
    }
  }
}
if {[llength $missing]} {
  utl::error FLW 920 "Constraints name objects that do not exist:\n[join $missing \n]"
}

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set unconstrained [string trim [utl::redirectStringEnd]]
if {$unconstrained ne ""} {
  utl::error FLW 921 "Unconstrained endpoints in the functional mode:\n$unconstrained"
}

# macros: fixed, inside the core, apart
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 922 "Macro [$inst getName] is not fixed inside the core."
  }
  foreach other $macros {
    set them [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$them xMax] && [$them xMin] < [$box xMax]
        && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      utl::error FLW 923 "Macros [$inst getName] and [$other getName] overlap."
    }
  }
}

# every supply pin on the grid
check_power_grid -net VDD
check_power_grid -net VSS
