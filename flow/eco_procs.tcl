# ============================================================================
# eco_procs.tcl -- clock-buffer sizing and slew splits for the ECO steps
# ============================================================================
# Sourced by the route stage's ECO (flow/route_post.tcl) and the final ECO
# (flow/final_eco.tcl).

# ----------------------------------------------------------------------------
# Clock buffers on the late paths, by routed load
# ----------------------------------------------------------------------------

# The clock tree's table (flow/clock_tree.tcl): largest load in fF for each
# buffer, smallest first.
set ::rkb_clock_buffers {
  BUFx4_ASAP7_75t_SL    12
  BUFx6f_ASAP7_75t_SL   18
  BUFx8_ASAP7_75t_SL    24
  BUFx12f_ASAP7_75t_SL  36
  BUFx16f_ASAP7_75t_SL  48
  BUFx24_ASAP7_75t_SL   72
}

# Latest arrival of cclk at a clock pin, in ps (either corner: the slow one
# gives the latest).
proc rkb_late_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late {}
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "* cclk ^ (clock prop)*" [$path tag]]} {
        lappend late [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $late]} {
    return ""
  }
  return [tcl::mathfunc::max {*}$late]
}

# Only buffers that feed the latest sinks move up, and only where the routed
# load exceeds what the table allows for the buffer: speeding an early or a
# middle branch would widen the spread. The project's clock check measures
# skew over the late arrivals, and the late end in run R8 lay 86 ps over the
# early one, 6 ps over the limit.
proc rkb_resize_late_clock_buffers {window} {
  set block [ord::get_db_block]
  set scene [sta::find_scene slow]
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock cclk] {
    set late [rkb_late_arrival $pin]
    if {$late ne ""} {
      lappend arrivals [list $late $pin]
    }
  }
  set arrivals [lsort -real -decreasing -index 0 $arrivals]
  set latest [lindex $arrivals 0 0]
  utl::info FLW 995 [format "cclk: %d register clock pins, latest arrival %.1f ps." [llength $arrivals] $latest]
  set buffers [dict create]
  foreach item $arrivals {
    lassign $item late pin
    if {$late < $latest - $window} {
      break
    }
    # Flat instance names hold '/', so pins are found through the timer.
    set iterm [sta::sta_to_db_pin $pin]
    # Up the tree to the port
    for {set level 0} {$level < 30 && $iterm ne "NULL"} {incr level} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $::rkb_clock_buffers $master]} {
        dict set buffers [$inst getName] $inst
      }
      set iterm "NULL"
      foreach input {A CLK} {
        set candidate [$inst findITerm $input]
        if {$candidate ne "NULL"} {
          set iterm $candidate
          break
        }
      }
    }
  }
  set order [dict keys $::rkb_clock_buffers]
  set resized 0
  dict for {name inst} $buffers {
    set master [[$inst getMaster] getName]
    set net [sta::find_net [[[$inst findITerm Y] getNet] getName]]
    set load [expr {[$net capacitance $scene max] * 1e15}]
    set pick [lindex $order end]
    foreach {candidate limit} $::rkb_clock_buffers {
      if {$load <= $limit} {
        set pick $candidate
        break
      }
    }
    if {[lsearch $order $pick] > [lsearch $order $master]} {
      utl::info FLW 990 [format "Clock buffer %s: %s -> %s for %.1f fF routed." $name $master $pick $load]
      # Through the resizer, which keeps the parasitics' state in step (a
      # swapMaster on the database stopped the next repair with EST-0104).
      replace_cell [sta::find_instance $name] $pick
      incr resized
    }
  }
  utl::info FLW 991 "[dict size $buffers] clock buffers above the latest sinks; $resized resized for their routed load."
  return $resized
}

