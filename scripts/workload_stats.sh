#!/usr/bin/env bash
# Workload statistics of every slice
#
# Builds the statistics bench around the top-level testbench, runs the
# workload case and prints the throughput figure with each slice's counts.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=${PERF_WORK:-build/perf}
file_list=tb/bench.f
test_name=${1:-workload}

# Check the tools and inputs
if ! command -v verilator > /dev/null; then
  echo "workload_stats: verilator not found"
  exit 1
fi
for file in $(grep -v '^\s*$' "$file_list") tb/omu_perf_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "workload_stats: missing source $file"
    exit 1
  fi
done

# Take the work folder for this run alone
mkdir -p "$work"
exec 9> "$work/lock"
if ! flock -n 9; then
  echo "workload_stats: waiting for another run in $work"
  flock 9
fi

# Build the statistics bench
echo "workload_stats: building the bench in $work"
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -j 4 --top-module omu_perf_tb -f "$file_list" tb/omu_perf_tb.sv \
    --Mdir "$work/obj" -o omu_perf_tb > "$work/build.log" 2>&1; then
  echo "workload_stats: FAIL, build failed, see $work/build.log"
  grep -m 10 '%Error' "$work/build.log"
  exit 1
fi
echo "workload_stats: built in $(( $(date +%s) - start )) s"

# Run the case and print its figures
echo "workload_stats: running +test=$test_name"
log="$work/$test_name.log"
timeout 600 "$work/obj/omu_perf_tb" "+test=$test_name" +period_ns=1.176 > "$log" 2>&1
status=$?
grep '^FIGURE\|^STATS' "$log"
if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || ! grep -q '^STATS window_cycles' "$log"; then
  echo "workload_stats: FAIL, the run did not pass (exit status $status), see $log"
  grep -m 3 'BENCH FAIL\|%Error' "$log"
  exit 1
fi
echo "workload_stats: PASS (log in $log)"
