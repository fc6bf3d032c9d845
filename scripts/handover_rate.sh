#!/usr/bin/env bash
# Hand-over rate runs

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=${HANDOVER_WORK:-build/handover_rate}
cases="$work/cases"
names=(handoverrate defaultrate widerate)
labels=("-512 to +700, one at a time" "-512 to +896, merged" "-512 to +1000, merged")
mkdir -p "$cases"

# write the cases and replay them through a fresh model
echo "handover_rate: writing ${names[*]} into $cases"
if ! python3 model/make_cases.py --out "$cases" --only "${names[@]}" > "$work/make_cases.log" 2>&1; then
  tail -5 "$work/make_cases.log"
  echo "handover_rate: FAIL, the model refused a case (see $work/make_cases.log)"
  exit 1
fi
if ! python3 model/make_cases.py --out "$cases" --verify --only "${names[@]}" > "$work/verify.log" 2>&1; then
  tail -5 "$work/verify.log"
  echo "handover_rate: FAIL, a case does not replay through the model (see $work/verify.log)"
  exit 1
fi
echo "handover_rate: the model replays every case"

# Take the workload run as the design description lists it, floor included
design=designs/omu_top.json
if ! listed=$(python3 -c 'import json, sys; print("\n".join(p for p in json.load(open(sys.argv[1]))["bench"]["plusargs"] if p.split()[0] == "+test=workload"))' "$design") || [ -z "$listed" ]; then
  echo "handover_rate: FAIL, no workload run in $design"
  exit 1
fi
entries=("${listed#+test=}")
for name in "${names[@]}"; do
  entries+=("$name +cases=$cases +updates_floor=0")
done

# run them on the bench, which is built only when a source is newer
bench_log="$work/bench.log"
scripts/run_bench.sh "${entries[@]}" | tee "$bench_log"
bench_status=${PIPESTATUS[0]}

# pick each run's figures from the bench's report
failed=0
rows=()
workload_rate=0
for index in "${!entries[@]}"; do
  plusargs="+test=${entries[$index]}"
  run=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  case_name=${plusargs%% *}
  case_name=${case_name#+test=}
  label="listed run, default limits"
  if [ "$index" -gt 0 ]; then
    label=${labels[$((index - 1))]}
  fi
  line=$(awk -v run="$run" '$2 == run' "$bench_log")
  rate=$(echo "$line" | sed -n 's/.* updates_per_kcycle \([0-9][0-9]*\).*/\1/p')
  cycles=$(echo "$line" | sed -n 's/.* cycles \([0-9][0-9]*\).*/\1/p')
  if [ -z "$line" ]; then
    echo "handover_rate: FAIL, no result for $run"
    failed=1
    continue
  fi
  if [ "${line%% *}" != "PASS" ]; then
    echo "handover_rate: FAIL, $run did not pass"
    failed=1
    continue
  fi
  if [ -z "$rate" ] || [ -z "$cycles" ]; then
    echo "handover_rate: FAIL, $run printed no updates_per_kcycle or cycles figure"
    failed=1
    continue
  fi
  if [ "$index" -eq 0 ]; then
    workload_rate=$rate
  fi
  rows+=("$(printf '%-14s %-30s %9s %8s' "$case_name" "$label" "$rate" "$cycles")")
done
if [ "$bench_status" -ne 0 ]; then
  echo "handover_rate: FAIL, the bench exited with status $bench_status"
  failed=1
fi

# print the table, each rate also against the listed workload run
echo
printf '%-14s %-30s %9s %8s %9s\n' "Case" "Clamp limits" "Updates/k" "Cycles" "Workload"
for row in "${rows[@]}"; do
  rate=$(echo "$row" | awk '{print $(NF - 1)}')
  share="-"
  if [ "$workload_rate" -gt 0 ]; then
    share=$(awk -v rate="$rate" -v base="$workload_rate" 'BEGIN { printf "%.1f%%", 100 * rate / base }')
  fi
  printf '%s %9s\n' "$row" "$share"
done
echo
if [ "$failed" -ne 0 ]; then
  echo "handover_rate: FAIL"
  exit 1
fi
echo "handover_rate: PASS"
