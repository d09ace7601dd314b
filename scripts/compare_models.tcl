# ============================================================================
# compare_models.tcl -- Liberty model against the block's own timing
# ============================================================================

set views  $env(RKB_VIEWS)
set corner $env(RKB_CORNER)
set work   $views/work
set suffix [dict get {slow ss fast ff} $corner]

# Tolerance in ps. Model and block figures come from the same timing graph,
# and the model keeps them to five decimals. An output arc is looked up at
# the load of the constraints on the output driver's own load axis, where
# STA's interpolation gives the driver delay that the block computed. Only
# rounding is left, so anything beyond it is a fault of the model.
set tolerance 0.5

proc stop {detail} {
  puts "FAIL  $detail"
  puts "MODEL COMPARISON FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Model in a stub parent with the block's ports and loads
# ----------------------------------------------------------------------------

set netlist $views/netlist/sepiolite_rkb.v
if {![file exists $netlist]} {
  stop "$netlist is missing"
}
set file [open $netlist]
set names {}
set declarations {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $file
if {![llength $names]} {
  stop "no port declarations in $netlist"
}

set stub $work/model_top.v
set file [open $stub w]
puts $file "module sepiolite_rkb_top ([join $names {, }]);"
puts $file [join $declarations "\n"]
puts $file "  sepiolite_rkb u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $file "endmodule"
close $file

read_liberty $views/lib/sepiolite_rkb_$suffix.lib
read_verilog $stub
link_design sepiolite_rkb_top

set file [open $views/sdc/func.sdc]
foreach line [split [read $file] "\n"] {
  if {[string match "set_load *" $line]} {
    eval $line
  }
}
close $file

# ----------------------------------------------------------------------------
# Model arcs
# ----------------------------------------------------------------------------

# {port check transition clock} -> ps, as STA evaluates the arcs with the
# parent's loads
set model {}
foreach pin [get_pins u_block/*] {
  foreach edge [get_timing_edges -to $pin] {
    switch -- [$edge role] {
      setup          { set checks {max setup} }
      hold           { set checks {max hold} }
      "Reg Clk to Q" { set checks {max clock_to_output_max min clock_to_output_min} }
      default        { continue }
    }
    regsub {^u_block/} [get_full_name $pin] {} port
    regsub {^u_block/} [get_full_name [get_property $edge from_pin]] {} clock
    foreach {side check} $checks {
      foreach transition {rise fall} {
        dict set model [list $port $check $transition $clock] [get_property $edge delay_${side}_$transition]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set figures $work/block_$suffix.csv
if {![file exists $figures]} {
  stop "$figures is missing"
}
set file [open $figures]
set rows [lrange [split [string trim [read $file]] "\n"] 1 end]
close $file

puts "Model sepiolite_rkb_$suffix against the block at the $corner corner, in ps"
puts "Block: routed database with the extracted SPEF, OCV derates set aside as the model writer does"
puts [format "%-18s %-20s %-5s %-5s %9s %9s %8s %9s  %s" \
  Port Check Edge Clock Model Block Diff "Block+OCV" Result]

set failed 0
set compared 0
foreach row $rows {
  lassign [split $row ,] port check transition clock block derated
  set key [list $port $check $transition $clock]
  if {![dict exists $model $key]} {
    set value  --
    set diff   --
    set result "FAIL no arc"
    incr failed
  } else {
    set difference [expr {[dict get $model $key] - $block}]
    set value [format %.2f [dict get $model $key]]
    set diff  [format %+.2f $difference]
    if {$check eq "clock_to_output_min"} {
      set result "n/a, the model has the late arc only"
    } elseif {abs($difference) <= $tolerance} {
      set result "ok (${tolerance})"
      incr compared
    } else {
      set result "FAIL (${tolerance})"
      incr compared
      incr failed
    }
    dict unset model $key
  }
  puts [format "%-18s %-20s %-5s %-5s %9s %9.2f %8s %9.2f  %s" \
    $port $check $transition $clock $value $block $diff $derated $result]
}

# An arc that the block does not show at a compared port is an error too.
set compared_ports [lsort -unique [lmap row $rows {lindex [split $row ,] 0}]]
dict for {key value} $model {
  if {[lindex $key 0] in $compared_ports} {
    puts [format "%-18s %-20s %-5s %-5s %9.2f %9s %8s %9s  %s" {*}$key $value -- -- -- "FAIL no block path"]
    incr failed
  }
}

if {!$compared} {
  stop "no figure was compared"
}
if {$failed} {
  puts "MODEL COMPARISON FAIL: $failed of [llength $rows] figures"
  exit 1
}
puts "MODEL COMPARISON PASS: $compared figures within tolerance"
