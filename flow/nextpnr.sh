#!/bin/sh
# usage: nextpnr.sh netlist.json report.json textcfg|--pack-only [extra nextpnr options]
# a full run also writes the routed netlist next to the textcfg; it needs VARIANT (a or b) for
# the floorplan
set -e
netlist=$1
report=$2
output=$3
shift 3

flow=$(cd "$(dirname "$0")" && pwd)
# NEXTPNR_SEED runs another seed of the same flow (make pnr-seeds)
seed=${NEXTPNR_SEED:-$(cat "$flow/seed")}

if [ "$output" = "--pack-only" ]; then
  stage="--pack-only"
else
  : "${VARIANT:?nextpnr.sh: VARIANT must name the floorplan variant}"
  export VARIANT FLOW_DIR="$flow" FLOORPLAN_REPORT="${report%.json}_floorplan.txt"
  stage="--pre-place $flow/place_floorplan.py --pre-route $flow/lock_routes.py --textcfg $output --write ${output%.config}_routed.json"
fi

# HeAP, because the static placer does not start block RAM legalisation while the RAM overlap
# stays above 15% (variant A), and it keeps region constraints only from legalisation on
# The legaliser's attempt limit is the cell count squared over 8, taken in a 32-bit int. Above
# 46,341 cells it wraps, and where it wraps negative nextpnr falls back to 10,000 attempts, too few
# at this fill (both variants at d62250b failed on an expansion flop), so the limit is switched off
exec nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$netlist" --lpf "$flow/../constraints/tpg.lpf" \
  --placer heap --placer-heap-cell-placement-timeout 0 --seed "$seed" \
  --report "$report" --detailed-timing-report \
  $stage "$@"
