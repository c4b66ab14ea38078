#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."
build=${BUILD:-build}/commit/sim
rm -rf "$build"
mkdir -p "$build"

for tool in iverilog vvp verilator timeout; do
    command -v "$tool" >/dev/null || { echo "FAIL run_commit: $tool not found"; exit 1; }
done

rtl="rtl/regs/spi_slave.v rtl/regs/counter_snap.v rtl/regs/shadow_table.v rtl/regs/table_check.v
     rtl/cdc/cdc_sync.v rtl/cdc/cdc_link.v rtl/cdc/cdc_link_end.v rtl/cdc/cdc_toggle.v
     rtl/cdc/cdc_handshake.v"
regs=rtl/regs/regs.v
core_table=rtl/core/core_table.v
bench=sim/unit/commit/tb_commit.v

# a run passes only with exit code 0 and its PASS line
run() {
    local name=$1
    shift
    if timeout 300 "$@" > "$build/$name.log" 2>&1 && grep -q "^PASS tb_commit" "$build/$name.log"; then
        echo "pass $name: $(grep '^PASS tb_commit' "$build/$name.log")"
        grep "^commits\|^applies\|^applied again\|^withdrawn\|^ctrl resets\|^core resets\|^check" "$build/$name.log" | sed 's/^/    /'
    else
        echo "FAIL run_commit: $name, see $build/$name.log"
        grep -m5 "FAIL" "$build/$name.log" || tail -5 "$build/$name.log"
        exit 1
    fi
}

verilator --binary --timing -j 1 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --top-module tb_commit -Mdir "$build/verilator" $bench $rtl $regs $core_table \
    > "$build/verilator_build.log" 2>&1 ||
    { echo "FAIL run_commit: verilator build, see $build/verilator_build.log"; exit 1; }
for seed in 1 2 3; do
    run verilator_seed$seed "$build/verilator/Vtb_commit" +seed=$seed +commits=500
done

# four-state values, with synchronizer bits taken one edge late at random when they changed
# within 3 ns of the edge. The run is short, so it checks the rules without the case counts.
iverilog -g2005 -Wall -Wno-timescale -DCDC_RANDOM_CAPTURE=3.0 -o "$build/tb_commit_skewed.vvp" \
    $bench $rtl $regs $core_table
run icarus_skewed_seed4 vvp -n "$build/tb_commit_skewed.vvp" +seed=4 +commits=40 +rules_only

# planted faults in copies of the RTL, each caught by a named check, side by side. The runs
# place every reset at the state given, where each fault shows within a few commits.
plant() {
    local name=$1 file=$2 expression=$3 plan=$4 check=$5
    local copy=$build/planted_$name/$(basename "$file")
    mkdir -p "$build/planted_$name"
    sed "$expression" "$file" > "$copy"
    if cmp -s "$file" "$copy"; then
        echo "FAIL run_commit: the $name fault was not planted" > "$build/planted_$name.verdict"
        return
    fi
    local sources="$rtl $regs $core_table"
    sources=${sources/$file/$copy}
    iverilog -g2005 -Wno-timescale -o "$build/planted_$name.vvp" $bench $sources
    if timeout 300 vvp -n "$build/planted_$name.vvp" +seed=1 +commits=200 +plan=$plan +stop_on_fail \
            > "$build/planted_$name.log" 2>&1; then
        echo "FAIL run_commit: the $name fault passed"
    elif ! grep -q "^FAIL .*: $check: " "$build/planted_$name.log"; then
        echo "FAIL run_commit: the $name fault stopped for another reason, see $build/planted_$name.log"
    else
        echo "pass $name caught: $(grep -m1 '^FAIL' "$build/planted_$name.log")"
    fi > "$build/planted_$name.verdict"
}

# a copy never dropped on a withdrawal, so it is kept across a new request
plant copy_kept $core_table \
    "s/if (!commit) begin/if (1'b0) begin/; s/end else if (apply \&\& staged_valid) begin/end else if (apply \&\& staged) begin/" \
    3 "late withdrawal not acknowledged" &
# the acknowledge cleared by a core reset, so that the request is taken again
plant seen_cleared_by_core_reset $regs \
    's/if (!commit_request_core)$/if (!commit_request_core || core_rst)/' \
    4 "late withdrawal not acknowledged" &
# pending cleared without waiting for the acknowledge
plant applied_without_acknowledge $regs \
    's/wire commit_applied = commit_state == COMMIT_WAIT \&\& commit_seen_ctrl;/wire commit_applied = commit_state == COMMIT_WAIT;/' \
    0 "request only while pending" &
# the request left standing by a ctrl reset
plant request_kept_by_ctrl_reset $regs \
    "s/^            commit_request <= 1'b0;$/            commit_request <= commit_request === 1'b1;/" \
    3 "request only while pending" &
wait

status=0
for name in copy_kept seen_cleared_by_core_reset applied_without_acknowledge request_kept_by_ctrl_reset; do
    if [ -f "$build/planted_$name.verdict" ]; then
        cat "$build/planted_$name.verdict"
        grep -q "^FAIL" "$build/planted_$name.verdict" && status=1
    else
        echo "FAIL run_commit: the $name fault left no verdict"
        status=1
    fi
done
[ $status -eq 0 ] || exit 1

echo "PASS run_commit"
