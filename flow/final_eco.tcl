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
# The extraction is read into each corner on its own. Read once, with no
# corner named, one annotation served both, and the fast corner took the
# network as the slow corner had reduced it with its own pin loads: on run
# R12's final database u_xts/net15589 (a BUFx10 to 66 AO21 pins) read
# 14.4 fF of wire at the fast corner against 22.5 fF extracted, and its
# pins 288 ps of slew, while sign-off's fast view read 327.9 ps, over the
# 320-ps limit, at 14 of them.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_3_final_eco.rpt
sta::redirect_file_begin $report
rkb_eco_slack "finished database, extracted, before the ECO"
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
sta::redirect_file_end

set before [rkb_masters $block]
set cells_at_start [llength [$block getInsts]]

# The incremental global route starts before any change, so that it sees
# every net that the repairs create or change and gives each a guide. In
# the step's first trial it started after the repairs: 14 new nets whose
# cells legalisation did not move got no guide, the detailed route left
# them without wires and reported no violation, and sign-off's lvs found
# them open.
global_route -start_incremental

source $::env(RKB_FLOW)/eco_procs.tcl

# A resized clock driver leaves the estimator's state behind (EST-0104 in
# the next repair, through replace_cell as through swapMaster), so the
# estimate and the extraction are read again after the resizes. The tree's
# other changes that trial E2 tried here (late sinks' buffers sized up,
# leaf-balance delay buffers taken out) moved the routed clock too far
# from its estimate (runs/e1_final_eco_trials.rst), and are not made.
# Leaf clock drivers whose sinks the last TT reading found over the
# clock-pin edge target (flow/clock_pins_run.tcl) go one size up.
set clock_resized [rkb_resize_listed_clock_drivers $::env(RESULTS_DIR)/6_3_final_eco.clock_drivers]
if {[rkb_resize_late_clock_buffers 10.0] + $clock_resized > 0} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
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

# Net repair once more, for the nets of the hold buffers. By this point
# the resizer no longer builds its buffer trees from the placement
# estimate but from the incremental global route's routes: in round 2 of
# run R11 this repair stopped at its first net with "Failed to build tree
# from global routes" (RSZ-0074, u_ctr/_09074_, a route that reached 1 of
# its 2 pins). The same database, with the placement source set again just
# before this repair, went through it (the probe of run R11's record), so
# the source is set again here.
est::set_parasitics_src placement
repair_design -slew_margin 10 -verbose
rkb_split_slew_nets 2

lassign [rkb_latest_clock] latest latest_pin
utl::info FLW 943 [format "cclk after the repairs: latest arrival %.1f ps at %s." $latest $latest_pin]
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
# Signal nets with pins but no wires, left so by an earlier step
set unwired [rkb_unwired_nets $block]
utl::info FLW 988 "[llength $unwired] signal nets without wires before the route."
# Nets that the router's checker named after the last round
# (flow/final_check_run.tcl): they are routed again in this round.
set marked [rkb_read_net_names $block $::env(RESULTS_DIR)/6_3_final_eco.markers]
utl::info FLW 947 "[dict size $marked] nets named by the last round's check: [dict keys $marked]"
if {([llength $changed] == 0 && [llength $unwired] == 0 && [dict size $marked] == 0) ||
    [info exists ::env(RKB_ECO_DRY)]} {
  global_route -end_incremental
  return
}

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
# Of the nets that the last check named, those that the last round routed
# lose their wires as well and are routed again; the others, held through
# the last round's route, keep their wires but are not held now, so that
# the router loads them as routed wires beside the new route (and may move
# them), and they join the routed nets' checks.
set last_routed [rkb_read_net_names $block $::env(RESULTS_DIR)/6_3_final_eco.routed]
# and so do those with a marker against a cell that the last round changed
set cell_marked [rkb_read_net_names $block $::env(RESULTS_DIR)/6_3_final_eco.cell_markers]
dict for {name net} $marked {
  if {[dict exists $last_routed $name] || [dict exists $cell_marked $name]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# A net with a non-default rule (the cclk trunk) stays held, its wide
# segments drawn also as patches (below), so that the router moves the
# other net of its marker.
dict for {name net} $marked {
  if {[$net getNonDefaultRule] eq "NULL"} {
    dict set touched $name $net
  }
}
# An unwired net that no change touched cannot be routed here: on run R9's
# database the incremental global route gave no guide to 14 such nets,
# left by the step's first trial, whether a pin was taken off and put back
# (round 3) or the driver moved a site over and back (round 4). The step
# stops on them before its route.
set untouched {}
foreach net $unwired {
  if {![dict exists $touched [$net getName]]} {
    lappend untouched $net
  }
}
if {[llength $untouched] > 0} {
  utl::error FLW 985 "[llength $untouched] signal nets without wires that no change of this step touches, [[lindex $untouched 0] getName] first: an earlier step left them unrouted."
}
# A pin at which the last round's router stopped on DRT-1231 (flow/flow.mk
# writes it): its net loses its wires and is routed again with the changed
# nets. Run R14's round 1 stopped so at the SE pin of an untouched flop
# held as FIXED, 25.7 um from the nearest change: the pin's one access
# point lies 3 nm west of the router's first worker boundary (x = 159.600
# um, 7 gcells of 0.57 um) and the pin's shape reaches 32 nm east of it,
# so the worker east of the boundary holds the pin but none of its access
# points. The route stage routed the same net on the same placement.
set pin_file $::env(RESULTS_DIR)/6_3_final_eco.pins
if {[file exists $pin_file]} {
  set f [open $pin_file]
  foreach name [split [read $f] "\n"] {
    if {$name eq ""} {
      continue
    }
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      close $f
      utl::error FLW 959 "$pin_file names pin $name, whose instance the database does not hold."
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      close $f
      utl::error FLW 959 "$pin_file names pin $name, which the database does not hold on a net."
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched [$net getName] $net
    utl::info FLW 969 "Net [$net getName] of pin $name, where the last round's router stopped, is routed again."
  }
  close $f
}
utl::info FLW 994 "[dict size $touched] nets routed again."
global_route -end_incremental

# Every other net keeps its wires as they are: they are held as FIXED
# through the route (flow/eco_procs.tcl, rkb_hold_wires). Without this the
# router rerouted nets that no change touched: run R11's round 1 left
# cclk_trunk_0_net open with two M6 minimum-area markers, and round 2
# stopped on DRT-1231 at the SE pin of a log-unit flop 20 um from every
# change.
#
# No signal net may be left without wires, and each routed net must reach
# all its pins (flow/eco_procs.tcl, rkb_route_held). The router's checker
# then runs on the routed nets in a process of its own
# (flow/final_check_run.tcl): run R12's round 1 ended at 0 violations and
# left four shorts against held wires.
# The trunk rule's wide wires drawn also as patches of their full width
# (flow/eco_procs.tcl, rkb_patch_wide): held as the database draws them,
# they let run R13's round 1 route u_xts/_02084_ at 0.032 um from
# cclk_trunk_4_net's 0.16-um wire, against the spacing table's 0.072 um.
rkb_patch_wide [rkb_ndr_nets $block]
rkb_route_held $block $touched $::env(REPORTS_DIR)/6_3_final_eco

filler_placement $::env(FILL_CELLS)
# New cells and fillers join the supply nets by the grid's rules: in the
# step's first trial, without this, sign-off's grid check found 378,580
# supply pins on no net.
global_connect
check_placement
