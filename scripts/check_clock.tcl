# ============================================================================
# check_clock.tcl -- cclk tree against the skew schedule
# ============================================================================

set odb      [expr {[info exists env(RKB_ODB)] ? $env(RKB_ODB) : "build/rkb/results/asap7/sepiolite_rkb/base/6_final.odb"}]
set corner   [expr {[info exists env(RKB_CORNER)] ? $env(RKB_CORNER) : "slow"}]
set schedule [expr {[info exists env(RKB_SCHEDULE)] ? $env(RKB_SCHEDULE) : "flow/skew_schedule.csv"}]

# Limits of the specification, in ps
set insertion_limit 350.0
set skew_limit      80.0
set offset_limit    120.0

# ----------------------------------------------------------------------------
# Design, libraries and parasitics
# ----------------------------------------------------------------------------

proc stop {detail} {
  puts [format "%-5s %-20s %s" FAIL input $detail]
  puts "CLOCK CHECK FAIL"
  exit 1
}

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
proc load_parasitics {spef corner} {
  if {[file exists $spef]} {
    read_spef -corner $corner $spef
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

# STA keeps no query for the slew limits of a clock, so they are taken as
# the constraints set them, in ps.
set clock_slew_limits {}
proc record_slew_limit {command operation} {
  lassign $command name clock rise_fall path_type min_max slew
  if {$path_type eq "clk" && $min_max eq "max"} {
    set limit [sta::time_sta_ui $slew]
    set clock [sta::get_name $clock]
    if {[dict exists $::clock_slew_limits $clock]} {
      set limit [expr {min($limit, [dict get $::clock_slew_limits $clock])}]
    }
    dict set ::clock_slew_limits $clock $limit
  }
}

proc load_design {odb corner} {
  if {![file exists $odb]} {
    stop "$odb is missing"
  }
  if {$corner ni {slow fast}} {
    stop "corner $corner is neither slow nor fast"
  }
  define_corners $corner
  # The kit's libraries give these warnings on every read.
  suppress_message STA 1111
  suppress_message STA 1140
  suppress_message STA 1212
  foreach library [corner_libraries $corner] {
    read_liberty -corner $corner $library
  }
  read_db $odb
  if {![tree_built]} {
    stop "$odb holds no clock tree"
  }
  set ::clock_tree_built 1
  trace add execution sta::set_slew_limit_clk enter record_slew_limit
  read_sdc constraints/func.sdc
  set parasitics [load_parasitics [file rootname $odb].spef $corner]
  sta::find_timing
  return $parasitics
}

# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------

# Groups as dicts of the file's columns, in file order
proc read_schedule {path} {
  if {![file exists $path]} {
    stop "schedule $path is missing"
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file

  set groups {}
  set columns {}
  foreach line $lines {
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [lmap field [split $line ,] {string trim $field}]
    if {![llength $columns]} {
      set columns $fields
      continue
    }
    set group {}
    foreach column $columns field $fields {
      dict set group $column $field
    }
    lappend groups $group
  }
  return $groups
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Arrival is the latency of the rising edge of cclk from the cclk port to
# the pin, through the propagated tree with parasitics and the OCV derates
# of the constraints: late is the largest arrival (derated up), early the
# smallest (derated down). A pin reached through an odd number of
# inversions takes the edge as a fall.
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times  {}
  foreach side {max min} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ cclk \^ \(clock prop\)} [$path tag]]} {
          dict lappend times $side [sta::time_sta_ui [$path arrival]]
        }
      }
      $paths finish
    }
  }
  if {![dict exists $times max] || ![dict exists $times min]} {
    return {}
  }
  list [tcl::mathfunc::max {*}[dict get $times max]] [tcl::mathfunc::min {*}[dict get $times min]]
}

# Clock pins of the cclk registers, clock gates and macros, as dicts
proc clock_sinks {} {
  set block [ord::get_db_block]
  set pins  [all_registers -clock_pins -clock cclk]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend pins [sta::find_pin "[$inst getName]/CLK"]
    }
  }

  set sinks {}
  foreach pin $pins {
    set times [arrival $pin]
    if {![llength $times]} continue
    set inst   [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match ICG* [$master getName]]} {
      set kind gate
    } else {
      set kind flop
    }
    lassign $times late early
    lappend sinks [dict create pin [get_full_name $pin] instance [$inst getName] \
      port [[[sta::sta_to_db_pin $pin] getMTerm] getName] kind $kind late $late early $early slew [get_property $pin slew_max]]
  }
  return $sinks
}

