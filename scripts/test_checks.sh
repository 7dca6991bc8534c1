#!/usr/bin/env bash
# Checks on bad inputs

set -u
project=$(cd "$(dirname "$0")/.." && pwd)
work=$project/build/checks/test
mkdir -p "$work" || exit 1
failures=0
tech_lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Run every test, or only those named on the command line
selected=" $* "
wanted() {
  [ "$selected" = "  " ] || [[ "$selected" == *" $1 "* ]]
}

# Run a check on its bad input, and expect it to fail with the line for the planted fault
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  wanted "$name" || return 0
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

expect_failure port_depth_missing '^PORT_DEPTH FAIL: .* is missing' \
  env CHECK_NETLIST="$work/no_such_netlist.v" openroad -no_splash -exit "$project/scripts/port_depth.tcl"

expect_failure port_depth_unloaded '^PORT_DEPTH FAIL: no path found from an input port to a register' \
  env CHECK_NETLIST="$project/tests/cases/port_depth_unloaded.v" CHECK_TOP=port_depth_unloaded \
  openroad -no_splash -exit "$project/scripts/port_depth.tcl"

# Take one clock branch off a copy of the final database
if ! wanted clock_branch; then
  :
elif echo "TEST: clock_branch damage" && CHECK_DB="$project/build/flow/final.odb" DAMAGED_DB="$work/clock_branch.odb" \
  openroad -no_splash -exit "$project/tests/cases/damage_clock_branch.tcl" > "$work/clock_branch_damage.log" 2>&1; then
  expect_failure clock_branch '^CLOCK FAIL: [0-9]+ register clock pins are reached by no clock' \
    env CHECK_DB="$work/clock_branch.odb" CHECK_SPEF="$project/build/flow/final_slow.spef" CHECK_CORNER=slow \
    openroad -no_splash -exit "$project/scripts/clock_report.tcl"
else
  cat "$work/clock_branch_damage.log"
  echo "TEST FAIL: clock_branch could not damage the final database"
  failures=$((failures + 1))
fi

# Weaken one clock buffer in a copy of the final database, and time it under a 90 ps clock-path slew limit.
# The damage takes the buffer that drives the most flop clock pins, whose clock follows the tree: a pix_clk
# buffer in release 1.0.1, fab_clk's group_clock_buffer_18 in release 1.1.
if ! wanted clock_slew; then
  :
elif echo "TEST: clock_slew damage" && CHECK_DB="$project/build/flow/final.odb" DAMAGED_DB="$work/clock_slew.odb" \
  openroad -no_splash -exit "$project/tests/cases/damage_clock_slew.tcl" > "$work/clock_slew_damage.log" 2>&1; then
  expect_failure clock_slew '^CLOCK FAIL: slow corner, func mode, .*(pix_clk|fab_clk) [0-9]+ tree pins over 90\.0 ps' \
    env CHECK_DB="$work/clock_slew.odb" CHECK_SPEF="$project/build/flow/final_slow.spef" CHECK_CORNER=slow \
    CHECK_EXTRA_SDC="$project/tests/cases/clock_slew_limit.sdc" openroad -no_splash -exit "$project/scripts/clock_report.tcl"
else
  cat "$work/clock_slew_damage.log"
  echo "TEST FAIL: clock_slew could not damage the final database"
  failures=$((failures + 1))
fi

expect_failure stress_port_broken '^STRESS_PORT FAIL: [0-9]+ of 11 runs failed' \
  "$project/scripts/stress_port_equiv.sh" --broken

expect_failure status_clear_depth '^STATUS_CLEAR FAIL: [0-9]+ of [0-9]+ tasks' \
  "$project/scripts/status_clear_check.sh" --broken depth

expect_failure status_clear_reset '^STATUS_CLEAR FAIL: [0-9]+ of [0-9]+ tasks' \
  "$project/scripts/status_clear_check.sh" --broken reset

expect_failure status_clear_refusal '^STATUS_CLEAR:   status_clear_check\.sv:[0-9]+ assert \(\(flags & late_events\) == late_events\);' \
  "$project/scripts/status_clear_check.sh" --broken refusal

expect_failure status_clear_data_phase '^STATUS_CLEAR:   status_clear_check\.sv:[0-9]+ assert \(\(flags & late_events\) == late_events\);' \
  "$project/scripts/status_clear_check.sh" --broken data-phase

