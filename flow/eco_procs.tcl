# ============================================================================
# eco_procs.tcl -- clock-buffer sizing and slew splits for the ECO steps
# ============================================================================
# Sourced by the route stage's ECO (flow/route_post.tcl) and the final ECO
# (flow/final_eco.tcl).

# ----------------------------------------------------------------------------
# Clock buffers on the late paths, by routed load
# ----------------------------------------------------------------------------

# The clock tree's table (flow/clock_tree.tcl): largest load in fF for each
# buffer, smallest first.
set ::rkb_clock_buffers {
  BUFx4_ASAP7_75t_SL    12
  BUFx6f_ASAP7_75t_SL   18
  BUFx8_ASAP7_75t_SL    24
  BUFx12f_ASAP7_75t_SL  36
  BUFx16f_ASAP7_75t_SL  48
  BUFx24_ASAP7_75t_SL   72
}

# Latest arrival of cclk at a clock pin, in ps (either corner: the slow one
# gives the latest).
proc rkb_late_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late {}
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "* cclk ^ (clock prop)*" [$path tag]]} {
        lappend late [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $late]} {
    return ""
  }
  return [tcl::mathfunc::max {*}$late]
}

# Only buffers that feed the latest sinks move up, and only where the routed
# load exceeds what the table allows for the buffer: speeding an early or a
# middle branch would widen the spread. The project's clock check measures
# skew over the late arrivals, and the late end in run R8 lay 86 ps over the
# early one, 6 ps over the limit.
proc rkb_resize_late_clock_buffers {window} {
  set block [ord::get_db_block]
  set scene [sta::find_scene slow]
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock cclk] {
    set late [rkb_late_arrival $pin]
    if {$late ne ""} {
      lappend arrivals [list $late $pin]
    }
  }
  set arrivals [lsort -real -decreasing -index 0 $arrivals]
  set latest [lindex $arrivals 0 0]
  utl::info FLW 995 [format "cclk: %d register clock pins, latest arrival %.1f ps." [llength $arrivals] $latest]
  set buffers [dict create]
  foreach item $arrivals {
    lassign $item late pin
    if {$late < $latest - $window} {
      break
    }
    # Flat instance names hold '/', so pins are found through the timer.
    set iterm [sta::sta_to_db_pin $pin]
    # Up the tree to the port
    for {set level 0} {$level < 30 && $iterm ne "NULL"} {incr level} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $::rkb_clock_buffers $master]} {
        dict set buffers [$inst getName] $inst
      }
      set iterm "NULL"
      foreach input {A CLK} {
        set candidate [$inst findITerm $input]
        if {$candidate ne "NULL"} {
          set iterm $candidate
          break
        }
      }
    }
  }
  set order [dict keys $::rkb_clock_buffers]
  set resized 0
  dict for {name inst} $buffers {
    set master [[$inst getMaster] getName]
    set net [sta::find_net [[[$inst findITerm Y] getNet] getName]]
    set load [expr {[$net capacitance $scene max] * 1e15}]
    set pick [lindex $order end]
    foreach {candidate limit} $::rkb_clock_buffers {
      if {$load <= $limit} {
        set pick $candidate
        break
      }
    }
    if {[lsearch $order $pick] > [lsearch $order $master]} {
      utl::info FLW 990 [format "Clock buffer %s: %s -> %s for %.1f fF routed." $name $master $pick $load]
      # Through the resizer, which keeps the parasitics' state in step (a
      # swapMaster on the database stopped the next repair with EST-0104).
      replace_cell [sta::find_instance $name] $pick
      incr resized
    }
  }
  utl::info FLW 991 "[dict size $buffers] clock buffers above the latest sinks; $resized resized for their routed load."
  return $resized
}
# ----------------------------------------------------------------------------
# Slew: nets that the resizer leaves over the limit
# ----------------------------------------------------------------------------

# The load pins over the slew limit, as report_check_types lists them.
proc rkb_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line] && [regexp {^(\S+)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# On run R8's final database repair_design left 145 pins over the limit on
# about 40 nets whose slew it judged repaired (the scan-enable inputs of
# the clock-gate copies in u_xts and u_egress among them). Each such net is
# split here: its loads go in two groups by place (seeded at the loads
# nearest to and farthest from the driver), and the far group gets a buffer
# at its centre. A round ends with the slew read again; three rounds at
# most.
proc rkb_split_slew_nets {rounds} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set index 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set nets [dict create]
    foreach name [rkb_slew_pins] {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        utl::warn FLW 999 "Slew pin $name not found in the timer."
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
    utl::info FLW 996 "Slew round $round: [dict size $nets] nets with pins over the limit."
    if {[dict size $nets] == 0} {
      return
    }
    dict for {net_name net} $nets {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [$driver getAvgXY] ok dx dy
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] ok x y
          lappend loads [list $x $y [$iterm getName] [expr {abs($x - $dx) + abs($y - $dy)}]]
        }
      }
      if {[llength $loads] == 0} {
        continue
      }
      set loads [lsort -integer -index 3 $loads]
      set near [lindex $loads 0]
      set far  [lindex $loads end]
      set group {}
      foreach load $loads {
        set to_near [expr {abs([lindex $load 0] - [lindex $near 0]) + abs([lindex $load 1] - [lindex $near 1])}]
        set to_far  [expr {abs([lindex $load 0] - [lindex $far 0]) + abs([lindex $load 1] - [lindex $far 1])}]
        if {$to_far < $to_near} {
          lappend group $load
        }
      }
      if {[llength $group] == 0} {
        set group [list $far]
      }
      set sx 0.0
      set sy 0.0
      foreach load $group {
        set sx [expr {$sx + [lindex $load 0]}]
        set sy [expr {$sy + [lindex $load 1]}]
      }
      set count [llength $group]
      set cx [expr {$sx / $count}]
      set cy [expr {$sy / $count}]
      if {$count == 1} {
        # One far load: the buffer halves its wire.
        set cx [expr {($cx + $dx) / 2.0}]
        set cy [expr {($cy + $dy) / 2.0}]
      }
      set master [expr {$count > 8 ? "BUFx6f_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_SL"}]
      set pins [lmap load $group {sta::find_pin [lindex $load 2]}]
      incr index
      if {[catch {insert_buffer -buffer_cell $master -load_pins $pins \
                    -location [list [expr {$cx / $units}] [expr {$cy / $units}]] \
                    -buffer_name eco_slew_$index -net_name eco_slew_${index}_net} error]} {
        utl::warn FLW 997 "Net $net_name: no buffer for [llength $pins] far loads ($error)."
      }
    }
  }
  utl::info FLW 998 "Slew after $rounds rounds: [llength [rkb_slew_pins]] pins over the limit."
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# Signal nets with pins but no wires
proc rkb_unwired_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# Stops the step if any signal net is left without wires: the detailed
# router reports no violation for a net that it did not route (the final
# ECO's first trial, run R9: 14 open nets that only sign-off's lvs found).
# tests/cases/unwired_bad.tcl shows it failing.
proc rkb_require_wired {block} {
  set unwired [rkb_unwired_nets $block]
  if {[llength $unwired] > 0} {
    utl::error FLW 987 "[llength $unwired] signal nets without wires after the route, [[lindex $unwired 0] getName] first."
  }
  utl::info FLW 986 "Every signal net with pins has wires."
}
