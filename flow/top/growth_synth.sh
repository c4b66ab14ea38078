#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${GROWTH_BUILD:-build/top/growth}
mkdir -p "$out"
command -v yosys >/dev/null || { echo "growth_synth: yosys not found"; exit 1; }

files=$(grep -v '^#' flow/top/files.txt | tr '\n' ' ')
for f in $files; do
    test -f "$f" || { echo "growth_synth: $f listed in flow/top/files.txt is missing"; exit 1; }
done

# same sources and options as flow/top/synth.sh, with the hierarchy kept so that every
# cell sits under the instance that owns it
rm -f "$out/meagre_top.json"
yosys -l "$out/synth.log" -q -p "read_verilog -DSYNTHESIS -I rtl/engine -I rtl/engine/generated -I rtl/core $files; \
    synth_ecp5 -top meagre_top -nowidelut -noflatten -json $out/meagre_top.json; \
    tee -o $out/synth_stat.txt stat"
test -s "$out/meagre_top.json" || { echo "growth_synth: no netlist written"; exit 1; }
echo "growth_synth: $out/meagre_top.json"
