# ============================================================================
# global_route.tcl -- clock layers before global routing
# ============================================================================

# Nets of the clock trees that feed no flop route on M4 to M7. Held to M6 and
# M7 (run R1), the 104 trunk nets under their double-width rule and the
# upper nets of the 148 gated subtrees took 206 tracks where 27 were free
# beside the egress line buffers, and global routing did not clear.
set_routing_layers -clock M4-M7
