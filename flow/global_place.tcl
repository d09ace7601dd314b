# ============================================================================
# global_place.tcl -- scan stitching after global placement
# ============================================================================

source $::env(RKB_FLOW)/scan.tcl
stitch_scan_chains
