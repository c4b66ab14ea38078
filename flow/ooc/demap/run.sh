#!/bin/sh
# usage: flow/ooc/demap/run.sh [seed] [speed grade]
set -eu
cd "$(dirname "$0")/../../.."

out=${BUILD:-build}/txdemap/ooc_demap
seed=${1:-1}
speed=${2:-8}
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "read_verilog rtl/demap/demap.v; synth_ecp5 -top demap -json $out/demap.json"

# 120 MHz is a third above core_clk
nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --out-of-context \
    --json "$out/demap.json" --freq 120 --placer static --threads 1 --seed "$seed" \
    --report "$out/report_s${seed}_g$speed.json" -l "$out/pnr_s${seed}_g$speed.log" -q

grep -E "Max frequency for clock|^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|MULT18X18D|DP16KD):" "$out/pnr_s${seed}_g$speed.log" | tail -5
