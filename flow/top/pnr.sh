#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

seed=${1:-1}
speed=${SPEED:-8}
out=build/top/pnr_s${speed}_seed${seed}
mkdir -p "$out"
test -f build/top/meagre_top.json || { echo "pnr: run flow/top/synth.sh first"; exit 1; }

# no allow-fail or allow-unconstrained option, by rule; the floorplan is applied before
# placement (FLOORPLAN=none runs without it)
floorplan=${FLOORPLAN:-flow/top/floorplan.tsv}
preplace=()
if [ "$floorplan" != none ]; then
    test -f "$floorplan" || { echo "pnr: floorplan $floorplan not found"; exit 1; }
    preplace=(--pre-place flow/top/floorplan.py)
fi
FLOORPLAN=$floorplan nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --lpf constraints/meagre_top.lpf \
    --json build/top/meagre_top.json --placer static --threads 1 --seed "$seed" "${preplace[@]}" \
    --write "$out/routed.json" --textcfg "$out/meagre_top.config" \
    --report "$out/report.json" --detailed-timing-report -l "$out/nextpnr.log" -q \
    && status=0 || status=$?

python3 flow/top/summary.py --log "$out/nextpnr.log" --report "$out/report.json" \
    --out "$out/summary.md" || true
if [ -f "$out/routed.json" ]; then
    python3 flow/top/placement_png.py "$out/routed.json" "$out/placement.png"
fi
# nextpnr writes the configuration once routing succeeds, even when a clock misses its
# target, so the bitstream is packed whenever it exists; the exit status still reports
# the timing result
if [ -s "$out/meagre_top.config" ] && grep -q "Routing complete" "$out/nextpnr.log"; then
    ecppack --input "$out/meagre_top.config" --bit "$out/meagre_top.bit"
    echo "pnr: bitstream packed (not committed)"
fi
echo "pnr: seed $seed grade $speed exit $status, summary in $out/summary.md"
exit "$status"
