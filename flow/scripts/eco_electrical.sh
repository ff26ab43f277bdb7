#!/bin/bash
# Slew repair on the routed database: extraction, the edits of
# eco_electrical.tcl, then the router on the changed nets and their
# neighbours, run again with more nets cleared while it stops on a pin
# without an access point (DRT-1231) or ends its passes with violations
# (flow/scripts/eco_attempts.sh).
# usage: eco_electrical.sh INPUT_ODB
# The caller exports FLOW_HOME, DESIGN_CONFIG, WORK_HOME, NUM_CORES, NUM_TAGS,
# DONT_USE_CELLS, RESULTS and LOGS.
set -euo pipefail
input=$1
scripts=$(cd "$(dirname "$0")" && pwd)
attempts=6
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
export ECO_RIP_BOXES=$RESULTS/5_2_electrical_rip_boxes.txt
rm -f "$ECO_RIP" "$ECO_RIP_BOXES"
touch "$ECO_RIP"
source "$scripts/eco_attempts.sh"
for attempt in $(seq 1 $attempts); do
  log=$LOGS/5_2_electrical_route_$attempt.log
  export ECO_DRC=${log%.log}_drc.rpt
  orfs run RUN_SCRIPT="$scripts/eco_route.tcl" RUN_LOG_NAME_STEM=5_2_electrical_route_$attempt || true
  if grep -q '^eco route done' "$log"; then
    echo "electrical: routed in attempt $attempt"
    exit 0
  fi
  eco_next_attempt "electrical: attempt $attempt" "$log" "$ECO_DRC" || {
    echo "electrical: attempt $attempt failed, see $log" >&2
    exit 1
  }
done
echo "electrical: no route after $attempts attempts" >&2
exit 1
