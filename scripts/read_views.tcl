# ============================================================================
# read_views.tcl -- hand-off views read back by their tools
# ============================================================================

set views $env(RKB_VIEWS)
set tool  [expr {[info commands ord::get_db] ne "" ? "openroad" : "sta"}]
set top   sepiolite_rkb

set expected {
  gds/sepiolite_rkb.gds
  lef/sepiolite_rkb.lef
  lib/sepiolite_rkb_ss.lib
  lib/sepiolite_rkb_ff.lib
  netlist/sepiolite_rkb.v
  netlist/sepiolite_rkb_pg.v
  spef/sepiolite_rkb.spef
  sdc/func.sdc
  sdc/shift.sdc
  skew/skew_schedule.csv
  skew/skew_schedule.rst
}

set failed 0
proc fail {view detail} {
  puts [format "FAIL  %-28s %s" $view $detail]
  incr ::failed
}
proc pass {view detail} {
  puts [format "ok    %-28s %s" $view $detail]
}
proc finish {} {
  if {$::failed} {
    puts "VIEWS CHECK FAIL ($::tool): $::failed failed"
    exit 1
  }
  puts "VIEWS CHECK PASS ($::tool)"
  exit 0
}

# Reads a view; a Tcl error or an error message of the tool fails it.
proc read_view {view script} {
  if {[catch {uplevel 1 $script} message]} {
    fail $view "unreadable: [lindex [split $message \n] 0]"
    return 0
  }
  return 1
}

# The libraries of one corner, as the flow's settings list them
proc flow_files {variable} {
  set listing [exec make --no-print-directory -C $::env(FLOW_HOME) \
    DESIGN_CONFIG=[file normalize flow/config.mk] print-$variable]
  lrange $listing 1 end
}

# Port bits of the top module, from the declarations of a netlist
proc netlist_ports {path} {
  set file [open $path]
  set ports {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
      if {$high eq ""} {
        lappend ports $name
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          lappend ports "$name\[$bit\]"
        }
      }
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $file
  lsort $ports
}

# ----------------------------------------------------------------------------
# Presence
# ----------------------------------------------------------------------------

foreach view $expected {
  if {![file exists $views/$view]} {
    fail $view "missing"
  } elseif {[file size $views/$view] == 0} {
    fail $view "empty"
  }
}
if {$failed} {
  finish
}

set ports [netlist_ports $views/netlist/sepiolite_rkb.v]
if {![llength $ports]} {
  fail netlist/sepiolite_rkb.v "no port declarations"
  finish
}

# The kit's libraries give these warnings on every read.
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1111
  suppress_message STA 1140
  suppress_message STA 1212
}

# ----------------------------------------------------------------------------
# Constraints of one mode against sign-off's (RKB_MODE)
# ----------------------------------------------------------------------------

# The SDC files of a mode, as the sign-off configuration lists them
proc signoff_sdc {mode} {
  exec python3 -c {
import sys, tomllib
modes = tomllib.load(open("signoff/rkb.toml", "rb"))["mode"]
print(" ".join(next(entry["sdc"] for entry in modes if entry["name"] == sys.argv[1])))
} $mode
}

# Commands of a written SDC, with continued lines joined
proc sdc_commands {path} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {\\\n\s*} $text { } text
  set commands {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "current_design *" $line]} continue
    lappend commands $line
  }
  return $commands
}

proc sdc_group {command} {
  switch -glob -- [lindex [split $command] 0] {
    create_clock - create_generated_clock - set_clock_* - set_propagated_clock { return clocks }
    set_input_delay - set_output_delay                                        { return "port delays" }
    set_false_path - set_multicycle_path - set_max_delay - set_min_delay -
    set_disable_timing - group_path                                           { return exceptions }
    set_case_analysis - set_logic_*                                           { return "case analysis" }
    default                                                                   { return environment }
  }
}

# {group {command count}}
proc sdc_census {commands} {
  set census {}
  foreach command $commands {
    dict update census [sdc_group $command] group {
      dict incr group $command
    }
  }
  return $census
}

