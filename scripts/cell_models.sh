#!/usr/bin/env bash
# Cell models from the Liberty

set -u
project=$(cd "$(dirname "$0")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
output=${1:?usage: cell_models.sh OUTPUT}

fail() {
  echo "MODELS FAIL: $*"
  exit 1
}

for tool in yosys tclsh; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# List the typical cell libraries as the flow names them
libs=$(echo "source $project/flow/platform.tcl; puts [join [cell_libs typical] \n]" | tclsh) || fail "cannot list the cell libraries"
[ -n "$libs" ] || fail "no cell libraries at the typical corner"
script=$output.ys
: > "$script"
for lib in $libs; do
  [ -f "$lib" ] || fail "$lib is missing"
  echo "read_liberty -ignore_miss_func $lib" >> "$script"
done

# Write functional models; yosys leaves out the clock gates, whose state tables it cannot read
echo "write_verilog -noattr $output" >> "$script"
yosys -q -l "$output.log" -s "$script" > /dev/null 2>&1 || fail "yosys cannot read the Liberty (see $output.log)"
count=$(grep -c '^module' "$output")
[ "$count" -gt 0 ] || fail "no models in $output"
echo "MODELS: $count cell models from $(echo "$libs" | wc -l) libraries in $output"
