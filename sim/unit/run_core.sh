#!/bin/sh
# usage: sim/unit/run_core.sh [--icarus] [case.json ...]
# CORE_BUILD names the build folder (default build/core); the runs go to its unit/ folder.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/sim/unit/core
out=${CORE_BUILD:-$root/build/core}/unit
status=0
simulator=verilator
if [ "${1:-}" = "--icarus" ]; then
    simulator=icarus
    shift
fi

fail() {
    echo "FAIL $*"
    status=1
}

for tool in iverilog vvp verilator python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ $status -eq 0 ] || exit 1

rm -rf "$out"
mkdir -p "$out"
cd "$root" || exit 1

engine_rtl="rtl/cdc/cdc_sync.v rtl/demap/demap.v rtl/transpose/transpose_address.v
    rtl/transpose/transpose_bank.v rtl/transpose/transpose_read.v rtl/transpose/transpose.v
    $(ls rtl/engine/engine_*.v)"
core_rtl="$(ls rtl/core/core_*.v)"
pack_rtl="rtl/core/core_pack.v rtl/core/core_fifo.v"
includes="-Irtl/core -Irtl/engine -Irtl/engine/generated"

build_core() {
    verilator --binary --timing -j 1 -Wno-lint -Wno-style $includes --top-module tb_core \
        -Mdir "$out/$1" -o tb_core "$here/tb_core.v" $engine_rtl $2 > "$out/$1.build" 2>&1
}

# builds
build_core vl_core "$core_rtl" || fail "verilator build of tb_core, see $out/vl_core.build"
iverilog -g2005 -Wall -Wno-timescale -Wno-sensitivity-entire-array -Wno-portbind $includes \
    -o "$out/tb_core.vvp" "$here/tb_core.v" $engine_rtl $core_rtl > "$out/icarus_core.build" 2>&1 \
    || fail "icarus build of tb_core, see $out/icarus_core.build"
verilator --binary --timing -j 1 -Wno-lint -Wno-style --top-module tb_core_pack \
    -Mdir "$out/vl_pack" -o tb_core_pack "$here/tb_core_pack.v" $pack_rtl \
    > "$out/vl_pack.build" 2>&1 || fail "verilator build of tb_core_pack"
[ $status -eq 0 ] || exit 1

# LLR packing against its own reference, with stalls on both sides
for seed in 1 2 3; do
    work=$out/pack_$seed
    mkdir -p "$work"
    python3 "$here/pack_case.py" make "$work" --seed $seed --blocks 150
    "$out/vl_pack/tb_core_pack" +dir="$work" $(cat "$work/counts.txt") +seed=$seed \
        +stall=$((seed * 20 - 20)) > "$work/run.out" 2>&1 || fail "pack run $seed"
    python3 "$here/pack_case.py" check "$work" --seed $seed --blocks 150 || fail "pack seed $seed"
done

# model cases
run_case() {
    name=$1
    binary=$2
    shift 2
    work=$out/$name
    python3 "$here/prepare.py" "$@" --out "$work" > "$work.prepare" 2>&1 \
        || { fail "$name: prepare, see $work.prepare"; return 1; }
    if [ $simulator = icarus ]; then
        vvp -n "$out/tb_core.vvp" +dir="$work" $(cat "$work/plusargs.txt") > "$work/run.out" 2>&1
    else
        "$binary" +dir="$work" $(cat "$work/plusargs.txt") > "$work/run.out" 2>&1
    fi
    [ $? -eq 0 ] || { fail "$name: simulation, see $work/run.out"; return 1; }
    python3 "$here/check_core.py" "$work" || { status=1; return 1; }
}

