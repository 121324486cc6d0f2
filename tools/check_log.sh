#!/bin/sh
# Stop a stage whose constraints matched nothing or could not be run
set -eu
log=$1
if grep -E '\[WARNING STA-[0-9]+\] .* not found|does nothing: one of its lists is empty|\[SDC-002\]' "$log"; then
  echo "$log: a constraint matches nothing or could not be run"
  exit 1
fi
echo "$log: constraints applied"
