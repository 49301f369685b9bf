#!/bin/sh
# usage: nextpnr.sh netlist.json report.json textcfg|--pack-only [extra nextpnr options]
# a full run also writes the routed netlist next to the textcfg; it needs VARIANT (a or b) for
# the floorplan and SEED overrides flow/seed
set -e
netlist=$1
report=$2
output=$3
shift 3

flow=$(cd "$(dirname "$0")" && pwd)
seed=${SEED:-$(cat "$flow/seed")}

if [ "$output" = "--pack-only" ]; then
  stage="--pack-only"
else
  : "${VARIANT:?nextpnr.sh: VARIANT must name the floorplan variant}"
  export VARIANT FLOW_DIR="$flow" FLOORPLAN_REPORT="${report%.json}_floorplan.txt"
  stage="--pre-place $flow/place_floorplan.py --pre-route $flow/lock_routes.py --textcfg $output --write ${output%.config}_routed.json"
fi

# HeAP, because the static placer does not legalise block RAM while the RAM overlap stays above
# 15%, which two stacked expansion banks per bin can hold forever (variant A at d27c6c1)
exec nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$netlist" --lpf "$flow/../constraints/tpg.lpf" \
  --placer heap --seed "$seed" \
  --report "$report" --detailed-timing-report \
  $stage "$@"