# Commands of a group in one census that the other lacks, each as often as
# it is short
proc sdc_missing {census other group} {
  set missing {}
  if {![dict exists $census $group]} {
    return {}
  }
  dict for {command count} [dict get $census $group] {
    set found [expr {[dict exists $other $group $command] ? [dict get $other $group $command] : 0}]
    for {set copy $found} {$copy < $count} {incr copy} {
      lappend missing $command
    }
  }
  return $missing
}

# Sign-off's constraints are read on the final database as write_views.tcl
# reads them (slow corner, extracted tree) and written by the same command,
# so the view must match them command for command. Only the slow corner is
# compared: the view is written there, and a session at the fast corner can
# refer the port budgets to another register.
if {[info exists env(RKB_MODE)]} {
  set mode $env(RKB_MODE)
  set view sdc/$mode.sdc
  if {$tool ne "openroad"} {
    fail $view "the constraints are compared in openroad"
    finish
  }

  define_corners slow
  foreach library [flow_files SLOW_LIB_FILES] {
    read_liberty -corner slow $library
  }
  read_db $env(RKB_RESULTS)/6_final.odb
  read_spef -corner slow $env(RKB_RESULTS)/6_final.spef
  set ::clock_tree_built 1
  if {[catch {signoff_sdc $mode} sources] || ![llength $sources]} {
    fail $view "no SDC of mode $mode in signoff/rkb.toml"
    finish
  }
  foreach sdc $sources {
    read_sdc $sdc
  }
  set reference $views/work/${mode}_signoff.sdc
  write_sdc -no_timestamp $reference

  set expected [sdc_census [sdc_commands $reference]]
  set written  [sdc_census [sdc_commands $views/$view]]
  if {![dict exists $expected clocks]} {
    fail $view "sign-off's [join $sources] define no clock"
    finish
  }
  set counts {}
  foreach group {clocks "port delays" exceptions "case analysis" environment} {
    set missing [sdc_missing $expected $written $group]
    set extra   [sdc_missing $written $expected $group]
    if {[llength $missing]} {
      fail $view "$group: [llength $missing] of sign-off's missing, such as: [lindex $missing 0]"
    }
    if {[llength $extra]} {
      fail $view "$group: [llength $extra] not in sign-off's, such as: [lindex $extra 0]"
    }
    if {[dict exists $expected $group]} {
      set total [tcl::mathop::+ {*}[dict values [dict get $expected $group]]]
      lappend counts "$group $total"
    }
  }
  if {!$failed} {
    pass $view "as sign-off reads [join $sources], commands: [join $counts {, }]"
  }
  finish
}

