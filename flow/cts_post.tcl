# ============================================================================
# cts_post.tcl -- leaf balance, macro taps, constraints again, repair
# ============================================================================

# Propagated clocks and the derates of the constraints from here on; the
# stage loads the placement constraints, whose clocks are ideal. Port
# budgets now count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(RKB_CONSTRAINTS)/func.sdc
estimate_parasitics -placement

# Early leaves get delay buffers ahead of their drivers, 20 ps a buffer
# at the slow corner, until their flops are within 15 ps of the late leaves.
balance_leaves cclk BUFx2_ASAP7_75t_L 20.0 15.0
attach_macro_clock_pins $::env(RKB_SKEW_SCHEDULE)
estimate_parasitics -placement

sta::redirect_file_begin $::env(REPORTS_DIR)/4_cts_taps.rpt
puts "==== macro clock pins before repair"
report_macro_clock_arrivals
sta::redirect_file_end

# The copied clock gates load their enable nets several times over, and
# placement never saw those nets. scan_en stays free from here on, so that
# its buffer tree is repaired and the shift paths get hold repair; the
# sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
repair_design_helper

# Setup, then hold at both corners.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

sta::redirect_file_begin $::env(REPORTS_DIR)/4_cts_timing.rpt
puts "==== macro clock pins after repair"
report_macro_clock_arrivals
foreach clock {cclk lclk hclk} {
  puts "==== $clock, setup, slow corner"
  report_checks -corner slow -path_delay max -path_group $clock -fields {fanout cap slew} -digits 1
  puts "==== $clock, hold, fast corner"
  report_checks -corner fast -path_delay min -path_group $clock -digits 1
}
puts "==== all corners"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
sta::redirect_file_end
