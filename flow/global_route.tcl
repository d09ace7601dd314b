# ============================================================================
# global_route.tcl -- clock layers and track reserve before global routing
# ============================================================================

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
