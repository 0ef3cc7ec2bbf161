#!/bin/sh
# Every legal NUM_DIRECTIONS is built from a run-time copy of the package, because a
# package parameter cannot be overridden from the command line.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/rtl-datapath/datapath}
mkdir -p "$build"

"$here/kit_cells.sh" "$build/kit_cells.v"
# the package serves the whole block, so this bench alone leaves some of it unused
printf '`verilator_config\nlint_off -file "*/kit_cells.v"\nlint_off -rule UNUSEDPARAM -file "*/cup_pkg.sv"\nlint_off -rule UNUSEDSIGNAL -file "*/cup_pkg.sv"\n' > "$build/waivers.vlt"

planned=$(sed -n 's/^ *parameter int NUM_DIRECTIONS = \([0-9]*\);.*/\1/p' "$root/rtl/cup_pkg.sv")
test -n "$planned"

rm -f "$build/failures"
sizes=${SIZES:-"$planned 6 7 9 10 11 12"}
for directions in $sizes; do
  work=$build/n$directions
  mkdir -p "$work"
  sed "s/parameter int NUM_DIRECTIONS = [0-9]*;/parameter int NUM_DIRECTIONS = $directions;/" \
    "$root/rtl/cup_pkg.sv" > "$work/cup_pkg.sv"
  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wall --top-module tb_datapath \
    --Mdir "$work/obj" -o tb_datapath \
    "$build/waivers.vlt" \
    "$work/cup_pkg.sv" "$root/rtl/cup_tables_pkg.sv" \
    "$root/rtl/cup_window.sv" "$root/rtl/cup_tensor.sv" "$root/rtl/cup_classifier.sv" \
    "$root/rtl/cup_tapfile.sv" "$root/rtl/cup_lane.sv" "$root/rtl/cup_clock_gate.sv" \
    "$build/kit_cells.v" "$here/tb_datapath.sv" > "$work/verilator.log" 2>&1 \
    || { cat "$work/verilator.log"; exit 1; }

  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wall --top-module tb_classifier \
    --Mdir "$work/classifier_obj" -o tb_classifier \
    "$build/waivers.vlt" \
    "$work/cup_pkg.sv" "$root/rtl/cup_tables_pkg.sv" \
    "$root/rtl/cup_classifier.sv" "$root/rtl/cup_clock_gate.sv" \
    "$build/kit_cells.v" "$here/tb_classifier.sv" > "$work/verilator_classifier.log" 2>&1 \
    || { cat "$work/verilator_classifier.log"; exit 1; }
  python3 "$here/classifier.py" write --directions "$directions" --seed "$directions" \
    --vectors "$work/classifier.vectors" --expected "$work/classifier.expected"
  "$work/classifier_obj/tb_classifier" +vectors="$work/classifier.vectors" \
    +results="$work/classifier.results" > "$work/classifier.log"
  printf 'N %s classifier: ' "$directions"
  python3 "$here/classifier.py" check --expected "$work/classifier.expected" \
    --results "$work/classifier.results" | tail -1
  python3 "$here/classifier.py" check --expected "$work/classifier.expected" \
    --results "$work/classifier.results" > /dev/null || echo fail >> "$build/failures"

  if [ "$directions" = "$planned" ]; then
    cases="1 8 8,8,8 1,1 0
2 16 8,10,8 1,0 25
3 24 12,8 0 10
4 40 10,12 1 40
5 8 10,8,12 0,1 30
6 64 8 - 20"
  else
    cases="1$directions 12 10,8 1 20
2$directions 32 8,8 0 30"
  fi

  echo "$cases" | while read -r seed width heights direct stall; do
    name=$work/case_$seed
    python3 "$here/stimulus.py" --seed "$seed" --width "$width" --heights "$heights" --direct "$direct" \
      --directions "$directions" --beats "$name.beats" --expected "$name.expected"
    "$work/obj/tb_datapath" +beats="$name.beats" +pixels="$name.pixels" \
      +stall="$stall" +seed="$seed" > "$name.log"
    printf 'N %s seed %s width %s heights %s stall %s%%: ' "$directions" "$seed" "$width" "$heights" "$stall"
    python3 "$here/compare.py" "$name.expected" "$name.pixels" | tail -1
    python3 "$here/compare.py" "$name.expected" "$name.pixels" > /dev/null || echo fail >> "$build/failures"
  done
done

if [ -f "$build/failures" ]; then
  rm -f "$build/failures"
  echo "datapath: FAIL"
  exit 1
fi
echo "datapath: PASS"
