# ============================================================================
# global_route.tcl -- clock layers, rules and track reserve before routing
# ============================================================================

# Clock nets route without non-default rules. Congested, the global router
# drops such a rule one net at a time and starts 30 more rounds for each;
# run R2 had 733 nets under rules (the double-width trunk rule and the tree
# builder's own) and began that loop after its first 30 rounds.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Nets of the clock trees that feed no flop route on M4 to M7. Held to M6 and
# M7 (run R1), the 104 trunk nets under their double-width rule and the
# upper nets of the 148 gated subtrees took 206 tracks where 27 were free
# beside the egress line buffers, and global routing did not clear.
set_routing_layers -clock M4-M7

# The platform reserves a quarter of every layer's tracks for detailed
# routing. With that, run R2 still had 1,043 gcells over by a track or two
# after 15 extra rounds, in the engine and hold-buffer channels between the
# macros; a reserve of 15% leaves them the tracks.
set_global_routing_layer_adjustment M2-M7 0.15
