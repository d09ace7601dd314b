# ============================================================================
# cts_post.tcl -- leaf balance, macro taps, constraints again, repair
# ============================================================================

# Early leaves get delay buffers ahead of their drivers, 20 ps a buffer
# at the slow corner, until their flops are within 15 ps of the late leaves.
balance_leaves cclk BUFx2_ASAP7_75t_L 20.0 15.0
attach_macro_clock_pins $::env(RKB_SKEW_SCHEDULE)

# Port budgets now count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(RKB_CONSTRAINTS)/func.sdc
estimate_parasitics -placement

sta::redirect_file_begin $::env(REPORTS_DIR)/4_cts_taps.rpt
puts "==== macro clock pins before repair"
report_macro_clock_arrivals
sta::redirect_file_end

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
