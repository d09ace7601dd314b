# ============================================================================
# global_place.tcl -- scan stitching after global placement
# ============================================================================

source $::env(RKB_FLOW)/scan.tcl
stitch_scan_chains

# Each scan_in port drives its chain through a buffer of its own, placed at
# the pin. The buffers are made in the database: insert_buffer stops on the
# placement parasitics that the stage has already estimated (EST-0104).
set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set port_net  [$bterm getNet]
  set chain_net [odb::dbNet_create $block scan_in_chain_$chain]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $chain_net
  }
  set buffer [odb::dbInst_create $block $master scan_in_buffer_$chain]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $chain_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + 3 * $units}]
  $buffer setPlacementStatus PLACED
}
