#!/usr/bin/env bash
# ============================================================================
# views_bad.sh -- missing or broken views must fail the views check
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:?usage: views_bad.sh FOLDER}
views=${RKB_VIEWS:?RKB_VIEWS names the built views}
results=${RKB_RESULTS:?RKB_RESULTS names the final layout}
openroad=${RKB_OPENROAD:-openroad -exit -no_init -threads 4}

cd "$root"

if [ ! -f "$views/SHA256SUMS" ]; then
  echo "TEST FAIL: no built views in $views, run 'make views' first"
  exit 1
fi

# A copy of the views made of links, so that only the broken file is new
copy_views() {
  local target=$1
  rm -rf "$target"
  mkdir -p "$target/work"
  (cd "$views" && find gds lef lib netlist spef sdc skew -type f) | while read -r view; do
    mkdir -p "$target/$(dirname "$view")"
    ln -s "$views/$view" "$target/$view"
  done
}

# Cut a view to its first part, as a write that stopped early leaves it
truncate_view() {
  local target=$1 view=$2 share=$3
  local size
  size=$(stat -L -c %s "$views/$view")
  rm -f "$target/$view"
  head -c $((size * share / 100)) "$views/$view" > "$target/$view"
}

failures=0

# Runs one case with the tool named; passes when the check fails on the
# view, with the detail given if any.
expect_rejected() {
  local name=$1 tool=$2 view=$3 detail=${4:-}
  local target=$work/$name output status
  case $tool in
    openroad) output=$(RKB_VIEWS=$target $openroad scripts/read_views.tcl 2>&1) ;;
    func)     output=$(RKB_VIEWS=$target RKB_RESULTS=$results RKB_MODE=func $openroad scripts/read_views.tcl 2>&1) ;;
    sta)      output=$(RKB_VIEWS=$target sta -no_init -exit scripts/read_views.tcl 2>&1) ;;
    klayout)  output=$(klayout -zz -r scripts/read_gds.py -rd views="$target" 2>&1) ;;
  esac
  status=$?
  grep -E "^(FAIL|ok) |VIEWS CHECK" <<< "$output"
  if [ $status -ne 0 ] && grep -q "^FAIL  $view .*$detail" <<< "$output"; then
    echo "case $name: rejected as expected"
  else
    echo "case $name: NOT rejected (status $status)"
    failures=$((failures + 1))
  fi
}

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

copy_views "$work/missing_lib"
rm "$work/missing_lib/lib/sepiolite_rkb_ff.lib"
expect_rejected missing_lib sta lib/sepiolite_rkb_ff.lib

copy_views "$work/truncated_lib"
truncate_view "$work/truncated_lib" lib/sepiolite_rkb_ss.lib 50
expect_rejected truncated_lib sta lib/sepiolite_rkb_ss.lib

copy_views "$work/truncated_lef"
truncate_view "$work/truncated_lef" lef/sepiolite_rkb.lef 40
expect_rejected truncated_lef openroad lef/sepiolite_rkb.lef

copy_views "$work/truncated_spef"
truncate_view "$work/truncated_spef" spef/sepiolite_rkb.spef 5
expect_rejected truncated_spef openroad spef/sepiolite_rkb.spef

copy_views "$work/truncated_gds"
truncate_view "$work/truncated_gds" gds/sepiolite_rkb.gds 1
expect_rejected truncated_gds klayout gds/sepiolite_rkb.gds

# Functional views that differ from sign-off's constraints in one command:
# an input budget 1 ps longer, and the scan enable left free.
edited() {
  local name=$1
  if cmp -s "$views/sdc/func.sdc" "$work/$name/sdc/func.sdc"; then
    echo "case $name: the edit found nothing to change in sdc/func.sdc"
    failures=$((failures + 1))
    return 1
  fi
}

copy_views "$work/moved_delay"
rm "$work/moved_delay/sdc/func.sdc"
awk '!moved && match($0, /^set_input_delay [0-9.]+ /) {
       value = substr($0, 17, RLENGTH - 17)
       if (value + 0 > 0) {
         $0 = sprintf("set_input_delay %.4f %s", value + 1.0, substr($0, RLENGTH + 1))
         moved = 1
       }
     }
     { print }' "$views/sdc/func.sdc" > "$work/moved_delay/sdc/func.sdc"
edited moved_delay && expect_rejected moved_delay func sdc/func.sdc "port delays"

copy_views "$work/free_scan_enable"
rm "$work/free_scan_enable/sdc/func.sdc"
grep -v '^set_case_analysis 0 \[get_ports {scan_en}\]$' "$views/sdc/func.sdc" > "$work/free_scan_enable/sdc/func.sdc"
edited free_scan_enable && expect_rejected free_scan_enable func sdc/func.sdc "case analysis"

# The model's first constraint at ahb_hwdata[0] is moved by 1 ps, twice the
# tolerance, so the comparison with the block must reject it.
copy_views "$work/moved_arc"
ln -s "$views/work/block_ss.csv" "$work/moved_arc/work/block_ss.csv"
rm "$work/moved_arc/lib/sepiolite_rkb_ss.lib"
awk '/pin\("ahb_hwdata\[0\]"\)/ { inside = 1 }
     inside && !moved && match($0, /values\("[-0-9.]+"\)/) {
       value = substr($0, RSTART + 8, RLENGTH - 10)
       sub(/values\("[-0-9.]+"\)/, sprintf("values(\"%.5f\")", value + 1.0))
       moved = 1
     }
     { print }' "$views/lib/sepiolite_rkb_ss.lib" > "$work/moved_arc/lib/sepiolite_rkb_ss.lib"
output=$(RKB_VIEWS=$work/moved_arc RKB_CORNER=slow sta -no_init -exit scripts/compare_models.tcl 2>&1)
status=$?
grep -E "^ahb_hwdata\[0\] .*FAIL|MODEL COMPARISON" <<< "$output"
if [ $status -ne 0 ] && grep -q "^ahb_hwdata\[0\] .*FAIL" <<< "$output"; then
  echo "case moved_arc: rejected as expected"
else
  echo "case moved_arc: NOT rejected (status $status)"
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  echo "TEST FAIL: $failures broken views passed their check"
  exit 1
fi
echo "TEST PASS: every missing or broken view is rejected"
