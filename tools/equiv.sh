#!/usr/bin/env bash
# Netlist against RTL equivalence

set -euo pipefail

# arguments
if [ $# -lt 6 ]; then
  echo "usage: equiv.sh synth|scan TOP NETLIST STAGES OUT_DIR RTL..." >&2
  exit 2
fi
kind=$1
top=$2
netlist=$3
stages=$4
out_dir=$5
shift 5
sources=("$@")
root=$(pwd)
template=$root/tools/eqcheck/$kind.yaml.in

# check the inputs
for file in "$template" "$netlist" "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "equiv: missing $file"
    exit 1
  fi
done
if [ ! -d "$stages" ]; then
  echo "equiv: missing stages folder $stages"
  exit 1
fi

# Run in the real folder, because the checker refuses paths through links and inputs beside its job
mkdir -p "$out_dir"
work=$(realpath "$out_dir")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Write the reference without the scan outputs, and with any hardened block as a black box
echo "equiv: reference of $top${EQUIV_BLACKBOXES:+, black boxes: $EQUIV_BLACKBOXES}"
lib_args=()
for library in $EQUIV_LIBS; do
  lib_args+=(--lib "$library")
done
box_args=()
for box in ${EQUIV_BLACKBOXES:-}; do
  box_args+=(--blackbox "$box")
done
"$SYNTH" ref --top "$top" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out \
  --threads "$EQUIV_THREADS" --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 || {
  tail -20 "$work/ref.log"
  echo "equiv: reference failed"
  exit 1
}

# copy the netlist with the scan outputs turned into wires
echo "equiv: netlist $netlist"
python3 - "$netlist" "$work/in/net.v" "$top" <<'PY'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
if not start:
    sys.exit("equiv: module %s not in the netlist" % top)
end = text.index("endmodule", start.end())
body = text[start.start():end]
header_end = body.index(";")
header = body[:header_end]
header = re.sub(r",\s*scan_out\b", "", header)
header = re.sub(r"\bscan_out\s*,", "", header)
rest = body[header_end:]
rest, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", rest)
if count != 1:
    sys.exit("equiv: no scan_out output in the netlist")
open(target, "w").write(text[:start.start()] + header + rest + text[end:])
PY

# copy the hints
cp -r "$stages" "$work/in/stages"

# fill in the job
libraries=$(printf "'%s', " $EQUIV_LIBS)
libraries=${libraries%, }
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$libraries|" \
  -e "s|@THREADS@|$EQUIV_THREADS|" -e "s|@WALL@|$EQUIV_WALL_SECONDS|" \
  "$template" > "$work/job.yaml"

# Only exit 0 is a pass, since 2 means no answer
echo "equiv: proving $top ($kind) with $EQUIV_THREADS threads"
set +e
(cd "$work" && "$EQUIV" --config job.yaml) > "$work/run.log" 2>&1
status=$?
set -e
tail -5 "$work/run.log"
case $status in
  0) echo "equiv: PASS $top ($kind)" ;;
  1) echo "equiv: FAIL $top ($kind), not equivalent" ;;
  2) echo "equiv: FAIL $top ($kind), no answer" ;;
  *) echo "equiv: FAIL $top ($kind), exit $status" ;;
esac
exit $status
