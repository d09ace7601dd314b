# ============================================================================
# check_floorplan.tcl -- placed design against floorplan and scan targets
# ============================================================================

set results [expr {[info exists env(RKB_RESULTS)] ? $env(RKB_RESULTS) : "build/rkb/results/asap7/sepiolite_rkb/base"}]
set config  [expr {[info exists env(RKB_CONFIG)] ? $env(RKB_CONFIG) : "flow/config.mk"}]

set checks {}

# One line per check at the end; a failed check shows its first cases.
proc check {name ok detail} {
  dict lappend ::checks $name [list $ok $detail]
}

proc load {path} {
  if {![file exists $path]} {
    puts "FAIL  database                     $path is missing"
    puts "FLOORPLAN CHECK FAIL"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  [$db getChip] getBlock
}

proc um {block value} {
  expr {$value / double([$block getDbUnitsPerMicron])}
}

proc physical_only {master} {
  expr {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}}
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set settings {}
set file [open $config]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file

proc setting {name} {
  expr {[dict exists $::settings $name] ? [dict get $::settings $name] : "unset"}
}

check max_routing_layer [expr {[setting MAX_ROUTING_LAYER] eq "M7"}] "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], signals on M7 at most"
check min_routing_layer [expr {[setting MIN_ROUTING_LAYER] eq "M2"}] "MIN_ROUTING_LAYER [setting MIN_ROUTING_LAYER]"
check utilization_target [expr {[setting RKB_UTILIZATION] == 0.52}] "RKB_UTILIZATION [setting RKB_UTILIZATION]"
check aspect_target [expr {[setting RKB_ASPECT] == 1.6}] "RKB_ASPECT [setting RKB_ASPECT]"

# ----------------------------------------------------------------------------
# Outline and starting utilization
# ----------------------------------------------------------------------------

# The outline is sized from the scan netlist at 52%. The die height is
# rounded to 2.16 um (0.6 points) and the cell area that sized it is fixed
# at RTL freeze while later logic changes move it a little, so 2 points are
# allowed.
set start [load $results/2_floorplan.odb]
set die   [$start getDieArea]
set core  [$start getCoreArea]

set aspect [expr {double([$die dx]) / [$die dy]}]
check outline_aspect [expr {abs($aspect - 1.6) < 0.005}] [format "die %.3f x %.3f um, %.3f:1" \
  [um $start [$die dx]] [um $start [$die dy]] $aspect]

set cell_area  0.0
set macro_area 0.0
foreach inst [$start getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um $start [$master getWidth]] * [um $start [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![physical_only $master]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area   [expr {[um $start [$core dx]] * [um $start [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
check start_utilization [expr {abs($utilization - 52.0) <= 2.0}] [format \
  "%.1f%% (cells %.0f + macros %.0f um2 over %.0f um2)" $utilization $cell_area $macro_area $core_area]

# ----------------------------------------------------------------------------
# Macros: groups, regions, orientation, keep-outs
# ----------------------------------------------------------------------------

set block [load $results/3_place.odb]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set core_left   [um $block [$core xMin]]
set core_bottom [um $block [$core yMin]]
set core_width  [um $block [$core dx]]

# region edges on the plan's 298 um core, scaled to this one
proc plan_x {plan_um} {
  expr {$::core_left + $plan_um / 298.0 * $::core_width}
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc group_of {inst} {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {$master eq "fakeregfile_128x64" && [string match *u_xbuf* $name]} { return crossing_buffer }
  if {$master eq "fakeram_256x64" && [string match *u_owner* $name]} { return table_cache }
  if {$master eq "fakeram_256x128" && [string match *u_hold* $name]} { return hold_buffer }
  if {$master eq "fakeram_256x128" && [string match *u_pool* $name]} { return key_store }
  return unknown
}

# On the core's south edge, or stacked on a macro of its column that is.
proc column_on_south_edge {inst} {
  set box [$inst getBBox]
  if {[$box yMin] == [$::core yMin]} {
    return 1
  }
  foreach other $::macros {
    set below [$other getBBox]
    if {[$below xMin] == [$box xMin] && [$below yMax] <= [$box yMin] && [$box yMin] - [$below yMax] < 2.16 * $::dbu} {
      return [column_on_south_edge $other]
    }
  }
  return 0
}

set engines [expr {([llength $macros] - 10) / 3}]
check macro_count [expr {[llength $macros] == 19 && $engines == 3}] "[llength $macros] macros, $engines engines"

set tile_width [expr {([plan_x 272] - [plan_x 136]) / max($engines, 1)}]
set halo_um    [setting MACRO_ROWS_HALO_X]

foreach inst $macros {
  set name   [$inst getName]
  set group  [group_of $inst]
  set box    [$inst getBBox]
  set left   [um $block [$box xMin]]
  set right  [um $block [$box xMax]]
  set bottom [um $block [$box yMin]]
  set centre [expr {($left + $right) / 2.0}]
  set orient [$inst getOrient]

  switch $group {
    crossing_buffer { set region {0 36};   set facing R0; set south 0 }
    table_cache     { set region {36 84};  set facing R0; set south 1 }
    hold_buffer {
      set region {84 136}
      set facing [expr {$centre < [plan_x 110] ? "MY" : "R0"}]
      set south 1
    }
    key_store {
      set region {136 272}
      set tile   [expr {int(($centre - [plan_x 136]) / $tile_width)}]
      set middle [expr {[plan_x 136] + ($tile + 0.5) * $tile_width}]
      set facing [expr {$centre < $middle ? "MY" : "R0"}]
      set south  0
    }
    default {
      check macro_group 0 "$name matches no macro group"
      continue
    }
  }

  lassign $region from to
  set inside [expr {$left >= [plan_x $from] - 0.01 && $right <= [plan_x $to] + 0.01}]
  check macro_region $inside [format "%s in %s region %g-%g (x %.2f-%.2f)" $name $group $from $to $left $right]
  check macro_orientation [expr {$orient eq $facing}] "$name $orient, pins face its channel with $facing"

  if {$south} {
    check macro_south_edge [column_on_south_edge $inst] "$name at y $bottom"
  }

  set on_grid [expr {[$box xMin] % round(0.054 * $dbu) == 0 && [$box yMin] % round(2.16 * $dbu) == 0}]
  check macro_grid $on_grid "$name at ([um $block [$box xMin]], $bottom), on the 0.054 um site and 2.16 um grid"
  check macro_fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "$name [$inst getPlacementStatus]"
}

# keep-out: no row within MACRO_ROWS_HALO_X of a macro
check keep_out_setting [expr {$halo_um >= 2.0 && [setting MACRO_ROWS_HALO_Y] >= 2.0}] "row halo $halo_um x [setting MACRO_ROWS_HALO_Y] um"
set margin [expr {round(($halo_um - 0.01) * $dbu)}]
set intrusions 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
      incr intrusions
    }
  }
}
check keep_out_rows [expr {$intrusions == 0}] "$intrusions rows reach into a macro keep-out"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die_left   [$die xMin]
set die_right  [$die xMax]
set die_bottom [$die yMin]
set die_top    [$die yMax]

proc pin_edge {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set edges {}
  if {[$box xMin] == $::die_left}   { lappend edges west }
  if {[$box xMax] == $::die_right}  { lappend edges east }
  if {[$box yMin] == $::die_bottom} { lappend edges south }
  if {[$box yMax] == $::die_top}    { lappend edges north }
  list [lindex $edges 0] $box
}

set wrong_side {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    check supply_pins [expr {[lsort -unique $layers] eq "M9"}] "$name on [lsort -unique $layers]"
    continue
  }
  switch -glob $name {
    rp_*       { set expected west }
    lclk*      { set expected west }
    mesh_*     { set expected east }
    ahb_*      { set expected north }
    hclk*      { set expected north }
    scan_*     { set expected south }
    cclk       { set expected north }
    cclk_rst_n { set expected south }
    default    { set expected unknown }
  }
  lassign [pin_edge $bterm] edge box
  incr counted
  if {$edge ne $expected} {
    lappend wrong_side "$name ($edge)"
  }
  if {[[$box getTechLayer] getName] ni {M4 M5}} {
    lappend wrong_side "$name on [[$box getTechLayer] getName]"
  }
}
check pin_sides [expr {[llength $wrong_side] == 0}] "$counted signal pins; off their edge: [lrange $wrong_side 0 5]"

# clock and reset pins at the middle of their edge
foreach {name axis} {lclk y lclk_rst_n y cclk x cclk_rst_n x} {
  lassign [pin_edge [$block findBTerm $name]] edge box
  if {$axis eq "y"} {
    set offset [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - ($die_bottom + $die_top) / 2.0) / ($die_top - $die_bottom)}]
  } else {
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ($die_left + $die_right) / 2.0) / ($die_right - $die_left)}]
  }
  check pin_middle [expr {$offset < 0.02}] [format "%s %.1f%% of the edge from its middle" $name [expr {100 * $offset}]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm CLK] getNet]
      } else {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return none
}

