#!/bin/sh
# usage: sim/xcheck/run.sh [--no-plant]; OUT=<folder> sets the build folder (default build/xcheck)
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${OUT:-build/xcheck}
case_file=${XCHECK_CASE:-tests/cases/short_full1200.json}
plant=yes
[ "${1:-}" = --no-plant ] && plant=no
for tool in iverilog vvp python3; do
    command -v "$tool" > /dev/null || { echo "FAIL xcheck: $tool not found"; exit 1; }
done
mkdir -p "$out"

# bench sources as the top-level testbench takes them
bench=$(sed -n 's/^bench="\(.*\)"$/\1/p' sim/tb/run_case.sh)
includes=$(sed -n 's/^includes="\(.*\)"$/\1/p' sim/tb/run_case.sh)
[ -n "$bench" ] && [ -n "$includes" ] || { echo "FAIL xcheck: no bench or include list in sim/tb/run_case.sh"; exit 1; }
design=$(grep -v '^#' flow/top/files.txt)

python3 model/gen_cases.py --out "$out/cases" "$case_file" > "$out/gen_cases.log"
name=$(basename "$case_file" .json)

build() {
    iverilog -g2012 -Wall -Wno-timescale $2 $includes -s tb_top -s xcheck_monitor -o "$out/$1.vvp" \
        $bench sim/primitives/*.v $design sim/xcheck/xcheck_monitor.v > "$out/$1_build.log" 2>&1 \
        || { tail -20 "$out/$1_build.log"; echo "FAIL xcheck: Icarus build of $1"; exit 1; }
}

run() {
    rm -rf "$out/$1"
    mkdir -p "$out/$1"
    python3 sim/tb/prepare_run.py "$out/cases/$name" "$out/$1" > "$out/$1/prepare.log"
    start=$(date +%s)
    vvp -n "$out/$1.vvp" +run="$out/$1" +rx_ppm=1000 > "$out/$1/sim.log" 2>&1 && echo 0 > "$out/$1/status" \
        || echo $? > "$out/$1/status"
    echo $(( $(date +%s) - start )) > "$out/$1/seconds"
    python3 sim/tb/check_run.py "$out/cases/$name" "$out/$1" > "$out/$1/check.log" 2>&1 \
        && echo 0 > "$out/$1/check_status" || echo 1 > "$out/$1/check_status"
}

value() {
    awk -v key="$2" '$1 == key { print $2 }' "$out/$1/xcheck_result.txt" 2>/dev/null
}

build clean ""
[ $plant = yes ] && build planted -DXCHECK_PLANT
run clean &
[ $plant = yes ] && run planted &
wait

# clean run: no unknown output from the window on, and the run itself passes
status=0
unknown=$(value clean unknown_events)
release=$(value clean release_ns)
known=$(value clean first_known_ns)
window=$(value clean window_ns)
echo "xcheck: $name in Icarus, $(cat "$out/clean/seconds") s, reset released at $release ns, all outputs known from $known ns, judged from release + $window ns"
if [ "$(cat "$out/clean/status")" != 0 ]; then
    tail -5 "$out/clean/sim.log"
    echo "FAIL xcheck: the simulator exited with $(cat "$out/clean/status")"
    status=1
fi
if [ -z "$unknown" ]; then
    echo "FAIL xcheck: no result from the monitor"
    status=1
elif [ "$unknown" -ne 0 ]; then
    grep "^xcheck:" "$out/clean/sim.log" || true
    echo "FAIL xcheck: $unknown changes to an unknown output after the window opened"
    status=1
else
    echo "PASS xcheck: no unknown output from $window ns after reset release to the end ($(value clean end_ns) ns)"
fi
if [ "$(cat "$out/clean/check_status")" != 0 ]; then
    grep "^FAIL" "$out/clean/check.log" || true
    echo "FAIL xcheck: the case fails its testbench checks: $(tail -1 "$out/clean/check.log")"
    status=1
else
    echo "PASS xcheck: testbench checks, $(tail -1 "$out/clean/check.log")"
fi

# planted run: an unreset register must be seen
if [ $plant = yes ]; then
    planted=$(value planted unknown_events)
    if [ -n "$planted" ] && [ "$planted" -gt 0 ]; then
        echo "PASS xcheck: the planted unreset register is caught ($planted unknown changes, first at $(value planted first_unknown_ns) ns)"
    else
        echo "FAIL xcheck: the planted unreset register is not caught"
        status=1
    fi
fi
exit $status
