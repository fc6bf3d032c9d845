#!/usr/bin/env bash
# Synthesized netlist rules

set -u

if [ $# -ne 1 ]; then
  echo "usage: check_synth.sh NETLIST"
  exit 2
fi
netlist=$1
if [ ! -s "$netlist" ]; then
  echo "check_synth: missing netlist $netlist"
  exit 1
fi

# list the masters of every kit cell instance
masters=$(grep -oE '^\s*[A-Za-z0-9_]+_ASAP7_75t_(L|R|SL)\s' "$netlist" | tr -d ' \t')
cells=$(printf '%s\n' "$masters" | grep -c . || true)
slvt=$(printf '%s\n' "$masters" | grep -c '_SL$' || true)
no_twin=$(printf '%s\n' "$masters" | grep -c '^DFFHQx4' || true)
latches=$(printf '%s\n' "$masters" | grep -cE '^(DHL|DLL)' || true)
gates=$(printf '%s\n' "$masters" | grep -c '^ICG' || true)
echo "check_synth: $netlist: $cells kit cells, $slvt SLVT, $gates clock gates"

failed=0

# check that cells were read at all
if [ "$cells" -eq 0 ]; then
  echo "check_synth: FAIL no kit cells found"
  exit 1
fi

# check the SLVT share against the specification's 35%
share=$(awk -v s="$slvt" -v c="$cells" 'BEGIN { printf "%.1f", 100 * s / c }')
if awk -v s="$slvt" -v c="$cells" 'BEGIN { exit !(100 * s / c < 35) }'; then
  echo "check_synth: pass SLVT share $share% (limit 35%)"
else
  echo "check_synth: FAIL SLVT share $share% (limit 35%)"
  failed=1
fi

# check for flops without a scan twin
if [ "$no_twin" -eq 0 ]; then
  echo "check_synth: pass no DFFHQx4"
else
  echo "check_synth: FAIL $no_twin DFFHQx4 flops, which have no scan twin"
  failed=1
fi

# check for latches outside the clock gates
if [ "$latches" -eq 0 ]; then
  echo "check_synth: pass no latches"
else
  echo "check_synth: FAIL $latches latch cells"
  failed=1
fi

exit $failed