# Scan inputs and scan outputs reached from a net through buffers and
# inverters, as {flop INST} or {port NAME}.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set expected_clock {cclk cclk cclk cclk cclk cclk cclk cclk lclk hclk}
set on_chains 0
for {set chain 0} {$chain < 10} {incr chain} {
  set port   [$block findBTerm "scan_in\[$chain\]"]
  set loads  [scan_loads [$port getNet]]
  set length 0
  set clocks {}
  while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop" && $length <= [llength $flops]} {
    set flop [lindex $loads 0 1]
    incr length
    lappend clocks [clock_root [[$flop findITerm CLK] getNet]]
    set loads [scan_loads [[$flop findITerm QN] getNet]]
  }
  set clocks [lsort -unique $clocks]
  set ends_at_port [expr {$loads eq [list [list port "scan_out\[$chain\]"]]}]
  check scan_chain_ends [expr {$length > 0 && $ends_at_port}] "chain $chain: $length flops to {[join $loads]}"
  check scan_chain_clock [expr {$clocks eq [lindex $expected_clock $chain]}] "chain $chain: clocks {$clocks}, expected [lindex $expected_clock $chain]"
  incr on_chains $length
}
check scan_coverage [expr {$on_chains == [llength $flops] && [llength $flops] > 0}] \
  "$on_chains of [llength $flops] scan flops on the 10 chains"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failed 0
dict for {name results} $checks {
  set bad [lsearch -all -inline -index 0 $results 0]
  if {[llength $bad]} {
    incr failed
    puts [format "FAIL  %-22s %d of %d: %s" $name [llength $bad] [llength $results] \
      [join [lmap entry [lrange $bad 0 2] {lindex $entry 1}] "; "]]
  } elseif {[llength $results] == 1} {
    puts [format "pass  %-22s %s" $name [lindex $results 0 1]]
  } else {
    puts [format "pass  %-22s %d cases" $name [llength $results]]
  }
}

if {$failed} {
  puts "FLOORPLAN CHECK FAIL"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
