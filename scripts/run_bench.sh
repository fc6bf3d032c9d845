#!/usr/bin/env bash
# Top-level testbench runs

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=${BENCH_WORK:-build/bench}
file_list=${BENCH_FILES:-tb/bench.f}
period_ns=1.176
run_seconds=${BENCH_RUN_SECONDS:-120}

# List the runs, one plusargs entry each: the design description's list,
# this copy of it without one, or the runs named on the command line
design=designs/omu_top.json
runs=(
  "+test=workload"
  "+test=config"
  "+test=origin"
  "+test=mapfull"
  "+test=queries"
  "+test=splitprune"
  "+test=edges"
  "+test=backpressure"
  "+test=reset"
  "+test=slices"
  "+test=prunerace"
  "+test=corners"
)
if [ -f "$design" ]; then
  if ! listed=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design"); then
    echo "run_bench: cannot read the runs from $design"
    exit 1
  fi
  mapfile -t runs <<< "$listed"
fi
if [ $# -gt 0 ]; then
  runs=()
  for name in "$@"; do
    runs+=("+test=$name")
  done
fi

# check the tools and inputs
if ! command -v verilator > /dev/null; then
  echo "run_bench: verilator not found"
  exit 1
fi
for file in $(grep -v '^\s*$' "$file_list"); do
  if [ ! -f "$file" ]; then
    echo "run_bench: missing source $file"
    exit 1
  fi
done

# see that the list names every RTL source and macro model
for file in rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv tb/macros/*.v; do
  if ! grep -qx "$file" "$file_list"; then
    echo "run_bench: $file_list does not list $file"
    exit 1
  fi
done

# Take the work folder for this run alone: two builds in one folder break
# each other's object files
mkdir -p "$work"
exec 9> "$work/lock"
if ! flock -n 9; then
  echo "run_bench: waiting for another run in $work"
  flock 9
fi

# build the bench unless it is newer than every source
binary="$work/obj/omu_top_tb"
stale=1
if [ -x "$binary" ] && [ -z "$(find $(cat "$file_list") -newer "$binary" 2>/dev/null)" ] && [ "$binary" -nt "$file_list" ]; then
  stale=0
fi
if [ "$stale" -eq 1 ]; then
  echo "run_bench: building the bench"
  build_start=$(date +%s)
  if ! verilator --binary --timing -Wno-fatal -j 4 --top-module omu_top_tb -f "$file_list" \
      --Mdir "$work/obj" -o omu_top_tb > "$work/build.log" 2>&1; then
    echo "run_bench: build failed, see $work/build.log"
    grep -m 10 '%Error' "$work/build.log"
    exit 1
  fi
  echo "run_bench: built in $(( $(date +%s) - build_start )) s"
else
  echo "run_bench: bench is up to date"
fi

# run each entry and judge its log
passed=0
failed=0
total_start=$(date +%s%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$work/${name//[^A-Za-z0-9_=,.-]/_}.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout "$run_seconds" "$binary" $plusargs +period_ns=$period_ns > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  reason=""
  if [ "$status" -ne 0 ]; then
    reason="exit status $status"
  fi
  if grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    reason=$(grep -m 1 'BENCH FAIL\|%Error\|Assertion failed' "$log")
  elif [ "$last" != "BENCH PASS" ]; then
    reason=${reason:-"last line is not BENCH PASS: $last"}
  fi
  if [ -z "$reason" ]; then
    passed=$((passed + 1))
    figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
    printf 'PASS  %-20s %4d.%03d s  %s\n' "$name" $((milliseconds / 1000)) $((milliseconds % 1000)) "$figures"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-20s %4d.%03d s  %s\n' "$name" $((milliseconds / 1000)) $((milliseconds % 1000)) "$reason"
  fi
done
total=$(( ($(date +%s%N) - total_start) / 1000000 ))
printf 'run_bench: all runs took %d.%03d s (logs in %s)\n' $((total / 1000)) $((total % 1000)) "$work"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
