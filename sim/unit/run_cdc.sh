#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_BUILD:-${BUILD:-$root/build}/clocks/unit}
mkdir -p "$out"
cd "$root"

for tool in iverilog vvp verilator timeout; do
    command -v "$tool" > /dev/null || { echo "run_cdc: $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done

models=(sim/primitives/models.vlt -y sim/primitives)
cdc=(rtl/cdc/*.v)
clocking=(rtl/clocking/*.v rtl/cdc/*.v)
phy=(rtl/clocking/*.v rtl/cdc/*.v rtl/phy/*.v)

declare -A sources=(
    [tb_cdc_async_fifo]="sim/unit/cdc/tb_cdc_async_fifo.v ${cdc[*]}"
    [tb_cdc_toggle]="sim/unit/cdc/tb_cdc_toggle.v ${cdc[*]}"
    [tb_cdc_handshake]="sim/unit/cdc/tb_cdc_handshake.v ${cdc[*]}"
    [tb_cdc_gray_count]="sim/unit/cdc/tb_cdc_gray_count.v ${cdc[*]}"
    [tb_rx_clock_monitor]="sim/unit/clocking/tb_rx_clock_monitor.v rtl/clocking/rx_clock_monitor.v rtl/cdc/cdc_sync.v"
    [tb_meagre_clocks]="sim/unit/clocking/tb_meagre_clocks.v ${clocking[*]}"
    [tb_lvds_phy]="sim/unit/clocking/tb_lvds_phy.v ${phy[*]}"
)
tests=(tb_cdc_async_fifo tb_cdc_toggle tb_cdc_handshake tb_cdc_gray_count
       tb_rx_clock_monitor tb_meagre_clocks tb_lvds_phy)

# the crossing testbenches run a second time with synchronizer bits captured one edge late
# at random when they changed within 3 ns of the edge
skewed=(tb_cdc_async_fifo tb_cdc_toggle tb_cdc_handshake tb_cdc_gray_count)
skew=3.0

passed=0
failed=0

record() {
    if [ "$2" = pass ]; then
        passed=$((passed + 1))
        echo "PASS $1"
    else
        failed=$((failed + 1))
        echo "FAIL $1 ($3)"
    fi
}

# a run passes only with its own PASS line, no FAIL line and a zero exit code
judge() {
    local name=$1 log=$2 code=$3 test=${4:-${1%% *}}
    if [ "$code" -ne 0 ]; then
        record "$name" fail "exit code $code, see $log"
    elif grep -q "FAIL" "$log"; then
        record "$name" fail "$(grep -m1 FAIL "$log")"
    elif ! grep -q "^PASS $test" "$log"; then
        record "$name" fail "no PASS line in $log"
    else
        record "$name" pass
    fi
}

# lint
for top in cdc_async_fifo cdc_toggle cdc_handshake cdc_gray_count meagre_clocks lvds_rx_phy lvds_tx_phy; do
    log=$out/lint_$top.log
    verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-PROCASSINIT --timescale 1ns/1fs \
        "${models[@]}" rtl/cdc/*.v rtl/clocking/*.v rtl/phy/*.v --top-module $top > "$log" 2>&1
    code=$?
    if [ $code -eq 0 ] && ! grep -q "%Warning\|%Error" "$log"; then
        record "lint $top" pass
    else
        record "lint $top" fail "see $log"
    fi
done

run_test() {
    local test=$1 tag=$2 icarus_define=$3 verilator_define=$4
    local files log
    read -r -a files <<< "${sources[$test]}"

    log=$out/$test$tag.icarus.log
    if iverilog -g2012 $icarus_define -o "$out/$test$tag.vvp" -y sim/primitives "${files[@]}" > "$log" 2>&1; then
        timeout 900 vvp -n "$out/$test$tag.vvp" >> "$log" 2>&1
        judge "$test$tag icarus" "$log" $? "$test"
    else
        record "$test$tag icarus" fail "compile, see $log"
    fi

    log=$out/$test$tag.verilator.log
    if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1fs \
            $verilator_define "${models[@]}" --top-module $test -Mdir "$out/vl_$test$tag" \
            "${files[@]}" > "$log" 2>&1; then
        timeout 900 "$out/vl_$test$tag/V$test" >> "$log" 2>&1
        judge "$test$tag verilator" "$log" $? "$test"
    else
        record "$test$tag verilator" fail "compile, see $log"
    fi
}

for test in "${tests[@]}"; do
    run_test "$test" "" "" ""
done

# the transmit FIFO's form, with a fabric register behind the block RAM
run_test tb_cdc_async_fifo "_stage" "-Ptb_cdc_async_fifo.OUTPUT_STAGE=1" "-GOUTPUT_STAGE=1"

for test in "${skewed[@]}"; do
    run_test "$test" "_skewed" "-DCDC_RANDOM_CAPTURE=$skew" "+define+CDC_RANDOM_CAPTURE=$skew"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
