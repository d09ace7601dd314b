# ============================================================================
# macro_slacks.tcl -- slack on each side of every scheduled macro group
# ============================================================================

set procs_only 1
source scripts/check_clock.tcl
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

# Read side: paths launched by the macro. Input side: paths that end at its
# address, data and enable pins.
foreach group [read_schedule $schedule] {
  set name [dict get $group group]
  foreach inst [get_cells -hierarchical [dict get $group instances]] {
    set clock_pin [get_pins -of_objects $inst -filter "name == [dict get $group pin]"]
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    set read_setup  [worst [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1]]
    set input_setup [worst [find_timing_paths -to $inputs -path_delay max -group_path_count 1]]
    set read_hold   [worst [find_timing_paths -from $clock_pin -path_delay min -group_path_count 1]]
    set input_hold  [worst [find_timing_paths -to $inputs -path_delay min -group_path_count 1]]
    puts [format "%-4s %-58s read setup %7s hold %7s   input setup %7s hold %7s" $name [get_full_name $inst] \
            [show $read_setup] [show $read_hold] [show $input_setup] [show $input_hold]]
  }
}
