# ============================================================================
# route_post.tcl -- ECO on the routed database: nets, setup, hold, shift hold
# ============================================================================

# Hold repair on global-route parasitics placed about 60 buffers a minute in
# run R4, so the last repairs are made here, on extracted parasitics at both
# corners, and only the nets of new and resized cells are routed again.
#
# Run R5's first attempt compared cells by their Tcl handles and counted
# 1,421 cells as changed where repair reported 42; the step now compares by
# instance name and master, and the repairs may not swap pins or remove
# buffers (either would change a net's pins without changing a cell), so the
# cells that it lists are exactly the ones whose nets change.

proc rkb_route_slack {label} {
  puts "==== $label"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

proc rkb_extract {name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  # The placement estimate is set before the extraction is read: with an
  # extraction alone the resizer has no model to buffer a net from, and in
  # run R8 it left 30 nets unrepaired (RSZ-0075, makeBufferedNet failed),
  # among them the enable of the clock-gate copies on the worst setup path.
  # Unchanged nets keep the extraction; changed ones get the estimate.
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  # The rules hold one RC corner, so one annotation serves both corners; a
  # copy for each corner took several more GB beside the router's own.
  read_spef $spef
}

# name -> master of every instance
proc rkb_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

define_process_corner -ext_model_index 0 X

# The flow's route stage loads the design without the platform's dont-use
# list, which the earlier stages set for themselves, so in runs R6 and R7
# every repair here could pick any cell: R7's final netlist held 1,339
# HB4xp67 (RVT) hold buffers, and 82 HB1xp67 delay cells and 21 RVT
# buffers placed as long-wire and slew buffers (wire27399 and wire27446
# among them, on setup paths of -154 and -128 ps before the flavour swaps).
# The list is set again here, as the placement and clock-tree stages set
# it.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set margin $::env(RKB_ROUTE_HOLD_MARGIN)

# The routed database as detailed routing left it, for a restart after a
# failed repair.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

# The constraints again, so that the port budgets count from the routed
# tree's mean arrival, as sign-off's do.
set ::clock_tree_built 1
read_sdc $::env(RKB_CONSTRAINTS)/func.sdc
unset_case_analysis [get_ports scan_en]
rkb_extract 5_2_route_pre_eco

sta::redirect_file_begin $::env(REPORTS_DIR)/5_2_route_eco.rpt
rkb_route_slack "extracted, before the ECO"
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
sta::redirect_file_end

set before [rkb_masters $block]
global_route -start_incremental

# Clock buffers above the latest cclk sinks, sized for their routed load
# (flow/eco_procs.tcl). In run R8 two of them (cclk_trunk_1_5_4, a BUFx6f on
# 23.6 fF, and its parent) held the late end of the tree 6 ps over the skew
# limit; resized in the final ECO, their trunk nets' new route moved setup
# by 13 ps, so they are sized here, ahead of this step's own route.
source $::env(RKB_FLOW)/eco_procs.tcl
if {[rkb_resize_late_clock_buffers 10.0] > 0} {
  # A resized clock driver leaves the estimator's state behind (EST-0104).
  estimate_parasitics -placement
  read_spef $::env(RESULTS_DIR)/5_2_route_pre_eco.spef
}

# Nets: slew, capacitance and wire length on extracted parasitics, then a
# buffer for the far loads of each net that stays over the slew limit.
repair_design -verbose
rkb_split_slew_nets 3

# Setup on every failing endpoint, in a bounded number of passes, without
# pin swaps or buffer removal. On run R5's routed database, repair of the
# worst 10% (the bound at global route) sized 95 cells in a few minutes.
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_buffer_removal \
  -repair_tns 100 -max_passes $::env(RKB_GRT_REPAIR_PASSES) -verbose

# Hold at both corners in the functional mode.
repair_timing -hold -hold_margin $margin -skip_pin_swap -skip_buffer_removal -verbose

# Shift mode: the scan inputs, which the functional constraints exclude from
# hold, get the shift mode's input budget (0 ps after the clock's mean
# arrival), and hold is repaired on them too. scan_en is already free, so
# the chains' own links were in the functional repair above.
set scan_inputs [get_ports {scan_in[*]}]
unset_path_exceptions -hold -from $scan_inputs
foreach {clock ports} {cclk {0 1 2 3 4 5 6 7} lclk {8} hclk {9}} {
  set group [get_ports [lmap i $ports {string cat "scan_in\[$i\]"}]]
  unset_input_delay -min -clock $clock $group
  set_input_delay {*}[at_mean_arrival $clock] -min 0 $group
}
if {[llength [find_timing_paths -path_delay min -from $scan_inputs]] == 0} {
  utl::error FLW 974 "No hold path from the scan inputs under the shift budget."
}
sta::redirect_file_append_begin $::env(REPORTS_DIR)/5_2_route_eco.rpt
puts "==== scan inputs under the shift budget, before repair"
report_checks -path_delay min -from [get_ports {scan_in[*]}] -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
sta::redirect_file_end
repair_timing -hold -hold_margin $margin -skip_pin_swap -skip_buffer_removal -verbose

# Net repair again, with a wire estimate on the nets of new and resized
# cells. The repairs above see extracted parasitics for the nets that were
# there and none for the nets that they create (EST-0027: no estimated
# parasitics), so in run R6 their long-wire and hold buffers were sized as
# if those nets had no wire, and 89 pins ended over the slew limit at SS. The
# nets of changed cells lose their wires and are routed again, so a
# placement (Steiner) estimate is the right model for them: each gets one
# (est::estimate_parasitic_net), and net repair runs again, until a round
# adds no cell. A test on a placed block showed a new buffer's net at 0 wire
# capacitance before the estimate and 1.2 fF after it.
proc rkb_estimate_changed {block before} {
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  set missed 0
  foreach name [dict keys $nets] {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
      incr missed
      continue
    }
    est::estimate_parasitic_net $net
  }
  utl::info FLW 975 "Wire estimate on [expr {[dict size $nets] - $missed}] nets of changed cells; $missed not found in the timer."
  return [dict size $nets]
}

