#!/usr/bin/env bash
# Multiplier operand check
#
# Builds the bench with operand checkers bound into the RTL and runs the
# workload, partial-load and random runs; a checker reports every cycle in
# which a multiplier operand changes without a valid pixel in its stage.
# Arguments replace the bind file (used to show that the check can fail).

set -u
project=$(cd "$(dirname "$0")/.." && pwd)
work=${OPERAND_DIR:-$project/build/checks/operands}
binds=${*:-$project/tests/operands/operand_binds.sv}
mkdir -p "$work" || exit 1
cd "$project" || exit 1

for tool in verilator jq; do
  command -v "$tool" >/dev/null || { echo "OPERAND FAIL: $tool not found"; exit 1; }
done
design=${DESIGN_JSON:-design.json}
rtl=$(jq -r '.files[]' "$design") || { echo "OPERAND FAIL: cannot read $design"; exit 1; }
bench=$(jq -r '.bench.files[]' "$design") || { echo "OPERAND FAIL: cannot read $design"; exit 1; }

# Build the bench with the checkers
echo "OPERAND: building with $binds"
verilator --binary --timing -Wno-fatal -j 8 --top-module francolin_bic_tb -Mdir "$work/obj" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --timescale 1ns/1ps --assert \
  $bench $rtl models/*.v tests/operands/operand_hold.sv $binds \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$work/obj/Vfrancolin_bic_tb" ]; then
  grep -E "^%Error" "$work/build.log" | head -20
  echo "OPERAND FAIL: build failed"
  exit 1
fi

# Run the traffic that exercises every multiplier
failures=0
for run in "+test=workload" "+test=partial" "+test=random +seed=1"; do
  name=$(echo "$run" | tr -c 'a-z0-9\n' '_')
  echo "OPERAND: run $run"
  timeout 300 "$work/obj/Vfrancolin_bic_tb" $run +period_ns=0.941 > "$work/$name.log" 2>&1
  status=$?
  changes=$(grep -c "OPERAND FAIL" "$work/$name.log")
  if [ "$changes" -ne 0 ]; then
    grep -m 3 "OPERAND FAIL" "$work/$name.log"
    echo "OPERAND: $changes operand changes in run $run"
    failures=$((failures + 1))
  elif [ $status -ne 0 ] || ! tail -n 5 "$work/$name.log" | grep -q "BENCH PASS"; then
    tail -n 5 "$work/$name.log"
    echo "OPERAND FAIL: run $run did not pass"
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "OPERAND FAIL: $failures runs"
  exit 1
fi
echo "OPERAND PASS: no multiplier operand changed without a valid pixel"