core=$out/vl_core/tb_core
if [ $# -gt 0 ]; then
    for case in "$@"; do
        run_case "$(basename "$case" .json)" "$core" "$case"
    done
    exit $status
fi

# link test cases drive the PRBS modes and carry no traffic for the core
for case in tests/cases/short_*.json tests/cases/bank_defeat.json; do
    if grep -q '"link_test"' "$case"; then
        echo "SKIP $(basename "$case" .json): link test case, no core traffic"
        continue
    fi
    run_case "$(basename "$case" .json)" "$core" "$case"
done
run_case latency "$core" tests/cases/slot_latency.json --set symbols=4 \
    && { python3 "$here/latency_steps.py" "$out/latency" || status=1; }
run_case latency_cross "$core" tests/cases/slot_latency_cross.json --set symbols=4
# every symbol of short_tx_reset closes within the IDLE run owed after the reset, so three
# more symbols are sent to see the latency measured again
run_case tx_reset_long "$core" tests/cases/short_tx_reset.json --set symbols=7

# the same stimulus with the tx reset released so that a later normal close falls on the
# last clock of the stale count and, in a second run, on the first clock after it. The first
# run adds a tx reset whose synchronized level rises in the clock after the next normal close.
# A third run adds a tx reset that meets the last SYMBOL_END in the output queue.
work=$out/tx_reset_long
placement=$(python3 "$here/check_core.py" "$work" --place-stale-edge 2> /dev/null | grep '^+tx_release')
if [ -n "$placement" ]; then
    set -- $placement
    for run in inside outside queue; do
        case $run in
            inside)  name=tx_reset_edge_inside;  extra="$1 $2"; edge="--stale-edge inside" ;;
            outside) name=tx_reset_edge_outside; extra=$3;      edge="--stale-edge outside" ;;
            queue)   name=tx_reset_queue;        extra=$4;      edge= ;;
        esac
        folder=$out/$name
        mkdir -p "$folder"
        cp "$work"/*.hex "$work/expect.json" "$work/expected.txt" "$folder/"
        if "$core" +dir="$folder" $(cat "$work/plusargs.txt") $extra > "$folder/run.out" 2>&1; then
            python3 "$here/check_core.py" "$folder" $edge || status=1
        else
            fail "$name: simulation, see $folder/run.out"
        fi
    done
else
    fail "tx_reset_long: no placement of the stale edges"
fi

# short_drop_frame with a tx reset pulse that puts its close with drops, and then its lost
# symbol, in the synchronized tx reset level and under the start_hold after it, so that each
# is passed over for that reason
work=$out/short_drop_frame
placement=$(python3 "$here/check_core.py" "$work" --place-drop-pulses 2> /dev/null | grep '^+tx_pulse')
if [ -n "$placement" ]; then
    set -- $placement
    for run in drops_reset drops_hold lost_reset lost_hold; do
        case $run in
            drops_reset) extra=$1; reason="closed with drops in a tx reset" ;;
            drops_hold)  extra=$2; reason="closed with drops under start_hold" ;;
            lost_reset)  extra=$3; reason="lost, made in a tx reset" ;;
            lost_hold)   extra=$4; reason="lost, made under start_hold" ;;
        esac
        name=tx_pulse_$run
        folder=$out/$name
        mkdir -p "$folder"
        cp "$work"/*.hex "$work/expect.json" "$work/expected.txt" "$folder/"
        if "$core" +dir="$folder" $(cat "$work/plusargs.txt") $extra > "$folder/run.out" 2>&1; then
            python3 "$here/check_core.py" "$folder" --expect-pass "$reason" || status=1
        else
            fail "$name: simulation, see $folder/run.out"
        fi
    done
    python3 "$here/check_core.py" "$work" --expect-pass "lost, made under start_hold" \
        > "$out/tx_pulse_none.check" \
        && fail "short_drop_frame without a pulse passed the check for a lost symbol made under start_hold"
    echo "no pulse: $(grep -m 1 'no symbol passed over' "$out/tx_pulse_none.check")"
else
    fail "short_drop_frame: no placement of the tx reset pulses"
fi

# short_tx_reset with a tx reset pulse whose synchronized level rises in the clock of its
# first count command, which must not be written then, and in the clock after it, which
# loses the count with the entries that the reset empties
work=$out/short_tx_reset
placement=$(python3 "$here/check_core.py" "$work" --place-count-pulses 2> /dev/null | grep '^+tx_pulse')
if [ -n "$placement" ]; then
    set -- $placement
    for run in count_rise count_lost; do
        case $run in
            count_rise) extra=$1; expect= ;;
            count_lost) extra=$2; expect=--expect-lost ;;
        esac
        name=tx_pulse_$run
        folder=$out/$name
        mkdir -p "$folder"
        cp "$work"/*.hex "$work/expect.json" "$work/expected.txt" "$folder/"
        if "$core" +dir="$folder" $(cat "$work/plusargs.txt") $extra > "$folder/run.out" 2>&1; then
            python3 "$here/check_core.py" "$folder" $expect || status=1
        else
            fail "$name: simulation, see $folder/run.out"
        fi
    done
else
    fail "short_tx_reset: no placement of the count pulses"
fi

# a tx reset released while the readout waits on a symbol whose window stays open past the
# stale count, so that the waiting SYMBOL_START gives way to the count of the symbols passed
run_case tx_reset_count_first "$core" "$here/tx_reset_count_first.json" \
    && { python3 "$here/check_core.py" "$out/tx_reset_count_first" --expect-count-first || status=1; }

# protocol cases, each run once or, with an rx reset against a GOOD, once per offset
protocol_cases=0
for case in tests/cases/protocol/*.txt; do
    [ "$(basename "$case")" = README.txt ] && continue
    protocol_cases=$((protocol_cases + 1))
    name=protocol_$(basename "$case" .txt)
    work=$out/$name
    python3 "$here/protocol.py" model "$case" > /dev/null || { fail "$name: no model line"; continue; }
    python3 "$here/protocol.py" make "$case" --out "$work" > "$work.prepare" 2>&1 \
        || { fail "$name: prepare, see $work.prepare"; continue; }
    run=0
    while read -r extra; do
        run=$((run + 1))
        folder=$work/run$run
        mkdir -p "$folder"
        cp "$work"/*.hex "$work/protocol.json" "$folder/"
        "$core" +dir="$folder" $(cat "$work/plusargs.txt") $extra > "$folder/run.out" 2>&1 \
            || { fail "$name $extra: simulation, see $folder/run.out"; continue; }
        python3 "$here/protocol.py" check "$case" --out "$folder" > "$folder/check.out" \
            || { cat "$folder/check.out"; fail "$name $extra"; }
    done < "$work/runs.txt"
    [ $run -gt 0 ] || fail "$name: no run"
    [ -f "$work/run$run/check.out" ] && echo "$(tail -1 "$work/run$run/check.out") ($run run(s))"
done
[ $protocol_cases -gt 0 ] || fail "no protocol cases found"

# the messages check must catch a block that differs
work=$out/protocol_transpose_reuse/run1
if [ -f "$work/protocol.json" ]; then
    planted=$out/planted_protocol
    rm -rf "$planted"
    cp -r "$work" "$planted"
    python3 -c "
import json, sys
path = sys.argv[1] + '/protocol.json'
checks = json.load(open(path))
checks['blocks'][-1]['words'][0][1] ^= 1 << 40
json.dump(checks, open(path, 'w'))" "$planted"
    python3 "$here/protocol.py" check tests/cases/protocol/transpose_reuse.txt --out "$planted" \
        > "$planted/check.out" && fail "the messages check passed a changed LLR"
    echo "messages check with a changed LLR: $(tail -1 "$planted/check.out")"
else
    fail "no run of protocol_transpose_reuse for the planted block"
fi

# each check must catch a planted fault in a log
work=$out/short_random
if [ -f "$work/tb.log" ]; then
    planted=$out/planted
    mkdir -p "$planted"
    cp "$work/expect.json" "$work/expected.txt" "$planted/"
    awk '$1 == "P" && substr($4, 1, 1) == "2" && !done { $4 = substr($4, 1, 20) (substr($4, 21, 1) == "4" ? "0" : "4"); done = 1 } { print }' \
        "$work/tb.log" > "$planted/tb.log"
    python3 "$here/check_core.py" "$planted" > "$planted/llr.out" && fail "a changed LLR passed"
    awk '$1 == "P" && substr($4, 1, 1) == "4" && !done { done = 1; next } { print }' \
        "$work/tb.log" > "$planted/tb.log"
    python3 "$here/check_core.py" "$planted" > "$planted/symbol_end.out" \
        && fail "a missing SYMBOL_END passed"
    awk '$1 == "P" && substr($4, 1, 1) == "5" && !done { done = 1; next } { print }' \
        "$work/tb.log" > "$planted/tb.log"
    python3 "$here/check_core.py" "$planted" > "$planted/symbol_start.out" \
        && fail "a missing SYMBOL_START passed"
    awk '$1 == "C" { $2 = $2 + 1 } { print }' "$work/tb.log" > "$planted/tb.log"
    python3 "$here/check_core.py" "$planted" > "$planted/counter.out" && fail "a wrong counter passed"
    python3 "$here/check_core.py" "$work" --limit 100 > "$planted/latency.out" \
        && fail "a latency above the limit passed"
    echo "planted faults: $(cat "$planted"/*.out | grep -c '^FAIL') of 5 caught"
else
    fail "no log of short_random for the planted faults"
fi

# readout checks against logs with one fault each: the stale decision of a take, a symbol
# passed over with a command, a request or no finish, the counts, the stale bit, and a
# SYMBOL_START command moved into a tx reset or into an open window under start_hold
caught=0
plants=0
for plant in $(python3 "$here/plant_log.py" list); do
    plants=$((plants + 1))
    planted=$out/planted_$plant
    python3 "$here/plant_log.py" make "$plant" --runs "$out" --out "$planted" \
        || { fail "planted $plant: not made"; continue; }
    python3 "$here/check_core.py" "$planted" > "$planted/check.out" \
        && { fail "planted $plant: the check passed"; continue; }
    missing=0
    while read -r message; do
        grep -qF "$message" "$planted/check.out" || { missing=1; fail "planted $plant: no '$message'"; }
    done < "$planted/messages.txt"
    [ $missing -eq 0 ] && caught=$((caught + 1))
done
echo "planted log faults of the readout: $caught of $plants caught"

# design mutants that the tests must catch
mutate() {
    name=$1
    file=$2
    expression=$3
    mkdir -p "$out/mutant_$name"
    sed "$expression" "$file" > "$out/mutant_$name/$(basename "$file")"
    if cmp -s "$file" "$out/mutant_$name/$(basename "$file")"; then
        fail "the $name mutant was not made"
        return 1
    fi
}

if mutate pack rtl/core/core_pack.v \
    "s/{2'd2, 4'd3}: group_select = 6'b001000;/{2'd2, 4'd3}: group_select = 6'b000001;/"; then
    verilator --binary --timing -j 1 -Wno-lint -Wno-style --top-module tb_core_pack \
        -Mdir "$out/vl_mutant_pack" -o tb_core_pack "$here/tb_core_pack.v" \
        "$out/mutant_pack/core_pack.v" rtl/core/core_fifo.v > "$out/vl_mutant_pack.build" 2>&1 \
        || fail "verilator build of the packing mutant"
    work=$out/pack_mutant
    mkdir -p "$work"
    python3 "$here/pack_case.py" make "$work" --seed 4 --blocks 20
    "$out/vl_mutant_pack/tb_core_pack" +dir="$work" $(cat "$work/counts.txt") > "$work/run.out" 2>&1
    python3 "$here/pack_case.py" check "$work" --seed 4 --blocks 20 > "$work/check.out" \
        && fail "the packing check passed a mutant that repeats the even sample"
    echo "packing mutant: $(head -1 "$work/check.out")"
fi

if mutate scan rtl/core/core_packer.v \
    's/wire        is_received = !dropped4 \&\& fits4;/wire        is_received = !dropped4;/'; then
    build_core vl_mutant_scan "$(ls rtl/core/core_*.v | grep -v core_packer.v) $out/mutant_scan/core_packer.v" \
        || fail "verilator build of the scan mutant"
    saved=$status
    run_case mutant_scan "$out/vl_mutant_scan/tb_core" tests/cases/short_random.json \
        > "$out/mutant_scan.check"
    caught=$?
    status=$saved
    [ $caught -ne 0 ] || fail "short_random passed a packer that issues receiving allocations"
    echo "scan mutant: $(tail -1 "$out/mutant_scan.check")"
fi

if mutate pass rtl/core/core_readout.v "s/else if (stale_of\[d\]) begin/else if (1'b0) begin/"; then
    build_core vl_mutant_pass "$(ls rtl/core/core_*.v | grep -v core_readout.v) $out/mutant_pass/core_readout.v" \
        || fail "verilator build of the pass mutant"
    saved=$status
    run_case mutant_pass "$out/vl_mutant_pass/tb_core" tests/cases/short_tx_reset.json \
        > "$out/mutant_pass.check"
    status=$saved
    grep -q "written in full, but it is stale at its take" "$out/mutant_pass.check" \
        || fail "short_tx_reset passed a readout that never passes a stale symbol over"
    echo "pass mutant: $(grep -m 1 'stale at its take' "$out/mutant_pass.check")"
fi

if mutate count rtl/core/core_readout.v "s/end else if (passed_any \&\& !hold_all)/end else if (1'b0)/"; then
    build_core vl_mutant_count "$(ls rtl/core/core_*.v | grep -v core_readout.v) $out/mutant_count/core_readout.v" \
        || fail "verilator build of the count mutant"
    saved=$status
    run_case mutant_count "$out/vl_mutant_count/tb_core" "$here/tx_reset_count_first.json" \
        > "$out/mutant_count.check"
    status=$saved
    grep -q "passed over and not yet counted" "$out/mutant_count.check" \
        || fail "tx_reset_count_first passed a readout that starts a waiting symbol before the count"
    echo "count mutant: $(grep -m 1 'not yet counted' "$out/mutant_count.check")"
fi

if [ $status -eq 0 ]; then
    echo "PASS core"
else
    echo "FAIL core"
fi
exit $status