for {set round 1} {$round <= 3} {incr round} {
  set cells_before [llength [$block getInsts]]
  set masters_before [rkb_masters $block]
  rkb_estimate_changed $block $before
  repair_design -slew_margin 10 -verbose
  if {[rkb_masters $block] eq $masters_before} {
    utl::info FLW 976 "Net repair round $round on estimated new nets changed no cell."
    break
  }
  utl::info FLW 977 "Net repair round $round on estimated new nets: [expr {[llength [$block getInsts]] - $cells_before}] cells added."
}
rkb_split_slew_nets 2
sta::redirect_file_append_begin $::env(REPORTS_DIR)/5_2_route_eco.rpt
rkb_route_slack "after the ECO's repairs (extracted, changed nets estimated)"
sta::redirect_file_end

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
  if {![dict exists $after $name]} {
    incr removed
  }
}
utl::info FLW 970 "The ECO added or resized [llength $changed] cells and removed $removed."
if {$removed > 0} {
  utl::error FLW 972 "The ECO removed cells; their nets' wires would be left behind."
}
if {[llength $changed] == 0} {
  global_route -end_incremental
  return
}

# Only the new and resized cells move: every other cell is locked while
# they are placed, and their nets lose their wires so that they are routed
# again.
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

set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
      ![dict exists $touched [$net getName]]} {
    incr unwired
  }
}
utl::info FLW 973 "$unwired untouched nets without wires."
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 971 "[dict size $touched] nets routed again."
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Each net that this route changed, and each clock trunk net, must reach
# all its pins (the router reports no violation for an open net; run R11's
# final ECO left a trunk net open).
set checked [dict values $touched]
foreach net [$block getNets] {
  if {[string match cclk_trunk* [$net getName]] && ![dict exists $touched [$net getName]]} {
    lappend checked $net
  }
}
rkb_require_connected $checked

# The final stage extracts the layout again and reports its timing.
