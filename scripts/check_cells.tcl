# ============================================================================
# check_cells.tcl -- flavour share, utilization and hold buffers
# ============================================================================

set odb [expr {[info exists env(RKB_ODB)] ? $env(RKB_ODB) : "build/rkb/results/asap7/sepiolite_rkb/base/6_final.odb"}]

# Bars in percent. The design starts at 52%; repair, the clock tree and
# hold buffers may fill the core with macros up to 70%, the margin that the
# project keeps for routing.
set slvt_limit        32.0
set utilization_limit 70.0
set hold_limit        10.0

# ----------------------------------------------------------------------------
# Design, libraries and parasitics
# ----------------------------------------------------------------------------

# The libraries of one corner, as the flow's settings list them
proc corner_libraries {corner} {
  set variable [string toupper $corner]_LIB_FILES
  set listing  [exec make --no-print-directory -C $::env(FLOW_HOME) \
    DESIGN_CONFIG=[file normalize flow/config.mk] print-$variable]
  lrange $listing 1 end
}

# Before the clock tree the cclk pin drives its sinks directly.
proc tree_built {} {
  set net [[[ord::get_db_block] findBTerm cclk] getNet]
  foreach iterm [$net getITerms] {
    if {[regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Extracted parasitics where the final stage wrote them, else the estimate
# from global routes or placement.
proc load_parasitics {spef corners} {
  if {[file exists $spef]} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
    return "extracted ([file tail $spef])"
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    return "estimated from global routes"
  }
  # The clock tree stage estimates clock nets on M6 as well.
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
  return "estimated from placement"
}

proc load_design {odb corners} {
  if {![file exists $odb]} {
    puts [format "%-5s %-20s %s" FAIL input "$odb is missing"]
    puts "CELLS CHECK FAIL"
    exit 1
  }
  define_corners {*}$corners
  # The kit's libraries give these warnings on every read.
  suppress_message STA 1111
  suppress_message STA 1140
  suppress_message STA 1212
  foreach corner $corners {
    foreach library [corner_libraries $corner] {
      read_liberty -corner $corner $library
    }
  }
  read_db $odb
  set ::clock_tree_built [tree_built]
  read_sdc constraints/func.sdc
  load_parasitics [file rootname $odb].spef $corners
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Hold repair names its buffers hold1, hold2 and so on, at the top level or
# inside the module that it repaired.
proc hold_buffer {inst} {
  regexp {(^|/)hold[0-9]+$} [$inst getName]
}

proc cell_figures {} {
  set block [ord::get_db_block]
  set dbu2  [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set core  [$block getCoreArea]

  set cells      0
  set slvt       0
  set holds      0
  set taps       0
  set fills      0
  set decaps     0
  set cell_area  0.0
  set macro_area 0.0
  set hold_area  0.0

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    switch -glob -- "[$master getType] $name" {
      "CORE_WELLTAP *"     -
      "ENDCAP* *"          { incr taps;   continue }
      "CORE_SPACER DECAP*" { incr decaps; continue }
      "CORE_SPACER *"      { incr fills;  continue }
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
    if {[hold_buffer $inst]} {
      incr holds
      set hold_area [expr {$hold_area + $area}]
    }
  }

  dict create cells $cells slvt $slvt holds $holds taps $taps fills $fills decaps $decaps \
    cell_area $cell_area macro_area $macro_area hold_area $hold_area \
    core_area [expr {[$core dx] * double([$core dy]) / $dbu2}]
}

# Worst hold slack of each corner in ps
proc hold_slacks {corners} {
  set slacks {}
  foreach corner $corners {
    dict set slacks $corner [sta::worst_slack -corner $corner -min]
  }
  return $slacks
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

proc report_line {status name detail} {
  puts [format "%-5s %-20s %s" $status $name $detail]
}

# The name when the value is over its bar
proc bar_line {name value limit detail} {
  report_line [expr {$value <= $limit ? "pass" : "FAIL"}] $name [format "%.1f%% (bar %g%%): %s" $value $limit $detail]
  expr {$value <= $limit ? "" : $name}
}

# One line a figure; returns the names of the broken bars.
proc check_cells {figures} {
  dict with figures {}
  set failed {}

  set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
  lappend failed {*}[bar_line slvt_share $share $::slvt_limit "$slvt of $cells standard cells are SLVT"]
  report_line info physical_cells "$taps tap, $fills fill and $decaps decap cells, not counted"

  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  lappend failed {*}[bar_line utilization $utilization $::utilization_limit [format \
    "cells %.0f + macros %.0f um2 over the core of %.0f um2" $cell_area $macro_area $core_area]]
  report_line info cell_utilization [format "%.1f%%: cells %.0f um2 over %.0f um2 of core free of macros" \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}] $cell_area [expr {$core_area - $macro_area}]]

  # Hold repair works on every corner at once and its names carry no corner.
  set hold_share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]
  lappend failed {*}[bar_line hold_buffers $hold_share $::hold_limit [format \
    "%d buffers, %.1f um2 of %.0f um2 of cells, one total for both corners" $holds $hold_area $cell_area]]

  return $failed
}

# procs only, for the bad-input tests
if {[info exists procs_only]} {
  return
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

set parasitics [load_design $odb {slow fast}]
set failed     [check_cells [cell_figures]]

set clocks [expr {$clock_tree_built ? "propagated clocks" : "ideal clocks, no tree in the database"}]
report_line info parasitics "$parasitics, $clocks"
dict for {corner slack} [hold_slacks {slow fast}] {
  report_line info hold_$corner [format "worst hold slack %.1f ps" $slack]
}

if {[llength $failed]} {
  puts "CELLS CHECK FAIL"
  exit 1
}
puts "CELLS CHECK PASS"
