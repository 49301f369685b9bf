#!/bin/sh
# usage: nextpnr.sh netlist.json report.json textcfg|--pack-only [extra nextpnr options]
# a full run also writes the routed netlist next to the textcfg
set -e
netlist=$1
report=$2
output=$3
shift 3

flow=$(dirname "$0")
# NEXTPNR_SEED runs another seed of the same flow (make pnr-seeds)
seed=${NEXTPNR_SEED:-$(cat "$flow/seed")}

if [ "$output" = "--pack-only" ]; then
  stage="--pack-only"
else
  stage="--textcfg $output --write ${output%.config}_routed.json"
fi

exec nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$netlist" --lpf "$flow/../constraints/tpg.lpf" \
  --placer static --seed "$seed" \
  --report "$report" --detailed-timing-report \
  $stage "$@"
