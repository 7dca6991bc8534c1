#!/usr/bin/env bash
# Checks on bad inputs

set -u
project=$(cd "$(dirname "$0")/.." && pwd)
work=$project/build/checks/test
mkdir -p "$work" || exit 1
failures=0

# Run a check on its bad input, and expect it to fail with the line for the planted fault
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  echo "TEST: $name"
  if "$@" > "$work/$name.log" 2>&1; then
    cat "$work/$name.log"
    echo "TEST FAIL: $name passed a bad input"
    failures=$((failures + 1))
  elif grep -E "$pattern" "$work/$name.log"; then
    echo "TEST: $name caught the bad input"
  else
    cat "$work/$name.log"
    echo "TEST FAIL: $name failed without the expected line"
    failures=$((failures + 1))
  fi
}

expect_failure xprop_unreset '^XPROP FAIL: [0-9]+ unknown control values' \
  env XPROP_DIR="$work/xprop_unreset" "$project/scripts/xprop_reset.sh" "$project/tests/cases/xprop_unreset.sv"

expect_failure gating_ungated '^GATING FAIL: .* (below 92%|above 28%)' \
  env CHECK_DB="$project/tests/cases/gating_ungated.v" CHECK_TOP=gating_ungated \
  openroad -no_splash -exit "$project/scripts/gating_vt.tcl"

expect_failure operand_port '^OPERAND FAIL: [0-9]+ runs' \
  env OPERAND_DIR="$work/operand_port" "$project/scripts/operand_check.sh" "$project/tests/cases/operand_port_bind.sv"

if [ $failures -gt 0 ]; then
  echo "TEST FAIL: $failures checks missed their bad input"
  exit 1
fi
echo "TEST PASS: every check caught its bad input"
