# ============================================================================
# clock_pins_run.tcl -- clock-pin edges at TT on the final database
# ============================================================================
# Run through the flow's own 'run' target (flow/flow.mk, finish) after each
# final-ECO round, in a process of its own with the TT corner alone, since
# the ECO's session holds SS and FF. Reads 6_final.odb, the func constraints
# and 6_final.spef, and writes
# - 6_3_final_eco.clock_drivers: each leaf clock driver (buffer or clock-gate
#   copy) with a sink pin over RKB_CLOCK_PIN_EDGE_TARGET, and the master one
#   size up, which the next round puts in (flow/final_eco.tcl);
# - 6_3_final_eco.clock_pins: "met" or "missed", the number of clock pins
#   over RKB_CLOCK_PIN_EDGE_LIMIT and the largest edge.
# A database, a library or an extraction that cannot be read stops the step.

# Sizes up, in order, for each kind of leaf driver
set ladders {
  {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
}

set results $::env(RESULTS_DIR)
set target  $::env(RKB_CLOCK_PIN_EDGE_TARGET)
set limit   $::env(RKB_CLOCK_PIN_EDGE_LIMIT)

define_corners tt
# The kit's libraries give these warnings on every read.
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner tt $library
}
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(RKB_CONSTRAINTS)/func.sdc
read_spef -corner tt $results/6_final.spef
sta::find_timing

set block [ord::get_db_block]
set pins [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]]
if {[llength $pins] == 0} {
  utl::error FLW 916 "No clock pin found on the final database."
}
set over 0
set largest 0.0
set largest_pin ""
set drivers [dict create]
foreach pin $pins {
  set edge [get_property $pin slew_max]
  if {$edge eq "" || $edge == 0.0} {
    continue
  }
  if {$edge > $largest} {
    set largest $edge
    set largest_pin [get_full_name $pin]
  }
  if {$edge > $limit} {
    incr over
  }
  if {$edge <= $target} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL"} {
    utl::error FLW 917 "Clock pin [get_full_name $pin] at [format %.1f $edge] ps has no driver."
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set up ""
  foreach ladder $ladders {
    set index [lsearch -exact $ladder $master]
    if {$index >= 0 && $index + 1 < [llength $ladder]} {
      set up [lindex $ladder [expr {$index + 1}]]
    }
  }
  if {$up eq ""} {
    utl::warn FLW 918 [format "Clock pin %s at %.1f ps: its driver %s (%s) has no larger size here." \
      [get_full_name $pin] $edge [$inst getName] $master]
    continue
  }
  if {![dict exists $drivers [$inst getName]]} {
    utl::info FLW 919 [format "Clock pin %s at %.1f ps at TT: driver %s, %s -> %s." \
      [get_full_name $pin] $edge [$inst getName] $master $up]
  }
  dict set drivers [$inst getName] $up
}

set file [open $results/6_3_final_eco.clock_drivers w]
dict for {name up} $drivers {
  puts $file "$name $up"
}
close $file
set verdict [expr {$over == 0 ? "met" : "missed"}]
set file [open $results/6_3_final_eco.clock_pins w]
puts $file [format "%s clock pins over %g ps at TT %d largest %.1f ps at %s" $verdict $limit $over $largest $largest_pin]
close $file
utl::info FLW 924 [format "Clock-pin edges at TT: %s, %d of %d pins over %g ps, largest %.1f ps at %s; %d drivers over %g ps to size up." \
  $verdict $over [llength $pins] $limit $largest $largest_pin [dict size $drivers] $target]
