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
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/status"
mkdir -p "$work/in"
cp -r "$synth_dir/stages" "$work/in/stages"
cp "$synth_dir/reference.v.boxes" "$work/in/reference.v.boxes"

# Copy a netlist with scan_out turned into a wire
drop_scan_out() {
  sed -e '/^module prach *(/,/);/ { /^ *scan_out,$/d; s/ scan_out,//; }' \
      -e 's/^ *output \[15:0\] scan_out;$/ wire [15:0] scan_out;/' "$1" > "$2"
  if grep -q '^ *output \[15:0\] scan_out;' "$2"; then
    echo "eqcheck: scan_out is still a port of $2"
    exit 1
  fi
}

# Take the scan outputs off both sides once the chains are stitched
# A golden netlist (EQUIV_GOLDEN) takes the place of the RTL reference and its synthesis hints.
golden=${EQUIV_GOLDEN:-}
if [ -n "$golden" ]; then
  echo "eqcheck: golden is the netlist $golden"
  if [ "$scan" = scan ]; then
    echo "eqcheck: scan outputs left out of the comparison"
    drop_scan_out "$golden" "$work/in/reference.v"
    drop_scan_out "$netlist" "$work/in/prach.v"
  else
    cp "$golden" "$work/in/reference.v"
    cp "$netlist" "$work/in/prach.v"
  fi
elif [ "$scan" = scan ]; then
  echo "eqcheck: scan outputs left out of the comparison"
  gatesyn ref --top prach --all-boxes --remove-port scan_out -o "$work/in/reference.v" \
    $(for f in $LIBERTY; do printf -- '--lib %s ' "$f"; done) $RTL_FILES > "$work/ref.log" 2>&1 \
    || { tail -5 "$work/ref.log"; exit 1; }
  drop_scan_out "$netlist" "$work/in/prach.v"
else
  cp "$synth_dir/reference.v" "$work/in/reference.v"
  cp "$netlist" "$work/in/prach.v"
fi

# Fill in the job
# EQUIV_RESET_CYCLES counts the clock ticks for which both reset pins are held low at the start.
reset_cycles=${EQUIV_RESET_CYCLES:-4}
libs=$(for f in $LIBERTY; do printf "'%s', " "$f"; done | sed 's/, $//')
sed -e "s|@LIBERTY@|$libs|" -e "s|@THREADS@|$FLOW_THREADS|" -e "s|@RESET_CYCLES@|$reset_cycles|" "$here/job.yaml" \
  > "$work/job.yaml"
if [ -n "$golden" ]; then
  sed -i '/^hints:/d' "$work/job.yaml"
fi
echo "eqcheck: reset held for $reset_cycles ticks"

cd "$work"
echo "eqcheck: $netlist against ${golden:-the RTL}"
status=0
timeout 3900 eqcheck --config job.yaml > run.log 2>&1 || status=$?
echo "$status" > status
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "eqcheck: FAILED with exit $status (0 is the only pass)"
  exit 1
fi
echo "eqcheck: equivalent"
