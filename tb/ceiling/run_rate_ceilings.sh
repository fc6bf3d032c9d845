#!/usr/bin/env bash
# Unit rate against the slice's rate, with and without the crossbar's queues, and the gather count

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=${CEILING_WORK:-build/rate_ceilings}
slice=2
case_args="+test=workload +period_ns=1.176"
rates_coarse="700 744 800 900 1000 1100 1200"
rates_fine="700 720 744 760 780 800 820 840 860 880 900 920 940 960 980 1000 1020 1040 1060 1080 1100 1120 1140 1160 1180 1200 1250 1300 1350 1400"
buckets="2000 8000 16000"
depths="0 8 12 16 24 32"
deep_depths="0 32 48 64 96 128 192 256 384 512 768 1024"
real_depths="0 8 16 32 64 128 256 512"
mkdir -p "$work"
rm -f "$work/gains.txt"

# Stop with a reason
fail() {
  echo "rates: FAIL, $1"
  exit 1
}

# Build a bench and stop on failure
build() {
  local top=$1
  local folder=$2
  shift 2
  echo "rates: building $folder"
  if ! verilator --binary --timing -Wno-fatal -j 4 --top-module "$top" "$@" --Mdir "$work/$folder" -o "$top" \
      > "$work/$folder.log" 2>&1; then
    grep -m 5 '%Error' "$work/$folder.log"
    fail "build of $folder, see $work/$folder.log"
  fi
}

# Run a bench into a log and stop unless it passes
run() {
  local log=$1
  shift
  if ! timeout 900 "$@" > "$log" 2>&1 || ! grep -aq '^BENCH PASS' "$log"; then
    grep -a -m 3 'BENCH FAIL\|%Error' "$log"
    fail "run of $*, see $log"
  fi
}

# Read one figure from a log
figure() {
  grep -a "^FIGURE $2 " "$1" | awk '{print $3}'
}

# Give the largest queue occupancy of any slice in a log
most_queued() {
  grep -a '^FIGURE queue_most_slice_' "$1" | awk 'BEGIN {m = 0} {if ($3 > m) m = $3} END {print m}'
}

# File lists of the harness builds
grep -v 'rtl/slice/' tb/bench.f > "$work/limited_files.f"
echo tb/ceiling/limited_slice.sv >> "$work/limited_files.f"
grep -v 'rtl/slice/\|rtl/top/omu_xbar.sv' tb/bench.f > "$work/limited_queued_files.f"
echo tb/ceiling/limited_slice.sv >> "$work/limited_queued_files.f"
echo tb/ceiling/queued_xbar.sv >> "$work/limited_queued_files.f"
grep -v 'rtl/top/omu_xbar.sv' tb/bench.f > "$work/queued_files.f"
echo tb/ceiling/queued_xbar.sv >> "$work/queued_files.f"

build omu_perf_tb perf_obj -f tb/bench.f tb/omu_perf_tb.sv
build top_ceiling_tb limited_obj -f "$work/limited_files.f" tb/ceiling/top_ceiling_tb.sv
build top_ceiling_tb limited_queued_obj +define+QUEUED_XBAR -f "$work/limited_queued_files.f" tb/ceiling/top_ceiling_tb.sv
build queued_top_tb queued_obj -f "$work/queued_files.f" tb/ceiling/queued_top_tb.sv
build gather_tb gather_obj $(grep -v 'slice_tb.sv' tb/unit/slice_files.f) tb/ceiling/slice_ceiling_tb.sv tb/ceiling/gather_tb.sv

# Whole unit as it is, and slice 2's stream
echo "rates: whole unit, capturing the request lanes of slice $slice"
run "$work/unit.log" "$work/perf_obj/omu_perf_tb" $case_args +capture_file="$work/slice$slice.lanes" +capture_slice=$slice
unit_rate=$(grep -a '^FIGURE updates_per_kcycle' "$work/unit.log" | awk '{print $3}')
echo "RESULT unit real_xbar real_slices rate $unit_rate"

# Real crossbar on rate-limited slices
echo "rates: real crossbar on rate-limited slices"
for bucket in $buckets; do
  for rate in $rates_fine; do
    log="$work/limited_b${bucket}_x$rate.log"
    run "$log" "$work/limited_obj/top_ceiling_tb" $case_args +slice_rate=$rate +slice_bucket=$bucket
    echo "RESULT limited real_xbar bucket $bucket rate_x1000 $rate unit $(figure "$log" top_updates_per_kcycle)"
  done
done

# Queued crossbar on rate-limited slices
echo "rates: queued crossbar on rate-limited slices"
for bucket in 2000 16000; do
  for rate in $rates_coarse; do
    for depth in $depths; do
      log="$work/queued_b${bucket}_x${rate}_d$depth.log"
      run "$log" "$work/limited_queued_obj/top_ceiling_tb" $case_args +slice_rate=$rate +slice_bucket=$bucket +queue_depth=$depth
      echo "RESULT limited queued_xbar bucket $bucket rate_x1000 $rate depth $depth unit $(figure "$log" top_updates_per_kcycle) most_queued $(most_queued "$log")"
    done
  done
  for depth in $deep_depths; do
    log="$work/queued_b${bucket}_x744_d$depth.log"
    run "$log" "$work/limited_queued_obj/top_ceiling_tb" $case_args +slice_rate=744 +slice_bucket=$bucket +queue_depth=$depth
    echo "RESULT deep queued_xbar bucket $bucket rate_x1000 744 depth $depth unit $(figure "$log" top_updates_per_kcycle) most_queued $(most_queued "$log")"
  done
