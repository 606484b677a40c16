#!/usr/bin/env bash
# The scan shift simulation and the clock report, each on a bad input: all
# must fail. The chain file gets two neighbouring flops of chain 3 swapped,
# the clock report a skew limit of 10 ps, and then a database in which one
# regional gate can't be found and one gated clock net has no wiring.
set -u -o pipefail

build=${FLOW_BUILD:-build/flow}
out=$build/faults
mkdir -p "$out"
missed=0

python3 - "$build/scan_chains.txt" "$out/scan_chains_swapped.txt" <<'PY'
import sys
lines = open(sys.argv[1]).read().split("\n")
start = next(index for index, line in enumerate(lines) if line.startswith("chain 3 "))
lines[start + 11], lines[start + 12] = lines[start + 12], lines[start + 11]
open(sys.argv[2], "w").write("\n".join(lines))
PY

if python3 scripts/scan_shift_sim.py "$build/final.v" "$out/scan_chains_swapped.txt" "$out/scan_sim" > "$out/scan_swapped.log" 2>&1; then
  echo "MISSED scan_swapped: the simulation passed"
  missed=$((missed + 1))
elif grep -q "MISMATCH load 0 chain 3 stage 1[01] " "$out/scan_swapped.log"; then
  echo "CAUGHT scan_swapped: $(grep -m1 MISMATCH "$out/scan_swapped.log")"
else
  echo "MISSED scan_swapped: failed without naming the swapped stages"
  missed=$((missed + 1))
fi

if DB=$build/final.odb CORNER=SS SKEW_LIMIT_PS=10 REPORT=$out/clock_skew.txt openroad -no_init -no_splash -threads "${THREADS:-4}" -exit \
    scripts/clock_report.tcl > "$out/clock_skew.log" 2>&1; then
  echo "MISSED clock_skew: the report passed"
  missed=$((missed + 1))
elif grep -q "^FAIL skew/clk_txphy" "$out/clock_skew.log"; then
  echo "CAUGHT clock_skew: $(grep -m1 '^FAIL skew/clk_txphy' "$out/clock_skew.log")"
else
  echo "MISSED clock_skew: failed without a skew failure"
  missed=$((missed + 1))
fi

DB=$build/final.odb OUT=$out/clock_fault.odb openroad -no_init -no_splash -threads "${THREADS:-4}" -exit \
    tests/cases/flow/make_clock_fault.tcl > "$out/make_clock_fault.log" 2>&1 \
  || { echo "could not make the clock fault database"; exit 1; }
if DB=$out/clock_fault.odb CORNER=SS REPORT=$out/clock_fault.txt openroad -no_init -no_splash -threads "${THREADS:-4}" -exit \
    scripts/clock_report.tcl > "$out/clock_fault.log" 2>&1; then
  echo "MISSED clock_unmeasured: the report passed"
  missed=$((missed + 1))
elif grep -q "^FAIL enable/sched: no regional gate" "$out/clock_fault.txt" \
    && grep -q "^FAIL parasitics: 1 clock nets have no parasitics" "$out/clock_fault.txt"; then
  echo "CAUGHT clock_unmeasured: $(grep -m1 '^FAIL enable/sched' "$out/clock_fault.txt"); $(grep -m1 '^FAIL parasitics' "$out/clock_fault.txt")"
else
  echo "MISSED clock_unmeasured: failed without naming the gate and the net"
  missed=$((missed + 1))
fi

if [ $missed -gt 0 ]; then
  echo "BACK-END FAULTS: $missed missed"
  exit 1
fi
echo "BACK-END FAULTS: all caught"
