# ============================================================================
# port_slacks.tcl -- worst slack at the block's ports, for the integration notes
# ============================================================================
#
# Reads the final database (RKB_ODB) at one corner (RKB_CORNER, slow or fast)
# with its extraction and the func constraints, as scripts/check_clock.tcl
# does, and prints the worst setup and hold slack of the paths that end at an
# output port and of those that start at an input port, for each clock. A
# clock with no such path prints "--".
#
#   RKB_ODB=... RKB_CORNER=fast openroad -exit -no_init scripts/port_slacks.tcl

set procs_only 1
source scripts/check_clock.tcl
proc stop {detail} {
  puts "FAIL  $detail"
  exit 1
}
# Clocks of unrelated periods: the crossings are constrained apart.
suppress_message STA 1010
set parasitics [load_design $odb $corner]
puts [format "info  corner %s, parasitics %s" $corner $parasitics]

proc worst {paths} {
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc show {value} {
  if {$value eq ""} {
    return "--"
  }
  return [format "%+.1f" $value]
}

set outputs [get_ports -filter "direction == output"]
set inputs  [get_ports -filter "direction == input"]
if {[llength $outputs] == 0 || [llength $inputs] == 0} {
  stop "no ports found"
}
# Worst slack per clock: every endpoint's worst path, grouped by the
# clock that captures (outputs) or launches (inputs) it.
proc by_clock {paths property} {
  set worst [dict create]
  foreach path $paths {
    set clock [get_property $path $property]
    set name [expr {$clock eq "" ? "none" : [get_property $clock name]}]
    set slack [get_property $path slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  return $worst
}

set count [expr {[llength $outputs] + [llength $inputs]}]
set out_setup [by_clock [find_timing_paths -to $outputs -path_delay max -group_path_count $count -endpoint_path_count 1] endpoint_clock]
set out_hold  [by_clock [find_timing_paths -to $outputs -path_delay min -group_path_count $count -endpoint_path_count 1] endpoint_clock]
set in_setup  [by_clock [find_timing_paths -from $inputs -path_delay max -group_path_count $count -endpoint_path_count 1] startpoint_clock]
set in_hold   [by_clock [find_timing_paths -from $inputs -path_delay min -group_path_count $count -endpoint_path_count 1] startpoint_clock]
proc pick {table name} {
  expr {[dict exists $table $name] ? [dict get $table $name] : ""}
}
foreach clock [get_clocks *] {
  set name [get_property $clock name]
  puts [format "%-6s outputs setup %8s hold %8s   inputs setup %8s hold %8s" $name \
          [show [pick $out_setup $name]] [show [pick $out_hold $name]] \
          [show [pick $in_setup $name]] [show [pick $in_hold $name]]]
}
