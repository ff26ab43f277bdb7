#!/bin/bash
# One ECO round on a routed database: extraction, repair, then the router on
# the changed nets and their neighbours, run again with more nets cleared
# while it stops on a pin without an access point (DRT-1231) or ends its
# passes with violations (flow/scripts/eco_attempts.sh).
# usage: eco_round.sh ROUND INPUT_ODB
# The caller exports FLOW_HOME, DESIGN_CONFIG, WORK_HOME, NUM_CORES, NUM_TAGS,
# DONT_USE_CELLS, RESULTS and LOGS.
set -euo pipefail
round=$1
input=$2
scripts=$(cd "$(dirname "$0")" && pwd)
attempts=6

# Repair margins in ps. The first round leaves room for the spread that new
# wires bring; the second starts from a route that already holds most fixes.
case $round in
  1) export ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=8 ;;
  *) export ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5 ;;
esac
# cells within this distance along the row, in the row and the rows beside
# it, of a new, resized or moved cell have their nets routed again
export ECO_NEIGHBOUR_UM=1.5

orfs() {
  make -j1 --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$DESIGN_CONFIG" WORK_HOME="$WORK_HOME" \
    NUM_CORES="$NUM_CORES" NUM_TAGS="$NUM_TAGS" DONT_USE_CELLS="$DONT_USE_CELLS" "$@"
}

export ECO_IN=$input ECO_SPEF=5_2_eco${round}_in.spef
orfs run RUN_SCRIPT="$scripts/eco_extract.tcl" RUN_LOG_NAME_STEM=5_2_eco${round}_extract
grep -q '^eco extract done' "$LOGS/5_2_eco${round}_extract.log"

export ECO_OUT=5_2_eco${round}_repaired.odb
orfs run RUN_SCRIPT="$scripts/eco_repair.tcl" RUN_LOG_NAME_STEM=5_2_eco${round}_repair
grep -q '^eco repair done' "$LOGS/5_2_eco${round}_repair.log"

if grep -q ' 0 nets to route again' "$LOGS/5_2_eco${round}_repair.log"; then
  cp "$RESULTS/5_2_eco${round}_repaired.odb" "$RESULTS/5_2_eco${round}.odb"
  echo "eco round $round: nothing to route"
  exit 0
fi

export ECO_IN=5_2_eco${round}_repaired.odb ECO_OUT=5_2_eco${round}.odb ECO_RIP=$RESULTS/5_2_eco${round}_rip.txt
export ECO_RIP_BOXES=$RESULTS/5_2_eco${round}_rip_boxes.txt
rm -f "$ECO_RIP" "$ECO_RIP_BOXES"
touch "$ECO_RIP"
source "$scripts/eco_attempts.sh"
for attempt in $(seq 1 $attempts); do
  log=$LOGS/5_2_eco${round}_route_$attempt.log
  export ECO_DRC=${log%.log}_drc.rpt
  orfs run RUN_SCRIPT="$scripts/eco_route.tcl" RUN_LOG_NAME_STEM=5_2_eco${round}_route_$attempt || true
  if grep -q '^eco route done' "$log"; then
    echo "eco round $round: routed in attempt $attempt"
    exit 0
  fi
  eco_next_attempt "eco round $round: attempt $attempt" "$log" "$ECO_DRC" || {
    echo "eco round $round: attempt $attempt failed, see $log" >&2
    exit 1
  }
done
echo "eco round $round: no route after $attempts attempts" >&2
exit 1
