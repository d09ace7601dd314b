# ============================================================================
# global_place.tcl -- scan stitching after global placement
# ============================================================================

source $::env(RKB_FLOW)/scan.tcl
stitch_scan_chains

# Each scan_in port drives its chain through a buffer of its own, placed at
# the pin; the chains were stitched after the ports were buffered.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {[$box yMax] / $units + 1.0}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L -location [list $x $y] \
    -buffer_name scan_in_buffer_${chain}_ -net_name scan_in_chain_${chain}_
}
