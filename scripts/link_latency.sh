#!/usr/bin/env bash
# Link latency of every slice

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=${LINK_WORK:-build/link}
expected=4
while [ $# -gt 0 ]; do
  case "$1" in
    --expect)
      expected=$2
      shift 2
      ;;
    *)
      echo "link_latency: unknown argument $1"
      exit 1
      ;;
  esac
done

# check the tools and inputs
if ! command -v verilator > /dev/null; then
  echo "link_latency: verilator not found"
  exit 1
fi
mkdir -p "$work"

# Take the work folder for this run alone: two builds in one folder break
# each other's object files
exec 9> "$work/lock"
if ! flock -n 9; then
  echo "link_latency: waiting for another run in $work"
  flock 9
fi
grep -v 'omu_top_tb.sv' tb/bench.f > "$work/files.new"
echo "tb/omu_link_tb.sv" >> "$work/files.new"
if ! cmp -s "$work/files.new" "$work/files.f"; then
  mv "$work/files.new" "$work/files.f"
fi
for file in $(grep -v '^\s*$' "$work/files.f"); do
  if [ ! -f "$file" ]; then
    echo "link_latency: missing source $file"
    exit 1
  fi
done

# build the link bench unless it is newer than every source
binary="$work/obj/omu_link_tb"
stale=1
if [ -x "$binary" ] && [ -z "$(find $(cat "$work/files.f") -newer "$binary" 2>/dev/null)" ] && [ "$binary" -nt "$work/files.f" ]; then
  stale=0
fi
if [ "$stale" -eq 1 ]; then
  echo "link_latency: building the link bench"
  if ! verilator --binary --timing -Wno-fatal -j 4 --top-module omu_link_tb -f "$work/files.f" \
      --Mdir "$work/obj" -o omu_link_tb > "$work/build.log" 2>&1; then
    echo "link_latency: build failed, see $work/build.log"
    grep -m 10 '%Error' "$work/build.log"
    exit 1
  fi
fi

# run it
echo "link_latency: running, expecting $expected cycles on each link"
timeout 120 "$binary" +expect="$expected" +period_ns=1.176 > "$work/run.log" 2>&1
status=$?
grep -v '^- ' "$work/run.log"
if [ "$status" -ne 0 ]; then
  echo "link_latency: FAIL, the simulator exited with status $status"
  exit 1
fi

# check the table: one row per slice, both links at the expected latency
rows=$(grep -c '^| [0-7] |' "$work/run.log")
if [ "$rows" -ne 8 ]; then
  echo "link_latency: FAIL, the table has $rows of 8 slice rows"
  exit 1
fi
bad=$(grep '^| [0-7] |' "$work/run.log" | awk -F'|' -v want="$expected" \
  '{ gsub(/ /, "", $3); gsub(/ /, "", $4); if ($3 != want || $4 != want) print $2 }' | tr -d ' ' | tr '\n' ' ')
if [ -n "$bad" ]; then
  echo "link_latency: FAIL, slices off $expected cycles: $bad"
  exit 1
fi
if ! grep -q '^LINK PASS' "$work/run.log"; then
  echo "link_latency: FAIL, the bench did not pass"
  exit 1
fi
echo "link_latency: PASS, every slice at $expected cycles on both links"
