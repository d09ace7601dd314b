#!/usr/bin/env bash
# ============================================================================
# stopped_pin_bad.sh -- scripts/stopped_pin.sh on good and bad round logs
# ============================================================================
# Passes only when the script names the pin of a DRT-1231 stop once, and
# refuses a log with another error, a missing log and the same pin twice.
set -uo pipefail

work=${1:-build/stopped_pin_bad}
rm -rf "$work"
mkdir -p "$work"
status=0

expect() {   # expect STATUS LABEL COMMAND...
  local want=$1 label=$2
  shift 2
  "$@" > "$work/out.txt" 2>&1
  local got=$?
  if { [ "$want" = pass ] && [ $got -eq 0 ]; } || { [ "$want" = fail ] && [ $got -ne 0 ]; }; then
    echo "case $label: $want as expected"
  else
    echo "case $label: expected $want, exit status $got"; cat "$work/out.txt"; status=1
  fi
}

printf '%s\n' '    Completing 30% with 78 violations.' \
  '[ERROR DRT-1231] Pin u_ctr/g_window\[4\].entry_q\[101\]$_DFF_P_/SE does not have access point' \
  'Error: final_eco_run.tcl, 12 DRT-1231' > "$work/stop.log"
printf '%s\n' '[ERROR RSZ-0075] makeBufferedNet failed' 'Error: final_eco_run.tcl, 12 RSZ-0075' > "$work/other.log"

expect fail other_error   scripts/stopped_pin.sh "$work/other.log" "$work/pins"
expect fail missing_log   scripts/stopped_pin.sh "$work/none.log" "$work/pins"
expect pass first_stop    scripts/stopped_pin.sh "$work/stop.log" "$work/pins"
if ! grep -qxF 'u_ctr/g_window\[4\].entry_q\[101\]$_DFF_P_/SE' "$work/pins"; then
  echo "case first_stop: the pin file does not hold the pin as the log names it"; status=1
fi
expect fail same_pin_again scripts/stopped_pin.sh "$work/stop.log" "$work/pins"

if [ $status -eq 0 ]; then echo "TEST PASS: stopped_pin.sh"; else echo "TEST FAIL: stopped_pin.sh"; fi
exit $status
