#!/usr/bin/env bash
# ============================================================================
# xcheck.sh -- four-state reset simulation of the RTL
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/xcheck}
source_root=${RKB_SOURCE:-$root}

fail() {
  echo "$1"
  echo "XCHECK FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

mkdir -p "$build/rtl"
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json") \
  || fail "design.json has no file list"
sources=()
for file in $files; do
  cp "$source_root/$file" "$build/rtl/" || fail "$source_root/$file is missing"
  sources+=("$build/rtl/$(basename "$file")")
done

# Clock gate: latch open while CLK is low, scan enable forces it on
cat > "$build/ICGx1_ASAP7_75t_R.v" <<'MODEL'
module ICGx1_ASAP7_75t_R (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

start=$(date +%s)
iverilog -g2012 -o "$build/xcheck.vvp" -s xcheck_tb \
  "${sources[@]}" "$root"/tb/models/*.sv "$build/ICGx1_ASAP7_75t_R.v" "$root/tests/xcheck/xcheck_tb.sv" \
  > "$build/iverilog.log" 2>&1
status=$?

# Icarus notes that always_comb blocks with constant selects wake on the
# whole vector. The wider sensitivity is harmless, so the notes are dropped.
grep -v "sorry: constant selects in always_\* processes" "$build/iverilog.log"
[ $status -eq 0 ] || fail "Icarus could not build the RTL, see $build/iverilog.log"

vvp -n "$build/xcheck.vvp" > "$build/xcheck.log" 2>&1
verdict=$(tail -n 1 "$build/xcheck.log")
head -n -1 "$build/xcheck.log"
echo "build and run $(( $(date +%s) - start )) s"

case "$verdict" in
  "XCHECK PASS") echo "$verdict" ;;
  "XCHECK FAIL") echo "$verdict"; exit 1 ;;
  *)             echo "$verdict"; fail "the simulation ended without a result, see $build/xcheck.log" ;;
esac
