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
        grep "^applies\|^applied again\|^ctrl resets\|^core resets\|^check" "$build/$name.log" | sed 's/^/    /'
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

# planted faults in copies of the RTL, each caught by a named check. These runs place
# every reset at a staged copy, where both faults show within a few commits.
plant() {
    local name=$1 file=$2 expression=$3 check=$4
    local copy=$build/planted_$name/$(basename "$file")
    mkdir -p "$build/planted_$name"
    sed "$expression" "$file" > "$copy"
    if cmp -s "$file" "$copy"; then
        echo "FAIL run_commit: the $name fault was not planted"
        exit 1
    fi
    local sources="$rtl $regs $core_table"
    sources=${sources/$file/$copy}
    iverilog -g2005 -Wno-timescale -o "$build/planted_$name.vvp" $bench $sources
    if timeout 300 vvp -n "$build/planted_$name.vvp" +seed=1 +commits=200 +plan=3 +stop_on_fail \
            > "$build/planted_$name.log" 2>&1; then
        echo "FAIL run_commit: the $name fault passed"
        exit 1
    fi
    grep -q "^FAIL .*: $check: " "$build/planted_$name.log" ||
        { echo "FAIL run_commit: the $name fault stopped for another reason, see $build/planted_$name.log"; exit 1; }
    echo "pass $name caught: $(grep -m1 '^FAIL' "$build/planted_$name.log")"
}

# acknowledge on table_done alone
plant acknowledge_on_done $regs \
    's/else if (table_commit \&\& table_done)/else if (table_done)/' \
    "late withdrawal not acknowledged"
# a copy never dropped on a withdrawal, so it is kept across a restart
plant copy_kept $core_table \
    "s/if (!commit) begin/if (1'b0) begin/; s/end else if (apply \&\& staged_valid) begin/end else if (apply \&\& staged) begin/" \
    "late withdrawal not acknowledged"

echo "PASS run_commit"
