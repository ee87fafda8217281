#!/bin/bash
# Place and route one seed
set -euo pipefail

netlist=$1
seed=$2
out=$3
mkdir -p "$out"

# Reset nets go onto global networks before packing, and every block RAM and
# multiplier is bound to the floorplan before placement. The static placer
# then places the logic around them; router2 routes.
echo "pnr: seed $seed into $out"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --lpf constraints/prach.lpf --json "$netlist" \
    --pre-pack flow/promote_resets.py --pre-place flow/floorplan.py \
    --placer "${PLACER:-static}" --router router2 --seed "$seed" \
    --textcfg "$out/prach_top.config" --report "$out/report.json" \
    --detailed-timing-report --write "$out/routed.json" --sdf "$out/prach_top.sdf" \
    --log "$out/nextpnr.log" ${PNR_EXTRA:-} || status=$?

# pack the bitstream when routing finished
if [ -f "$out/prach_top.config" ]; then
    ecppack --compress "$out/prach_top.config" "$out/prach_top.bit"
fi
echo "pnr: seed $seed exit ${status:-0}"
exit "${status:-0}"
