#!/usr/bin/env python3
# ============================================================================
# scan_broken.py -- broken scan chains must fail the shift check
# ============================================================================

import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
SCAN_FLOP = re.compile(r"^ *(SDF\w+) +(\\\S+ |\w+) *\((.*?)\);", re.M | re.S)
NET = r"(?:\\\S+ |[A-Za-z_][\w$]*(?:\[\d+\])?)"

netlist = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("RKB_NETLIST")
if not netlist or not pathlib.Path(netlist).is_file():
    print(f"TEST FAIL: netlist '{netlist}' is missing")
    sys.exit(1)
work = pathlib.Path(sys.argv[2]) if len(sys.argv) > 2 else ROOT / "build" / "scan_broken"
work.mkdir(parents=True, exist_ok=True)
text = pathlib.Path(netlist).read_text()

# The flop in the middle of the file whose scan input comes from another flop
flops = [match for match in SCAN_FLOP.finditer(text)
         if not re.search(r"\.SI\(\s*scan_in\[", match.group(3))]
if not flops:
    print("TEST FAIL: the netlist holds no stitched scan flops")
    sys.exit(1)
target = flops[len(flops) // 2]
name = target.group(2).strip()
print(f"broken flop {name}")


def broken_copy(label, pin):
    body, count = re.subn(rf"\.{pin}\(\s*{NET}\s*\)", f".{pin}(1'b0)", target.group(3))
    if count != 1:
        print(f"TEST FAIL: {name} has no single {pin} connection")
        sys.exit(1)
    path = work / f"{label}.v"
    path.write_text(text[:target.start(3)] + body + text[target.end(3):])
    return path


def shift_check(label, path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_shift.py"), str(path),
                             "--build", str(work / label)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="")
    lines = result.stdout.splitlines()
    return result.returncode, lines


failures = []

# Scan input tied low: the chain stops there and its tail is in no chain
status, lines = shift_check("tied", broken_copy("tied", "SI"))
if status == 0 or lines[-1] != "SCAN SHIFT FAIL":
    failures.append("the tied scan input passed")
if not any(re.search(r"^FAIL  chain \d+ stops after", line) for line in lines):
    failures.append("no chain was reported short of its port")
if not any(re.search(r"^FAIL  \d+ scan flops in no chain", line) for line in lines):
    failures.append("the cut-off flops were not reported")

# Scan enable tied low: the chain still traces, and only the shift shows
# the flop loading its functional input.
status, lines = shift_check("enable", broken_copy("enable", "SE"))
if status == 0 or lines[-1] != "SCAN SHIFT FAIL":
    failures.append("the tied scan enable passed")
wrong = [line for line in lines if re.search(r"^FAIL  chain \d+ shifted", line)]
if len(wrong) != 1:
    failures.append(f"{len(wrong)} chains shifted wrongly instead of one")
if any(re.search(r"^FAIL  (chain \d+ (stops|reaches|forks|mixes|runs)|\d+ scan flops)", line) for line in lines):
    failures.append("the trace rejected a chain that is still connected")

if failures:
    print(f"TEST FAIL: {'; '.join(failures)}")
    sys.exit(1)
print("TEST PASS: the check rejects a tied scan input and a tied scan enable")
