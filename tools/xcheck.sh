#!/bin/bash
# Four-state reset check of the RTL: tools/xcheck.sh LOG [PLUSARG...]
# Exits 0 only when the simulation ends on its pass line.
set -uo pipefail

log=$1
shift
seed=${XCHECK_SEED:-1}

[ -n "${RTL_FILES:-}" ] || { echo "xcheck.sh: RTL_FILES is not set" >&2; exit 5; }
sources="tests/xcheck_tb.sv $RTL_FILES $(ls tb/models/*.v 2>/dev/null)"
for file in $sources; do
    [ -f "$file" ] || { echo "xcheck.sh: missing $file" >&2; exit 5; }
done
mkdir -p "$(dirname "$log")"

# The bench finishes by itself within a few microseconds of simulated time; the time-out catches a
# hang in the compile or the run.
start=$(date +%s)
timeout 600 poppy sim $sources --top xcheck_tb --seed "$seed" "$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -h "xcheck" "$log" | head -n 30
echo "xcheck.sh: exit $status after $seconds s, see $log"
if [ $status -eq 0 ] && ! grep -q "^xcheck: passed" "$log"; then
    echo "xcheck.sh: exit 0 without the pass line" >&2
    exit 5
fi
exit $status
