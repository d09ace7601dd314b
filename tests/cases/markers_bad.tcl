# ============================================================================
# markers_bad.tcl -- a net whose wires lie on another net's must be found by
# the final ECO's check with the router's checker
# ============================================================================
# rkb_routed_markers (flow/eco_procs.tcl) runs the router's checker on a box
# around the given routed nets. Here a routed two-pin signal net of the final
# database gets, in memory, a copy of the wires of the net at its driver's
# input appended to its own; the check must then report a Short or Cut
# Short marker that names both nets, where it named none before. The
# database on disk stays as it is.
#
# The checker keeps the design that it first loaded in a process, so the
# check before the change and the check after it each run in a process of
# their own (MARKERS_MODE clean and bad): run in one process, as in this
# test's first version, the second check found nothing, and make signoff's
# check-bad on run R13 failed on that.

if {![info exists env(MARKERS_MODE)]} {
  set found [dict create]
  foreach mode {clean bad} {
    if {[catch {exec env MARKERS_MODE=$mode openroad -exit -no_init -threads 4 [info script] 2>@1} out]} {
      puts $out
      puts "MARKERS BAD FAIL: the $mode run of the check did not end cleanly"
      exit 1
    }
    if {![regexp -line {^MARKERS RESULT (\S+) (\S+) (\S+) (\d+)$} $out -> m a b n] || $m ne $mode} {
      puts $out
      puts "MARKERS BAD FAIL: the $mode run gave no result line"
      exit 1
    }
    dict set found $mode [list $a $b $n]
  }
  lassign [dict get $found clean] a b before
  lassign [dict get $found bad] a2 b2 after
  if {$a ne $a2 || $b ne $b2} {
    puts "MARKERS BAD FAIL: the two runs chose different nets ($a $b, $a2 $b2)"
    exit 1
  }
  if {$before > 0} {
    puts "MARKERS BAD FAIL: $a and $b already short in the final database"
    exit 1
  }
  if {$after == 0} {
    puts "MARKERS BAD FAIL: the check found no short between $a and $b with the wires of $b copied onto $a"
    exit 1
  }
  puts "MARKERS BAD PASS: the check found $after short markers between $a and $b, and none before"
  exit 0
}

set odb [expr {[info exists env(RKB_ODB)] ? $env(RKB_ODB) : "build/rkb/results/asap7/sepiolite_rkb/base/6_final.odb"}]
if {![file exists $odb]} {
  puts "MARKERS BAD FAIL: $odb is missing"
  exit 1
}
read_db $odb
source flow/eco_procs.tcl
set block [ord::get_db_block]

proc shorts_between {markers a b} {
  set n 0
  foreach m $markers {
    set nets [rkb_marker_nets $m]
    if {[lindex $m 0] in {Short {Cut Short}} && $a in $nets && $b in $nets} {
      incr n
    }
  }
  return $n
}

# a routed two-pin net A whose driver has a routed input net B
set victim ""
set other ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" ||
      [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach in [[$iterm getInst] getITerms] {
        set n [$in getNet]
        if {[$in isInputSignal] && $n ne "NULL" && $n ne $net &&
            [$n getSigType] eq "SIGNAL" && [$n getWire] ne "NULL"} {
          set other $n
          break
        }
      }
    }
  }
  if {$other ne ""} {
    set victim $net
    break
  }
}
if {$victim eq ""} {
  puts "MARKERS BAD FAIL: no routed two-pin net with a routed input net at its driver in $odb"
  exit 1
}
set a [$victim getName]
set b [$other getName]
set nets [dict create $a $victim]

if {$env(MARKERS_MODE) eq "bad"} {
  [$victim getWire] append [$other getWire]
}
set n [shorts_between [rkb_routed_markers $nets /tmp/markers_bad_$env(MARKERS_MODE)] $a $b]
puts "MARKERS RESULT $env(MARKERS_MODE) $a $b $n"
