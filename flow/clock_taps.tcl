# ============================================================================
# clock_taps.tcl -- macro clock pins at the taps of the skew schedule
# ============================================================================

# clock ports
set ::rkb_clocks {cclk lclk hclk}

# Table rows: group, instance pattern, pin, offset and tolerance in ps.
proc read_skew_schedule {path} {
  set rows {}
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || [string match group,* $line]} {
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 5} {
      utl::error FLW 930 "Skew schedule line not understood: $line"
    }
    lassign $fields group pattern pin offset tolerance
    lappend rows [dict create group $group pattern $pattern pin $pin \
                    offset $offset tolerance $tolerance]
  }
  close $stream
  return $rows
}

proc schedule_row {rows inst_name pin_name} {
  foreach row $rows {
    if {[string match [dict get $row pattern] $inst_name] && [dict get $row pin] eq $pin_name} {
      return $row
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Before the tree: macro clock pins off their nets
# ----------------------------------------------------------------------------

proc detach_macro_clock_pins {} {
  set ::rkb_macro_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set bterms [lmap bterm [$net getBTerms] {expr {[$bterm getName] in $::rkb_clocks ? $bterm : [continue]}}]
      if {[llength $bterms] != 1} {
        continue
      }
      lappend ::rkb_macro_clock_pins [list $iterm [[lindex $bterms 0] getName]]
      $iterm disconnect
    }
  }
  if {[llength $::rkb_macro_clock_pins] == 0} {
    utl::error FLW 931 "No macro clock pin found on a clock net."
  }
  utl::info FLW 932 "[llength $::rkb_macro_clock_pins] macro clock pins held off the tree."
}

# A strong LVT buffer beside each clock pin, so that the port's weak driver
# sees a short wire rather than the trunk to the middle of the sinks, which
# cost 130 to 150 ps on cclk.
proc insert_root_buffers {cell} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [expr {[$block getDbUnitsPerMicron] * 2}]
  foreach clock $::rkb_clocks {
    set bterm [$block findBTerm $clock]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    insert_buffer -net $clock -buffer_cell $cell -location [list [expr {$x / $units}] [expr {$y / $units}]] \
      -buffer_name ${clock}_root_buffer -net_name ${clock}_root
  }
}

# The RTL's clock gates are ICGx1 in RVT. Each drives the root of its gated
# subtree, and at the slow corner took 165 ps with a 343 ps edge; the same
# gate in LVT and three times the drive keeps the gated branches near the
# free ones.
proc resize_clock_gates {from to} {
  set master [[ord::get_db] findMaster $to]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $from} {
      $inst swapMaster $master
      incr count
    }
  }
  utl::info FLW 937 "$count clock gates $from resized to $to."
}

# ----------------------------------------------------------------------------
# After the tree
# ----------------------------------------------------------------------------

# Nets of the ungated tree below a root net, through the tree's buffers only:
# a gated branch never feeds a macro.
proc clock_tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $nets
}

# A leaf net clocks flops or clock gates; a tap on it would load the leaf.
proc leaf_net {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![string match BUF* [$master getName]] && ![$master isBlock]} {
      return 1
    }
  }
  return 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc iterm_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Arrival at a pin in ps, the later of the two edges' worst over corners.
proc pin_arrival {pin_name} {
  set pin [get_pins $pin_name]
  return [get_property $pin arrival_max_rise]
}

# Mean clock arrival at the flops of a clock, macros and clock gates aside.
proc nominal_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[string match fake* [get_property $cell ref_name]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 933 "No flop found on clock $clock."
  }
  return [expr {$sum / $count}]
}

proc clock_root_net {clock} {
  return [[[ord::get_db_block] findBTerm $clock] getNet]
}

proc distance_um {iterm driver} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x1 y1
  if {$driver eq ""} {
    return 0.0
  }
  lassign [$driver getAvgXY] found x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($units)}]
}

