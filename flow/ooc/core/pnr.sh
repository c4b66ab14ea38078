#!/bin/sh
# usage: flow/ooc/core/pnr.sh [speed grade 8] [seed 1], after synth.sh, with the same CORE_BUILD
set -eu
cd "$(dirname "$0")/../../.."

speed=${1:-8}
seed=${2:-1}
out=${CORE_BUILD:-build/core}/ooc
name=speed$speed-seed$seed
test -f "$out/core_control.json" || { echo "pnr: run flow/ooc/core/synth.sh first"; exit 1; }

# 120 MHz is a third above core_clk, to leave room for the whole design
nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --out-of-context --freq 120 \
    --json "$out/core_control.json" --seed "$seed" --placer static --threads 1 -q \
    --report "$out/report_$name.json" --log "$out/pnr_$name.log"

grep "Max frequency for clock" "$out/pnr_$name.log" | tail -1