# Puts in the master named for each instance in FILE ("instance master" a
# line, flow/clock_pins_run.tcl). No file or an empty one resizes nothing;
# an instance that the database does not hold stops the step.
proc rkb_resize_listed_clock_drivers {file} {
  if {![file exists $file]} {
    return 0
  }
  set block [ord::get_db_block]
  set f [open $file]
  set lines [split [read $f] "\n"]
  close $f
  set resized 0
  foreach line $lines {
    # Names keep the database's escapes, so the line is split, not read as
    # a list.
    set fields [split [string trim $line] " "]
    if {[llength $fields] != 2} {
      continue
    }
    lassign $fields name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 925 "$file names $name, which the database does not hold."
    }
    utl::info FLW 926 "Clock driver $name: [[$inst getMaster] getName] -> $master for its clock-pin edges at TT."
    replace_cell [sta::find_instance $name] $master
    incr resized
  }
  return $resized
}
# ----------------------------------------------------------------------------
# Slew: nets that the resizer leaves over the limit
# ----------------------------------------------------------------------------

# The load pins over the slew limit, as report_check_types lists them.
proc rkb_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line] && [regexp {^(\S+)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# On run R8's final database repair_design left 145 pins over the limit on
# about 40 nets whose slew it judged repaired (the scan-enable inputs of
# the clock-gate copies in u_xts and u_egress among them). Each such net is
# split here: its loads go in two groups by place (seeded at the loads
# nearest to and farthest from the driver), and the far group gets a buffer
# at its centre. A round ends with the slew read again; three rounds at
# most.
proc rkb_split_slew_nets {rounds} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set index 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set nets [dict create]
    foreach name [rkb_slew_pins] {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        utl::warn FLW 999 "Slew pin $name not found in the timer."
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
    utl::info FLW 996 "Slew round $round: [dict size $nets] nets with pins over the limit."
    if {[dict size $nets] == 0} {
      return
    }
    dict for {net_name net} $nets {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [$driver getAvgXY] ok dx dy
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] ok x y
          lappend loads [list $x $y [$iterm getName] [expr {abs($x - $dx) + abs($y - $dy)}]]
        }
      }
      if {[llength $loads] == 0} {
        continue
      }
      set loads [lsort -integer -index 3 $loads]
      set near [lindex $loads 0]
      set far  [lindex $loads end]
      set group {}
      foreach load $loads {
        set to_near [expr {abs([lindex $load 0] - [lindex $near 0]) + abs([lindex $load 1] - [lindex $near 1])}]
        set to_far  [expr {abs([lindex $load 0] - [lindex $far 0]) + abs([lindex $load 1] - [lindex $far 1])}]
        if {$to_far < $to_near} {
          lappend group $load
        }
      }
      if {[llength $group] == 0} {
        set group [list $far]
      }
      set sx 0.0
      set sy 0.0
      foreach load $group {
        set sx [expr {$sx + [lindex $load 0]}]
        set sy [expr {$sy + [lindex $load 1]}]
      }
      set count [llength $group]
      set cx [expr {$sx / $count}]
      set cy [expr {$sy / $count}]
      if {$count == 1} {
        # One far load: the buffer halves its wire.
        set cx [expr {($cx + $dx) / 2.0}]
        set cy [expr {($cy + $dy) / 2.0}]
      }
      set master [expr {$count > 8 ? "BUFx6f_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_SL"}]
      set pins [lmap load $group {sta::find_pin [lindex $load 2]}]
      incr index
      if {[catch {insert_buffer -buffer_cell $master -load_pins $pins \
                    -location [list [expr {$cx / $units}] [expr {$cy / $units}]] \
                    -buffer_name eco_slew_$index -net_name eco_slew_${index}_net} error]} {
        utl::warn FLW 997 "Net $net_name: no buffer for [llength $pins] far loads ($error)."
      }
    }
  }
  utl::info FLW 998 "Slew after $rounds rounds: [llength [rkb_slew_pins]] pins over the limit."
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# Signal nets with pins but no wires
proc rkb_unwired_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# Stops the step if any signal net is left without wires: the detailed
# router reports no violation for a net that it did not route (the final
# ECO's first trial, run R9: 14 open nets that only sign-off's lvs found).
# tests/cases/unwired_bad.tcl shows it failing.
proc rkb_require_wired {block} {
  set unwired [rkb_unwired_nets $block]
  if {[llength $unwired] > 0} {
    utl::error FLW 987 "[llength $unwired] signal nets without wires after the route, [[lindex $unwired 0] getName] first."
  }
  utl::info FLW 986 "Every signal net with pins has wires."
}

