#!/usr/bin/env bash
# ============================================================================
# stopped_pin.sh -- the pin at which a final-ECO round's router stopped
# ============================================================================
# Usage: stopped_pin.sh LOG PINS
#
# A final-ECO round that ends in error is retried only when its detailed
# route stopped on DRT-1231 ("Pin P does not have access point") at a pin
# that no earlier round named: P is added to PINS, and the next round routes
# P's net again (flow/final_eco.tcl). Any other error, or the same pin a
# second time, ends the flow with exit status 1.
set -euo pipefail

log=$1
pins=$2

if [ ! -r "$log" ]; then
  echo "stopped_pin: the round's log $log cannot be read" >&2
  exit 1
fi

pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log" | head -n 1)
if [ -z "$pin" ]; then
  echo "stopped_pin: the round did not stop on DRT-1231 at a pin ($log); no retry" >&2
  exit 1
fi
if [ -e "$pins" ] && grep -qxF -- "$pin" "$pins"; then
  echo "stopped_pin: the router stopped at $pin again after its net was routed afresh; no retry" >&2
  exit 1
fi
printf '%s\n' "$pin" >> "$pins"
echo "stopped_pin: round stopped on DRT-1231 at $pin; its net is routed again in the next round"
