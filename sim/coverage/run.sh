#!/bin/sh
# usage: sim/coverage/run.sh [ci|full|all]; OUT=<folder> sets the build folder (default build/coverage)
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${OUT:-build/coverage}
set_name=${1:-all}
for tool in verilator verilator_coverage python3; do
    command -v "$tool" > /dev/null || { echo "FAIL coverage: $tool not found"; exit 1; }
done
mkdir -p "$out"

# bench sources, case lists and per-case settings as the testbench scripts take them
bench=$(sed -n 's/^bench="\(.*\)"$/\1/p' sim/tb/run_case.sh)
includes=$(sed -n 's/^includes="\(.*\)"$/\1/p' sim/tb/run_case.sh)
ci_cases=$(grep -o 'tests/cases/[A-Za-z0-9_*]*\.json' sim/tb/run_ci.sh | sort -u)
full_cases=$(grep -o 'tests/cases/[A-Za-z0-9_*]*\.json' sim/tb/run_full.sh | sort -u)
options=$(sed -n '/^options() {/,/^}/p' sim/tb/run_ci.sh)
[ -n "$bench" ] && [ -n "$includes" ] && [ -n "$ci_cases" ] && [ -n "$full_cases" ] && [ -n "$options" ] \
    || { echo "FAIL coverage: cannot read the bench, case lists or options from sim/tb"; exit 1; }
eval "$options"
full_options="+seed=1 +rx_ppm=150"
case $set_name in
ci) lists=ci ;;
full) lists=full ;;
all) lists="ci full" ;;
*) echo "FAIL coverage: set $set_name is not ci, full or all"; exit 1 ;;
esac

# line coverage of the RTL only; coverage.vlt leaves the bench and the primitive models out
echo "building $out/obj/tb"
verilator --binary --timing -j 2 --coverage-line --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    $includes --top-module tb_top -Mdir "$out/obj" -o tb sim/primitives/models.vlt sim/tb/tb.vlt \
    sim/coverage/coverage.vlt $bench sim/primitives/*.v $(grep -v '^#' flow/top/files.txt) > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; echo "FAIL coverage: Verilator build"; exit 1; }

rm -rf "$out/runs" "$out/cases"
: > "$out/cases.txt"
for list in $lists; do
    if [ "$list" = ci ]; then
        files=$ci_cases
    else
        files=$full_cases
    fi
    python3 model/gen_cases.py --out "$out/cases/$list" $files > "$out/gen_cases_$list.log"
    for folder in "$out/cases/$list"/*/; do
        name=$(basename "$folder")
        if [ "$list" = ci ]; then
            echo "$list $name +seed=1 $(options "$name")" >> "$out/cases.txt"
        else
            echo "$list $name $full_options" >> "$out/cases.txt"
        fi
    done
done

start=$(date +%s)
export out
xargs -P "${JOBS:-4}" -L 1 sh -c '
    list=$0 name=$1
    shift
    run=$out/runs/$list/$name
    case_dir=$out/cases/$list/$name
    mkdir -p "$run"

    # an aimed tx reset is placed as run_case.sh places it, by passes of the same binary
    if [ -f "$case_dir/aim.json" ] && grep -q "\"position\": null" "$case_dir/aim.json"; then
        if ! python3 sim/tb/aim_reset.py "$case_dir" "$run" -- "$out/obj/tb" \
            +verilator+coverage+file+"$run/aim_coverage.dat" "$@" > "$run/aim.log" 2>&1; then
            echo "FAIL case $list/$name: the aimed tx reset was not placed"
            exit 0
        fi
        case_dir=$run/resolved/$name
    fi
    python3 sim/tb/prepare_run.py "$case_dir" "$run" > "$run/prepare.log"
    "$out/obj/tb" +run="$run" +verilator+coverage+file+"$run/coverage.dat" "$@" > "$run/sim.log" 2>&1 \
        || echo "simulator exit $?" >> "$run/sim.log"
    if python3 sim/tb/check_run.py "$case_dir" "$run" > "$run/check.log" 2>&1; then
        echo "PASS case $list/$name"
    else
        echo "FAIL case $list/$name: $(tail -1 "$run/check.log")"
    fi' < "$out/cases.txt" | tee "$out/results.txt"
echo "runs took $(( $(date +%s) - start )) s"

# merge the passing runs, and all runs for comparison
passing=""
for run in $(awk '{ print $1 "/" $2 }' "$out/cases.txt"); do
    grep -q "^PASS case $run\$" "$out/results.txt" && passing="$passing $out/runs/$run/coverage.dat"
done
all=$(awk -v out="$out" '{ print out "/runs/" $1 "/" $2 "/coverage.dat" }' "$out/cases.txt")
for file in $all; do
    test -s "$file" || { echo "FAIL coverage: $file missing"; exit 1; }
done
status=0
failed=$(grep -c "^FAIL case" "$out/results.txt" || true)
total=$(wc -l < "$out/cases.txt")
verilator_coverage --write "$out/all.dat" $all > "$out/merge.log" 2>&1
verilator_coverage --write-info "$out/all.info" "$out/all.dat" >> "$out/merge.log" 2>&1
if [ -n "$passing" ]; then
    verilator_coverage --write "$out/merged.dat" $passing >> "$out/merge.log" 2>&1
    verilator_coverage --write-info "$out/merged.info" "$out/merged.dat" >> "$out/merge.log" 2>&1
    python3 sim/coverage/report.py "$out/merged.info" --out "$out/report.txt" || status=1
else
    echo "FAIL coverage: no passing run"
    status=1
fi
if [ "$failed" -ne 0 ]; then
    python3 sim/coverage/report.py "$out/all.info" --out "$out/report_all_runs.txt" --summary-only \
        | sed 's/^/all runs, failing ones included: /' || true
    echo "FAIL coverage: $failed of $total runs fail their checks and are left out of the figure"
    status=1
fi
exit $status
