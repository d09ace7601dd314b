# ============================================================================
# final_eco.tcl -- last ECO on the finished database: clock trunk sizes, nets,
# setup and hold on the routed layout, then a route of the changed nets only
# ============================================================================
#
# Run R8 ended at sign-off with setup -47.6 ps at SS, hold -6.4 ps at FF, 81
# slew pins at SS and a cclk skew of 85.7 ps at SS (the project's clock
# check). Their causes, read from that run:
# - The late clock sinks lie under trunk buffers sized at the clock-tree
#   stage from a Steiner wire estimate: cclk_trunk_1_5_4, a BUFx6f for
#   18 fF, drives 22.8 fF routed and takes 58 ps. Each clock buffer is sized
#   again here from its routed load by the clock tree's own table.
# - The slew pins and the worst setup paths sit on nets whose repair failed
#   in the route stage's ECO (RSZ-0075, makeBufferedNet failed): that step
#   read the extraction with no estimate model set, so the resizer had no
#   Steiner tree to buffer from, and the enable net of the clock-gate copies
#   of u_pool/g_engine[1].u_engine/g_next[0] kept a 109-ps wire to its far
#   ENA pins (slew 327 ps). Here the placement estimate is set first and the
#   extraction read over it: unchanged nets keep their extracted parasitics,
#   and nets that the repairs create or change get the estimate.
# - Hold: the flavour swaps and the second routing left one scan link at
#   -6.4 ps at FF. Hold is repaired here on the final extraction.
# The changed cells alone are placed (every other cell locked), the fillers
# are taken out and put back, and only the nets of changed cells lose their
# wires and are routed again.

proc rkb_eco_slack {label} {
  puts "==== $label"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

# name -> master of every instance
proc rkb_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

set block [ord::get_db_block]
set margin $::env(RKB_FINAL_HOLD_MARGIN)
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(RKB_CONSTRAINTS)/func.sdc
unset_case_analysis [get_ports scan_en]

# Placement estimate first (the model for changed nets), then the finish
# stage's extraction over it for every net as routed.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/6_final.spef

set report $::env(REPORTS_DIR)/6_3_final_eco.rpt
sta::redirect_file_begin $report
rkb_eco_slack "finished database, extracted, before the ECO"
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
sta::redirect_file_end

set before [rkb_masters $block]
set cells_at_start [llength [$block getInsts]]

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
# A resized clock driver leaves the estimator's state behind (EST-0104 in
# the next repair, through replace_cell as through swapMaster), so the
# estimate and the extraction are read again after the resizes.
if {[rkb_resize_late_clock_buffers 10.0] > 0} {
  estimate_parasitics -placement
  read_spef $::env(RESULTS_DIR)/6_final.spef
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
# Nets, setup, hold
# ----------------------------------------------------------------------------

repair_design -slew_margin 10 -verbose
rkb_split_slew_nets 3

repair_timing -setup -setup_margin $::env(RKB_FINAL_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal \
  -repair_tns 100 -max_passes $::env(RKB_GRT_REPAIR_PASSES) -verbose

repair_timing -hold -hold_margin $margin -skip_pin_swap -skip_buffer_removal -verbose

# Shift mode: the scan inputs get the shift mode's input budget, as in the
# route stage's ECO (flow/route_post.tcl).
set scan_inputs [get_ports {scan_in[*]}]
unset_path_exceptions -hold -from $scan_inputs
foreach {clock ports} {cclk {0 1 2 3 4 5 6 7} lclk {8} hclk {9}} {
  set group [get_ports [lmap i $ports {string cat "scan_in\[$i\]"}]]
  unset_input_delay -min -clock $clock $group
  set_input_delay {*}[at_mean_arrival $clock] -min 0 $group
}
repair_timing -hold -hold_margin $margin -skip_pin_swap -skip_buffer_removal -verbose

# Net repair once more, for the nets of the hold buffers.
repair_design -slew_margin 10 -verbose
rkb_split_slew_nets 2

sta::redirect_file_append_begin $report
rkb_eco_slack "after the ECO's repairs (extracted, changed nets estimated)"
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
sta::redirect_file_end

# ----------------------------------------------------------------------------
# Place and route the changed cells
# ----------------------------------------------------------------------------

set after [rkb_masters $block]
set changed {}
set changed_names [dict create]
set removed 0
dict for {name master} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $master} {
    lappend changed [$block findInst $name]
    dict set changed_names $name 1
  }
}
dict for {name master} $before {
  if {![dict exists $after $name] && ![string match FILLER* $name]} {
    incr removed
  }
}
utl::info FLW 992 "The final ECO added or resized [llength $changed] cells and removed $removed."
if {$removed > 0} {
  utl::error FLW 993 "The final ECO removed cells; their nets' wires would be left behind."
}
if {[llength $changed] == 0 || [info exists ::env(RKB_ECO_DRY)]} {
  return
}

global_route -start_incremental
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 994 "[dict size $touched] nets routed again."
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/6_3_final_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

filler_placement $::env(FILL_CELLS)
# New cells and fillers join the supply nets by the grid's rules: in the
# step's first trial, without this, sign-off's grid check found 378,580
# supply pins on no net.
global_connect
check_placement
