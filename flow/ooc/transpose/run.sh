#!/bin/sh
# usage: flow/ooc/transpose/run.sh [speed grade 8] [seed 1] [top transpose]
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
speed=${1:-8}
seed=${2:-1}
top=${3:-transpose}
out=${BUILD:-$root/build}/transpose/ooc/$top-speed$speed-seed$seed
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "
    read_verilog -DSYNTHESIS $root/rtl/transpose/transpose_address.v
    read_verilog -DSYNTHESIS $root/rtl/transpose/transpose_bank.v
    read_verilog -DSYNTHESIS $root/rtl/transpose/transpose_read.v
    read_verilog -DSYNTHESIS $root/rtl/transpose/transpose.v
    synth_ecp5 -top $top -json $out/netlist.json
    tee -q -o $out/utilization.txt stat"

nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --out-of-context --freq 120 \
    --json "$out/netlist.json" --seed "$seed" --placer static --threads 1 -q \
    --report "$out/report.json" --detailed-timing-report --log "$out/nextpnr.log"

grep "Max frequency for clock" "$out/nextpnr.log" | tail -1
