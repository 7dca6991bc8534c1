#!/bin/sh
# Stage outputs of two builds

set -u
if [ $# -ne 2 ] || [ ! -d "$1" ] || [ ! -d "$2" ]; then
  echo "usage: compare_builds.sh BUILD_A/flow BUILD_B/flow"
  exit 2
fi

first=$1
second=$2
failed=0
compared=0

# Compare one file, leaving out the SPEF header's date and the GDS timestamps
compare() {
  name=$1
  if [ ! -f "$first/$name" ] || [ ! -f "$second/$name" ]; then
    echo "COMPARE FAIL: $name is missing from one build"
    failed=1
    return
  fi
  case $name in
    *.spef)
      grep -v '^\*DATE ' "$second/$name" > /tmp/compare_builds.$$
      if grep -v '^\*DATE ' "$first/$name" | cmp -s - /tmp/compare_builds.$$; then result=equal; else result=differs; fi
      rm -f /tmp/compare_builds.$$
      ;;
    *.gds)
      digest_first=$(python3 "$(dirname "$0")/gds_digest.py" "$first/$name") || { echo "$digest_first"; failed=1; return; }
      digest_second=$(python3 "$(dirname "$0")/gds_digest.py" "$second/$name") || { echo "$digest_second"; failed=1; return; }
      if [ "$digest_first" = "$digest_second" ]; then result=equal; else result=differs; fi
      ;;
    *)
      if cmp -s "$first/$name" "$second/$name"; then result=equal; else result=differs; fi
      ;;
  esac
  compared=$((compared + 1))
  echo "COMPARE: $name $result"
  [ "$result" = equal ] || failed=1
}

for name in 1_synth.v 2_floorplan.odb 3_power.odb 4_global.odb 5_place.odb 6_cts.odb 7_groute.odb 7_groute.guide \
    7_route.odb 8_finish.odb 8_finish.def 8_finish.v 8_finish_slow.spef 8_finish_fast.spef 9_eco.odb \
    final.odb final.def final.v final_slow.spef final_fast.spef final.gds \
    views/francolin_bic.lef views/francolin_bic_slow.lib views/francolin_bic_fast.lib \
    views/francolin_bic_func.sdc views/francolin_bic_shift.sdc; do
  compare "$name"
done

# Compare the tree stage's step databases where both builds wrote them
for path in "$first"/steps/*.odb; do
  [ -f "$path" ] || continue
  compare "steps/$(basename "$path")"
done

if [ $failed -ne 0 ]; then
  echo "COMPARE FAIL: the builds differ"
  exit 1
fi
echo "COMPARE PASS: $compared files equal"
