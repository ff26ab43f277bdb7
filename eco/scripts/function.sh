#!/bin/bash
# The functional change on the released routed database: extraction, the
# edit with its repair, the router on the changed nets, then one repair
# round on the new wires. The route attempts are the flow's ECO rounds'
# (flow/scripts/eco_route.tcl and eco_attempts.sh).
# usage: function.sh RELEASED_ODB
# The caller exports FLOW_HOME, DESIGN_CONFIG, WORK_HOME, NUM_CORES, NUM_TAGS,
# DONT_USE_CELLS, RESULTS, LOGS, ECO_CONE, ECO_CHAINS_IN and ECO_CHAINS.
set -euo pipefail
released=$1
scripts=$(cd "$(dirname "$0")" && pwd)
export ECO_FLOW_SCRIPTS=$(cd "$scripts/../../flow/scripts" && pwd)
attempts=6
export ECO_NEIGHBOUR_UM=1.5 ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5
export ECO_CELLS=$RESULTS/eco1_cells.txt

orfs() {
  make -j1 --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$DESIGN_CONFIG" WORK_HOME="$WORK_HOME" \
    NUM_CORES="$NUM_CORES" NUM_TAGS="$NUM_TAGS" DONT_USE_CELLS="$DONT_USE_CELLS" "$@"
}

route() {
  local stem=$1 attempt log
  export ECO_RIP=$RESULTS/${stem}_rip.txt ECO_RIP_BOXES=$RESULTS/${stem}_rip_boxes.txt
  rm -f "$ECO_RIP" "$ECO_RIP_BOXES"
  touch "$ECO_RIP"
  for attempt in $(seq 1 $attempts); do
    log=$LOGS/${stem}_route_$attempt.log
    export ECO_DRC=${log%.log}_drc.rpt
    orfs run RUN_SCRIPT="$ECO_FLOW_SCRIPTS/eco_route.tcl" RUN_LOG_NAME_STEM=${stem}_route_$attempt || true
    if grep -q '^eco route done' "$log"; then
      echo "$stem: routed in attempt $attempt"
      return 0
    fi
    eco_next_attempt "$stem: attempt $attempt" "$log" "$ECO_DRC" || {
      echo "$stem: attempt $attempt failed, see $log" >&2
      return 1
    }
  done
  echo "$stem: no route after $attempts attempts" >&2
  return 1
}
source "$ECO_FLOW_SCRIPTS/eco_attempts.sh"

# the change
export ECO_IN=$released ECO_SPEF=eco1_released.spef
orfs run RUN_SCRIPT="$ECO_FLOW_SCRIPTS/eco_extract.tcl" RUN_LOG_NAME_STEM=eco1_released_extract
grep -q '^eco extract done' "$LOGS/eco1_released_extract.log"
export ECO_OUT=eco1_edited.odb
orfs run RUN_SCRIPT="$scripts/function.tcl" RUN_LOG_NAME_STEM=eco1_function
grep -q '^eco function done' "$LOGS/eco1_function.log"
export ECO_IN=eco1_edited.odb ECO_OUT=eco1_routed.odb
route eco1

# repair on the new wires
export ECO_IN=eco1_routed.odb ECO_SPEF=eco1_routed.spef
orfs run RUN_SCRIPT="$ECO_FLOW_SCRIPTS/eco_extract.tcl" RUN_LOG_NAME_STEM=eco1_routed_extract
grep -q '^eco extract done' "$LOGS/eco1_routed_extract.log"
export ECO_OUT=eco1_repaired.odb
orfs run RUN_SCRIPT="$scripts/repair.tcl" RUN_LOG_NAME_STEM=eco1_repair
grep -q '^eco repair done' "$LOGS/eco1_repair.log"
if grep -q ' 0 nets to route again' "$LOGS/eco1_repair.log"; then
  cp "$RESULTS/eco1_repaired.odb" "$RESULTS/eco1.odb"
  echo "eco1: nothing to route after repair"
  exit 0
fi
export ECO_IN=eco1_repaired.odb ECO_OUT=eco1.odb
route eco1_repair
