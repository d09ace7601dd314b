#!/usr/bin/env bash
# ============================================================================
# bench_reset_lines_bad.sh -- a line kept through a cclk reset must fail the
# bench's reset_alone run, in its last part (the reset_lines test)
# ============================================================================
#
# The bad input is a copy of the RTL, made under the work folder, in which
# the egress unit's cclk reset no longer clears the valid bits of its line
# buffer blocks. A line that waited for credits at the reset is then sent
# after it, which the interface specification (section 12.3) forbids. The
# project's RTL is not touched.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/bench_reset_lines_bad}
threads=${RKB_THREADS:-4}

fail() {
  echo "TEST FAIL: $1"
  exit 1
}

# ----------------------------------------------------------------------------
# A copy of the design and bench, with the one change
# ----------------------------------------------------------------------------

mkdir -p "$work" || fail "could not make the work folder"
# the build runs in the copy, so the work folder is made absolute
work=$(cd "$work" && pwd)
rm -rf "$work/root"
mkdir -p "$work/root"
cp -r "$root/rtl" "$root/tb" "$root/design.json" "$work/root/" || fail "could not copy the sources"
python3 - "$work/root/rtl/rkb_egress.sv" <<'PY' || fail "the egress unit's block reset was not found once"
import sys
path = sys.argv[1]
text = open(path).read()
old = "      if (reset_q)\n        block_valid[s] <= 1'b0;\n"
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, "      if (reset_q)\n        ;\n"))
PY

sources=$(python3 -c "
import json, sys
design = json.load(open(sys.argv[1]))
print(' '.join(design['files'] + design['bench']['files']))" "$work/root/design.json") \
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

cd "$work/root" || fail "no copy of the sources"
# The run is short, so the C++ is built without optimization to save time.
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
  --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module rkb_tb --Mdir "$work/obj" -o bench \
  tb/models/*.sv "$work/ICGx1_ASAP7_75t_R.sv" $sources > "$work/build.log" 2>&1 \
  || fail "Verilator could not build the bench, see $work/build.log"

"$work/obj/bench" +verilator+quiet +test=reset_alone +period_ns=0.889 > "$work/bench.log" 2>&1
grep -E "^(ERROR|reset_lines step|test )" "$work/bench.log" | head -n 12

verdict=$(grep "^BENCH" "$work/bench.log" | tail -n 1)
[ "$verdict" = "BENCH FAIL" ] || fail "the bench ended with '$verdict', not BENCH FAIL"
grep -q "^ERROR.*step 0: [1-9][0-9]* writes left the east port after a cclk reset with 8 lines waiting" \
  "$work/bench.log" || fail "the run did not report writes after the reset in its first step"
echo "TEST PASS: the bench rejects a line sent after the cclk reset that should have lost it"