if {$tool eq "openroad"} {

  # --------------------------------------------------------------------------
  # Netlist, SPEF and functional constraints
  # --------------------------------------------------------------------------

  read_lef [flow_files TECH_LEF]
  foreach lef [concat [flow_files SC_LEF] [flow_files ADDITIONAL_LEFS]] {
    read_lef $lef
  }

  define_corners slow
  foreach library [flow_files SLOW_LIB_FILES] {
    read_liberty -corner slow $library
  }

  set view netlist/sepiolite_rkb.v
  if {![read_view $view { read_verilog $views/$view ; link_design $top }]} {
    finish
  }
  set block [ord::get_db_block]
  set instances [llength [$block getInsts]]
  if {$instances == 0} {
    fail $view "no instance"
    finish
  }
  pass $view "$instances instances, [llength $ports] ports"

  set view spef/sepiolite_rkb.spef
  # Drivers without a load (clock-tree dummy loads, an unread input) have no
  # wire to extract and are passed over.
  if {[read_view $view { read_spef -corner slow $views/$view }]} {
    set report $views/work/annotation.rpt
    report_parasitic_annotation -report_unannotated > $report
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file
    set unloaded 0
    set missing  {}
    foreach line $lines {
      if {![regexp {^ (\S+)$} $line -> name]} continue
      set pin [get_pins -quiet $name]
      set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
      set pins   [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
      if {$pins > 1} {
        lappend missing $name
      } else {
        incr unloaded
      }
    }
    if {![regexp {Found \d+ unannotated drivers} [join $lines]]} {
      fail $view "no annotation report"
    } elseif {[llength $missing]} {
      fail $view "[llength $missing] loaded drivers without parasitics, such as [lindex $missing 0]"
    } else {
      pass $view "every loaded driver annotated, $unloaded without a load"
    }
  }

  set view sdc/func.sdc
  if {[read_view $view { read_sdc $views/$view }]} {
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    if {$clocks ne {cclk hclk lclk}} {
      fail $view "clocks $clocks"
    } else {
      pass $view "clocks $clocks"
    }
  }

  # --------------------------------------------------------------------------
  # LEF abstract
  # --------------------------------------------------------------------------

  # Read after the netlist is linked, so that its macro of the top's name is
  # not taken for the top module.
  set view lef/sepiolite_rkb.lef
  if {[read_view $view { read_lef -library $views/$view }]} {
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
      fail $view "no macro $top"
    } else {
      set width  [$master getWidth]
      set height [$master getHeight]
      set pins {}
      set supply {}
      foreach mterm [$master getMTerms] {
        set layers {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
          }
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
          dict set supply [$mterm getName] [lsort -unique $layers]
        } else {
          lappend pins [$mterm getName]
        }
      }
      set blocked {}
      foreach box [$master getObstructions] {
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
          lappend blocked [[$box getTechLayer] getName]
        }
      }
      set missing [lmap layer {M1 M2 M3 M4 M5 M6 M7} {expr {$layer in $blocked ? [continue] : $layer}}]
      if {[lsort $pins] ne $ports} {
        fail $view "[llength $pins] signal pins against [llength $ports] netlist ports"
      } elseif {[llength $missing]} {
        fail $view "no full obstruction on [join $missing {, }]"
      } elseif {[lsort [dict keys $supply]] ne {VDD VSS}} {
        fail $view "supply pins [dict keys $supply]"
      } elseif {[dict get $supply VDD] ne {M8 M9} || [dict get $supply VSS] ne {M8 M9}} {
        fail $view "supply pin layers VDD [dict get $supply VDD], VSS [dict get $supply VSS]"
      } else {
        pass $view "[llength $pins] pins, M1 to M7 obstructed, VDD and VSS on M8 and M9"
      }
    }
  }

} else {

  # --------------------------------------------------------------------------
  # Liberty models
  # --------------------------------------------------------------------------

  foreach suffix {ss ff} {
    set view lib/sepiolite_rkb_$suffix.lib
    if {![read_view $view { read_liberty $views/$view }]} continue
    set library [sta::find_liberty sepiolite_rkb_$suffix]
    set cell    [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell $top]}]
    if {$cell eq "NULL"} {
      fail $view "no cell $top in library sepiolite_rkb_$suffix"
      continue
    }
    set bits {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend bits [[$members next] name]
        }
        $members finish
      } else {
        lappend bits [$port name]
      }
    }
    $iterator finish
    set arcs [llength [$cell timing_arc_sets]]

    # The model writer lists the supply ports as plain inputs.
    if {[lsort $bits] ne [lsort [concat $ports VDD VSS]]} {
      fail $view "[llength $bits] ports against [llength $ports] netlist ports and two supplies"
    } elseif {$arcs == 0} {
      fail $view "no timing arc"
    } else {
      pass $view "[llength $bits] ports, $arcs arc sets"
    }
  }

  # --------------------------------------------------------------------------
  # Supply netlist and shift constraints
  # --------------------------------------------------------------------------

  foreach library [flow_files SLOW_LIB_FILES] {
    read_liberty $library
  }
  set view netlist/sepiolite_rkb_pg.v
  if {[read_view $view { read_verilog $views/$view ; link_design $top }]} {
    set supply [lsort [lmap port [get_ports -quiet {VDD VSS}] {get_name $port}]]
    set instances [llength [get_cells *]]
    if {$supply ne {VDD VSS}} {
      fail $view "supply ports [join $supply { }]"
    } elseif {$instances == 0} {
      fail $view "no instance"
    } else {
      pass $view "$instances top-level instances, supply ports VDD VSS"
    }

    set view sdc/shift.sdc
    if {[read_view $view { read_sdc $views/$view }]} {
      set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
      set periods [lsort -unique [lmap clock [all_clocks] {format %g [get_property $clock period]}]]
      if {$clocks ne {cclk hclk lclk}} {
        fail $view "clocks $clocks"
      } else {
        pass $view "clocks $clocks, period $periods"
      }
    }
  }
}

finish
