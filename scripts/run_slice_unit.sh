#!/usr/bin/env bash
# Slice unit tests
#
# Runs the slice bench and the memory model bench in Verilator and in the
# project's simulator. The simulator command comes from SIM, or from the
# SIM and SIM_FLAGS variables of tools/tools.mk.
set -euo pipefail

cd "$(dirname "$0")/.."
work=build/slice_unit
mkdir -p "$work"
contexts_list=${SLICE_CONTEXTS:-"16 8 24"}
failures=0
passes=0

# Take the simulator command from the tool settings
simulator=""
if [ -f tools/tools.mk ]; then
  simulator=$(make --no-print-directory -s -f tools/tools.mk -f - print-simulator <<'MAKE'
print-simulator:
	@echo $(SIM) sim $(SIM_OPTIONS)
MAKE
)
fi
if [ -z "$simulator" ]; then
  echo "run_slice_unit: FAIL, no simulator command in tools/tools.mk"
  exit 1
fi

# Record one bench result from its log
judge() {
  local name=$1
  local log=$2
  if grep -q "^BENCH PASS" "$log" && ! grep -q "^BENCH FAIL" "$log"; then
    echo "PASS $name"
    passes=$((passes + 1))
  else
    echo "FAIL $name (see $log)"
    failures=$((failures + 1))
  fi
}

# Run the slice bench at each context count in Verilator
for contexts in $contexts_list; do
  echo "building the slice bench in Verilator, $contexts contexts"
  rm -rf "$work/verilator_$contexts"
  : > "$work/verilator_$contexts.log"
  if verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-TIMESCALEMOD \
      --top-module slice_tb -GCONTEXTS="$contexts" -Mdir "$work/verilator_$contexts" \
      -f tb/unit/slice_files.f > "$work/verilator_$contexts.build.log" 2>&1; then
    echo "running the slice bench in Verilator, $contexts contexts"
    "$work/verilator_$contexts/Vslice_tb" > "$work/verilator_$contexts.log" 2>&1 || true
  else
    echo "the Verilator build failed (see $work/verilator_$contexts.build.log)"
  fi
  judge "slice bench, Verilator, $contexts contexts" "$work/verilator_$contexts.log"
done

# Run the slice bench in the simulator
echo "running the slice bench in the simulator, 16 contexts"
$simulator -f tb/unit/slice_files.f --timescale 1ns/1ps --top slice_tb > "$work/simulator_16.log" 2>&1 || true
judge "slice bench, simulator, 16 contexts" "$work/simulator_16.log"

# Run the memory model bench on the project's overwrite models
echo "running the memory model bench"
$simulator tb/macros/fakeram_256x128.v tb/macros/fakeram_32x46.v tb/unit/sram_model_tb.sv \
  --timescale 1ns/1ps --top sram_model_tb > "$work/sram_model.log" 2>&1 || true
judge "memory model bench, overwrite model" "$work/sram_model.log"

echo "$passes passed, $failures failed"
[ "$failures" -eq 0 ]
