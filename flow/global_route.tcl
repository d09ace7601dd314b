# ============================================================================
# global_route.tcl -- clock layers, trunk rule and track reserve
# ============================================================================

# Non-leaf clock nets route on M6 and M7. Run R1 held them there and did not
# clear, because the 148 gated subtrees then had upper nets of their own; the
# clock gates now sit at the leaves, so the trunk alone goes up.
set_routing_layers -clock M6-M7

# A wide-wire rule on the root, centre, half and first trunk nets of cclk.
# Congested, the global router drops such a rule one net at a time and
# starts 30 more rounds for each: 733 ruled nets in run R2, and in the P9
# trial one lclk trunk net beside the crossing-buffer column (overflow 179 in
# one gcell after 30 rounds). The small lclk and hclk trees go without it.
#
# Run R5 used twice the minimum width, which the M6 and M7 width table
# (0.032, 0.16, 0.288 um and up) does not hold, and the drc check flagged
# the wires' ends (M6.W.3, M7.W.3: no even multiple of the minimum width).
# The rule now takes the table's second width, 0.16 um (five times the
# minimum), with the wide-wire spacing of the layers' spacing table
# (0.072 um for wires wider than 0.033 um).
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {M6 M7} {
  lappend widths   $name 0.16
  lappend spacings $name 0.072
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set rule [$block findNonDefaultRule clock_trunk]

set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
foreach clock {cclk} {
  set port_net [[$block findBTerm $clock] getNet]
  set root_net [[[[lindex [$port_net getITerms] 0] getInst] findITerm Y] getNet]
  $root_net setNonDefaultRule $rule
  incr ruled
  foreach net [$block getNets] {
    if {[regexp "^${clock}_(trunk|half_\[0-9\]+|trunk_\[0-9\]+)_net\$" [$net getName]]} {
      $net setNonDefaultRule $rule
      incr ruled
    }
  }
}
utl::info FLW 960 "Trunk rule on $ruled clock nets."

# The platform reserves a quarter of every layer's tracks for detailed
# routing. With that, run R2 still had 1,043 gcells over by a track or two
# after 15 extra rounds, in the engine and hold-buffer channels between the
# macros; a reserve of 15% leaves them the tracks.
set_global_routing_layer_adjustment M2-M7 0.15
