# ============================================================================
# wide_bad.tcl -- a signal wire too near a wide wire of the trunk rule must
# be found by the final ECO's check with the router's checker
# ============================================================================
# The check (flow/final_check_run.tcl) draws the trunk rule's wide segments
# also as patches of their full width (flow/eco_procs.tcl, rkb_patch_wide)
# and runs the router's checker along them (rkb_routed_markers). Here a
# routed signal net of the final database gets, in memory, a 2-um M6 wire
# parallel to the first horizontal 0.16-um M6 segment of a cclk trunk net,
# at 0.032 um from its edge, where the layer's spacing table asks 0.072 um.
# The check must then report a Metal Spacing marker that names both nets,
# where it named none before. A third run does the same without the
# patches and reports what the checker finds then; that count is printed,
# not judged (on run R13's database the checker without patches found
# none of sign-off's four faults of this kind). The database on disk stays
# as it is. Each run is a process of its own, since the checker keeps the
# design that it first loaded.

if {![info exists env(WIDE_MODE)]} {
  set found [dict create]
  foreach mode {clean bad plain} {
    if {[catch {exec env WIDE_MODE=$mode openroad -exit -no_init -threads 4 [info script] 2>@1} out]} {
      puts $out
      puts "WIDE BAD FAIL: the $mode run of the check did not end cleanly"
      exit 1
    }
    if {![regexp -line {^WIDE RESULT (\S+) (\S+) (\S+) (\d+)$} $out -> m a b n] || $m ne $mode} {
      puts $out
      puts "WIDE BAD FAIL: the $mode run gave no result line"
      exit 1
    }
    dict set found $mode [list $a $b $n]
  }
  lassign [dict get $found clean] a b before
  lassign [dict get $found bad] a2 b2 after
  lassign [dict get $found plain] a3 b3 plain
  if {$a ne $a2 || $b ne $b2 || $a ne $a3 || $b ne $b3} {
    puts "WIDE BAD FAIL: the runs chose different nets ($a $b, $a2 $b2, $a3 $b3)"
    exit 1
  }
  if {$before > 0} {
    puts "WIDE BAD FAIL: $a and $b already have a spacing marker in the final database"
    exit 1
  }
  if {$after == 0} {
    puts "WIDE BAD FAIL: the check found no spacing marker between $a and $b with a wire of $a at 0.032 um from $b"
    exit 1
  }
  puts "WIDE BAD PASS: the check found $after spacing markers between $a and $b, and none before (without the patches: $plain)"
  exit 0
}

set odb [expr {[info exists env(RKB_ODB)] ? $env(RKB_ODB) : "build/rkb/results/asap7/sepiolite_rkb/base/6_final.odb"}]
if {![file exists $odb]} {
  puts "WIDE BAD FAIL: $odb is missing"
  exit 1
}
read_db $odb
source flow/eco_procs.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]

# the first horizontal wide M6 segment, 4 um long at least, of a net with a
# non-default rule
set wide [rkb_ndr_nets $block]
set trunk ""
dict for {name net} $wide {
  foreach seg [lindex [rkb_wide_segments $net] 0] {
    lassign $seg layer x y xl yl xh yh
    if {[$layer getName] eq "M6" && $xh - $xl >= 4000 && $yh - $yl < $xh - $xl} {
      set trunk $net
      break
    }
  }
  if {$trunk ne ""} {
    break
  }
}
if {$trunk eq ""} {
  puts "WIDE BAD FAIL: no horizontal wide M6 segment of 4 um in $odb"
  exit 1
}
# a routed two-pin signal net
set victim ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" &&
      [$net getNonDefaultRule] eq "NULL" && [llength [$net getITerms]] == 2} {
    set victim $net
    break
  }
}
if {$victim eq ""} {
  puts "WIDE BAD FAIL: no routed two-pin signal net in $odb"
  exit 1
}
set a [$victim getName]
set b [$trunk getName]

if {$env(WIDE_MODE) ne "clean"} {
  # centre line 0.032 um above the wide segment's edge plus half of M6's width
  set w [$m6 getWidth]
  set yc [expr {$yh + 32 + $w / 2}]
  set x0 [expr {($xl + $xh) / 2 - 1000}]
  set enc [odb::dbWireEncoder]
  $enc append [$victim getWire]
  $enc newPath $m6 ROUTED
  $enc addPoint $x0 $yc 0
  $enc addPoint [expr {$x0 + 2000}] $yc 0
  $enc end
  rename $enc ""
}
if {$env(WIDE_MODE) ne "plain"} {
  rkb_patch_wide $wide
}
set n 0
foreach m [rkb_routed_markers [dict create] /tmp/wide_bad_$env(WIDE_MODE) [dict create $b $trunk]] {
  set nets [rkb_marker_nets $m]
  if {[lindex $m 0] eq "Metal Spacing" && $a in $nets && $b in $nets} {
    incr n
  }
}
puts "WIDE RESULT $env(WIDE_MODE) $a $b $n"