# Each macro clock pin gets a buffer of its own at the pin, fed from the
# ungated trunk net (one that clocks no flop) whose driver's arrival plus the
# buffer comes nearest to nominal insertion plus the pin's offset. The wire to the buffer costs about
# 0.15 ps a micron on M6 at the slow corner, which also keeps the tap near the
# macro; a macro pin hung straight on a leaf net was up to 116 ps late.
proc attach_macro_clock_pins {schedule_path} {
  set rows [read_skew_schedule $schedule_path]
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $::rkb_macro_clock_buffer]
  estimate_parasitics -placement

  set nominal [dict create]
  set candidates [dict create]
  foreach entry $::rkb_macro_clock_pins {
    set clock [lindex $entry 1]
    set root [clock_root_net $clock]
    if {![dict exists $nominal $clock]} {
      dict set nominal $clock [nominal_arrival $clock]
      set taps {}
      foreach net [clock_tree_nets $root] {
        if {[leaf_net $net]} {
          continue
        }
        set driver [net_driver $net]
        set arrival [expr {$driver eq "" ? 0.0 : [pin_arrival [iterm_pin_name $driver]]}]
        lappend taps [list $net $driver $arrival]
      }
      dict set candidates $clock $taps
    }
  }

  set ::rkb_macro_clock_targets {}
  set index 0
  foreach entry $::rkb_macro_clock_pins {
    lassign $entry iterm clock
    set inst_name [[$iterm getInst] getName]
    set pin_name [[$iterm getMTerm] getName]
    set row [schedule_row $rows $inst_name $pin_name]
    set offset [expr {$row eq {} ? 0.0 : [dict get $row offset]}]
    set target [expr {[dict get $nominal $clock] + $offset}]

    set best {}
    set best_cost 1e9
    foreach tap [dict get $candidates $clock] {
      lassign $tap net driver arrival
      set wire [expr {0.5 * [distance_um $iterm $driver]}]
      set cost [expr {abs($arrival + $wire + $::rkb_macro_clock_buffer_ps - $target) + 0.5 * $wire}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $tap
      }
    }
    lassign $best net driver arrival

    lassign [$iterm getAvgXY] found x y
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
    set output [odb::dbNet_create $block macro_clock_$index]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    incr index

    lappend ::rkb_macro_clock_targets [list $iterm $clock $offset $target]
    utl::info FLW 935 [format "%s/%s by %s on %s (%s), driver arrival %.1f ps, target %.1f ps" \
                         $inst_name $pin_name [$buffer getName] [$net getName] $clock $arrival $target]
  }
}

proc report_macro_clock_arrivals {} {
  estimate_parasitics -placement
  foreach entry $::rkb_macro_clock_targets {
    lassign $entry iterm clock offset target
    set arrival [pin_arrival [iterm_pin_name $iterm]]
    puts [format "%-62s %-5s offset %6.1f  target %6.1f  arrival %6.1f  error %6.1f" \
            [iterm_pin_name $iterm] $clock $offset $target $arrival [expr {$arrival - $target}]]
  }
}

# ----------------------------------------------------------------------------
# Leaf balance: the tree builder left the gated and free leaves of cclk 140 ps
# apart, which cost 12,782 hold buffers in run R1. Each leaf net whose flops
# arrive early gets delay buffers ahead of its driver until its mean arrival
# is near the late leaves.
# ----------------------------------------------------------------------------

proc leaf_means {clock} {
  set sums [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[string match fake* [get_property $cell ref_name]]} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict lappend sums $net [get_property $pin arrival_max_rise]
  }
  set means [dict create]
  dict for {net arrivals} $sums {
    dict set means $net [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc insert_leaf_delay {net count cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 0
  }
  switch -glob [[[$driver getInst] getMaster] getName] {
    BUF*    { set input [[$driver getInst] findITerm A] }
    ICG*    { set input [[$driver getInst] findITerm CLK] }
    default { return 0 }
  }
  set upstream [$input getNet]
  lassign [$driver getAvgXY] found x y
  $input disconnect
  for {set k 0} {$k < $count} {incr k} {
    set index [incr ::rkb_delay_index]
    set buffer [odb::dbInst_create $block $master leaf_delay_$index]
    set output [odb::dbNet_create $block leaf_delay_net_$index]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $output
    set upstream $output
  }
  $input connect $upstream
  return $count
}

proc balance_leaves {clock cell step_ps margin_ps} {
  set ::rkb_delay_index [expr {[info exists ::rkb_delay_index] ? $::rkb_delay_index : 0}]
  foreach pass {1 2} {
    estimate_parasitics -placement
    set means [leaf_means $clock]
    set target [percentile [dict values $means] 0.9]
    set inserted 0
    set nets 0
    dict for {net mean} $means {
      set count [expr {int(round(($target - $mean) / $step_ps))}]
      if {$target - $mean > $margin_ps && $count > 0} {
        incr inserted [insert_leaf_delay $net $count $cell]
        incr nets
      }
    }
    utl::info FLW 945 [format "Leaf balance pass %d on %s: target %.1f ps, %d delay buffers on %d leaf nets." \
                         $pass $clock $target $inserted $nets]
  }
  estimate_parasitics -placement
  set values [dict values [leaf_means $clock]]
  utl::info FLW 946 [format "Leaf means of %s after balance: %.1f to %.1f ps." $clock \
                       [percentile $values 0.0] [percentile $values 1.0]]
}
