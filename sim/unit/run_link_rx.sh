#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build}/link_rx/unit
rtl=$(ls "$root"/rtl/link_rx/*.v)
tb=$root/sim/unit/link_rx
passed=0
failed=0

pass() { echo "run_link_rx: pass: $1"; passed=$((passed + 1)); }
fail() { echo "run_link_rx: FAIL: $1"; failed=$((failed + 1)); }

for tool in verilator iverilog vvp python3 timeout; do
    if ! command -v "$tool" > /dev/null; then
        fail "$tool not found"
    fi
done
if [ "$failed" -ne 0 ]; then
    echo "$passed passed, $failed failed"
    exit 1
fi

mkdir -p "$build"

# lint
if verilator --lint-only -Wall --top-module link_rx $rtl > "$build/lint.log" 2>&1; then
    pass "lint"
else
    fail "lint (see $build/lint.log)"
fi

# a run passes when it exits 0 and prints its pass word
run() {
    local name=$1 log=$2 word=$3
    shift 3
    if timeout 900 "$@" > "$log" 2>&1 && grep -q "$word" "$log"; then
        pass "$name"
    else
        fail "$name (see $log)"
    fi
}

# a run on a planted fault must report FAIL and never PASS
run_bad() {
    local name=$1 log=$2
    shift 2
    timeout 900 "$@" > "$log" 2>&1
    if grep -q ": FAIL" "$log" && ! grep -q ": PASS" "$log"; then
        pass "$name"
    else
        fail "$name (see $log)"
    fi
}

# the Icarus runs are the slow ones: each goes in the background and leaves a verdict
# file, which is judged after the last of them has ended; a run with no verdict fails
bg_names=()
run_bg() {
    local name=$1 log=$2 word=$3
    shift 3
    local verdict=$log.verdict
    rm -f "$verdict"
    bg_names+=("$name|$verdict")
    (
        if timeout 900 "$@" > "$log" 2>&1 && grep -q "$word" "$log"; then
            echo pass > "$verdict"
        else
            echo fail > "$verdict"
        fi
    ) &
}

verilator_build() {
    local dir=$1 top=$2
    shift 2
    (cd "$dir" && verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH --top-module "$top" \
        -I. -Mdir "obj_$top" "$@" > "build_$top.log" 2>&1)
}

for step in 2 1; do
    case=$build/slip$step
    mkdir -p "$case"
    if ! python3 "$tb/gen_link_rx.py" "$case" --slip-step "$step" > "$case/gen.log" 2>&1; then
        fail "stimulus, slip step $step"
        continue
    fi

    if verilator_build "$case" tb_link_rx "$tb/tb_link_rx.v" $rtl; then
        run "link, Verilator, slip step $step" "$case/verilator.log" "tb_link_rx: PASS" \
            bash -c "cd '$case' && ./obj_tb_link_rx/Vtb_link_rx"
    else
        fail "Verilator build, slip step $step"
    fi
    if (cd "$case" && iverilog -g2005 -I. -o tb.vvp "$tb/tb_link_rx.v" $rtl > iverilog.log 2>&1); then
        run_bg "link, Icarus, slip step $step" "$case/icarus.log" "tb_link_rx: PASS" \
            bash -c "cd '$case' && vvp -n tb.vvp"
    else
        fail "Icarus build, slip step $step"
    fi
done

# link test mode and lane polarity
case=$build/link_test
mkdir -p "$case"
if ! python3 "$tb/gen_link_rx.py" "$case" --link-test > "$case/gen.log" 2>&1; then
    fail "stimulus, link test"
else
    if verilator_build "$case" tb_link_rx "$tb/tb_link_rx.v" $rtl; then
        run "link test, Verilator" "$case/verilator.log" "tb_link_rx: PASS" \
            bash -c "cd '$case' && ./obj_tb_link_rx/Vtb_link_rx"
    else
        fail "Verilator build, link test"
    fi
    if (cd "$case" && iverilog -g2005 -I. -o tb.vvp "$tb/tb_link_rx.v" $rtl > iverilog.log 2>&1); then
        run_bg "link test, Icarus" "$case/icarus.log" "tb_link_rx: PASS" \
            bash -c "cd '$case' && vvp -n tb.vvp"
    else
        fail "Icarus build, link test"
    fi
fi

# CRC against the bit-serial reference, then with a wrong polynomial in each width
case=$build/slip2
if verilator_build "$case" tb_crc_par "$tb/tb_crc_par.v" "$root/rtl/link_rx/crc_par.v"; then
    run "CRC, Verilator" "$case/crc_verilator.log" "tb_crc_par: PASS" \
        bash -c "cd '$case' && ./obj_tb_crc_par/Vtb_crc_par"
else
    fail "Verilator build of tb_crc_par"
fi
for sim in good poly16 poly32; do
    case $sim in
        good)   params= ;;
        poly16) params="-Ptb_crc_par.POLY16=16'h1022" ;;
        poly32) params="-Ptb_crc_par.POLY32=32'h04c11db6" ;;
    esac
    if ! (cd "$case" && iverilog -g2005 $params -o "crc_$sim.vvp" "$tb/tb_crc_par.v" \
            "$root/rtl/link_rx/crc_par.v" > "crc_$sim.build.log" 2>&1); then
        fail "Icarus build of tb_crc_par ($sim)"
    elif [ "$sim" = good ]; then
        run "CRC, Icarus" "$case/crc_icarus.log" "tb_crc_par: PASS" \
            bash -c "cd '$case' && vvp -n crc_good.vvp"
    else
        run_bad "CRC with a wrong polynomial ($sim) is caught" "$case/crc_$sim.log" \
            bash -c "cd '$case' && vvp -n crc_$sim.vvp"
    fi
done

# one expected entry corrupted on purpose must be caught
case=$build/planted
mkdir -p "$case"
if python3 "$tb/gen_link_rx.py" "$case" --plant > "$case/gen.log" 2>&1 &&
        verilator_build "$case" tb_link_rx "$tb/tb_link_rx.v" $rtl; then
    run_bad "planted wrong entry is caught" "$case/verilator.log" \
        bash -c "cd '$case' && ./obj_tb_link_rx/Vtb_link_rx"
else
    fail "planted case build"
fi

# the LOST entry of a test mode entry left out of the expected list must be caught
case=$build/planted_test
mkdir -p "$case"
if python3 "$tb/gen_link_rx.py" "$case" --link-test --plant-test > "$case/gen.log" 2>&1 &&
        verilator_build "$case" tb_link_rx "$tb/tb_link_rx.v" $rtl; then
    run_bad "planted missing LOST entry is caught" "$case/verilator.log" \
        bash -c "cd '$case' && ./obj_tb_link_rx/Vtb_link_rx"
else
    fail "planted link test case build"
fi

# faults planted in a copy of the framer, which the FIFO closures must catch; each builds and
# runs in the background and leaves a verdict like the Icarus runs
run_planted_bg() {
    local name=$1 old=$2 new=$3 message=$4
    local case=$build/planted_$name
    local verdict=$case/verilator.log.verdict
    rm -rf "$case"
    mkdir -p "$case/rtl"
    bg_names+=("planted $name is caught|$verdict")
    (
        cp $rtl "$case/rtl/"
        if python3 - "$case/rtl/link_rx_frame.v" "$old" "$new" <<'PY' &&
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit('planted text found %d times' % text.count(old))
open(path, 'w').write(text.replace(old, new))
PY
                python3 "$tb/gen_link_rx.py" "$case" > "$case/gen.log" 2>&1 &&
                verilator_build "$case" tb_link_rx "$tb/tb_link_rx.v" "$case"/rtl/*.v; then
            (cd "$case" && timeout 900 ./obj_tb_link_rx/Vtb_link_rx > verilator.log 2>&1)
            if grep -q "tb_link_rx: FAIL" "$case/verilator.log" && ! grep -q "tb_link_rx: PASS" "$case/verilator.log" &&
                    grep -q "$message" "$case/verilator.log"; then
                echo pass > "$verdict"
            else
                echo fail > "$verdict"
            fi
        else
            echo fail > "$verdict"
        fi
    ) &
}

run_planted_bg held_entry_kept \
    "            if (!entry_open) begin
                entry_valid <= 1'b0;" \
    "            if (!entry_open) begin" \
    "entry offered while the FIFO is closed"
run_planted_bg owed_entries_kept \
    "                close_pending <= 1'b0;
                lost_pending <= 1'b0;
                dropping <= open_frame" \
    "                dropping <= open_frame" \
    "first entry after the FIFO opens starts no frame"

wait
for entry in "${bg_names[@]}"; do
    name=${entry%%|*}
    verdict=${entry#*|}
    if [ -f "$verdict" ] && [ "$(cat "$verdict")" = pass ]; then
        pass "$name"
    else
        fail "$name (see ${verdict%.verdict})"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