expect_failure operand_port '^OPERAND FAIL: [0-9]+ runs' \
  env OPERAND_DIR="$work/operand_port" "$project/scripts/operand_check.sh" "$project/tests/cases/operand_port_bind.sv"

# Tie off the scan enable of one flop in a copy of the final database
case_db=${CASE_DB:-$project/build/flow/final.odb}
if ! wanted scan_enable_tied; then
  :
elif echo "TEST: scan_enable_tied damage" && CHECK_DB="$case_db" DAMAGED_DB="$work/scan_enable_tied.odb" \
  openroad -no_splash -exit "$project/tests/cases/scan_enable_tied.tcl" > "$work/scan_enable_tied_damage.log" 2>&1; then
  expect_failure scan_enable_tied '^SCAN FAIL: chain 2 on pix_clk, [0-9]+ flops: [1-9][0-9]* mismatches' \
    env CHECK_DB="$work/scan_enable_tied.odb" SCAN_DIR="$work/scan_enable_tied" "$project/scripts/scan_shift.sh"
else
  cat "$work/scan_enable_tied_damage.log"
  echo "TEST FAIL: scan_enable_tied could not damage the final database"
  failures=$((failures + 1))
fi

# Take the dead clock cells off a copy of the final database, which must then pass, and plant two
# dead buffers, one on each clock, in a second copy
if ! wanted dead_tree; then
  :
elif echo "TEST: dead_tree damage" \
  && { CHECK_DB="$case_db" openroad -no_splash -exit "$project/scripts/dead_tree_buffers.tcl" > "$work/dead_tree_found.log" 2>&1
       grep -E '^DEAD (PASS|FAIL): ' "$work/dead_tree_found.log"; } \
  && CHECK_DB="$case_db" DEAD_CELLS="$(sed -n 's/^DEAD:   \([^ ]*\) .*/\1/p' "$work/dead_tree_found.log")" \
  CLEAN_DB="$work/dead_tree_clean.odb" DAMAGED_DB="$work/dead_tree.odb" \
  openroad -no_splash -exit "$project/tests/cases/dead_tree_planted.tcl" > "$work/dead_tree_damage.log" 2>&1; then
  grep '^DAMAGE: ' "$work/dead_tree_damage.log"
  echo "TEST: dead_tree_clean"
  if CHECK_DB="$work/dead_tree_clean.odb" openroad -no_splash -exit "$project/scripts/dead_tree_buffers.tcl" \
    > "$work/dead_tree_clean.log" 2>&1 && grep '^DEAD PASS: ' "$work/dead_tree_clean.log"; then
    echo "TEST: dead_tree_clean passed"
  else
    cat "$work/dead_tree_clean.log"
    echo "TEST FAIL: dead_tree_clean failed a database without dead cells"
    failures=$((failures + 1))
  fi
  expect_failure dead_tree '^DEAD FAIL: 2 tree cells drive no sink \(pix_clk 1 of [0-9]+, fab_clk 1 of [0-9]+\)' \
    env CHECK_DB="$work/dead_tree.odb" openroad -no_splash -exit "$project/scripts/dead_tree_buffers.tcl"
else
  cat "$work/dead_tree_found.log" "$work/dead_tree_damage.log" 2>/dev/null | grep -E '^(DEAD|DAMAGE|Error)'
  echo "TEST FAIL: dead_tree could not damage the final database"
  failures=$((failures + 1))
fi

# Run the workload in place of the idle run

expect_failure power_idle_busy '^POWER FAIL: idle standard-cell power is [0-9.]+% of full load, above 15%' \
  env CHECK_DB="$case_db" CHECK_SPEF="${CASE_SPEF:-$project/build/flow/final_slow.spef}" \
  POWER_DIR="$work/power_idle_busy" POWER_IDLE_TEST=workload "$project/scripts/power_ratios.sh"

# Hold a damaged abstract and short Liberty views to the LEF and port timing checks
expect_failure lef_damaged '^LEF FAIL: 6 faults' \
  python3 "$project/scripts/check_lef.py" "$project/tests/cases/lef_damaged.lef" "$tech_lef"

