#!/usr/bin/env bash
# Scan shift simulation

set -u
project=$(cd "$(dirname "$0")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
database=${CHECK_DB:-$project/build/flow/final.odb}
work=${SCAN_DIR:-$project/build/checks/scan}
seconds=${SCAN_TIMEOUT:-1200}
bench=$project/tests/scan/scan_shift_tb.sv
clock_gates=$project/tests/scan/clock_gate_cells.v

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

# Find the tools and inputs
for tool in openroad yosys tclsh iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
sram_models=("$project"/models/*.v)
for file in "$database" "$bench" "$clock_gates" "${sram_models[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$work" || fail "cannot create $work"
start=$SECONDS

# Write the netlist and the cell models
echo "SCAN: writing the netlist of $database"
CHECK_DB=$database NETLIST=$work/netlist.v openroad -no_splash -exit "$project/scripts/write_netlist.tcl" \
  > "$work/netlist.log" 2>&1
grep '^NETLIST' "$work/netlist.log"
grep -q '^NETLIST:' "$work/netlist.log" && [ -s "$work/netlist.v" ] || fail "no netlist from $database (see $work/netlist.log)"
"$project/scripts/cell_models.sh" "$work/cells.v" || fail "no cell models"

# Trace the chains
tclsh "$project/scripts/scan_chains.tcl" "$work/netlist.v" "$work/chains.svh" "$work/stubs.v" \
  "$work/cells.v" "$clock_gates" "${sram_models[@]}" || exit 1

# Compile the bench with the netlist
echo "SCAN: compiling with Icarus"
sources=("$bench" "$work/netlist.v" "$work/cells.v" "$work/stubs.v" "$clock_gates" "${sram_models[@]}")
if ! iverilog -g2012 -s scan_shift_tb -I "$work" -o "$work/scan.vvp" "${sources[@]}" > "$work/compile.log" 2>&1; then
  grep -m 10 'error' "$work/compile.log"
  fail "Icarus cannot compile the netlist (see $work/compile.log)"
fi

# Shift every chain
echo "SCAN: shifting, at most $seconds s"
timeout "$seconds" vvp -n "$work/scan.vvp" 2>&1 | tee "$work/shift.log" | grep --line-buffered '^SCAN'
status=${PIPESTATUS[0]}
[ $status -ne 124 ] || fail "simulation timed out after $seconds s"
[ $status -eq 0 ] || fail "simulation ended with status $status (see $work/shift.log)"
traced=$(grep -c '^chain_length' "$work/chains.svh")
failed=$(grep -c '^SCAN FAIL' "$work/shift.log")
[ "$failed" -eq 0 ] || fail "$failed of $traced chains do not shift"
grep -qx 'SCAN BENCH PASS' "$work/shift.log" || fail "the bench did not finish (see $work/shift.log)"
chains=$(grep -c '^SCAN: chain .*: pass$' "$work/shift.log")
[ "$chains" -eq "$traced" ] || fail "$chains of $traced chains reported passing"
echo "SCAN PASS: $chains chains shift on their own clocks ($((SECONDS - start)) s)"
