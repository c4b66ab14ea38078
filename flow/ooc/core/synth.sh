#!/bin/sh
# usage: flow/ooc/core/synth.sh, with CORE_BUILD naming the build folder (default build/core)
set -eu
cd "$(dirname "$0")/../../.."

out=${CORE_BUILD:-build/core}/ooc
mkdir -p "$out"
sources="rtl/cdc/cdc_sync.v $(ls rtl/core/core_*.v | grep -v core_ctrl.v | grep -v core_results.v)
    flow/ooc/core/core_control_ooc.v"

# the netlist for place and route, and a second run kept hierarchical for the figures per
# module; -nowidelut as in the whole-design synthesis
yosys -q -l "$out/synth.log" -p "
    read_verilog -DSYNTHESIS -Irtl/core $(echo $sources)
    synth_ecp5 -top core_control_ooc -nowidelut -json $out/core_control.json
    tee -q -o $out/utilization.txt stat"

yosys -q -l "$out/modules.log" -p "
    read_verilog -DSYNTHESIS -Irtl/core $(echo $sources)
    synth_ecp5 -top core_control_ooc -nowidelut -noflatten
    tee -q -o $out/modules.txt stat"

grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD|MULT18X18D)$" "$out/utilization.txt"
