# ============================================================================
# clock_tree.tcl -- leaf clusters, cloned clock gates and a flat trunk
# ============================================================================

# Leaf drivers: buffers for free flops, clock gate copies for gated ones.
# A gate copy drives fewer flops: ICGx5 with 26 flops gave a clock-pin edge
# of 89 ps at SS in the trial on run P8's placement. Routed, run R5's
# clusters of up to 32 um had clock-pin edges up to 135 ps at TT (limit
# 60 ps) on 52 pins, all on nets of about 30 by 25 to 31 um: the edge there
# comes from the wire, not the driver (a BUFx16f with 28 flops was the worst,
# ICGx5 copies with 5 to 18 flops followed). The wire's delay goes with the
# square of its length, so clusters are held to 20 um, which puts those nets
# near 50 ps.
set ::rkb_leaf_count   28
set ::rkb_gate_count   20
set ::rkb_leaf_extent  20.0
set ::rkb_trunk_fanout 8

# Buffers by largest load in fF, smallest first. SLVT takes about a sixth
# off each level's buffer delay.
set ::rkb_clock_buffers {
  BUFx4_ASAP7_75t_SL    12
  BUFx6f_ASAP7_75t_SL   18
  BUFx8_ASAP7_75t_SL    24
  BUFx12f_ASAP7_75t_SL  36
  BUFx16f_ASAP7_75t_SL  48
  BUFx24_ASAP7_75t_SL   72
}
set ::rkb_clock_gates {
  ICGx2_ASAP7_75t_SL    12
  ICGx3_ASAP7_75t_SL    18
  ICGx4_ASAP7_75t_SL    24
  ICGx5_ASAP7_75t_SL    30
}

# Wire load estimate, fF per um of net length at the slow corner
set ::rkb_wire_cap 0.19

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

