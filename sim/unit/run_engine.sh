#!/bin/bash
# usage: sim/unit/run_engine.sh
set -euo pipefail

cd "$(dirname "$0")/../.."
OUT=${BUILD:-build}/engine/unit
rm -rf "$OUT"
mkdir -p "$OUT"
SOURCES=$(ls rtl/engine/engine_*.v)
CHECK="python3 sim/unit/engine/check_engine.py"

# committed tables must match their generator
python3 rtl/engine/gen_rom.py --out "$OUT/generated"
diff -r "$OUT/generated" rtl/engine/generated

# verilator: every size, then a long run of mixed sizes back to back
verilator --binary -j 2 -Wno-fatal -Wno-WIDTH -Wno-INITIALDLY --top-module tb_engine \
  -Irtl/engine -Irtl/engine/generated --Mdir "$OUT/verilator" -o tb_engine \
  sim/unit/engine/tb_engine.v $SOURCES > "$OUT/verilator.log"
$CHECK --sim "$OUT/verilator/tb_engine" --work "$OUT/sizes" --mode sizes --count 3 --seed 1
$CHECK --sim "$OUT/verilator/tb_engine" --work "$OUT/random" --mode random --count 4000 --seed 2

# a reset in mid-traffic drops the jobs in flight, and a job is taken in the first clock after
$CHECK --sim "$OUT/verilator/tb_engine" --work "$OUT/reset" --mode random --count 600 --seed 5 \
  --reset-at 40000

# icarus: every size once
iverilog -g2005 -o "$OUT/tb_engine.vvp" -Irtl/engine -Irtl/engine/generated \
  sim/unit/engine/tb_engine.v $SOURCES
$CHECK --sim "vvp -n $OUT/tb_engine.vvp" --work "$OUT/icarus" --mode sizes --count 1 --seed 3

# the comparison must reject a pair whose radix-4 butterfly turns the wrong way
mkdir -p "$OUT/mutant"
cp rtl/engine/engine_*.v rtl/engine/engine_timing.vh "$OUT/mutant/"
sed -i "s/c_re <= MINUS_ONE; c_im <= ONE;/c_re <= ONE; c_im <= MINUS_ONE;/" "$OUT/mutant/engine_stage.v"
if cmp -s rtl/engine/engine_stage.v "$OUT/mutant/engine_stage.v"; then
  echo "FAIL: the mutant was not made"
  exit 1
fi
verilator --binary -j 2 -Wno-fatal -Wno-WIDTH -Wno-INITIALDLY --top-module tb_engine \
  -I"$OUT/mutant" -Irtl/engine/generated --Mdir "$OUT/mutant_verilator" -o tb_engine \
  sim/unit/engine/tb_engine.v "$OUT"/mutant/engine_*.v > "$OUT/mutant_verilator.log"
if $CHECK --sim "$OUT/mutant_verilator/tb_engine" --work "$OUT/mutant_run" --mode sizes \
    --count 1 --seed 4 > "$OUT/mutant_check.log"; then
  echo "FAIL: the comparison passed a wrong radix-4 butterfly"
  exit 1
fi
echo "PASS mutant: $(grep -c 'outputs differ' "$OUT/mutant_check.log") jobs differ from the model"
