#!/bin/sh
# Four-state run of a testbench: tools/sim4.sh TOP LIST [+PLUSARG ...]
# LIST names the sources one a line from the project's root. The kit has no simulation model of the
# LVT clock gate, so tb/models gives one.
set -u
top=$1
list=$2
shift 2
log=$(mktemp)
poppy sim -nospecify tb/models/icg_cell.sv -f "$list" --top "$top" \
  --threads "${SIM_THREADS:-1}" --seed "${SIM_SEED:-1}" "$@" +period_ns=1 > "$log" 2>&1
status=$?
cat "$log"

# poppy exits 0 on a BENCH FAIL line, so the verdict is read from the bench's own last word.
verdict=$(grep '^BENCH ' "$log" | tail -1)
rm -f "$log"
[ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ]
