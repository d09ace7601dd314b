# ============================================================================
# global_route.tcl -- clock trunk layers before global routing
# ============================================================================

# Nets that feed only tree buffers and macros route on M6 and M7; the leaf
# nets to the flops keep the signal layers.
set_routing_layers -clock M6-M7
