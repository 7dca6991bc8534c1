#!/usr/bin/env bash
# Peak code ECO: repair rounds of the route, each on the markers that check_drc finds against the ECO's
# nets in the database of the round before and that release 1.1's final database does not have
# (flow/peak_2_repair.py). NEAR_UMS gives each round's neighbour distance, and so the number of rounds;
# the rounds stop early once no such marker is left. The round with the fewest such markers
# (flow/peak_2_count.py), the first of equals, is written as peak_2_repaired.odb. Environment as for
# the other ECO stages; OPENROAD names the binary.
set -euo pipefail
build=${BUILD_DIR:?BUILD_DIR is not set}
flow=$(cd "$(dirname "$0")" && pwd)
openroad=${OPENROAD:-openroad}
near_ums=${NEAR_UMS:?NEAR_UMS is not set}
rm -f "$build"/peak_2_repair[0-9]* "$build"/start_check_drc.rpt

# Release 1.1's markers, which its sign-off passed
log=$build/peak_2_repair_start.log
CHECK_STAGE=start "$openroad" -no_splash -exit "$flow/peak_2_check.tcl" > "$log" 2>&1 || { tail -20 "$log"; exit 1; }
grep -h '^PEAK' "$log"

best=peak_2_route
best_count=$(python3 "$flow/peak_2_count.py" "$build" peak_2_route 0)
echo "PEAK: $best_count markers beyond release 1.1's touch the ECO's nets on peak_2_route"
round=0
for near in $near_ums; do
  [ "$best_count" -eq 0 ] && break
  round=$((round + 1))
  export REPAIR_ROUND=$round NEAR_UM=$near
  log=$build/peak_2_repair$round.log
  "$openroad" -python -no_splash -exit "$flow/peak_2_repair.py" > "$log" 2>&1 || { tail -20 "$log"; exit 1; }
  grep -h '^PEAK' "$log"
  if [ ! -s "$build/peak_2_repair${round}_nets.txt" ]; then
    break
  fi
  "$openroad" -no_splash -exit "$flow/peak_2_repair_route.tcl" >> "$log" 2>&1 || { tail -20 "$log"; exit 1; }
  "$openroad" -python -no_splash -exit "$flow/peak_2_merge.py" >> "$log" 2>&1 || { tail -20 "$log"; exit 1; }
  CHECK_STAGE=peak_2_repair$round "$openroad" -no_splash -exit "$flow/peak_2_check.tcl" >> "$log" 2>&1 \
    || { tail -20 "$log"; exit 1; }
  grep -h '^PEAK' "$log" | tail -n +2
  count=$(python3 "$flow/peak_2_count.py" "$build" "peak_2_repair$round" "$round")
  echo "PEAK: $count markers beyond release 1.1's touch the ECO's nets on peak_2_repair$round"
  if [ "$count" -lt "$best_count" ]; then
    best=peak_2_repair$round
    best_count=$count
  fi
done
cp "$build/$best.odb" "$build/peak_2_repaired.odb"
cp "$build/${best}_check_drc.rpt" "$build/peak_2_repaired_check_drc.rpt"
echo "PEAK: the route's repair takes $best, with $best_count markers beyond release 1.1's against the ECO's nets," \
  "written as $build/peak_2_repaired.odb"
