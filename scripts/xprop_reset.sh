#!/usr/bin/env bash
# Four-state reset check

set -u
project=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=${XPROP_DIR:-$project/build/checks/xprop}
driver=$project/tests/xprop/xprop_tb.sv
gate_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "XPROP FAIL: $*"
  exit 1
}

# Find the tools and sources, with arguments in place of the design's RTL
for tool in iverilog vvp jq timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
if [ $# -gt 0 ]; then
  rtl=("$@")
else
  list=$(jq -r '.files[]' "${DESIGN_JSON:-$project/design.json}") || fail "cannot read the file list of design.json"
  rtl=()
  for file in $list; do rtl+=("$project/$file"); done
fi
sources=("$driver" "${rtl[@]}" "$project"/models/*.v "$gate_model")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$work" || fail "cannot create $work"

# Compile, and name each line that Icarus rejects
echo "XPROP: compiling ${#sources[@]} files into $work"
if ! iverilog -g2012 -s xprop_tb -o "$work/xprop.vvp" "${sources[@]}" > "$work/compile.log" 2>&1; then
  grep ': error:' "$work/compile.log" | cut -d: -f1,2 | sort -u | while IFS=: read -r file line; do
    [ -f "$file" ] || continue
    echo "XPROP: rejected $file:$line: $(sed -n "${line}p" "$file" | sed 's/^ *//')"
    grep -F "$file:$line:" "$work/compile.log" | grep ': error:' | head -1 | sed 's/^/XPROP:   /'
  done
  fail "Icarus cannot read the sources (see $work/compile.log)"
fi

# Simulate with zero and with random inputs
for inputs in zero random; do
  echo "XPROP: simulating with $inputs inputs"
  plusargs=+seed=1
  [ $inputs = random ] && plusargs="$plusargs +random"
  timeout 600 vvp -n "$work/xprop.vvp" $plusargs > "$work/$inputs.log" 2>&1
  status=$?
  grep '^XPROP' "$work/$inputs.log"
  [ $status -eq 0 ] || fail "simulation with $inputs inputs ended with status $status"
  grep -qx 'XPROP PASS' "$work/$inputs.log" || fail "control outputs unknown with $inputs inputs"
done
echo "XPROP PASS: no control output unknown after reset"
