#!/bin/bash
# Top-level unit tests
#
# Builds and runs every tb/unit/top_*_tb.sv bench with Verilator and with the
# project's four-state simulator, whose command comes from the SIM and
# SIM_OPTIONS variables of tools/tools.mk. The benches that hold the whole top
# need omu_slice: the slice RTL in rtl/slice/ when it is there, else the file
# named by OMU_SLICE_MODEL. Without either, those benches fail.

set -u
cd "$(dirname "$0")/.."

work=${TOP_UNIT_WORK:-build/top_unit}
mkdir -p "$work"
failures=0

# take the simulator command from the tool settings
simulator=""
if [ -f tools/tools.mk ]; then
  simulator=$(make --no-print-directory -s -f tools/tools.mk -f - print-simulator <<'MAKE'
print-simulator:
	@echo $(SIM) sim $(SIM_OPTIONS)
MAKE
)
fi
if [ -z "$simulator" ]; then
  echo "run_top_unit: FAIL, no simulator command in tools/tools.mk"
  exit 1
fi

# slice sources for the benches that hold the whole top
slice_files=()
if [ -f rtl/slice/omu_slice.sv ]; then
  for file in rtl/common/*.sv rtl/slice/*.sv tb/macros/*.v tb/unit/slice_cells.sv; do
    [ "$file" = rtl/common/omu_pkg.sv ] || slice_files+=("$file")
  done
  echo "run_top_unit: slice from rtl/slice"
elif [ -n "${OMU_SLICE_MODEL:-}" ] && [ -f "$OMU_SLICE_MODEL" ]; then
  slice_files=("$OMU_SLICE_MODEL" rtl/common/omu_clock_gate.sv tb/unit/slice_cells.sv)
  echo "run_top_unit: slice from $OMU_SLICE_MODEL"
else
  echo "run_top_unit: no slice RTL and no OMU_SLICE_MODEL; the top benches will fail"
fi

top_files=(rtl/top/*.sv)

# run one bench in both simulators: run name, bench module, plusargs, files
run_bench() {
  local run=$1
  local bench=$2
  local arguments=$3
  shift 3
  local files=("$@")
  local log
  local absolute=()
  local file

  for file in "${files[@]}"; do
    absolute+=("$(realpath "$file")")
  done

  echo "run_top_unit: $run: building with Verilator"
  log=$work/$run.verilator.log
  if verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH --top-module "$bench" \
      -Mdir "$work/$bench.obj" "${files[@]}" > "$log" 2>&1 \
      && "$work/$bench.obj/V$bench" $arguments >> "$log" 2>&1 \
      && grep -q "^$bench: PASS" "$log"; then
    echo "run_top_unit: $run: Verilator PASS"
  else
    echo "run_top_unit: $run: Verilator FAIL (see $log)"
    failures=$((failures + 1))
  fi

  echo "run_top_unit: $run: running the four-state simulator"
  log=$work/$run.four_state.log
  if (cd "$work" && $simulator --top "$bench" \
      "${absolute[@]}" $arguments) > "$log" 2>&1 \
      && grep -q "^$bench: PASS" "$log"; then
    echo "run_top_unit: $run: four-state PASS"
  else
    echo "run_top_unit: $run: four-state FAIL (see $log)"
    failures=$((failures + 1))
  fi
}

# the kit's clock gate cell in a behavioural model
gate_files=(rtl/common/omu_clock_gate.sv tb/unit/slice_cells.sv)

dda_files=(rtl/common/omu_pkg.sv "${gate_files[@]}" tb/unit/top_walk_pkg.sv rtl/top/omu_ray_setup.sv rtl/top/omu_dda.sv tb/unit/top_dda_tb.sv)
run_bench top_dda_random top_dda_tb "+rays=4000 +seed=1" "${dda_files[@]}"

# compare the traversers with the reference model's walk
echo "run_top_unit: writing ray vectors from the reference model"
if python3 tb/unit/top_dda_vectors.py --rays 3000 --seed 2 --out "$PWD/$work/model"; then
  run_bench top_dda_model top_dda_tb "+rays=3000 +vectors=$PWD/$work/model" "${dda_files[@]}"
else
  echo "run_top_unit: top_dda_model: FAIL, no vectors"
  failures=$((failures + 2))
fi

run_bench top_xbar top_xbar_tb "+cycles=20000" rtl/common/omu_pkg.sv "${gate_files[@]}" rtl/top/omu_slice_queue.sv rtl/top/omu_xbar.sv tb/unit/top_xbar_tb.sv

if [ ${#slice_files[@]} -eq 0 ]; then
  echo "run_top_unit: top_link: FAIL, no slice"
  echo "run_top_unit: top_path: FAIL, no slice"
  failures=$((failures + 4))
else
  run_bench top_link top_link_tb "" rtl/common/omu_pkg.sv "${slice_files[@]}" "${top_files[@]}" tb/unit/top_link_tb.sv
  run_bench top_path top_path_tb "+frames=8" rtl/common/omu_pkg.sv tb/unit/top_walk_pkg.sv "${slice_files[@]}" "${top_files[@]}" tb/unit/top_path_tb.sv
fi

if [ $failures -eq 0 ]; then
  echo "run_top_unit: PASS"
  exit 0
fi
echo "run_top_unit: FAIL, $failures runs failed"
exit 1
