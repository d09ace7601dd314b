# ============================================================================
# open_bad.tcl -- a pin that its net's wires do not reach must stop the
# final ECO's connectivity check
# ============================================================================
# rkb_require_connected (flow/eco_procs.tcl) passes on the clock nets and a
# routed two-pin signal net of the final database, then fails once the
# cell of that net's sink is moved 10 um away from its wires in memory. The
# database on disk stays as it is.

set odb [expr {[info exists env(RKB_ODB)] ? $env(RKB_ODB) : "build/rkb/results/asap7/sepiolite_rkb/base/6_final.odb"}]
if {![file exists $odb]} {
  puts "OPEN BAD FAIL: $odb is missing"
  exit 1
}
read_db $odb
source flow/eco_procs.tcl
set block [ord::get_db_block]

set clock_nets {}
foreach net [$block getNets] {
  if {[string match cclk_trunk* [$net getName]]} {
    lappend clock_nets $net
  }
}
set victim ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" &&
      [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
    set victim $net
    break
  }
}
if {$victim eq "" || [llength $clock_nets] == 0} {
  puts "OPEN BAD FAIL: no routed two-pin signal net or no clock trunk net in $odb"
  exit 1
}
if {[catch {rkb_require_connected [concat $clock_nets [list $victim]]} error]} {
  puts "OPEN BAD FAIL: the final database itself fails the check ($error)"
  exit 1
}

set sink ""
foreach iterm [$victim getITerms] {
  if {![$iterm isOutputSignal]} {
    set sink [$iterm getInst]
  }
}
lassign [$sink getLocation] x y
$sink setLocation [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y

if {![catch {rkb_require_connected [list $victim]} error]} {
  puts "OPEN BAD FAIL: the check passed with [$sink getName] 10 um away from the wires of [$victim getName]"
  exit 1
}
puts "OPEN BAD PASS: the check stopped on [$victim getName] ($error)"
