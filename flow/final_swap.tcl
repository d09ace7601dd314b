# ============================================================================
# final_swap.tcl -- flavour swaps for the last setup misses (finish stage)
# ============================================================================
#
# Run R6's ECO step (route_post.tcl) repaired setup to +0.5 ps on the first
# routing's extraction; its hold buffers and the second routing then left 5
# endpoints of the egress line pointer at -14.1 ps. Here, on the finish
# stage's database and its SPEF (flow/final_swap_run.tcl loads both),
# combinational LVT cells on the worst setup paths take their SLVT twin. A
# twin has the same outline and pins, so no wire moves, nothing is routed
# again and the SPEF stays valid; the database, DEF and netlist are written
# again. The step does not extract: extraction reorders the database's wires
# in memory, and a DEF written after it (in the finish stage's own closing
# hook, run R6's first attempt) came out 94 MB against 173 MB.
# A swap that takes the worst hold slack (either corner) below
# RKB_SWAP_HOLD_FLOOR ps, or below the starting figure if that is lower, is
# undone.

proc rkb_twin {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_L$} $master_name -> base]} {
    return ""
  }
  # Sequential cells and clock gates keep their flavour.
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $base]} {
    return ""
  }
  return ${base}_ASAP7_75t_SL
}

# The cells on the worst failing paths, collected before anything changes:
# a swap updates the timing graph, and path ends found before it are stale.
proc rkb_failing_path_cells {} {
  set insts {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 50 \
                      -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cells [get_cells -quiet -of_objects $pin]
      if {[llength $cells] == 1} {
        lappend insts [sta::sta_to_db_inst [lindex $cells 0]]
      }
    }
  }
  return $insts
}

proc rkb_swap_setup {floor max_swaps} {
  set db [ord::get_db]
  set swaps 0
  set tried [dict create]
  while {$swaps < $max_swaps && [worst_slack -max] < 0} {
    set done 0
    foreach inst [rkb_failing_path_cells] {
      set name [$inst getName]
      if {[dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set old [$inst getMaster]
      set twin [rkb_twin [$old getName]]
      if {$twin eq ""} {
        continue
      }
      set new [$db findMaster $twin]
      if {$new eq "NULL" || [$new getWidth] != [$old getWidth] ||
          [$new getHeight] != [$old getHeight]} {
        continue
      }
      $inst swapMaster $new
      if {[worst_slack -min] < $floor} {
        $inst swapMaster $old
        continue
      }
      incr swaps
      incr done
      utl::info FLW 980 "[$old getName] -> $twin at $name: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
      if {$swaps >= $max_swaps || [worst_slack -max] >= 0} {
        break
      }
    }
    if {$done == 0} {
      break
    }
  }
  return $swaps
}

# The functional constraints as sign-off reads them, port budgets from the
# routed tree's mean arrival; scan_en free, as in the flow since the tree.
set ::clock_tree_built 1
read_sdc $::env(RKB_CONSTRAINTS)/func.sdc
unset_case_analysis [get_ports scan_en]

set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]
# A design that starts below the floor may not lose more hold than it has.
set floor [expr {min($::env(RKB_SWAP_HOLD_FLOOR), $hold_before)}]
set swaps [rkb_swap_setup $floor $::env(RKB_SWAP_MAX)]
utl::info FLW 981 "Flavour swap: $swaps cells; setup [format %.1f $setup_before] -> [format %.1f [worst_slack -max]] ps, hold [format %.1f $hold_before] -> [format %.1f [worst_slack -min]] ps."

if {$swaps > 0} {
  orfs_write_db $::env(RESULTS_DIR)/6_final.odb
  write_def $::env(RESULTS_DIR)/6_final.def
  write_verilog $::env(RESULTS_DIR)/6_final.v \
    -remove_cells [find_physical_only_masters]
}
