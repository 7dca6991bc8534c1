#!/usr/bin/env bash
# ERROR clear check

set -u
project=$(cd "$(dirname "$0")/.." && pwd)
cases=$project/tests/cases
rtl=${RTL_DIR:-$project/rtl}
status=$rtl/bic_status.sv
slave=$rtl/bic_ahb.sv
gate=$rtl/clock_gate.sv
work=${STATUS_CLEAR_DIR:-$project/build/checks/status_clear}
tasks="prove pix_reset_flags pix_reset_rule pix_reset_view cover"

fail() {
  echo "STATUS_CLEAR FAIL: $*"
  exit 1
}

for tool in sby yosys z3 python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$status" "$slave" "$gate" "$cases/status_clear_check.sby" "$cases/status_clear_check.sv" \
            "$cases/status_clear_probe.sv" "$cases/status_sync_model.sv"; do
  [ -f "$file" ] || fail "$file is missing"
done

# Check a broken copy of bic_status or bic_ahb instead, to show that the proof catches it
if [ "${1:-}" = "--broken" ]; then
  variant=${2:-depth}
  scratch=$(mktemp -d)
  work=$scratch/work
  case $variant in
    depth)
      original=$status
      sed 's/assign recent = recent_events\[0\] | recent_events\[1\] | recent_events\[2\];/assign recent = recent_events[0];/' \
        "$status" > "$scratch/bic_status.sv"
      status=$scratch/bic_status.sv
      broken=$status
      tasks="prove pix_reset_flags" ;;
    reset)
      original=$status
      sed "s/recent_events\[\([0-2]\)\] <= '0;/recent_events[\1] <= recent_events[\1];/" "$status" > "$scratch/bic_status.sv"
      status=$scratch/bic_status.sv
      broken=$status
      tasks="prove pix_reset_flags" ;;
    refusal)
      original=$slave
      sed -e 's/assign clear_now  = dp_write & dp_error & !fab_pix_reset;/assign clear_now  = dp_write \& dp_error;/' \
          -e 's/(sel_error && (fab_clear_busy || clear_now || fab_pix_reset))/(sel_error \&\& (fab_clear_busy || clear_now))/' \
          "$slave" > "$scratch/bic_ahb.sv"
      slave=$scratch/bic_ahb.sv
      broken=$slave
      tasks="pix_reset_rule" ;;
    data-phase)
      original=$slave
      sed 's/assign clear_now  = dp_write & dp_error & !fab_pix_reset;/assign clear_now  = dp_write \& dp_error;/' \
        "$slave" > "$scratch/bic_ahb.sv"
      slave=$scratch/bic_ahb.sv
      broken=$slave
      tasks="pix_reset_rule" ;;
    *)
      fail "unknown broken copy $variant (depth, reset, refusal or data-phase)" ;;
  esac
  cmp -s "$original" "$broken" && fail "the broken copy is the same as $original"
  echo "STATUS_CLEAR: checking a broken copy ($variant), $broken, with its logs beside it"
fi
mkdir -p "$work" || fail "cannot create $work"

cp "$status" "$work/bic_status.sv"
cp "$slave" "$work/bic_ahb.sv"
cp "$gate" "$cases/status_clear_check.sby" "$cases/status_clear_check.sv" "$cases/status_clear_probe.sv" \
   "$cases/status_sync_model.sv" "$work/"

# Name the failed assertions of a task from its witness map, with their source lines
show_failures() {
  local task=$1 map=$work/status_clear_check_$1/model/design_aiger.ywa
  grep -o 'Output [0-9]* of miter' "$work/sby_$task.log" | sort -u | while read -r _ output _; do
    place=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["asserts"][int(sys.argv[2])][-1])' \
      "$map" "$output" 2>/dev/null | sed -n 's/.*status_clear_check_sv_\([0-9]*\)_.*/\1/p')
    if [ -n "$place" ]; then
      echo "STATUS_CLEAR:   status_clear_check.sv:$place $(sed -n "${place}p" "$work/status_clear_check.sv" | sed 's/^ *//')"
    else
      echo "STATUS_CLEAR:   output $output has no assertion in $map"
    fi
  done
}

failures=0

# Prove the flag logic and the handshake with free ERROR writes, the flag logic alone with writes
# in PIX_RESET, the rule and the fabric view with writes as bic_ahb takes them, then reach the
# corner cases
for task in $tasks; do
  echo "STATUS_CLEAR: formal task $task"
  (cd "$work" && timeout 1200 sby -f status_clear_check.sby $task > "$work/sby_$task.log" 2>&1)
  if grep -q 'DONE (PASS' "$work/sby_$task.log"; then
    echo "STATUS_CLEAR: formal task $task passed"
  else
    grep -E 'summary: +(engine_0|failed|counterexample)|Unreached|DONE' "$work/sby_$task.log" |
      sed 's/^SBY [0-9:]* \[[a-z_]*\] /STATUS_CLEAR:   /'
    show_failures $task
    echo "STATUS_CLEAR: formal task $task failed or was not decided (see $work/sby_$task.log)"
    failures=$((failures + 1))
  fi
done

if [ $failures -gt 0 ]; then
  fail "$failures of $(echo $tasks | wc -w) tasks did not pass (logs in $work)"
fi
echo "STATUS_CLEAR PASS: the ERROR clear keeps every event after the write and clears the rest"