# ----------------------------------------------------------------------------
# Holding untouched wires through an ECO route
# ----------------------------------------------------------------------------

# The final ECO's detailed route rerouted nets that no change of the step
# touched: in run R11's round 1 it left cclk_trunk_0_net open at
# cclk_trunk_0_2/A with two M6 minimum-area markers (sign-off's lvs,
# parasitics and routing found them; the router reported none), and in
# run R9 it left three M6 spacing markers on cclk trunk nets. The router
# loads a net whose first wire path is FIXED as fixed, and neither rips it
# up nor writes it back. So before that route every untouched net's wire is
# encoded again with its paths FIXED, and after it ROUTED again, op for op.

# Re-encodes a net's wire with every path of the given type (FIXED or
# ROUTED) and stops the step if the new op stream differs from the old in
# anything but the wire-type bits of the path starts.
proc rkb_rewire {net type} {
  set wire [$net getWire]
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set ops {}
  while {1} {
    set op [$dec next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    set jid [$dec getJunctionId]
    switch $op {
      0 { lappend ops [list P $jid [$dec getLayer]] }
      1 { lappend ops [list J $jid [$dec getJunctionValue]] }
      2 { lappend ops [list S $jid [$dec getJunctionValue] [$dec getLayer]] }
      3 { lappend ops [list W $jid [$dec getJunctionValue] [$dec getLayer]] }
      4 { lappend ops [list T $jid {*}[$dec getPoint]] }
      5 { lappend ops [list X $jid {*}[$dec getPoint_ext]] }
      6 { lappend ops [list V $jid [$dec getVia]] }
      7 { lappend ops [list TV $jid [$dec getTechVia]] }
      8 { lappend ops [list R $jid [$wire getData $jid] [$wire getData [expr {$jid + 1}]] \
                          [$wire getData [expr {$jid + 2}]] [$wire getData [expr {$jid + 3}]]] }
      9 { lappend ops [list I $jid [$dec getITerm]] }
      10 { lappend ops [list B $jid [$dec getBTerm]] }
      11 { lappend ops [list U $jid [$dec getRule]] }
      default { utl::error FLW 961 "Net [$net getName]: wire op $op cannot be encoded again." }
    }
  }
  rename $dec ""
  set old_len [$wire length]
  set old {}
  for {set i 0} {$i < $old_len} {incr i} {
    lappend old [$wire getOpcode $i] [$wire getData $i]
  }
  set enc [odb::dbWireEncoder]
  $enc begin $wire
  set n [llength $ops]
  set jmap [dict create]
  for {set k 0} {$k < $n} {incr k} {
    set o [lindex $ops $k]
    set rule {}
    set next [lindex $ops [expr {$k + 1}]]
    if {[lindex $next 0] eq "U"} {
      set rule [list [lindex $next 2]]
    }
    switch [lindex $o 0] {
      P { $enc newPath [lindex $o 2] $type {*}$rule }
      J { $enc newPath [dict get $jmap [lindex $o 2]] $type {*}$rule }
      S { $enc newPathShort [dict get $jmap [lindex $o 2]] [lindex $o 3] $type {*}$rule }
      W { $enc newPathVirtualWire [dict get $jmap [lindex $o 2]] [lindex $o 3] $type {*}$rule }
      T { dict set jmap [lindex $o 1] [$enc addPoint [lindex $o 2] [lindex $o 3]] }
      X { dict set jmap [lindex $o 1] [$enc addPoint [lindex $o 2] [lindex $o 3] [lindex $o 4]] }
      V { dict set jmap [lindex $o 1] [$enc addVia [lindex $o 2]] }
      TV { dict set jmap [lindex $o 1] [$enc addTechVia [lindex $o 2]] }
      R { $enc addRect {*}[lrange $o 2 5] }
      I { $enc addITerm [lindex $o 2] }
      B { $enc addBTerm [lindex $o 2] }
      U { utl::error FLW 962 "Net [$net getName]: a rule op that starts no path." }
    }
    if {$rule ne {}} {
      incr k
    }
  }
  $enc end
  rename $enc ""
  # Opcodes 0, 1, 2 and 11 start paths (path, short, junction, virtual
  # wire); their bits 0xe0 hold the wire type.
  set wire [$net getWire]
  if {[$wire length] != $old_len} {
    utl::error FLW 963 "Net [$net getName]: its wire encoded again has [$wire length] ops, against $old_len."
  }
  for {set i 0} {$i < $old_len} {incr i} {
    set a [lindex $old [expr {2 * $i}]]
    set b [$wire getOpcode $i]
    if {[lindex $old [expr {2 * $i + 1}]] != [$wire getData $i] ||
        ($a & 0x1f) != ($b & 0x1f) ||
        (($a & 0x1f) ni {0 1 2 11} && $a != $b)} {
      utl::error FLW 964 "Net [$net getName]: its wire encoded again differs at op $i."
    }
  }
}

# Every signal net with wires that is not in the dict 'touched' gets FIXED
# paths; returns those nets.
proc rkb_hold_wires {block touched} {
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" ||
        [dict exists $touched [$net getName]]} {
      continue
    }
    rkb_rewire $net FIXED
    lappend held $net
  }
  utl::info FLW 965 "[llength $held] untouched nets held as FIXED through the route."
  return $held
}

