#!/usr/bin/env bash
# ============================================================================
# bench_discard_bad.sh -- a discarded TLP's line must fail the bench
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/bench_discard_bad}
threads=${RKB_THREADS:-4}

fail() {
  echo "TEST FAIL: $1"
  exit 1
}

# ----------------------------------------------------------------------------
# Sources, as design.json lists them
# ----------------------------------------------------------------------------

mkdir -p "$work"
sources=$(python3 -c "
import json, sys
design = json.load(open(sys.argv[1]))
print(' '.join(design['files'] + design['bench']['files']))" "$root/design.json") \
  || fail "design.json has no file lists"

# Clock gate: latch open while CLK is low, scan enable forces it on
cat > "$work/ICGx1_ASAP7_75t_R.sv" <<'MODEL'
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

cd "$root" || fail "no project root"
# The run is short, so the C++ is built without optimization to save time.
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
  --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module rkb_tb --Mdir "$work/obj" -o bench \
  tb/models/*.sv "$work/ICGx1_ASAP7_75t_R.sv" $sources > "$work/build.log" 2>&1 \
  || fail "Verilator could not build the bench, see $work/build.log"

# The forced line is taken from the first round of discards in the workload.
"$work/obj/bench" +verilator+quiet +test=workload +force_discarded_line +period_ns=0.889 > "$work/bench.log" 2>&1
grep -E "^(ERROR|FIGURE|forcing|east port:|test )" "$work/bench.log"

verdict=$(grep "^BENCH" "$work/bench.log" | tail -n 1)
first_error=$(grep -m 1 "^ERROR" "$work/bench.log")
[ "$verdict" = "BENCH FAIL" ] || fail "the bench ended with '$verdict', not BENCH FAIL"
grep -q "^forcing line 0 of discarded TLP" "$work/bench.log" || fail "no line was forced"
grep -q "east port wrote line 0 (.*) of discarded TLP .* re-encrypted under domain key" <<< "$first_error" \
  || fail "the first error is not the discarded line: $first_error"
[ "$(grep -c "^ERROR" "$work/bench.log")" -eq 1 ] || fail "the forced line caused more than one error"
echo "TEST PASS: the bench rejects a discarded TLP's line on the east port"
