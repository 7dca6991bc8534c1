#!/usr/bin/env bash
# Idle and partial-load power ratios

set -u
project=$(cd "$(dirname "$0")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
database=${CHECK_DB:-$project/build/flow/final.odb}
spef=${CHECK_SPEF:-$project/build/flow/final_slow.spef}
work=${POWER_DIR:-$project/build/checks/power}
seconds=${POWER_TIMEOUT:-3600}
idle_test=${POWER_IDLE_TEST:-idle}
idle_limit=15
partial_limit=55
clock_gates=$project/tests/scan/clock_gate_cells.v
window=$project/tests/power/power_window.sv
scope=francolin_bic_tb/dut

fail() {
  echo "POWER FAIL: $*"
  exit 1
}

# Find the tools and inputs; CHECK_SPEF=none estimates the wires from placement
for tool in openroad yosys verilator tclsh jq timeout awk; do
  command -v $tool > /dev/null || fail "$tool not found"
done
bench=$(jq -r '.bench.files[]' "${DESIGN_JSON:-$project/design.json}" | sed "s|^|$project/|") || fail "cannot read the bench files of design.json"
sram_models=("$project"/models/*.v)
inputs=("$database" "$clock_gates" "$window" "${sram_models[@]}")
[ "$spef" = none ] || inputs+=("$spef")
for file in "${inputs[@]}" $bench; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$work" || fail "cannot create $work"
start=$SECONDS

# Write the netlist, the cell models and empty cells for the physical-only instances
echo "POWER: writing the netlist of $database"
CHECK_DB=$database NETLIST=$work/netlist.v openroad -no_splash -exit "$project/scripts/write_netlist.tcl" \
  > "$work/netlist.log" 2>&1
grep '^NETLIST' "$work/netlist.log"
grep -q '^NETLIST:' "$work/netlist.log" && [ -s "$work/netlist.v" ] || fail "no netlist from $database (see $work/netlist.log)"
"$project/scripts/cell_models.sh" "$work/cells.v" || fail "no cell models"
awk '/^ [A-Za-z0-9_]+ [^ ]+ \(\);$/ { print $1 }' "$work/netlist.v" | sort -u | while read -r master; do
  grep -q "^module $master(" "$work/cells.v" || printf 'module %s;\nendmodule\n' "$master"
done > "$work/stubs.v"

# Build the bench on the netlist, tracing the netlist's own nets only
cat > "$work/trace.vlt" <<EOF
\`verilator_config
tracing_off -file "$work/cells.v"
tracing_off -file "$work/stubs.v"
tracing_off -file "$clock_gates"
tracing_off -file "$project/models/*"
EOF
echo "POWER: translating the bench and the netlist with Verilator"
rm -rf "$work/obj"
verilator --main --exe --timing --trace-vcd --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
  --top-module francolin_bic_tb --timescale 1ns/1ps -Mdir "$work/obj" \
  --output-split 20000 --output-split-cfuncs 2000 -j 4 \
  "$work/trace.vlt" $bench "$window" "$work/netlist.v" "$work/cells.v" "$work/stubs.v" "$clock_gates" \
  "${sram_models[@]}" > "$work/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 10 '^%Error' "$work/build.log"
  fail "Verilator cannot read the bench on the netlist (see $work/build.log)"
fi

# Compile the bench's coroutines without optimization and without the precompiled header, which
# is built for -O1 first: GCC takes most of an hour on the bench's one large function at -O1
echo "POWER: compiling with 4 jobs"
make_flags=(-C "$work/obj" -f Vfrancolin_bic_tb.mk -j 4 OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1)
coroutines=$(cd "$work/obj" && grep -l VlCoroutine $(ls *.cpp | grep -v Slow) | sed 's/\.cpp$/.o/')
{
  make "${make_flags[@]}" Vfrancolin_bic_tb__pch.h.fast.gch Vfrancolin_bic_tb__pch.h.slow.gch &&
    make "${make_flags[@]}" OPT_FAST=-O0 VK_PCH_I_FAST= $coroutines &&
    make "${make_flags[@]}"
} >> "$work/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$work/obj/Vfrancolin_bic_tb" ]; then
  grep -m 10 'error' "$work/build.log"
  fail "the bench does not compile (see $work/build.log)"
fi
echo "POWER: built in $((SECONDS - start)) s"

# Run the bench and keep its dump up to the end of the window. The dump names nets only and
# OpenSTA reads pins, so each cell pin is declared in the header under the code of its net.
for run in workload partial idle; do
  test=$run
  [ $run = idle ] && test=$idle_test
  echo "POWER: $run: running +test=$test"
  dump=$work/$run.raw.vcd
  rm -f "$dump"
  timeout "$seconds" "$work/obj/Vfrancolin_bic_tb" +test=$test +activity="$dump" > "$work/$run.log" 2>&1
  status=$?
  [ $status -ne 124 ] || fail "$run: the bench timed out after $seconds s"
  grep -q '^BENCH PASS' "$work/$run.log" || { tail -5 "$work/$run.log"; fail "$run: the bench did not pass on the netlist"; }
  from=$(awk '/^FIGURE power_from_ns/ { print $3 }' "$work/$run.log")
  to=$(awk '/^FIGURE power_to_ns/ { print $3 }' "$work/$run.log")
  [ -n "$from" ] && [ -n "$to" ] || fail "$run: no power window in $work/$run.log"
  awk -v from="$from" -v to="$to" 'BEGIN { exit !(to > from && from > 0) }' || fail "$run: window $from to $to ns"
  grep '^POWER:' "$work/$run.log"
  [ -s "$dump" ] || fail "$run: no activity dump"
  tclsh "$project/scripts/vcd_pins.tcl" "$work/netlist.v" "$dump" "$scope" "$work/$run.vcd" > "$work/$run.pins.log"
  status=$?
  grep '^POWER' "$work/$run.pins.log"
  [ $status -eq 0 ] || exit 1
  offset=$(awk '/^HEADER_END/ { print $2 }' "$work/$run.pins.log")

  # Cut the changes at the end of the window, or hold the last values up to it; the dump counts in ps
  tail -c +$((offset + 1)) "$dump" | awk -v end="$(awk -v to="$to" 'BEGIN { printf "%d", to * 1000 + 0.5 }')" '
    /^#[0-9]+$/ {
      time = substr($0, 2) + 0
      if (time > end) exit
    }
    { print }
    END { if (time != end) print "#" end }' >> "$work/$run.vcd" || fail "$run: cannot cut the dump"
  rm -f "$dump"
  echo "POWER: $run: window $from to $to ns, $(du -h "$work/$run.vcd" | cut -f1) of activity"
done

# Compute each run's power at the typical corner
for run in workload partial idle; do
  CHECK_DB=$database CHECK_SPEF=$spef POWER_RUN=$run POWER_VCD=$work/$run.vcd POWER_SCOPE=$scope THREADS=4 \
    timeout "$seconds" openroad -no_splash -exit "$project/scripts/power_run.tcl" > "$work/$run.power.log" 2>&1
  status=$?
  grep '^POWER' "$work/$run.power.log" | grep -v '^POWER RESULT'
  [ $status -eq 0 ] || fail "$run: power analysis ended with status $status (see $work/$run.power.log)"
  grep -q "^POWER RESULT $run " "$work/$run.power.log" || fail "$run: no power result (see $work/$run.power.log)"
done

# Hold the annotation and the ratios to their limits
awk -v idle_limit="$idle_limit" -v partial_limit="$partial_limit" '
  /^POWER RESULT/ {
    total[$3] = $4; cells[$3] = $5; macros[$3] = $6; share[$3] = $7
  }
  END {
    status = 0
    for (run in share) if (share[run] < 90) {
      printf "POWER FAIL: %s: activity on %.1f%% of pins, under 90%%\n", run, share[run]
      status = 1
    }
    if (cells["workload"] <= 0 || total["workload"] <= 0) { print "POWER FAIL: no full-load power"; exit 1 }
    idle = 100 * cells["idle"] / cells["workload"]
    partial = 100 * total["partial"] / total["workload"]
    printf "POWER: idle/full uses standard-cell power (total minus the SRAM macros) of both runs\n"
    printf "POWER: partial/full uses total power, standard cells and SRAM macros, of both runs\n"
    printf "POWER: idle/full %.1f%% (limit %d%%), partial/full %.1f%% (limit %d%%)\n", idle, idle_limit, partial, partial_limit
    printf "POWER: partial/full on standard cells alone %.1f%%\n", 100 * cells["partial"] / cells["workload"]
    if (idle > idle_limit) { printf "POWER FAIL: idle standard-cell power is %.1f%% of full load, above %d%%\n", idle, idle_limit; status = 1 }
    if (partial > partial_limit) { printf "POWER FAIL: partial-load power is %.1f%% of full load, above %d%%\n", partial, partial_limit; status = 1 }
    exit status
  }' "$work"/workload.power.log "$work"/partial.power.log "$work"/idle.power.log || exit 1
echo "POWER PASS: idle and partial load within their limits ($((SECONDS - start)) s)"