# Every pin of a clock's tree, from its port through buffers, inverters and
# clock gates down to the sinks
proc tree_pins {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set pins {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|CKINV|INV|ICG)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

proc in_group {sink group} {
  expr {[string match [dict get $group instances] [dict get $sink instance]]
        && [dict get $sink port] eq [dict get $group pin]}
}

# The flops outside every group, which set the nominal insertion
proc plain_flops {sinks groups} {
  set plain {}
  foreach sink $sinks {
    if {[dict get $sink kind] ne "flop"} continue
    set grouped 0
    foreach group $groups {
      if {[in_group $sink $group]} {
        set grouped 1
      }
    }
    if {!$grouped} {
      lappend plain $sink
    }
  }
  return $plain
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

proc report_line {status name detail} {
  puts [format "%-5s %-20s %s" $status $name $detail]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# One line a figure and one a scheduled pin; returns the names that failed.
proc check_clock {sinks groups} {
  set failed {}

  set plain [plain_flops $sinks $groups]
  if {![llength $plain]} {
    report_line FAIL nominal "no cclk flop outside the schedule's groups"
    return nominal
  }
  set late  [lmap sink $plain {dict get $sink late}]
  set early [lmap sink $plain {dict get $sink early}]
  set nominal_late  [mean $late]
  set nominal_early [mean $early]
  report_line info nominal [format "late %.1f ps, early %.1f ps, mean of %d flops" \
    $nominal_late $nominal_early [llength $plain]]

  set largest [lindex [lsort -real -decreasing -index 1 [lmap sink $sinks {list [dict get $sink pin] [dict get $sink late]}]] 0]
  set status  [expr {[lindex $largest 1] <= $::insertion_limit ? "pass" : "FAIL"}]
  if {$status eq "FAIL"} {
    lappend failed insertion
  }
  report_line $status insertion [format "%.1f ps late at %s (limit %g ps), %d sinks" \
    [lindex $largest 1] [lindex $largest 0] $::insertion_limit [llength $sinks]]

  # skew within the late and within the early arrivals, the worse of the two
  set skew   [expr {max([spread $late], [spread $early])}]
  set status [expr {$skew <= $::skew_limit ? "pass" : "FAIL"}]
  if {$status eq "FAIL"} {
    lappend failed skew
  }
  report_line $status skew [format "%.1f ps (limit %g ps): late %.1f to %.1f, early %.1f to %.1f ps" \
    $skew $::skew_limit [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]

  # each scheduled pin against nominal plus its offset, late and early alike,
  # and within the offset range of the specification
  foreach group $groups {
    set name      [dict get $group group]
    set offset    [dict get $group offset_ps]
    set tolerance [dict get $group tolerance_ps]
    set members   [lmap sink $sinks {expr {[in_group $sink $group] ? $sink : [continue]}}]
    if {![llength $members]} {
      report_line FAIL group_$name "no cclk sink matches [dict get $group instances] pin [dict get $group pin]"
      lappend failed group_$name
      continue
    }
    foreach sink $members {
      set late_offset  [expr {[dict get $sink late] - $nominal_late}]
      set early_offset [expr {[dict get $sink early] - $nominal_early}]
      set error  [expr {max(abs($late_offset - $offset), abs($early_offset - $offset))}]
      set range  [expr {max(abs($late_offset), abs($early_offset))}]
      set status [expr {$error <= $tolerance && $range <= $::offset_limit ? "pass" : "FAIL"}]
      if {$status eq "FAIL"} {
        lappend failed group_$name
      }
      report_line $status group_$name [format "%s: late %.1f (%+.1f), early %.1f (%+.1f) ps, scheduled %+g +- %g ps, range +- %g ps" \
        [dict get $sink pin] [dict get $sink late] $late_offset [dict get $sink early] $early_offset $offset $tolerance \
        $::offset_limit]
    }
  }

  set slews [lsort -real -decreasing -index 1 [lmap sink $sinks {list [dict get $sink pin] [dict get $sink slew]}]]
  set note  [expr {[dict exists $::clock_slew_limits cclk] ? "" : ", no clock slew limit is set"}]
  report_line info clock_pin_slew [format "largest %.1f ps at %s%s" [lindex $slews 0 1] [lindex $slews 0 0] $note]

  lsort -unique $failed
}

# The constraints' clock-path slew limit at every pin of each limited tree;
# returns the names that failed.
proc check_clock_slew {} {
  set failed {}
  dict for {clock limit} $::clock_slew_limits {
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set over 0
    set largest {0.0 none}
    foreach pin [tree_pins $port] {
      set slew [get_property $pin slew_max]
      if {$slew > $limit} {
        incr over
      }
      if {$slew > [lindex $largest 0]} {
        set largest [list $slew [get_full_name $pin]]
      }
    }
    set status [expr {$over ? "FAIL" : "pass"}]
    if {$over} {
      lappend failed slew_$clock
    }
    report_line $status slew_$clock [format "%d tree pins over %g ps, largest %.1f ps at %s" \
      $over $limit {*}$largest]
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

set parasitics [load_design $odb $corner]
report_line info corner "$corner, parasitics $parasitics"

set failed [check_clock [clock_sinks] [read_schedule $schedule]]
lappend failed {*}[check_clock_slew]
if {[llength $failed]} {
  puts "CLOCK CHECK FAIL"
  exit 1
}
puts "CLOCK CHECK PASS"