proc rkb_release_wires {held} {
  foreach net $held {
    rkb_rewire $net ROUTED
  }
  utl::info FLW 966 "[llength $held] held nets ROUTED again."
}

# ----------------------------------------------------------------------------
# Connectivity of routed nets
# ----------------------------------------------------------------------------

# A net's metal as a list of nodes, each a list of {layer xl yl xh yh}:
# one node for each wire segment, via or patch, and one for each pin.
proc rkb_net_nodes {net} {
  set nodes {}
  foreach iterm [$net getITerms] {
    set node {}
    foreach g [$iterm getGeometries] {
      lassign $g layer rect
      lappend node [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend nodes $node
  }
  foreach bterm [$net getBTerms] {
    set node {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend node [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend nodes $node
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $nodes
  }
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set points [dict create]
  set layer ""
  set width 0
  set last {}
  while {1} {
    set op [$dec next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    set jid [$dec getJunctionId]
    switch $op {
      0 - 2 - 3 {
        set layer [$dec getLayer]
        set width [$layer getWidth]
        set last {}
      }
      1 {
        set layer [$dec getLayer]
        set width [$layer getWidth]
        set last [dict get $points [$dec getJunctionValue]]
      }
      11 {
        set width [[$dec getRule] getWidth]
      }
      4 - 5 {
        if {$op == 4} {
          lassign [$dec getPoint] x y
          set ext [expr {$width / 2}]
        } else {
          lassign [$dec getPoint_ext] x y ext
        }
        dict set points $jid [list $x $y]
        if {$last ne {}} {
          lassign $last x0 y0
          set h [expr {$width / 2}]
          lappend nodes [list [list [$layer getName] \
            [expr {min($x0, $x) - ($x0 == $x ? $h : $ext)}] [expr {min($y0, $y) - ($y0 == $y ? $h : $ext)}] \
            [expr {max($x0, $x) + ($x0 == $x ? $h : $ext)}] [expr {max($y0, $y) + ($y0 == $y ? $h : $ext)}]]]
        } else {
          # a path's first point alone still marks its layer there
          set h [expr {$width / 2}]
          lappend nodes [list [list [$layer getName] [expr {$x - $h}] [expr {$y - $h}] [expr {$x + $h}] [expr {$y + $h}]]]
        }
        set last [list $x $y]
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$dec getVia] : [$dec getTechVia]}]
        lassign $last x y
        set node {}
        foreach box [$via getBoxes] {
          lappend node [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        lappend nodes $node
        dict set points $jid $last
        set layer [$dec getLayer]
        set width [$layer getWidth]
      }
      8 {
        lassign $last x y
        lappend nodes [list [list [$layer getName] [expr {$x + [$wire getData $jid]}] [expr {$y + [$wire getData [expr {$jid + 1}]]}] \
                               [expr {$x + [$wire getData [expr {$jid + 2}]]}] [expr {$y + [$wire getData [expr {$jid + 3}]]}]]]
      }
    }
  }
  rename $dec ""
  return $nodes
}

# Root of a node in the union-find array of rkb_open_pins
proc rkb_find {arr i} {
  upvar $arr p
  while {$p($i) != $i} {
    set p($i) $p($p($i))
    set i $p($i)
  }
  return $i
}

# Number of pins that the wires do not join to the net's first pin
# (shapes on one layer that touch or overlap are joined).
proc rkb_open_pins {net} {
  set nodes [rkb_net_nodes $net]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set n [llength $nodes]
  if {$pins < 2} {
    return 0
  }
  for {set i 0} {$i < $n} {incr i} {
    set parent($i) $i
  }
  for {set i 0} {$i < $n} {incr i} {
    foreach a [lindex $nodes $i] {
      lassign $a la ax0 ay0 ax1 ay1
      for {set j [expr {$i + 1}]} {$j < $n} {incr j} {
        foreach b [lindex $nodes $j] {
          lassign $b lb bx0 by0 bx1 by1
          if {$la eq $lb && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
            set ri [rkb_find parent $i]
            set rj [rkb_find parent $j]
            if {$ri != $rj} {
              set parent($ri) $rj
            }
            break
          }
        }
      }
    }
  }
  set root [rkb_find parent 0]
  set open 0
  for {set i 1} {$i < $pins} {incr i} {
    if {[rkb_find parent $i] != $root} {
      incr open
    }
  }
  return $open
}

# Stops the step if a net of the list has a pin that its wires do not
# reach. tests/cases/open_bad.tcl shows it failing.
proc rkb_require_connected {nets} {
  set open {}
  foreach net $nets {
    if {[rkb_open_pins $net] > 0} {
      lappend open [$net getName]
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW 967 "[llength $open] routed nets with a pin that their wires do not reach, [lindex $open 0] first."
  }
  utl::info FLW 968 "Every one of [llength $nets] routed nets reaches all its pins."
}

# ----------------------------------------------------------------------------
# Markers of the router's own checker around routed nets
# ----------------------------------------------------------------------------

# Run R12's final ECO routed its changed nets beside the held ones and the
# router ended at 0 violations, yet sign-off's lvs check found four shorts
# between those nets and held wires: u_xts/net27704 (a new BUFx6f's output)
# lay on the M2 track and V2 of u_ctr/_00017_, and u_hold/net27702's pin
# patch on the M2 of u_xts/_00185_. The router's checker (check_drc), run on
# that database with every wire ROUTED, reports all four as Short and Cut
# Short markers. The checker must run in a process of its own: within the
# ECO's process it reuses the router's design as loaded for the route, with
# the held nets fixed, and it keeps a net's wires as first loaded (it found
# nothing in tests/cases/markers_bad.tcl when run once before the wires
# were changed). So flow/final_check_run.tcl runs it after each round of
# the final ECO on a box around each net that the round routed, and the
# next round routes the nets that its markers name again.

# Bounding box of a net's metal, grown by margin (database units); {} for a
# net without shapes.
proc rkb_net_box {net margin} {
  set box {}
  foreach node [rkb_net_nodes $net] {
    foreach shape $node {
      lassign $shape layer x0 y0 x1 y1
      if {$box eq {}} {
        set box [list $x0 $y0 $x1 $y1]
      } else {
        lassign $box a0 b0 a1 b1
        set box [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
      }
    }
  }
  if {$box eq {}} {
    return {}
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Boxes that overlap are merged into their bounding box until none overlap.
proc rkb_merge_boxes {boxes} {
  set merged 1
  while {$merged} {
    set merged 0
    set out {}
    foreach b $boxes {
      set joined 0
      for {set i 0} {$i < [llength $out]} {incr i} {
        lassign [lindex $out $i] a0 b0 a1 b1
        lassign $b x0 y0 x1 y1
        if {$x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1} {
          lset out $i [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} {
        lappend out $b
      }
    }
    set boxes $out
  }
  return $boxes
}

# Runs the router's checker on each box and returns its markers, each a
# list {type sources layer bbox}, sources as written by the checker
# (net:NAME and the like). A report that is missing, or a line of it that
# does not parse, stops the step.
proc rkb_check_boxes {boxes report} {
  set markers [dict create]
  set k 0
  foreach box $boxes {
    set file "${report}.$k"
    file delete -force $file
    drt::check_drc -output_file $file -box $box
    if {![file exists $file]} {
      utl::error FLW 954 "The router's checker wrote no report for box $box ($file)."
    }
    set f [open $file]
    set type ""
    set srcs ""
    foreach line [split [read $f] "\n"] {
      if {[string trim $line] eq ""} {
        continue
      } elseif {[regexp {^violation type: (.+)$} $line -> t]} {
        set type [string trim $t]
        set srcs ""
      } elseif {[regexp {^\s*srcs:(.*)$} $line -> s]} {
        set srcs [string trim $s]
      } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line -> x0 y0 x1 y1 layer]} {
        if {$type eq ""} {
          utl::error FLW 955 "$file: a marker box without its type."
        }
        dict set markers [list $type $srcs $layer [list $x0 $y0 $x1 $y1]] 1
        set type ""
      } else {
        close $f
        utl::error FLW 955 "$file: a line that does not parse: $line"
      }
    }
    close $f
    incr k
  }
  return [dict keys $markers]
}

# Names of the cells of the dict 'cells' among a marker's sources
proc rkb_marker_cells {marker cells} {
  set names {}
  foreach src [regexp -all -inline {\S+} [lindex $marker 1]] {
    if {[string match inst:* $src] && [dict exists $cells [string range $src 5 end]]} {
      lappend names [string range $src 5 end]
    }
  }
  return $names
}

# Names of the nets among a marker's sources
proc rkb_marker_nets {marker} {
  set nets {}
  # split on blanks alone: a name such as gh_hf_data\[125\] keeps its
  # backslashes, as the database spells it
  foreach src [regexp -all -inline {\S+} [lindex $marker 1]] {
    if {[string match net:* $src]} {
      lappend nets [string range $src 4 end]
    }
  }
  return $nets
}

# Markers between two objects that name at least one net of the dict
# 'nets'. A marker that names a single net is left out: on run R12's
# database before its final ECO the checker gave 598 of them (spacing, end
# of line and width markers within one net's own wires, where sign-off's
# drc check passed), against 117 between two nets and 5 between a net and
# a cell, and none that names two nets is a short.
proc rkb_markers_on {markers nets {cells {}}} {
  set on {}
  foreach m $markers {
    if {[llength [regexp -all -inline {\S+} [lindex $m 1]]] < 2} {
      continue
    }
    # A marker between a changed cell and another object counts: run R18's
    # round 1 put in an ICGx5 for an ICGx4 whose inside shorted on M2 with
    # u_log/net18167, held through the route, and only sign-off's lvs saw it.
    if {[llength [rkb_marker_cells $m $cells]] > 0} {
      lappend on $m
      continue
    }
    foreach name [rkb_marker_nets $m] {
      if {[dict exists $nets $name]} {
        lappend on $m
        break
      }
    }
  }
  return $on
}

# ----------------------------------------------------------------------------
# Wide wires of the trunk rule as the router's checker must see them
# ----------------------------------------------------------------------------
# Run R13's final ECO round 1 routed u_xts/_02084_ on M6 for 17 um at
# 0.032 um from the 0.16-um wire of cclk_trunk_4_net, held FIXED, where the
# layer's spacing table asks 0.072 um for a wire wider than 0.033 um.
# Sign-off's routing check found four such markers; the router reported
# none, and its checker, run afresh on that database (every wire as the
# database holds it, the nets' rule kept or cleared), found none in a box
# around them either. The same wires read back with each wide segment also
# drawn as a patch of its full width gave those markers. So before the
# final ECO's route and before its check, every wire segment of a net with
# a non-default rule that is wider than its layer's width is drawn once
# more as a patch of the same extent: the metal does not change, and the
# router and its checker then hold the neighbours to the spacing table.

# Nets with a non-default rule and wires
proc rkb_ndr_nets {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# The segments of a net's wire that are wider than their layer's width,
# each as {layer x y xl yl xh yh}: the segment's first point and its extent;
# and the patches that the wire holds already, as {layer xl yl xh yh}.
proc rkb_wide_segments {net} {
  set wire [$net getWire]
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set points [dict create]
  set segments {}
  set patches {}
  set layer ""
  set width 0
  set last {}
  while {1} {
    set op [$dec next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    set jid [$dec getJunctionId]
    switch $op {
      0 - 2 - 3 {
        set layer [$dec getLayer]
        set width [$layer getWidth]
        set last {}
      }
      1 {
        set layer [$dec getLayer]
        set width [$layer getWidth]
        set last [dict get $points [$dec getJunctionValue]]
      }
      11 {
        set width [[$dec getRule] getWidth]
      }
      4 - 5 {
        if {$op == 4} {
          lassign [$dec getPoint] x y
          set ext [expr {$width / 2}]
        } else {
          lassign [$dec getPoint_ext] x y ext
        }
        dict set points $jid [list $x $y]
        if {$last ne {} && $width > [$layer getWidth]} {
          lassign $last x0 y0
          set h [expr {$width / 2}]
          lappend segments [list $layer $x0 $y0 \
            [expr {min($x0, $x) - ($x0 == $x ? $h : $ext)}] [expr {min($y0, $y) - ($y0 == $y ? $h : $ext)}] \
            [expr {max($x0, $x) + ($x0 == $x ? $h : $ext)}] [expr {max($y0, $y) + ($y0 == $y ? $h : $ext)}]]
        }
        set last [list $x $y]
      }
      6 - 7 {
        dict set points $jid $last
        set layer [$dec getLayer]
        set width [$layer getWidth]
      }
      8 {
        lassign $last x y
        lappend patches [list [$layer getName] [expr {$x + [$wire getData $jid]}] [expr {$y + [$wire getData [expr {$jid + 1}]]}] \
                           [expr {$x + [$wire getData [expr {$jid + 2}]]}] [expr {$y + [$wire getData [expr {$jid + 3}]]}]]
      }
    }
  }
  rename $dec ""
  return [list $segments $patches]
}

# Draws each wide segment of the dict's nets once more as a patch, unless
# the wire holds that patch already; returns the number drawn.
proc rkb_patch_wide {nets} {
  set drawn 0
  dict for {name net} $nets {
    lassign [rkb_wide_segments $net] segments patches
    set have [dict create]
    foreach p $patches {
      dict set have $p 1
    }
    set todo {}
    foreach seg $segments {
      lassign $seg layer x y xl yl xh yh
      set key [list [$layer getName] $xl $yl $xh $yh]
      if {![dict exists $have $key]} {
        dict set have $key 1
        lappend todo $seg
      }
    }
    if {$todo eq {}} {
      continue
    }
    set enc [odb::dbWireEncoder]
    $enc append [$net getWire]
    foreach seg $todo {
      lassign $seg layer x y xl yl xh yh
      $enc newPath $layer ROUTED
      $enc addPoint $x $y
      $enc addRect [expr {$xl - $x}] [expr {$yl - $y}] [expr {$xh - $x}] [expr {$yh - $y}]
      incr drawn
    }
    $enc end
    rename $enc ""
  }
  utl::info FLW 944 "$drawn wide segments of [dict size $nets] nets with a non-default rule drawn as patches."
  return $drawn
}

# Boxes (DBU) around the wide segments of the dict's nets, 'margin' wide
proc rkb_wide_boxes {nets margin} {
  set boxes {}
  dict for {name net} $nets {
    foreach seg [lindex [rkb_wide_segments $net] 0] {
      lassign $seg layer x y xl yl xh yh
      lappend boxes [list [expr {$xl - $margin}] [expr {$yl - $margin}] [expr {$xh + $margin}] [expr {$yh + $margin}]]
    }
  }
  return $boxes
}

# Boxes that overlap are merged while the merged box's area is at most
# 1.25 times the sum of the two boxes' areas.
proc rkb_merge_boxes_tight {boxes} {
  set merged 1
  while {$merged} {
    set merged 0
    set out {}
    foreach b $boxes {
      set joined 0
      lassign $b x0 y0 x1 y1
      for {set i 0} {$i < [llength $out]} {incr i} {
        lassign [lindex $out $i] a0 b0 a1 b1
        if {$x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1} {
          set u [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
          set area_u [expr {double([lindex $u 2] - [lindex $u 0]) * ([lindex $u 3] - [lindex $u 1])}]
          set area_ab [expr {double($a1 - $a0) * ($b1 - $b0) + double($x1 - $x0) * ($y1 - $y0)}]
          if {$area_u <= 1.25 * $area_ab} {
            lset out $i $u
            set joined 1
            set merged 1
            break
          }
        }
      }
      if {!$joined} {
        lappend out $b
      }
    }
    set boxes $out
  }
  return $boxes
}

# The router's markers on boxes around the nets of the dict 'nets' (1 um
# margin) and around the wide segments of the dict 'wide' (the nets with a
# non-default rule), between two objects, one of them a net of either
# dict; the others found in the boxes are counted in the log.
proc rkb_routed_markers {nets report {wide {}} {cells {}}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  dict for {name net} $nets {
    set box [rkb_net_box $net $dbu]
    if {$box ne {}} {
      lappend boxes $box
    }
  }
  # and the outline of each changed cell, grown by 1 um as the nets' boxes
  dict for {name inst} $cells {
    set b [$inst getBBox]
    lappend boxes [list [expr {[$b xMin] - $dbu}] [expr {[$b yMin] - $dbu}] \
                        [expr {[$b xMax] + $dbu}] [expr {[$b yMax] + $dbu}]]
  }
  # The trunk's segments join, and merged as the others they would make one
  # box of the whole die: the router's checker on the whole die took more
  # than 24 GB on run R13's database. Two of their boxes are merged only
  # where the merged box is not much larger than the two.
  set boxes [concat [rkb_merge_boxes $boxes] [rkb_merge_boxes_tight [rkb_wide_boxes $wide $dbu]]]
  set nets [dict merge $wide $nets]
  set all [rkb_check_boxes $boxes $report]
  set on [rkb_markers_on $all $nets $cells]
  utl::info FLW 956 "The router's checker on [llength $boxes] boxes around [dict size $nets] routed nets: [llength $on] markers on those nets, [expr {[llength $all] - [llength $on]}] others."
  foreach m [lrange $on 0 19] {
    utl::info FLW 957 "  [lindex $m 0] on [lindex $m 2] at [lindex $m 3]: [lindex $m 1]"
  }
  return $on
}

# Detailed route of the nets of the dict 'touched' with every other net
# held (rkb_hold_wires); then no signal net may be left without wires, and
# each routed net must reach all its pins: the router reports no violation
# for a net that it did not route, nor for one that it left open.
proc rkb_route_held {block touched report} {
  set held_nets [rkb_hold_wires $block $touched]
  detailed_route -output_drc ${report}_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  rkb_release_wires $held_nets
  rkb_require_wired $block
  rkb_require_connected [dict values $touched]
}

# Instance names of a file, one to a line, as a dict name -> instance; a
# name that the database does not hold stops the step.
proc rkb_read_inst_names {block file} {
  set insts [dict create]
  set f [open $file]
  foreach name [split [read $f] "\n"] {
    if {$name eq ""} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      close $f
      utl::error FLW 939 "$file names cell $name, which the database does not hold."
    }
    dict set insts $name $inst
  }
  close $f
  return $insts
}

# Names of a file, one to a line, as a dict name -> net; a name that the
# database does not hold stops the step.
proc rkb_read_net_names {block file} {
  set nets [dict create]
  if {![file exists $file]} {
    return $nets
  }
  set f [open $file]
  foreach name [split [read $f] "\n"] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      close $f
      utl::error FLW 958 "$file names net $name, which the database does not hold."
    }
    dict set nets $name $net
  }
  close $f
  return $nets
}

# ----------------------------------------------------------------------------
# The late end of the cclk tree
# ----------------------------------------------------------------------------

# Latest arrival at a cclk register clock pin, in ps, and the pin
proc rkb_latest_clock {} {
  set latest {0 ""}
  foreach pin [all_registers -clock_pins -clock cclk] {
    set late [rkb_late_arrival $pin]
    if {$late ne "" && $late > [lindex $latest 0]} {
      set latest [list $late [get_full_name $pin]]
    }
  }
  return $latest
}
