#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

here=sim/unit/link_tx
out=${BUILD:-build}/txdemap/unit_link_tx
rtl="rtl/link_tx/link_tx.v rtl/link_rx/crc_par.v"
rm -rf "$out"
mkdir -p "$out"

verilator --lint-only -Wall --top-module link_tx $rtl

iverilog -g2012 -Wall -Wno-timescale -o "$out/icarus.vvp" $here/tb_link_tx.v $rtl
verilator --binary --timing -j 2 --top-module tb_link_tx -Mdir "$out/verilator_obj" -o tb \
    $here/tb_link_tx.v $rtl > "$out/verilator_build.log"

for case in traffic:1 traffic:2 traffic:3 errors:1 late:1; do
    scenario=${case%:*}
    seed=${case#*:}
    name=$scenario$seed
    python3 $here/gen_stream.py "$scenario" "$out/stream_$name" --seed "$seed"

    for sim in icarus verilator; do
        dir=$out/$sim/$name
        mkdir -p "$out/$sim"
        cp -r "$out/stream_$name" "$dir"
        # entry errors are planted on purpose, so $error must not stop the run
        if [ $sim = icarus ]; then
            vvp -n "$out/icarus.vvp" +dir="$dir" > "$dir/sim.log" 2>&1
        else
            "$out/verilator_obj/tb" +dir="$dir" +verilator+error+limit+1000 > "$dir/sim.log" 2>&1
        fi
        echo "$sim $name:"
        python3 $here/check_trace.py "$dir" "$dir/sim.log"
    done

    cmp "$out/icarus/$name/trace.txt" "$out/verilator/$name/trace.txt"
done

# the checker must detect every damage planted in a good trace
selftest() {
    log=$out/selftest_$1.log
    python3 $here/check_trace.py "$out/icarus/$1" "$out/icarus/$1/sim.log" --selftest > "$log"
    shift
    for name in "$@"; do
        if ! grep -q "^selftest: $name detected" "$log"; then
            echo "FAIL run_link_tx: self-test mutation \"$name\" not run or not detected"
            exit 1
        fi
    done
    grep -c "^selftest: .* detected" "$log" | sed 's/^/checker self-test mutations detected: /'
}

selftest traffic1 "start-up IDLE run cut short" "symbol IDLE run cut short" "CRC-32 bit flipped" \
    "CRC-16 bit flipped" "DATA bit flipped" "DATA replaced by FILL" "IDLE index skipped" \
    "FILL outside a frame" "latency off by one" "block counter early" "stale symbol sent"
selftest late1 "late symbol sent" "stale symbol sent" "SYMBOLS_LATE missed a drop"

# a framer whose late limit is one clock off either way must fail the late stream
for limit in 879 881; do
    dir=$out/limit$limit
    iverilog -g2012 -Wno-timescale -Ptb_link_tx.LATE_LIMIT=$limit -o "$out/limit$limit.vvp" \
        $here/tb_link_tx.v $rtl
    cp -r "$out/stream_late1" "$dir"
    vvp -n "$out/limit$limit.vvp" +dir="$dir" > "$dir/sim.log" 2>&1
    if python3 $here/check_trace.py "$dir" "$dir/sim.log" > "$dir/check.log"; then
        echo "FAIL run_link_tx: a late limit of $limit passed the checker"
        exit 1
    fi
    echo "late limit $limit caught: $(grep -m1 '^FAIL' "$dir/check.log")"
done

echo "PASS run_link_tx"
