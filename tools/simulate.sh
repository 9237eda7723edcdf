#!/bin/sh
# poppy runs of the project's own checks: simulate.sh rtl|gates TOP LOG FILES AND PLUSARGS
set -u
mode=$1
top=$2
log=$3
shift 3

# One thread and a fixed seed, so that a run repeats exactly
options="--threads 1 --seed 1"

# Netlists run with the kit's cell models, whose timing checks stay off.
if [ "$mode" = gates ]; then
  options="$options -nospecify"
fi
if [ -n "${SIM_DEFINE:-}" ]; then
  options="$options -D $SIM_DEFINE"
fi

poppy sim --top "$top" $options "$@" > "$log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -20 "$log"
fi
exit $status
