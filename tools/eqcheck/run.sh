#!/bin/sh
# Equivalence of a netlist against the RTL reference
set -eu

work=$1
netlist=$2
synth_dir=$3
scan=${4:-}
here=$(cd "$(dirname "$0")" && pwd)

# Stage the inputs one folder below the real work folder
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -r "$synth_dir/stages" "$work/in/stages"
cp "$synth_dir/reference.v.boxes" "$work/in/reference.v.boxes"

# Take the scan outputs off both sides once the chains are stitched
if [ "$scan" = scan ]; then
  echo "eqcheck: scan outputs left out of the comparison"
  gatesyn ref --top prach --all-boxes --remove-port scan_out -o "$work/in/reference.v" \
    $(for f in $LIBERTY; do printf -- '--lib %s ' "$f"; done) $RTL_FILES > "$work/ref.log" 2>&1 \
    || { tail -5 "$work/ref.log"; exit 1; }
  sed -e '/^module prach (/,/);/ { /^ *scan_out,$/d }' \
      -e 's/^ output \[15:0\] scan_out;$/ wire [15:0] scan_out;/' "$netlist" > "$work/in/prach.v"
  if grep -q '^ output \[15:0\] scan_out;' "$work/in/prach.v"; then
    echo "eqcheck: scan_out is still a port of the netlist copy"
    exit 1
  fi
else
  cp "$synth_dir/reference.v" "$work/in/reference.v"
  cp "$netlist" "$work/in/prach.v"
fi

# Fill in the job
libs=$(for f in $LIBERTY; do printf "'%s', " "$f"; done | sed 's/, $//')
sed -e "s|@LIBERTY@|$libs|" -e "s|@THREADS@|$FLOW_THREADS|" "$here/job.yaml" > "$work/job.yaml"

cd "$work"
echo "eqcheck: $netlist against the RTL"
status=0
timeout 3900 eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "eqcheck: FAILED with exit $status (0 is the only pass)"
  exit 1
fi
echo "eqcheck: equivalent"
