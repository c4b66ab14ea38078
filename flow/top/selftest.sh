#!/bin/bash
# checks of the place-and-route report scripts on small written inputs
set -uo pipefail
cd "$(dirname "$0")/../.."

cases=tests/cases/pnr
out=build/flow_selftest
mkdir -p "$out"
status=0

# a failing case may also name the message that its failure must give
expect() {
    local want=$1 name=$2 log=$3 report=$4 message=${5:-}
    python3 flow/top/summary.py --log "$cases/$log" --report "$cases/$report" --out "$out/$name.md" \
        > "$out/$name.txt" 2>&1
    local got=$?
    if { [ "$want" = pass ] && [ $got -ne 0 ]; } || { [ "$want" = fail ] && [ $got -eq 0 ]; }; then
        echo "FAIL summary $name: expected $want, exit $got"
        status=1
    elif [ -n "$message" ] && ! grep -qF "$message" "$out/$name.txt"; then
        echo "FAIL summary $name: no line with '$message'"
        status=1
    else
        echo "ok   summary $name ($want)"
    fi
}

expect pass good good.log good.json
expect fail hold hold.log good.json
expect fail unrouted unrouted.log good.json
expect fail slow good.log slow.json "timing failed: \$glbnet\$core_clk"
expect fail no-fmax good.log nofmax.json
expect fail no-clock good.log noclock.json "clock check failed: spi_sck is missing"
expect fail target good.log target.json "clock check failed: \$glbnet\$tx_clk has a target of 70.00"
exit $status
