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

set corners {slow fast}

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

proc stop {detail} {
  puts [format "%-5s %-20s %s" FAIL input $detail]
  puts "CELLS CHECK FAIL"
  exit 1
}

proc load_design {odb} {
  if {![file exists $odb]} {
    stop "$odb is missing"
  }
  define_corners {*}$::corners
  # The kit's libraries give these warnings on every read.
  suppress_message STA 1111
  suppress_message STA 1140
  suppress_message STA 1212
  foreach corner $::corners {
    foreach library [corner_libraries $corner] {
      read_liberty -corner $corner $library
    }
  }
  read_db $odb
  set ::clock_tree_built [tree_built]

  # The functional mode alone. It times the scan paths as well, because the
  # SI hold checks stay active with scan_en at 0. This OpenSTA gives wrong
  # hold figures for a second mode read into the same session (they change
  # with the order in which the modes are read), so the shift mode is left
  # out, and with it only the paths from scan_in and to scan_out.
  read_sdc constraints/func.sdc
  load_parasitics [file rootname $odb].spef $::corners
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
proc hold_slacks {} {
  set slacks {}
  foreach corner $::corners {
    dict set slacks $corner [sta::worst_slack -corner $corner -min]
  }
  return $slacks
}

# ----------------------------------------------------------------------------
# Hold buffers needed at each corner
# ----------------------------------------------------------------------------

proc keep_least {name key value} {
  upvar 1 $name found
  if {![dict exists $found $key] || $value < [dict get $found $key]} {
    dict set found $key $value
  }
}

# Worst hold slack and earliest arrival at a pin in seconds, keyed by corner
# and edge. A path's tag names its corner in the second field.
proc pin_timing {pin} {
  get_property $pin slack_min
  set found {}
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge min]
    while {[$paths has_next]} {
      set path   [$paths next]
      set corner [lindex [$path tag] 1]
      if {$corner ni $::corners} {
        stop "path tag [$path tag] at [get_full_name $pin] names no corner"
      }
      keep_least found $corner,$edge,slack   [$path slack]
      keep_least found $corner,$edge,arrival [$path arrival]
    }
    $paths finish
  }
  return $found
}

proc buffer_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {![llength $pin]} {
        stop "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      dict set pins [expr {[$iterm isInputSignal] ? "input" : "output"}] $pin
    }
  }
  if {[dict size $pins] != 2} {
    stop "[$inst getName] is no buffer with one input and one output"
  }
  return $pins
}

# Two counts a corner. A buffer is needed alone when the worst hold slack
# through it less its own delay is negative, so none of these can be taken
# out. It is needed together when the worst hold slack through it stays
# negative with every hold buffer at zero delay, so all the others can be
# taken out at once and hold is still met wherever it is met now. The
# verdict takes the second. A zero delay keeps the wires on either side of
# the buffer, as they stay when it is taken out.
proc needed_hold_buffers {} {
  set block [ord::get_db_block]
  set dbu2  [expr {double([$block getDbUnitsPerMicron]) ** 2}]

  set buffers {}
  foreach inst [$block getInsts] {
    if {[hold_buffer $inst]} {
      set master [$inst getMaster]
      dict set buffers [$inst getName] [dict create \
        area [expr {[$master getWidth] * [$master getHeight] / $dbu2}] {*}[buffer_pins $inst]]
    }
  }

  # as built
  dict for {name buffer} $buffers {
    set input  [pin_timing [dict get $buffer input]]
    set output [pin_timing [dict get $buffer output]]
    set margins {}
    dict for {key slack} $output {
      lassign [split $key ,] corner edge field
      if {$field ne "slack" || ![dict exists $input $corner,$edge,arrival]} continue
      set delay [expr {[dict get $output $corner,$edge,arrival] - [dict get $input $corner,$edge,arrival]}]
      keep_least margins $corner [expr {$slack - $delay}]
    }
    dict set buffers $name alone $margins
  }

  # every hold buffer at zero delay
  dict for {name buffer} $buffers {
    foreach corner $::corners {
      set_assigned_delay -cell -min -corner $corner \
        -from [dict get $buffer input] -to [dict get $buffer output] 0
    }
  }
  dict for {name buffer} $buffers {
    set slacks {}
    dict for {key slack} [pin_timing [dict get $buffer output]] {
      lassign [split $key ,] corner edge field
      if {$field eq "slack"} {
        keep_least slacks $corner $slack
      }
    }
    dict set buffers $name together $slacks
  }
  sta::remove_delay_slew_annotations

  set needed {}
  foreach corner $::corners {
    set figures [dict create alone 0 alone_area 0.0 together 0 together_area 0.0]
    dict for {name buffer} $buffers {
      foreach measure {alone together} {
        if {[dict exists $buffer $measure $corner] && [dict get $buffer $measure $corner] < 0} {
          dict incr figures $measure
          dict set figures ${measure}_area [expr {[dict get $figures ${measure}_area] + [dict get $buffer area]}]
        }
      }
    }
    dict set needed $corner $figures
  }
  return $needed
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

# One line a corner against the bar; returns the names of the broken bars.
proc check_needed {needed cell_area} {
  set failed {}
  report_line info hold_needed "a hold buffer is needed at a corner when the worst hold slack through it there, in the functional mode, is negative with every hold buffer at zero delay, so that keeping only the needed buffers meets hold wherever the layout meets it now"
  set labels {slow SS fast FF}
  dict for {corner figures} $needed {
    dict with figures {}
    set share       [expr {$cell_area > 0 ? 100.0 * $together_area / $cell_area : 100.0}]
    set alone_share [expr {$cell_area > 0 ? 100.0 * $alone_area / $cell_area : 100.0}]
    lappend failed {*}[bar_line hold_needed_$corner $share $::hold_limit [format \
      "%d buffers, %.1f um2 needed at %s; %d of them, %.1f um2 (%.1f%%), needed alone" \
      $together $together_area [dict get $labels $corner] $alone $alone_area $alone_share]]
  }
  return $failed
}

# procs only, for the bad-input tests
if {[info exists procs_only]} {
  return
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

set parasitics [load_design $odb]
set figures    [cell_figures]
set failed     [check_cells $figures]
set slacks     [hold_slacks]
lappend failed {*}[check_needed [needed_hold_buffers] [dict get $figures cell_area]]

set clocks [expr {$clock_tree_built ? "propagated clocks" : "ideal clocks, no tree in the database"}]
report_line info parasitics "$parasitics, $clocks"
dict for {corner slack} $slacks {
  report_line info hold_$corner [format "worst hold slack %.1f ps" $slack]
}

if {[llength $failed]} {
  puts "CELLS CHECK FAIL"
  exit 1
}
puts "CELLS CHECK PASS"
