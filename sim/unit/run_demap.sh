#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

here=sim/unit/demap
out=${BUILD:-build}/txdemap/unit_demap
rm -rf "$out"
mkdir -p "$out"

verilator --lint-only -Wall rtl/demap/demap.v

python3 $here/gen_vectors.py "$out/vectors" --seed 1
python3 $here/gen_vectors.py "$out/damaged" --seed 1 --damage

iverilog -g2012 -Wall -Wno-timescale -o "$out/icarus.vvp" $here/tb_demap.v rtl/demap/demap.v
verilator --binary --timing -j 2 --top-module tb_demap -Mdir "$out/verilator_obj" -o tb \
    $here/tb_demap.v rtl/demap/demap.v > "$out/verilator_build.log"

vvp -n "$out/icarus.vvp" +dir="$out/vectors" | tee "$out/icarus.log"
"$out/verilator_obj/tb" +dir="$out/vectors" | tee "$out/verilator.log"
grep -q "^PASS tb_demap" "$out/icarus.log"
grep -q "^PASS tb_demap" "$out/verilator.log"

# one expected group is wrong on purpose, and both simulators must say so
for sim in icarus verilator; do
    if [ $sim = icarus ]; then
        status=0; vvp -n "$out/icarus.vvp" +dir="$out/damaged" > "$out/damaged_$sim.log" 2>&1 || status=$?
    else
        status=0; "$out/verilator_obj/tb" +dir="$out/damaged" > "$out/damaged_$sim.log" 2>&1 || status=$?
    fi
    if [ $status -eq 0 ] || ! grep -q "^FAIL tb_demap: group" "$out/damaged_$sim.log"; then
        echo "FAIL run_demap: $sim passed a damaged expected group"
        exit 1
    fi
done
echo "damaged expected group rejected by icarus and verilator"
echo "PASS run_demap"
