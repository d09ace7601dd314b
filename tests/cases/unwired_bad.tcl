# ============================================================================
# unwired_bad.tcl -- a net without wires must stop the final ECO's route check
# ============================================================================
# rkb_require_wired (flow/eco_procs.tcl) passes on the final database, then
# fails once one routed signal net loses its wires in memory. The database
# on disk stays as it is.

set odb [expr {[info exists env(RKB_ODB)] ? $env(RKB_ODB) : "build/rkb/results/asap7/sepiolite_rkb/base/6_final.odb"}]
if {![file exists $odb]} {
  puts "UNWIRED BAD FAIL: $odb is missing"
  exit 1
}
read_db $odb
source flow/eco_procs.tcl
set block [ord::get_db_block]

if {[catch {rkb_require_wired $block} error]} {
  puts "UNWIRED BAD FAIL: the final database itself fails the check ($error)"
  exit 1
}

set victim ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 1} {
    set victim $net
    break
  }
}
if {$victim eq ""} {
  puts "UNWIRED BAD FAIL: no routed signal net to take the wires from"
  exit 1
}
odb::dbWire_destroy [$victim getWire]

if {![catch {rkb_require_wired $block} error]} {
  puts "UNWIRED BAD FAIL: the check passed with [$victim getName] unrouted"
  exit 1
}
puts "UNWIRED BAD PASS: the check stopped on [$victim getName] ($error)"
