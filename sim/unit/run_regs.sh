#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."
build=${BUILD:-build}/regs/sim
mkdir -p "$build"

for tool in iverilog vvp verilator; do
    command -v "$tool" >/dev/null || { echo "FAIL run_regs: $tool not found"; exit 1; }
done

rtl="rtl/regs/spi_slave.v rtl/regs/counter_snap.v rtl/regs/shadow_table.v rtl/regs/table_check.v
     rtl/regs/regs.v rtl/cdc/cdc_sync.v rtl/cdc/cdc_link.v rtl/cdc/cdc_link_end.v
     rtl/cdc/cdc_toggle.v rtl/cdc/cdc_handshake.v"
bench="sim/unit/regs/tb_regs.v"

# a run passes only with exit code 0 and its PASS line
run() {
    local name=$1
    shift
    if "$@" > "$build/$name.log" 2>&1 && grep -q "^PASS tb_regs" "$build/$name.log"; then
        echo "pass $name: $(grep '^PASS tb_regs' "$build/$name.log")"
    else
        echo "FAIL run_regs: $name, see $build/$name.log"
        grep -m5 "FAIL" "$build/$name.log" || tail -5 "$build/$name.log"
        exit 1
    fi
}

verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --top-module regs $rtl
echo "pass lint"

iverilog -g2005 -Wall -Wno-timescale -I sim/unit/regs -o "$build/tb_regs.vvp" $bench $rtl
run icarus_25mhz vvp -n "$build/tb_regs.vvp" +rounds=6
run icarus_slow vvp -n "$build/tb_regs.vvp" +slow +only=quick

verilator --binary --timing -j 2 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style -Isim/unit/regs \
    --top-module tb_regs -Mdir "$build/verilator" $bench $rtl > "$build/verilator_build.log" 2>&1 ||
    { echo "FAIL run_regs: verilator build, see $build/verilator_build.log"; exit 1; }
run verilator_25mhz "$build/verilator/Vtb_regs"
run verilator_slow "$build/verilator/Vtb_regs" +slow

# each rule disabled in turn must be caught
for rule in 1 2 3 4 5 6 7; do
    iverilog -g2005 -Wno-timescale -I sim/unit/regs -P tb_regs.DISABLED_RULE=$rule \
        -o "$build/tb_rule$rule.vvp" $bench $rtl
    if vvp -n "$build/tb_rule$rule.vvp" +only=rules +stop_on_fail > "$build/rule$rule.log" 2>&1; then
        echo "FAIL run_regs: the build without rule $rule passed"
        exit 1
    fi
    grep -q "^FAIL .*rule" "$build/rule$rule.log" ||
        { echo "FAIL run_regs: the build without rule $rule stopped for another reason"; exit 1; }
    echo "pass rule $rule caught: $(grep -m1 '^FAIL' "$build/rule$rule.log")"
done

echo "PASS run_regs"