# Items are {x y payload}, x and y in database units.
proc items_extent {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
       [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc items_centre {items} {
  set sx 0.0
  set sy 0.0
  foreach item $items {
    set sx [expr {$sx + [lindex $item 0]}]
    set sy [expr {$sy + [lindex $item 1]}]
  }
  set count [llength $items]
  list [expr {round($sx / $count)}] [expr {round($sy / $count)}]
}

# Cut along the longer side into parts of equal count.
proc split_items {items parts} {
  set count [llength $items]
  if {$parts <= 1 || $count <= 1} {
    return [list $items]
  }
  lassign [items_extent $items] dx dy
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $items]
  set left [expr {$parts / 2}]
  set cut [expr {min(max(int(round($count * double($left) / $parts)), 1), $count - 1)}]
  concat [split_items [lrange $sorted 0 [expr {$cut - 1}]] $left] \
         [split_items [lrange $sorted $cut end] [expr {$parts - $left}]]
}

# Clusters of at most max_count sinks within max_extent um on each side.
proc cluster_items {items max_count max_extent} {
  set count [llength $items]
  lassign [items_extent $items] dx dy
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  if {$count <= $max_count && max($dx, $dy) <= $max_extent * $units} {
    return [list $items]
  }
  set parts [expr {max(2, int(ceil(double($count) / $max_count)))}]
  set clusters {}
  foreach part [split_items $items $parts] {
    lappend clusters {*}[cluster_items $part $max_count $max_extent]
  }
  return $clusters
}

proc iterm_item {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y $iterm
}

# ----------------------------------------------------------------------------
# Loads and sizes
# ----------------------------------------------------------------------------

proc pin_cap {master_name pin_name} {
  if {![info exists ::rkb_pin_caps($master_name/$pin_name)]} {
    set port [lindex [get_lib_pins */$master_name/$pin_name] 0]
    set ::rkb_pin_caps($master_name/$pin_name) [get_property $port capacitance]
  }
  return $::rkb_pin_caps($master_name/$pin_name)
}

# Pin caps plus a Steiner estimate of the wire from the driver's spot.
proc items_load {items} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set cap 0.0
  foreach item $items {
    set iterm [lindex $item 2]
    set cap [expr {$cap + [pin_cap [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]}]
  }
  lassign [items_extent $items] dx dy
  set count [llength $items]
  set length [expr {($dx + $dy) / $units * (0.5 + 0.5 * sqrt($count))}]
  expr {$cap + $::rkb_wire_cap * $length}
}

proc pick_master {table load} {
  foreach {name limit} $table {
    if {$load <= $limit} {
      return $name
    }
  }
  return [lindex $table end-1]
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc place_at {inst xy} {
  lassign $xy x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# A driver of the given master at the items' centre, loading them all.
proc drive_items {items master_name name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [new_clock_net ${name}_net]
  [$inst findITerm Y] connect $net
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
  place_at $inst [items_centre $items]
  return [iterm_item [$inst findITerm A]]
}

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------

# Each clock gate is copied once for every cluster of its flops, so that a
# copy drives one cluster in place of a leaf buffer. Copies share the enable
# and test enable nets of the gate.
proc clone_gate {gate items} {
  set block [ord::get_db_block]
  set clusters [cluster_items $items $::rkb_gate_count $::rkb_leaf_extent]
  set inputs {}
  set index 0
  foreach cluster $clusters {
    set master_name [pick_master $::rkb_clock_gates [items_load $cluster]]
    if {$index == 0} {
      set inst $gate
      $inst swapMaster [[ord::get_db] findMaster $master_name]
      set net [[$inst findITerm GCLK] getNet]
    } else {
      set name "[$gate getName]_leaf_$index"
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
      foreach pin {ENA SE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [new_clock_net ${name}_net]
      [$inst findITerm GCLK] connect $net
      foreach item $cluster {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
      }
    }
    place_at $inst [items_centre $cluster]
    lappend inputs [iterm_item [$inst findITerm CLK]]
    incr index
  }
  return $inputs
}

proc leaf_buffers {items prefix} {
  set inputs {}
  set index 0
  foreach cluster [cluster_items $items $::rkb_leaf_count $::rkb_leaf_extent] {
    set master_name [pick_master $::rkb_clock_buffers [items_load $cluster]]
    lappend inputs [drive_items $cluster $master_name ${prefix}_$index]
    incr index
  }
  return $inputs
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Levels of equal fanout between the root and the leaf drivers: depth 1
# means that the caller drives the items themselves.
proc trunk_level {items depth prefix} {
  if {$depth <= 1} {
    return $items
  }
  set count [llength $items]
  set parts [expr {max(1, int(round(pow($count, 1.0 / $depth))))}]
  set drivers {}
  set index 0
  foreach group [split_items $items $parts] {
    set below [trunk_level $group [expr {$depth - 1}] ${prefix}_$index]
    set master_name [pick_master $::rkb_clock_buffers [items_load $below]]
    lappend drivers [drive_items $below $master_name ${prefix}_$index]
    incr index
  }
  return $drivers
}

proc build_clock_tree {clock} {
  set block [ord::get_db_block]
  set port_loads [[[$block findBTerm $clock] getNet] getITerms]
  if {[llength $port_loads] != 1} {
    utl::error FLW 953 "Clock port $clock drives [llength $port_loads] pins, not its root buffer alone."
  }
  set root_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
  set mesh [$block findGroup mesh_port_registers]
  set mesh_insts [expr {$mesh eq "NULL" ? {} : [$mesh getInsts]}]

  set free {}
  set ports {}
  set gates {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates $inst
    } elseif {$inst in $mesh_insts} {
      lappend ports [iterm_item $iterm]
    } elseif {[[$inst getMaster] isSequential]} {
      lappend free [iterm_item $iterm]
    } else {
      utl::error FLW 950 "Clock $clock reaches [$inst getName] ($master), neither flop nor clock gate."
    }
  }

  set drivers {}
  lappend drivers {*}[leaf_buffers $free ${clock}_leaf]
  if {[llength $ports]} {
    lappend drivers {*}[leaf_buffers $ports ${clock}_port_leaf]
  }
  set copies 0
  foreach gate $gates {
    set items {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend items [iterm_item $iterm]
      }
    }
    set inputs [clone_gate $gate $items]
    incr copies [expr {[llength $inputs] - 1}]
    lappend drivers {*}$inputs
  }

  set count [llength $drivers]
  set depth [expr {max(1, int(ceil(log($count) / log($::rkb_trunk_fanout))))}]
  set top [trunk_level $drivers $depth ${clock}_trunk]

  # The top trunk buffers lie 80 to 170 um from the pin. One net from the
  # root buffer to all of them cost about 100 ps of wire at SS, and a net to
  # two half buffers 180 ps. Each half of the die gets a buffer, and a
  # centre buffer among them takes the wire from the root buffer at the pin.
  if {[llength $top] > 3} {
    set halves {}
    set index 0
    foreach group [split_items $top 2] {
      lappend halves [drive_items $group [pick_master $::rkb_clock_buffers [items_load $group]] ${clock}_half_$index]
      incr index
    }
    set top $halves
  }
  set centre [drive_items $top [pick_master $::rkb_clock_buffers [items_load $top]] ${clock}_trunk]
  set iterm [lindex $centre 2]
  $iterm disconnect
  $iterm connect $root_net
  utl::info FLW 951 [format "%s: %d free and %d port flops, %d clock gates with %d copies, %d leaf drivers, %d trunk levels, centre fanout %d." \
                       $clock [llength $free] [llength $ports] [llength $gates] $copies $count [expr {$depth - 1}] [llength $top]]
}
