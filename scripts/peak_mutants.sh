#!/usr/bin/env bash
# Peak code mutants

set -u
project=$(cd "$(dirname "$0")/.." && pwd)
work=${MUTANT_DIR:-$project/build/checks/peak_mutants}
threads=${THREADS:-4}
seconds=${MUTANT_TIMEOUT:-300}
cd "$project" || exit 1

fail() {
  echo "MUTANT FAIL: $*"
  exit 1
}

# Find the tools and the mutants, with arguments in place of the mutant folder
for tool in verilator jq patch timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
if [ $# -gt 0 ]; then
  mutants=("$@")
else
  mutants=(tests/cases/peak_mutants/*.patch)
fi
for file in "${mutants[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done

# Read the design's files, the bench's runs and the pixel clock
rtl=$(jq -r '.files[]' design.json) || fail "cannot read design.json"
period=$(jq -r '.clocks[0].period_ns' design.json)
mapfile -t runs < <(echo "+test=peak"; jq -r '.bench.plusargs[]' design.json)

# Copy the sources and apply the ECO's patches, as make does for the ECO
rm -rf "$work"
mkdir -p "$work/design" || fail "cannot create $work"
cp -r rtl model tb "$work/design/"
for patch_file in eco/*.patch; do
  patch -d "$work/design" -p1 --quiet --no-backup-if-mismatch < "$patch_file" || fail "$patch_file does not apply"
done

# Build the bench on one copy of the sources. The C++ is compiled without optimization, since
# the bench's one long process takes many minutes to optimize and each run is short.
build() {
  local source=$1
  local files=()
  for file in $rtl; do files+=("$source/$file"); done
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 1 --top-module francolin_bic_tb \
    --timescale 1ns/1ps --x-initial unique --x-assign unique -Mdir "$source/obj" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$source/model/bic_model.sv" "$source/tb/francolin_bic_tb.sv" "${files[@]}" models/*.v \
    tests/scan/clock_gate_cells.v > "$source/build.log" 2>&1 && [ -x "$source/obj/Vfrancolin_bic_tb" ]
}

# Run the bench once from the project's root, with the pixel clock last; a hang does not pass
passes() {
  local source=$1
  local log=$2
  shift 2
  timeout "$seconds" "$source/obj/Vfrancolin_bic_tb" +verilator+seed+1 "$@" +period_ns="$period" > "$log" 2>&1 || return 1
  grep -q 'BENCH FAIL\|%Error' "$log" && return 1
  [ "$(grep -v '^- \|^FIGURE ' "$log" | tail -n 1)" = "BENCH PASS" ]
}

# Judge one copy: the peak run first, then, for a mutant, the other runs until one fails
judge() {
  local name=$1
  local source=$work/$name
  local result=$work/$name.result
  local run
  local label
  echo "MUTANT $name: building"
  if ! build "$source"; then
    echo "error: the bench does not build (see $source/build.log)" > "$result"
  else
    echo "survived" > "$result"
    for run in "${runs[@]}"; do
      label=$(echo "$run" | tr -d '+' | tr ' ' '_')
      if ! passes "$source" "$source/$label.log" $run; then
        echo "caught by $run: $(grep -m 1 'BENCH FAIL' "$source/$label.log" | cut -c 1-160)" > "$result"
        break
      fi
      if [ "$name" = design ]; then
        echo "passes $run" > "$result"
        break
      fi
    done
  fi
  rm -rf "$source/obj"
  echo "MUTANT $name: $(cat "$result")"
}

# Apply each mutant to its own copy of the patched sources
names=(design)
for patch_file in "${mutants[@]}"; do
  name=$(basename "$patch_file" .patch)
  cp -r "$work/design" "$work/$name"
  if ! patch -d "$work/$name" -p1 --quiet --no-backup-if-mismatch < "$patch_file"; then
    fail "$patch_file does not apply to the patched sources"
  fi
  names+=("$name")
done
echo "MUTANT: ${#mutants[@]} mutants, $threads at a time, runs: ${runs[*]}"

# Build and run the patched design and every mutant side by side
start=$SECONDS
for name in "${names[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n
  done
  judge "$name" &
done
wait

# Count the verdicts
grep -q '^passes' "$work/design.result" || fail "the patched design fails: $(cat "$work/design.result")"
caught=0
survived=0
errors=0
for name in "${names[@]:1}"; do
  case $(cat "$work/$name.result") in
    caught*) caught=$((caught + 1)) ;;
    survived) survived=$((survived + 1)) ;;
    *) errors=$((errors + 1)) ;;
  esac
done
echo "MUTANT: $caught caught, $survived survived, $errors not judged ($((SECONDS - start)) s)"
[ $survived -eq 0 ] && [ $errors -eq 0 ] || fail "$survived of ${#mutants[@]} mutants survived, $errors not judged"
echo "MUTANT PASS: all ${#mutants[@]} mutants caught"
