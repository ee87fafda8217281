#!/bin/bash
# Place and route one seed
set -euo pipefail

netlist=$1
seed=$2
out=$3
mkdir -p "$out"
rm -rf "$out"/{prach_top.config,prach_top.bit,prach_top.sdf,report.json,routed.json,nextpnr.log,diagnostic}

# Reset nets go onto global networks before packing, and every block RAM and
# multiplier is bound to the floorplan before placement. The static placer
# then places the logic around them; router2 routes.
place_and_route() {
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
        --lpf constraints/prach.lpf --json "$netlist" \
        --pre-pack flow/promote_resets.py --pre-place flow/floorplan.py \
        --placer "${PLACER:-static}" --router router2 --seed "$seed" \
        --textcfg "$1/prach_top.config" --report "$1/report.json" \
        --detailed-timing-report --write "$1/routed.json" --sdf "$1/prach_top.sdf" \
        --log "$1/nextpnr.log" "${@:2}"
}

echo "pnr: seed $seed into $out"
place_and_route "$out" ${PNR_EXTRA:-} || status=$?

# pack the bitstream when routing finished
if [ -f "$out/prach_top.config" ]; then
    ecppack --compress "$out/prach_top.config" "$out/prach_top.bit"
fi

# A missed clock stops nextpnr before it writes the routed netlist, which the
# hold and crossing checks read. Rerun the seed with allow-fail for that
# netlist alone, and keep it only when its SDF equals the judged run's, so
# that both runs routed exactly the same.
if [ "${status:-0}" != 0 ] && [ -f "$out/prach_top.sdf" ] && [ ! -f "$out/routed.json" ]; then
    echo "pnr: seed $seed failed timing, rerun for its netlist in $out/diagnostic"
    mkdir -p "$out/diagnostic"
    place_and_route "$out/diagnostic" --timing-allow-fail || true
    if cmp -s "$out/prach_top.sdf" "$out/diagnostic/prach_top.sdf"; then
        echo "pnr: seed $seed diagnostic rerun routed identically"
    else
        echo "pnr: seed $seed diagnostic rerun differs from the judged run, netlist discarded"
        rm -f "$out/diagnostic/routed.json"
    fi
fi
echo "pnr: seed $seed exit ${status:-0}"
exit "${status:-0}"
