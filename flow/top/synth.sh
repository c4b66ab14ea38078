#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/top
mkdir -p "$out"
for tool in yosys python3; do
    command -v "$tool" >/dev/null || { echo "synth: $tool not found"; exit 1; }
done

# the committed engine tables must match their generator
rm -rf "$out/generated_check"
python3 rtl/engine/gen_rom.py --out "$out/generated_check" > /dev/null
diff -r "$out/generated_check" rtl/engine/generated > /dev/null || { echo "synth: rtl/engine/generated is stale"; exit 1; }
files=$(grep -v '^#' flow/top/files.txt | tr '\n' ' ')
for f in $files; do
    test -f "$f" || { echo "synth: $f listed in flow/top/files.txt is missing"; exit 1; }
done
for f in $(find rtl -name '*.v' | sort); do
    echo " $files " | grep -q " $f " || { echo "synth: $f is not in flow/top/files.txt"; exit 1; }
done

# -nowidelut keeps the LUT count comparable with the estimates
yosys -l "$out/synth.log" -q -p "read_verilog -DSYNTHESIS -I rtl/engine -I rtl/engine/generated -I rtl/core $files; \
    synth_ecp5 -top meagre_top -nowidelut -json $out/meagre_top.json; \
    tee -o $out/synth_stat.txt stat"
grep -q "meagre_top" "$out/synth_stat.txt" || { echo "synth: no statistics for meagre_top"; exit 1; }

# no register may drive both engines of a stage
python3 flow/top/engine_shared.py "$out/meagre_top.json"
echo "synth: $out/meagre_top.json"