done

# Queued crossbar on the real slices, with the bench's map checks
echo "rates: queued crossbar on the real slices"
for depth in $real_depths; do
  log="$work/real_queued_d$depth.log"
  run "$log" "$work/queued_obj/queued_top_tb" $case_args +queue_depth=$depth
  echo "RESULT real queued_xbar depth $depth unit $(figure "$log" updates_per_kcycle) most_queued $(most_queued "$log") slice2_most $(figure "$log" queue_most_slice_2) $(grep -a '^BENCH' "$log")"
done

# The marker check must fail when a marker may pass queued updates
echo "rates: marker check with the marker fault on (must fail)"
for bench in "$work/limited_queued_obj/top_ceiling_tb +slice_rate=744" "$work/queued_obj/queued_top_tb"; do
  log="$work/marker_fault.log"
  timeout 900 $bench $case_args +queue_depth=0 +marker_fault > "$log" 2>&1
  if grep -aq '^BENCH FAIL: marker reached' "$log"; then
    echo "RESULT marker_fault $(basename ${bench%% *}) fails as it must: $(grep -a '^BENCH FAIL' "$log")"
  else
    fail "the marker check did not fail with the marker fault on, see $log"
  fi
done

# Gathers on slice 2's stream, behind the top's link and with credits back the next cycle; the gains
# behind the top's link feed the prediction below
echo "rates: gather count on slice $slice's stream"
run "$work/gather_top_link.log" "$work/gather_obj/gather_tb" +stream="$work/slice$slice.lanes" +request_delay=3 +response_delay=4
run "$work/gather_ideal_link.log" "$work/gather_obj/gather_tb" +stream="$work/slice$slice.lanes" +request_delay=1 +response_delay=1
for link in top_link ideal_link; do
  log="$work/gather_$link.log"
  base=$(figure "$log" slice_updates_per_kcycle)
  dispatches=$(figure "$log" gather_dispatches)
  per_dispatch=$(figure "$log" gather_context_cycles_per_dispatch_x100)
  echo "RESULT gather $link slice_rate $base dispatches $dispatches context_cycles_per_dispatch_x100 $per_dispatch" \
    "raw_with_more_x10 $(figure "$log" gather_raw_with_more_percent_x10)"
  for limit in 2 4 8; do
    gathers=$(figure "$log" gather_limit_${limit}_gathers)
    saved=$(figure "$log" gather_limit_${limit}_saved)
    late=$(figure "$log" gather_limit_${limit}_late_merges)
    children=$(grep -a "^FIGURE gather_limit_${limit}_children " "$log" | cut -d' ' -f3-)
    # Predict the ceiling: contexts are the limit, so it scales with the descents left; a gather
    # of two or more children holds its context one cycle longer for a two-cycle update stage
    echo "$base $dispatches $per_dispatch $gathers $late $children" | awk -v limit=$limit -v link=$link -v saved=$saved -v gains="$work/gains.txt" '{
      base = $1; d = $2; t = $3 / 100; g = $4 + $5; multi = $4 - $6
      plain = base * d / g
      longer = base * d * t / (g * t + multi)
      printf "RESULT gather %s limit %d descents %d saved %d late_merges %d children_1_2_3_4+ %d %d %d %d with_more_x10 %d absorbed_x10 %d ceiling_same_stage %d ceiling_longer_stage %d\n",
        link, limit, g, saved, $5, $6, $7, $8, $9, multi * 1000 / $4, (saved - $5) * 1000 / d, plain, longer
      if (link == "top_link") printf "%d %.4f %.4f\n", limit, plain / base, longer / base >> gains
    }'
  done
done

# Calibrate the rate-limited slice: the rate that gives the unit's figure, and the one for 2,000
echo "rates: calibration"
for bucket in $buckets; do
  for rate in $rates_fine; do
    echo "$rate $(figure "$work/limited_b${bucket}_x$rate.log" top_updates_per_kcycle)"
  done | awk -v bucket=$bucket -v unit=$unit_rate -v gains="$work/gains.txt" '
    function cross(goal,   i) {
      for (i = 2; i <= n; i++) if (y[i - 1] < goal && y[i] >= goal) return x[i - 1] + (x[i] - x[i - 1]) * (goal - y[i - 1]) / (y[i] - y[i - 1])
      return -1
    }
    { n++; x[n] = $1; y[n] = $2 }
    END {
      at_unit = cross(unit); at_goal = cross(2000)
      printf "RESULT calibration bucket %d rate_for_unit_x1000 %d rate_for_2000_x1000 %d real_ceiling_for_2000_x1000 %d\n",
        bucket, at_unit, at_goal, 744 * at_goal / at_unit
      # Read the unit rate off the sweep at the rate that the gather gain gives
      while ((getline line < gains) > 0) {
        split(line, f, " ")
        for (k = 2; k <= 3; k++) {
          r = at_unit * f[k]
          u = -1
          for (i = 2; i <= n; i++) if (x[i - 1] <= r && x[i] >= r) u = y[i - 1] + (y[i] - y[i - 1]) * (r - x[i - 1]) / (x[i] - x[i - 1])
          printf "RESULT predicted bucket %d gather_limit %d %s gain_x1000 %d rate_x1000 %d unit %d\n",
            bucket, f[1], (k == 2) ? "same_stage" : "longer_stage", f[k] * 1000, r, u
        }
      }
      close(gains)
    }'
done
echo "rates: PASS"
