#!/usr/bin/env bash
# ============================================================================
# finish_stop_bad.sh -- final ECO rounds that never meet must fail finish
# ============================================================================
# Usage: finish_stop_bad.sh [FOLDER [MAKEFILE]]

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/finish_stop_bad}
makefile=${2:-$root/flow/flow.mk}
rounds=4

rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
makefile=$(cd "$(dirname "$makefile")" && pwd)/$(basename "$makefile")

# A make run above this one passes its flags and jobserver in the
# environment; the finish recipe must see none of them.
unset MAKEFLAGS MFLAGS MAKELEVEL

# ----------------------------------------------------------------------------
# Stand-in for the flow's make command
# ----------------------------------------------------------------------------

# It logs each target, writes the files that the finish recipe reads, and
# plays one of five endings of the final ECO's rounds:
#   stopped    every round stops on DRT-1231, each at a new pin
#   missed     every round routes and ends missed
#   marked     every round ends met, but the checker leaves markers
#   edges      every round ends met with no marker, but a clock pin stays
#              over the clock-pin edge limit at TT
#   recovered  round 1 stops, round 2 ends met with no marker
cat > "$work/orfs_stand_in.sh" <<'STAND_IN'
#!/usr/bin/env bash
set -euo pipefail

target=
stem=
for word in "$@"; do
  case $word in
    RUN_LOG_NAME_STEM=*) stem=${word#*=} ;;
    *=*) ;;
    *) target=$word ;;
  esac
done
echo "$target $stem" >> "$RKB_STAND_IN_CALLS"

results=$RKB_STAND_IN_WORK/results/asap7/sepiolite_rkb/base
logs=$RKB_STAND_IN_WORK/logs/asap7/sepiolite_rkb/base
mkdir -p "$results" "$logs"
round=${stem##*_}

case $target:$stem in
  finish:)
    touch "$results/6_final.odb"
    ;;
  run:6_2_swap)
    touch "$results/6_final.odb"
    ;;
  run:6_3_final_eco_*)
    if [ "$RKB_STAND_IN_CASE" = stopped ] || { [ "$RKB_STAND_IN_CASE" = recovered ] && [ "$round" = 1 ]; }; then
      printf '%s\n' "[ERROR DRT-1231] Pin u_xts/stage_q[$round]\$_DFF_P_/SE does not have access point" \
        "Error: final_eco_run.tcl, 12 DRT-1231" > "$logs/$stem.log"
      exit 1
    fi
    verdict=met
    if [ "$RKB_STAND_IN_CASE" = missed ]; then
      verdict=missed
    fi
    echo "$verdict setup -2.0 ps hold 1.0 ps slew pins 0" > "$results/6_3_final_eco.status"
    echo "u_xts/net$round" > "$results/6_3_final_eco.routed"
    touch "$results/6_final.odb"
    ;;
  run:6_3_final_check_*)
    if [ "$RKB_STAND_IN_CASE" = marked ]; then
      echo "u_xts/net$round" > "$results/6_3_final_eco.markers"
    else
      : > "$results/6_3_final_eco.markers"
    fi
    ;;
  run:6_3_clock_pins_*)
    verdict=met
    if [ "$RKB_STAND_IN_CASE" = edges ]; then
      verdict=missed
    fi
    echo "$verdict clock pins over 60 ps at TT 1 largest 60.5 ps at u_log/q\$_DFF_P_/CLK" > "$results/6_3_final_eco.clock_pins"
    : > "$results/6_3_final_eco.clock_drivers"
    ;;
  do-gds:)
    touch "$results/6_final.gds"
    ;;
esac
STAND_IN
chmod +x "$work/orfs_stand_in.sh"

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

failures=0

# Runs the finish recipe of MAKEFILE with the stand-in, route taken as made
run_finish() {   # run_finish CASE
  local name=$1
  local folder=$work/$name
  mkdir -p "$folder"
  (
    cd "$root" &&
    RKB_STAND_IN_CASE=$name RKB_STAND_IN_WORK=$folder/work RKB_STAND_IN_CALLS=$folder/calls.txt \
      make --silent --no-print-directory -f "$makefile" -o route finish \
        RKB_ROOT="$root" RKB_WORK="$folder/work" RKB_ORFS="$work/orfs_stand_in.sh" \
        RKB_FINAL_ECO_ROUNDS=$rounds
  ) > "$folder/make.log" 2>&1
}

# Every target that the stand-in saw must belong to the finish recipe.
only_finish_targets() {   # only_finish_targets CASE
  local calls=$work/$1/calls.txt
  [ -s "$calls" ] && [ "$(head -n 1 "$calls")" = "finish " ] &&
    ! grep -qvE '^(finish |run 6_2_swap|run 6_3_final_(eco|check)_[0-9]+|run 6_3_clock_pins_[0-9]+|do-gds )$' "$calls"
}

# LAST_STEP must have run, so that the refusal is the recipe's verdict.
expect_refused() {   # expect_refused CASE LAST_STEP
  local name=$1 last=$2
  local folder=$work/$name
  run_finish "$name"
  local status=$?
  local stamp=$folder/work/results/asap7/sepiolite_rkb/base/6_final.swapped
  local problems=()
  [ $status -ne 0 ] || problems+=("make finish exited 0")
  [ ! -e "$stamp" ] || problems+=("the stamp 6_final.swapped was touched")
  ! grep -q '^do-gds ' "$folder/calls.txt" 2>/dev/null || problems+=("the GDS step ran")
  grep -qx "run $last" "$folder/calls.txt" 2>/dev/null || problems+=("$last never ran")
  only_finish_targets "$name" || problems+=("targets outside the finish recipe ran")
  if [ ${#problems[@]} -eq 0 ]; then
    echo "case $name: refused as expected (status $status)"
  else
    echo "case $name: NOT refused:"
    printf '    %s\n' "${problems[@]}"
    sed 's/^/    /' "$folder/make.log" | tail -n 20
    failures=$((failures + 1))
  fi
}

expect_refused stopped "6_3_final_eco_$rounds"
expect_refused missed  "6_3_final_check_$rounds"
expect_refused marked  6_3_final_check_1
expect_refused edges   "6_3_clock_pins_$rounds"

# The good ending shows that the stand-in reaches the GDS step at all.
run_finish recovered
status=$?
stamp=$work/recovered/work/results/asap7/sepiolite_rkb/base/6_final.swapped
if [ $status -eq 0 ] && [ -e "$stamp" ] && [ "$(tail -n 1 "$work/recovered/calls.txt")" = "do-gds " ] &&
   grep -qx "run 6_3_final_check_2" "$work/recovered/calls.txt" && only_finish_targets recovered; then
  echo "case recovered: accepted as expected"
else
  echo "case recovered: NOT accepted (status $status)"
  sed 's/^/    /' "$work/recovered/make.log" | tail -n 20
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  echo "TEST FAIL: $failures endings of the final ECO misjudged by the finish recipe"
  exit 1
fi
echo "TEST PASS: finish fails unless a final ECO round ends met with no marker and no clock pin over the limit at TT"
