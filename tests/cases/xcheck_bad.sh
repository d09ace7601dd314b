#!/usr/bin/env bash
# ============================================================================
# xcheck_bad.sh -- a missing reset must fail the four-state check
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/xcheck_bad}

rm -rf "$work/rtl"
mkdir -p "$work"
cp -r "$root/rtl" "$work/rtl"

# The west report read pointer loses its reset, so it stays unknown and
# so does every report flag compared against it.
sed -i -E '/^\s*done_read_ptr\s*<=\s*done_write_view;/d' "$work/rtl/rkb_ingress.sv"
if cmp -s "$root/rtl/rkb_ingress.sv" "$work/rtl/rkb_ingress.sv"; then
  echo "TEST FAIL: the reset of done_read_ptr is no longer in rkb_ingress.sv"
  exit 1
fi

output=$(RKB_SOURCE="$work" "$root/scripts/xcheck.sh" "$work/build" 2>&1)
status=$?
echo "$output"

if [ $status -ne 0 ] && [ "$(tail -n 1 <<< "$output")" = "XCHECK FAIL" ] \
   && grep -q "^rp_done_valid .*unknown in" <<< "$output"; then
  echo "TEST PASS: the check rejects the report pointer without reset"
  exit 0
fi
echo "TEST FAIL: the check missed the unknown rp_done_valid"
exit 1
