#!/bin/bash
# Slew repair on the routed database: extraction, the edits of
# eco_electrical.tcl, then the router on the changed nets and their
# neighbours, run again with more nets cleared while it stops on a pin
# without an access point (DRT-1231).
# usage: eco_electrical.sh INPUT_ODB
# The caller exports FLOW_HOME, DESIGN_CONFIG, WORK_HOME, NUM_CORES, NUM_TAGS,
# DONT_USE_CELLS, RESULTS and LOGS.
set -euo pipefail
input=$1
scripts=$(cd "$(dirname "$0")" && pwd)
attempts=4
export ECO_NEIGHBOUR_UM=1.5

orfs() {
  make -j1 --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$DESIGN_CONFIG" WORK_HOME="$WORK_HOME" \
    NUM_CORES="$NUM_CORES" NUM_TAGS="$NUM_TAGS" DONT_USE_CELLS="$DONT_USE_CELLS" "$@"
}

export ECO_IN=$input ECO_SPEF=5_2_electrical_in.spef
orfs run RUN_SCRIPT="$scripts/eco_extract.tcl" RUN_LOG_NAME_STEM=5_2_electrical_extract
grep -q '^eco extract done' "$LOGS/5_2_electrical_extract.log"

export ECO_OUT=5_2_electrical_edited.odb
orfs run RUN_SCRIPT="$scripts/eco_electrical.tcl" RUN_LOG_NAME_STEM=5_2_electrical_edit
grep -q '^electrical done' "$LOGS/5_2_electrical_edit.log"

export ECO_IN=5_2_electrical_edited.odb ECO_OUT=5_2_electrical.odb ECO_RIP=$RESULTS/5_2_electrical_rip.txt
rm -f "$ECO_RIP"
touch "$ECO_RIP"
for attempt in $(seq 1 $attempts); do
  log=$LOGS/5_2_electrical_route_$attempt.log
  orfs run RUN_SCRIPT="$scripts/eco_route.tcl" RUN_LOG_NAME_STEM=5_2_electrical_route_$attempt || true
  if grep -q '^eco route done' "$log"; then
    echo "electrical: routed in attempt $attempt"
    exit 0
  fi
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -1)
  if [ -z "$pin" ]; then
    echo "electrical: attempt $attempt failed without DRT-1231, see $log" >&2
    exit 1
  fi
  echo "electrical: attempt $attempt stopped at $pin" >&2
  echo "${pin%/*}" >> "$ECO_RIP"
done
echo "electrical: no route after $attempts attempts" >&2
exit 1
