#!/bin/sh
# usage: tests/unit/run.sh [BUILD_DIR] [BENCH ...]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit}
[ $# -gt 0 ] && shift
names=${*:-"sram ring reset linebuf"}
mkdir -p "$build"
build=$(cd "$build" && pwd)

# the kit models only the RVT clock gate, so a renamed copy stands in for the LVT one
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "missing kit cell models: $cells"
  exit 1
fi
sed 's/\bICGx2_ASAP7_75t_R\b/ICGx2_ASAP7_75t_L/' "$cells" > "$build/clock_gate_cells.v"

passed=0
failed=0
for name in $names; do
  case $name in
    sram) sources="rtl/models/fakeram7_256x256.sv rtl/models/fakeram7_256x32.sv rtl/cup_sram_256x256.sv rtl/cup_sram_256x32.sv" ;;
    ring) sources="rtl/cup_pkg.sv rtl/cup_sync.sv rtl/cup_reset.sv rtl/cup_ring.sv rtl/cup_config.sv" ;;
    reset) sources="rtl/cup_sync.sv rtl/cup_reset.sv" ;;
    linebuf) sources="rtl/cup_pkg.sv rtl/models/fakeram7_256x256.sv rtl/models/fakeram7_256x32.sv rtl/cup_sram_256x256.sv rtl/cup_sram_256x32.sv rtl/cup_clock_gate.sv rtl/cup_linebuf_bank.sv rtl/cup_linebuf.sv $build/clock_gate_cells.v" ;;
    *) echo "unknown bench $name"; failed=$((failed + 1)); continue ;;
  esac
  log=$build/$name.log
  (cd "$root" && verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "${name}_tb" -Mdir "$build/$name" $sources "tests/unit/${name}_tb.sv" \
      && "$build/$name/V${name}_tb") > "$log" 2>&1
  if [ $? -eq 0 ] && grep -q " 0 failed" "$log"; then
    passed=$((passed + 1))
    echo "PASS $name: $(grep -E '^[0-9]+ passed' "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL $name (log $log)"
    grep -E "FAIL|Error|error" "$log" | head -20
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
