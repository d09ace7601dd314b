# ============================================================================
# write_views.tcl -- abstract, supply netlist and mode constraints
# ============================================================================

set results $env(RKB_RESULTS)
set views   $env(RKB_VIEWS)
set work    $views/work

# The libraries of one corner, as the flow's settings list them
proc corner_libraries {corner} {
  set variable [string toupper $corner]_LIB_FILES
  set listing  [exec make --no-print-directory -C $::env(FLOW_HOME) \
    DESIGN_CONFIG=[file normalize flow/config.mk] print-$variable]
  lrange $listing 1 end
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

define_corners slow
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
foreach library [corner_libraries slow] {
  read_liberty -corner slow $library
}
read_db $results/6_final.odb
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Constraints of one mode (RKB_MODE)
# ----------------------------------------------------------------------------

# The mode's constraints are read on the routed database, as sign-off reads
# them, with the port budgets taken at the mean clock arrival of the
# extracted tree, and written out flat. Each mode takes a session of its
# own, because OpenSTA cannot replace an input delay that has a reference
# pin. The flow's stage SDC must not stand in for the functional mode: it is
# written at the clock tree stage, without the scan enable's case analysis
# and with the budgets of the tree as first built.
if {[info exists env(RKB_MODE)]} {
  read_spef -corner slow $views/spef/sepiolite_rkb.spef
  set ::clock_tree_built 1
  read_sdc constraints/$env(RKB_MODE).sdc
  write_sdc -no_timestamp $views/sdc/$env(RKB_MODE).sdc
  exit
}

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

# The occupied layers are obstructed over the whole outline. That takes in
# M8 and M9 too, whose grid is the block's supply, so those two obstructions
# are dropped and the M8 straps join the M9 supply pins instead.
write_abstract_lef -bloat_occupied_layers $work/abstract.lef

proc strap_lines {block net layer micron} {
  set lines {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
      lappend lines [format "        RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {[$wire xMin] / $micron}] [expr {[$wire yMin] / $micron}] \
        [expr {[$wire xMax] / $micron}] [expr {[$wire yMax] / $micron}]]
    }
  }
  return $lines
}

set file [open $work/abstract.lef]
set lines [split [read $file] "\n"]
close $file

set output {}
set pin {}
set section {}
set dropping 0
foreach line $lines {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    set section pin
  } elseif {[regexp {^  OBS} $line]} {
    set section obstruction
  }

  # supply straps on M8, inside the pin's one PORT
  if {$section eq "pin" && $pin in {VDD VSS} && $line eq "    END"} {
    set straps [strap_lines $block $pin M8 $micron]
    if {![llength $straps]} {
      puts "FAIL  $pin has no M8 strap"
      exit 1
    }
    lappend output "      LAYER M8 ;" {*}$straps
  }

  if {$section eq "obstruction" && [regexp {^\s+LAYER (\S+)} $line -> layer]} {
    set dropping [expr {$layer in {M8 M9}}]
  }
  if {$section eq "obstruction" && [regexp {^  END} $line]} {
    set dropping 0
    set section {}
  }
  if {!$dropping} {
    lappend output $line
  }
}

set file [open $views/lef/sepiolite_rkb.lef w]
puts -nonewline $file [join $output "\n"]
close $file

# ----------------------------------------------------------------------------
# Netlist with supply pins
# ----------------------------------------------------------------------------

# Fillers, tap cells and supply-only cells without a timing view are left
# out, as in the final stage's own netlist.
proc signal_pins {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type] ||
        ([get_lib_cells -quiet */[$master getName]] eq "" && ![signal_pins $master])} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $physical $views/netlist/sepiolite_rkb_pg.v
