# ============================================================================
# write_models.tcl -- Liberty timing model of one corner
# ============================================================================

set results $env(RKB_RESULTS)
set views   $env(RKB_VIEWS)
set corner  $env(RKB_CORNER)
set work    $views/work

set suffix [dict get {slow ss fast ff} $corner]
set model  $views/lib/sepiolite_rkb_$suffix.lib

# The libraries of one corner, as the flow's settings list them
proc corner_libraries {corner} {
  set variable [string toupper $corner]_LIB_FILES
  set listing  [exec make --no-print-directory -C $::env(FLOW_HOME) \
    DESIGN_CONFIG=[file normalize flow/config.mk] print-$variable]
  lrange $listing 1 end
}

# ----------------------------------------------------------------------------
# Constraints for the model
# ----------------------------------------------------------------------------

# The functional view as written on the routed database (write_views.tcl),
# so that the model and the hand-off constraints agree. write_timing_model
# counts a clock port's driving cell into every arc, and the parent drives
# the clock pin itself, so the clock ports lose theirs. Data inputs keep the
# port driver, which sets a realistic input slew.
set file [open $views/sdc/func.sdc]
set lines [split [read $file] "\n"]
close $file

set clock_ports {}
foreach line $lines {
  if {[regexp {^create_clock .*\[get_ports \{(\S+)\}\]} $line -> port]} {
    lappend clock_ports $port
  }
}
if {![llength $clock_ports]} {
  puts "FAIL  no clock on a port in $views/sdc/func.sdc"
  exit 1
}

set kept  {}
set loads {}
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]} $line -> port] && $port in $clock_ports} {
    continue
  }
  if {[regexp {^set_load .* ([0-9.]+) \[get_ports \{(\S+)\}\]} $line -> load port]} {
    dict set loads $port $load
  }
  lappend kept $line
}

set file [open $work/func_model.sdc w]
puts $file [join $kept "\n"]
close $file

# ----------------------------------------------------------------------------
# Design, one corner per session
# ----------------------------------------------------------------------------

# With both corners loaded the fast model is written with the slow delays.
define_corners $corner
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
foreach library [corner_libraries $corner] {
  read_liberty -corner $corner $library
}
read_db $results/6_final.odb
read_sdc $work/func_model.sdc

# The rules of the kit have one RC corner, so both corners read the one SPEF.
read_spef -corner $corner $views/spef/sepiolite_rkb.spef

# ----------------------------------------------------------------------------
# Block timing at the compared ports
# ----------------------------------------------------------------------------

set inputs  [concat [get_ports {rp_tlp_valid rp_tlp_data[0]}] \
                    [get_ports -filter "direction == input" ahb_*]]
set outputs [get_ports {mesh_req_valid mesh_req_data[5] mesh_req_data[255]}]

# Input constraints as the model defines them: data delay from the port to
# the register, less its clock latency, plus the library setup time, or the
# reverse for hold. The delay counts from the input delay's own time, so
# that the reference pin's latency drops out.
proc input_figures {port} {
  set figures {}
  foreach transition {rise fall} {
    foreach {side check} {max setup min hold} {
      foreach path [find_timing_paths -${transition}_from $port -path_delay $side] {
        if {[$path check_role] ne $check} continue
        set start   [get_property [lindex [get_property $path points] 0] arrival]
        set data    [expr {[sta::time_sta_ui [$path data_arrival_time]] - $start}]
        set latency [sta::time_sta_ui [$path target_clk_delay]]
        set margin  [sta::time_sta_ui [$path margin]]
        set value   [expr {$check eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
        set clock   [get_name [get_property $path endpoint_clock]]
        lappend figures [list $check $transition $clock $value]
      }
    }
  }
  return $figures
}

# Output arrival from the launching clock edge at the clock port
proc output_figures {port} {
  set figures {}
  foreach transition {rise fall} {
    foreach {side kind} {max clock_to_output_max min clock_to_output_min} {
      foreach path [find_timing_paths -${transition}_to $port -path_delay $side] {
        set clock [get_name [get_property $path startpoint_clock]]
        lappend figures [list $kind $transition $clock [sta::time_sta_ui [$path data_arrival_time]]]
      }
    }
  }
  return $figures
}

proc block_figures {inputs outputs} {
  set figures {}
  foreach port $inputs {
    foreach figure [input_figures $port] {
      dict set figures [list [get_name $port] {*}[lrange $figure 0 2]] [lindex $figure 3]
    }
  }
  foreach port $outputs {
    foreach figure [output_figures $port] {
      dict set figures [list [get_name $port] {*}[lrange $figure 0 2]] [lindex $figure 3]
    }
  }
  return $figures
}

# The model carries no derate, so the figures without OCV are the ones it
# must reproduce; those with the 5% OCV of the constraints are for reference.
set derated [block_figures $inputs $outputs]
unset_timing_derate
set nominal [block_figures $inputs $outputs]

set file [open $work/block_$suffix.csv w]
puts $file "port,check,transition,clock,block_ps,block_ocv_ps"
dict for {key value} $nominal {
  puts $file [format "%s,%.3f,%.3f" [join $key ,] $value [dict get $derated $key]]
}
close $file

# Paths behind the figures, for the record
set report $work/block_paths_$suffix.rpt
report_checks -from [get_ports {ahb_hwdata[0]}] -path_delay min_max -format full_clock_expanded > $report
report_checks -from [get_ports rp_tlp_valid] -path_delay min_max -format full_clock_expanded >> $report
report_checks -to [get_ports {mesh_req_data[5]}] -path_delay min_max -format full_clock_expanded >> $report

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

# The block figures come first. The model writer sets the port loads aside,
# but STA keeps the parasitics that it reduced with them at the first timing
# update, so the output arcs include the port load, which the shift below
# expects. The comparison with the block fails if that ever changes.
write_timing_model -scene $corner -library_name sepiolite_rkb_$suffix \
  -cell_name sepiolite_rkb $model

# ----------------------------------------------------------------------------
# Output delay tables on the parent's load axis
# ----------------------------------------------------------------------------

# An output arc is written as the arrival with the port's load of the
# constraints in place, plus the driver cell's change from the net's own
# capacitance to the table load. The parent adds its load to the pin's
# capacitance, so unshifted the port load would count twice. Written without
# the load, the arc would miss the port wire's delay into it, 5 to 14 ps on
# the east outputs at SS. Each delay table is therefore moved up its load axis by the
# port's load, which makes it exact at that load. Transition tables stay.
set file [open $model]
set lines [split [read $file] "\n"]
close $file

set pin {}
set table {}
set shifted 0
set output {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set table {}
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {$table in {cell_rise cell_fall} && [dict exists $loads $pin] &&
            [regexp {^(\s*index_1\(")([^"]+)("\);.*)$} $line -> head values tail]} {
    set load [dict get $loads $pin]
    set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $load}]}]
    set line "$head[join $values {, }]$tail"
    incr shifted
  }
  lappend output $line
}
if {!$shifted} {
  puts "FAIL  no output delay table in $model"
  exit 1
}

set file [open $model w]
puts -nonewline $file [join $output "\n"]
close $file

puts "model $model, block figures $work/block_$suffix.csv"
