#!/bin/sh
# usage: flow/ooc/regs/run.sh [seed] [speed grade] [sdc]
set -eu
cd "$(dirname "$0")/../../.."

out=${BUILD:-build}/regs/ooc
seed=${1:-1}
speed=${2:-8}
sdc=${3:-flow/ooc/regs/regs_ooc.sdc}
mkdir -p "$out"

# out of context the SPI pins have no I/O cells, so the pin registers stay in the fabric
yosys -q -l "$out/synth.log" -p "read_verilog rtl/cdc/cdc_sync.v rtl/cdc/cdc_link.v \
    rtl/cdc/cdc_link_end.v rtl/cdc/cdc_toggle.v rtl/cdc/cdc_handshake.v \
    rtl/regs/spi_slave.v rtl/regs/counter_snap.v rtl/regs/shadow_table.v \
    rtl/regs/table_check.v rtl/regs/regs.v flow/ooc/regs/regs_ooc.v; \
    synth_ecp5 -top regs_ooc; setattr -unset syn_useioff; write_json $out/regs.json; \
    tee -o $out/synth_stat.txt stat"
python3 flow/ooc/link_rx/reset_nets.py "$out/regs.json"

nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --out-of-context \
    --json "$out/regs.json" --sdc "$sdc" --placer static --threads 1 --seed "$seed" \
    --report "$out/report_s${seed}_g$speed.json" -l "$out/pnr_s${seed}_g$speed.log" -q

python3 flow/ooc/regs/check_timing.py "$out/report_s${seed}_g$speed.json"
