# ============================================================================
# scan.tcl -- scan flop swap and chain stitching by location
# ============================================================================

# Chains 0 to 7 take the cclk flops in eight strips from west to east,
# chain 8 the lclk flops and chain 9 the hclk flops.
set ::scan_chains(cclk) {0 1 2 3 4 5 6 7}
set ::scan_chains(lclk) {8}
set ::scan_chains(hclk) {9}
set ::scan_async_ports {cclk_rst_n lclk_rst_n hclk_rst_n}

proc scan_block {} {
  ord::get_db_block
}

proc scan_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 910 "Cell $name is not in the libraries."
  }
  return $master
}

# ----------------------------------------------------------------------------
# Swap, after the floorplan
# ----------------------------------------------------------------------------

# Each DFFHQNxN becomes SDFHxN of the same flavour, with the same name and
# nets, and its scan enable on scan_en. SI stays open until stitching.
proc swap_scan_flops {} {
  set block   [scan_block]
  set enable  [[$block findBTerm scan_en] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$old_master getName] -> drive flavour]} continue

    set name  [$inst getName]
    set nets  {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set new_master [scan_master "SDFHx${drive}_ASAP7_75t_${flavour}"]

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }

  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      utl::error FLW 911 "Flop [$inst getName] ([[$inst getMaster] getName]) has no scan version."
    }
  }
  utl::info FLW 912 "Swapped $swapped flops to scan flops."
}

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return "NULL"
}

# The clock port behind a flop's CLK, through buffers, inverters and clock gates.
proc scan_clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set input [scan_single_input $inst]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  utl::error FLW 913 "No clock port found behind [$flop getName]."
}

# A synchronizer's first stage: D comes, through buffers and inverters only,
# from a flop of another clock or from an asynchronous input.
proc scan_first_stage {flop domain} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] in $::scan_async_ports}]
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      return [expr {[scan_clock_root $inst] ne $domain}]
    }
    set input [scan_single_input $inst]
    if {[$master isBlock] || [$master isSequential] || $input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# West half north-bound, east half south-bound: both chain ends lie south.
proc scan_order {flops} {
  set by_x   [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[scan_centre $flop]}]]
  set half   [expr {[llength $by_x] / 2}]
  set west   [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east   [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  lmap entry [concat $west $east] {lindex $entry 0}
}

# ----------------------------------------------------------------------------
# Port connections
# ----------------------------------------------------------------------------

# Net that feeds the chain from a scan input: the port net, or the output
# of the port buffer if the flow has added one.
proc scan_input_net {port} {
  set net [[[scan_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Drive a scan output from a chain's last flop through the port buffer,
# added here if the flow has none. The RTL ties the port low, so the tie
# cell is cut off and later removed.
proc scan_connect_output {port last_net} {
  set block  [scan_block]
  set net    [[$block findBTerm $port] getNet]
  set driver [scan_driver $net]

  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set name   "scan_out_buffer_[string map {\[ _ \] {}} $port]"
    set buffer [odb::dbInst_create $block [scan_master BUFx2_ASAP7_75t_L] $name]
    lassign [scan_centre [[scan_driver $last_net] getInst]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
  }

  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $last_net
}

# Tie cells whose output reaches nothing any more.
proc scan_remove_idle_ties {} {
  foreach inst [[scan_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        odb::dbInst_destroy $inst
      } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Stitch, after global placement
# ----------------------------------------------------------------------------

proc stitch_scan_chains {} {
  set block [scan_block]

  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [scan_clock_root $inst]
    if {![info exists ::scan_chains($domain)]} {
      utl::error FLW 914 "Flop [$inst getName] is clocked by $domain, which has no chain."
    }
    dict lappend domains $domain $inst
  }

  set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
  puts $report [format "%-6s %-6s %7s  %s" chain clock flops "first .. last"]

  foreach domain [lsort [dict keys $domains]] {
    set chains [set ::scan_chains($domain)]
    set flops  [lsort -integer -index 1 [lmap flop [dict get $domains $domain] {list $flop {*}[scan_centre $flop]}]]
    set count  [llength $chains]

    # equal shares of the domain's flops, in strips from west to east
    for {set strip 0} {$strip < $count} {incr strip} {
      set from  [expr {$strip * [llength $flops] / $count}]
      set to    [expr {($strip + 1) * [llength $flops] / $count - 1}]
      set chain [lindex $chains $strip]
      set order [scan_order [lmap entry [lrange $flops $from $to] {lindex $entry 0}]]

      # never end a chain on a synchronizer's first stage
      set last [expr {[llength $order] - 1}]
      for {set index $last} {$index >= 0} {incr index -1} {
        if {![scan_first_stage [lindex $order $index] $domain]} break
      }
      if {$index < 0} {
        utl::error FLW 915 "Chain $chain holds only synchronizer first stages."
      }
      if {$index != $last} {
        set tail  [lindex $order $last]
        lset order $last [lindex $order $index]
        lset order $index $tail
      }

      # scan_in, SI to QN along the chain, scan_out
      set previous [scan_input_net "scan_in\[$chain\]"]
      foreach flop $order {
        set si [$flop findITerm SI]
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
          [$flop findITerm QN] connect $previous
        }
      }
      scan_connect_output "scan_out\[$chain\]" $previous

      puts $report [format "%-6s %-6s %7d  %s .. %s" $chain $domain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
  }
  close $report
  scan_remove_idle_ties
}
