#!/bin/sh
# ECO route in rounds, each in sessions of its own, since a second detailed route in one session
# took it from 23 to 41 GB. A round routes the listed nets with every other net held
# (flow/eco_route.tcl) and checks the rules around them (flow/eco_check.tcl). The next round takes
# up both nets of each violation that the check found, routes them globally again
# (flow/eco_guides.tcl) and routes them with the rest held. The check of the last round
# (eco_route_rounds in the settings) names the violations that are left.
#
# Environment: FLOW_ECO_REPAIRED (database from the repair session), FLOW_ECO_NETS (its changed
# nets), FLOW_ECO_DIR (scratch folder), FLOW_DB_OUT, FLOW_REPORTS, FLOW_LOGS, FLOW_ECO_THREADS.
set -eu
dir=$FLOW_ECO_DIR
mkdir -p "$dir"
db=$FLOW_ECO_REPAIRED
nets=$FLOW_ECO_NETS
round=1
: > "$FLOW_LOGS/5_eco_route.time"
run() {
  name=$1
  script=$2
  shift 2
  env "$@" FLOW_REPORTS="$FLOW_REPORTS" /usr/bin/time -f "$name: peak memory %M kB, %e s" \
    -a -o "$FLOW_LOGS/5_eco_route.time" \
    openroad -exit -no_init -threads "$FLOW_ECO_THREADS" -log "$FLOW_LOGS/$name.log" "flow/$script"
  tail -n 1 "$FLOW_LOGS/5_eco_route.time"
}
while :; do
  run "5_eco_route_$round" eco_route.tcl FLOW_DB_IN="$db" FLOW_ECO_NETS="$nets" \
    FLOW_DB_OUT="$dir/route_$round.odb" FLOW_ECO_DRC="$FLOW_REPORTS/5_eco_drc_$round.rpt"
  run "5_eco_check_$round" eco_check.tcl FLOW_DB_IN="$dir/route_$round.odb" FLOW_ECO_NETS="$nets" \
    FLOW_ECO_ROUND=$round FLOW_ECO_CHECK_DIR="$dir/check_$round" \
    FLOW_ECO_VIOLATIONS="$FLOW_REPORTS/5_eco_violations_$round.txt" FLOW_ECO_NEXT="$dir/nets_$((round + 1)).txt"
  if [ ! -s "$dir/nets_$((round + 1)).txt" ]; then
    break
  fi
  run "5_eco_guides_$((round + 1))" eco_guides.tcl FLOW_DB_IN="$dir/route_$round.odb" \
    FLOW_ECO_NETS="$dir/nets_$((round + 1)).txt" FLOW_DB_OUT="$dir/guides_$((round + 1)).odb"
  db=$dir/guides_$((round + 1)).odb
  nets=$dir/nets_$((round + 1)).txt
  round=$((round + 1))
done
cp "$dir/route_$round.odb" "$FLOW_DB_OUT"
