# ============================================================================
# clock_bad.tcl -- an offset the tree lacks must fail the clock check
# ============================================================================

set procs_only 1
source scripts/check_clock.tcl

load_design $odb $corner
set sinks  [clock_sinks]
set groups [read_schedule $schedule]

# The first group is scheduled 20 ps beyond its tolerance past the latest of
# its pins, so that no pin of the built tree can meet it.
set group     [lindex $groups 0]
set name      [dict get $group group]
set tolerance [dict get $group tolerance_ps]
set nominal   [mean [lmap sink [plain_flops $sinks $groups] {dict get $sink late}]]
set latest    [tcl::mathfunc::max {*}[lmap sink $sinks {expr {[in_group $sink $group] ? [dict get $sink late] : [continue]}}]]
set offset    [expr {round($latest - $nominal + $tolerance + 20)}]
lset groups 0 [dict replace $group offset_ps $offset]

set failed [check_clock $sinks $groups]
if {"group_$name" ni $failed} {
  puts "TEST FAIL: the check accepted group $name at $offset ps"
  exit 1
}
puts "TEST PASS: the check rejects group $name at $offset ps, which the tree does not have"
