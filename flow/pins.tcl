# ============================================================================
# pins.tcl -- port placement by edge, on routing tracks
# ============================================================================

# Region edges along x are given on the plan's 298 um core and scaled.
proc plan_x {plan_um} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  expr {([$core xMin] + $plan_um / 298.0 * [$core dx]) / double([$block getDbUnitsPerMicron])}
}

proc core_um {side} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  expr {[$core $side] / double([$block getDbUnitsPerMicron])}
}

proc die_um {side} {
  set block [ord::get_db_block]
  expr {[[$block getDieArea] $side] / double([$block getDbUnitsPerMicron])}
}

# Nearest track of a layer, in um. West and east pins sit on M4 tracks
# (y), north and south pins on M5 tracks (x).
proc on_track {layer_name axis position} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(($position * $dbu - $origin) / double($step))}]
  expr {($origin + $index * $step) / double($dbu)}
}

proc put_pin {name edge position} {
  switch $edge {
    west  { set layer M4; set location [list 0 [on_track M4 y $position]];              set size {0.240 0.024} }
    east  { set layer M4; set location [list [die_um xMax] [on_track M4 y $position]];  set size {0.240 0.024} }
    south { set layer M5; set location [list [on_track M5 x $position] 0];              set size {0.024 0.240} }
    north { set layer M5; set location [list [on_track M5 x $position] [die_um yMax]];  set size {0.024 0.240} }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Spread an ordered list of pins evenly between two positions on an edge.
proc spread_pins {names edge from to} {
  set count [llength $names]
  set pitch [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    put_pin $name $edge [expr {$from + ($index + 0.5) * $pitch}]
    incr index
  }
}

# Bus bits from low to high, as port names.
proc bus_bits {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# ----------------------------------------------------------------------------
# West: root port, lclk at the middle
# ----------------------------------------------------------------------------

set west [concat \
  [bus_bits rp_tlp_data 0 127] \
  rp_tlp_valid rp_tlp_sop rp_tlp_eop rp_tlp_ready \
  lclk lclk_rst_n \
  rp_done_valid rp_done_commit \
  [bus_bits rp_tlp_data 128 255]]

spread_pins $west west [core_um yMin] [core_um yMax]

# ----------------------------------------------------------------------------
# East: mesh stop
# ----------------------------------------------------------------------------

set east [concat \
  [bus_bits mesh_req_data 0 127] \
  [bus_bits mesh_req_parity 0 15] \
  mesh_req_valid mesh_req_last mesh_credit_return mesh_active \
  [bus_bits mesh_req_addr 6 51] \
  [bus_bits mesh_req_parity 16 31] \
  [bus_bits mesh_req_data 128 255]]

spread_pins $east east [core_um yMin] [core_um yMax]

# ----------------------------------------------------------------------------
# North: AHB-Lite above the register slave, hclk beside the bus
# ----------------------------------------------------------------------------

set north [concat \
  ahb_hsel ahb_hwrite ahb_hready [bus_bits ahb_htrans 0 1] [bus_bits ahb_hsize 0 2] \
  [bus_bits ahb_haddr 0 15] [bus_bits ahb_hwdata 0 31] \
  hclk hclk_rst_n \
  [bus_bits ahb_hrdata 0 31] ahb_hreadyout ahb_hresp ahb_irq]

spread_pins $north north [plan_x 36] [plan_x 84]

# cclk enters at the middle of the north edge, beside the logic band that
# holds most of its flops. From the south edge, run R4's tree spent 153 ps
# between the pin and its first buffer.
set middle [expr {([core_um xMin] + [core_um xMax]) / 2.0}]
put_pin cclk north $middle

# ----------------------------------------------------------------------------
# South: cclk reset and scan enable at the middle, one scan pair per chain
# ----------------------------------------------------------------------------

put_pin cclk_rst_n south [expr {$middle - 1.0}]
put_pin scan_en    south [expr {$middle + 1.0}]

# Chains 0 to 7 take the cclk flops in eight strips of equal count from west
# to east, so their pins spread under the cclk regions. Chain 8 (lclk) sits
# under the ingress and chain 9 (hclk) beside it.
set chain_x [list]
for {set chain 0} {$chain < 8} {incr chain} {
  set x [plan_x [expr {36.0 + (298.0 - 36.0) * ($chain + 0.5) / 8.0}]]
  if {abs($x - $middle) < 3.0} {
    set x [expr {$x < $middle ? $middle - 3.0 : $middle + 3.0}]
  }
  lappend chain_x $x
}
lappend chain_x [plan_x 12] [plan_x 24]

for {set chain 0} {$chain < 10} {incr chain} {
  set x [lindex $chain_x $chain]
  put_pin "scan_in\[$chain\]"  south [expr {$x - 0.5}]
  put_pin "scan_out\[$chain\]" south [expr {$x + 0.5}]
}