expect_failure port_timing_short '^PORTS FAIL: slow: no setup and clock-to-output arc on 1 ports: gain_valid' \
  python3 "$project/scripts/port_timing.py" "$project/tests/cases/port_timing_slow.lib" "$project/tests/cases/port_timing_fast.lib"

# Swap a gate in the next-state cone of a register on the root clock, where the random patterns find no
# difference, and let the patch extractor's proof alone judge the ECO's patch against it
if ! wanted eco_patch_proof; then
  :
elif echo "TEST: eco_patch_proof bad netlist" && python3 "$project/tests/cases/eco_patch/make_bad_patched.py" \
  "$project/build/eco/flow/1_synth.v" u_ahb.hreadyout_reg "$work/eco_patch_bad.v" > "$work/eco_patch_bad.log" 2>&1; then
  expect_failure eco_patch_proof '^eco_patch: error: ABC finds the patched start netlist different .*R:u_ahb.hreadyout_reg' \
    python3 "$project/flow/eco_patch.py" --start "$project/build/flow/final.v" --patched "$work/eco_patch_bad.v" \
    --liberty ${ECO_LIBERTY:?ECO_LIBERTY is not set} --check "$project/build/eco/flow/peak_patch.tcl" --proof-only
else
  cat "$work/eco_patch_bad.log"
  echo "TEST FAIL: eco_patch_proof could not make the bad netlist"
  failures=$((failures + 1))
fi

# The SPEF merge of the peak code ECO's apply step: a good pair gives the estimate's values in the
# extracted file's units, and a resistor line with a fifth word stops it
cases=$project/tests/cases/spef_merge
if ! wanted spef_merge; then
  :
elif echo "TEST: spef_merge good input" && python3 "$project/flow/spef_merge.py" --base "$cases/base.spef" \
    --estimate "$cases/estimate.spef" --nets "$cases/nets.txt" --out "$work/spef_merge_good.spef" \
    > "$work/spef_merge_good.log" 2>&1 && grep -q '^1 u1:Y changed_net:0 20$' "$work/spef_merge_good.spef" \
    && grep -q '^\*D_NET new_net 0.002$' "$work/spef_merge_good.spef" && grep -q '^\*D_NET \*1 0.002$' "$work/spef_merge_good.spef"; then
  sed 's/^2 changed_net:0 u2:A 0.03$/& extra/' "$cases/estimate.spef" > "$work/spef_merge_bad_estimate.spef"
  expect_failure spef_merge "^SPEF_MERGE FAIL: unparsed estimate line: '2 changed_net:0 u2:A 0.03 extra'" \
    python3 "$project/flow/spef_merge.py" --base "$cases/base.spef" --estimate "$work/spef_merge_bad_estimate.spef" \
    --nets "$cases/nets.txt" --out "$work/spef_merge_bad.spef"
else
  cat "$work/spef_merge_good.log"
  echo "TEST FAIL: spef_merge did not merge its good input as written"
  failures=$((failures + 1))
fi

# The count of the peak code ECO's route markers: the good report counts two, and a marker without its
# source line stops it
cases=$project/tests/cases/peak_2_count
if ! wanted peak_2_count; then
  :
elif echo "TEST: peak_2_count good input" && [ "$(python3 "$project/flow/peak_2_count.py" "$cases" peak_2_repair1 1 \
    2> "$work/peak_2_count_good.log")" = 2 ]; then
  mkdir -p "$work/peak_2_count_bad"
  cp "$cases"/*.txt "$cases/start_check_drc.rpt" "$work/peak_2_count_bad/"
  sed '5d' "$cases/peak_2_repair1_check_drc.rpt" > "$work/peak_2_count_bad/peak_2_repair1_check_drc.rpt"
  expect_failure peak_2_count '^FLOW FAIL: .*peak_2_repair1_check_drc.rpt: 1 markers not parsed' \
    python3 "$project/flow/peak_2_count.py" "$work/peak_2_count_bad" peak_2_repair1 1
else
  cat "$work/peak_2_count_good.log"
  echo "TEST FAIL: peak_2_count did not count its good input as written"
  failures=$((failures + 1))
fi

if [ $failures -gt 0 ]; then
  echo "TEST FAIL: $failures checks missed their bad input"
  exit 1
fi
echo "TEST PASS: every check caught its bad input"
