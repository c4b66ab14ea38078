#!/bin/sh
# usage: flow/ooc/link_tx/run.sh [seed] [speed grade]
set -eu
cd "$(dirname "$0")/../../.."

seed=${1:-1}
speed=${2:-8}
out=${BUILD:-build}/txdemap/ooc_link_tx
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "read_verilog rtl/link_tx/link_tx.v rtl/link_rx/crc_par.v \
    flow/ooc/link_tx/link_tx_ooc.v; synth_ecp5 -top link_tx_ooc -json $out/link_tx.json"
python3 flow/ooc/link_rx/reset_nets.py "$out/link_tx.json"

# 107 MHz is a third above tx_clk, to leave room for the full design
nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --out-of-context \
    --json "$out/link_tx.json" --freq 107 --placer static --threads 1 --seed "$seed" \
    --report "$out/report_s${seed}_g$speed.json" -l "$out/pnr_s${seed}_g$speed.log" -q

grep -E "Max frequency for clock|^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|MULT18X18D|DP16KD):" "$out/pnr_s${seed}_g$speed.log" | tail -5
