#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/sim/unit/transpose
out=${BUILD:-$root/build}/transpose/unit
rtl="$root/rtl/transpose/transpose_address.v $root/rtl/transpose/transpose_bank.v
     $root/rtl/transpose/transpose_read.v $root/rtl/transpose/transpose.v"
status=0

fail() {
    echo "FAIL $*"
    status=1
}

rm -rf "$out"
mkdir -p "$out"
cd "$out" || exit 1

for tool in iverilog vvp verilator python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ $status -eq 0 ] || exit 1

# builds
icarus() {
    name=$1
    shift
    iverilog -g2005 -Wall -Wno-timescale -Wno-sensitivity-entire-array -o "$name.vvp" "$@" \
        > "$name.build" 2>&1 || fail "icarus build $name"
}

verilated() {
    name=$1
    top=$2
    shift 2
    verilator --binary --timing -j 2 -Wno-lint -Wno-style --top-module "$top" -Mdir "vl_$name" \
        -o "$name" "$@" > "$name.build" 2>&1 || fail "verilator build $name"
}

icarus tb "$here/tb_transpose.v" $rtl
icarus tb_unchecked -Ptb_transpose.CHECK_CONFLICT=0 "$here/tb_transpose.v" $rtl
icarus tb_odd_pitch -Ptb_transpose.SLOT_PITCH=601 "$here/tb_transpose.v" $rtl
icarus address "$here/tb_transpose_address.v" "$root/rtl/transpose/transpose_address.v"
icarus address_wrong -Ptb_transpose_address.EXPECTED_PITCH=600 "$here/tb_transpose_address.v" \
    "$root/rtl/transpose/transpose_address.v"
verilated tb tb_transpose "$here/tb_transpose.v" $rtl
verilated address tb_transpose_address "$here/tb_transpose_address.v" \
    "$root/rtl/transpose/transpose_address.v"
[ $status -eq 0 ] || exit 1

# exhaustive address check
vvp -n address.vvp > address.icarus 2>&1 && grep -q PASS address.icarus || fail "address, icarus"
"vl_address/address" > address.verilator 2>&1 && grep -q PASS address.verilator \
    || fail "address, verilator"
grep summary address.icarus

# arbiter bound of the specification
python3 "$here/bank_bound.py" || fail "arbiter bound"
python3 "$here/bank_bound.py" --job-pauses || fail "arbiter bound with pauses inside jobs"

# traffic cases, the same log from both simulators
cases="random_1 random_2 random_link_3 all12 full1200 chain adversary adversary_link reset_4"
for offset in 0 1 2 3 4 5 6 7 8 9 10 11 12 13; do
    cases="$cases collide_$offset"
done

for case in $cases; do
    python3 "$here/cases.py" make "$case" "$case.txt" || { fail "schedule $case"; continue; }
    vvp -n tb.vvp +schedule="$case.txt" +log="$case.icarus.log" > "$case.icarus" 2>&1 \
        || fail "$case, icarus"
    "vl_tb/tb" +schedule="$case.txt" +log="$case.verilator.log" > "$case.verilator" 2>&1 \
        || fail "$case, verilator"
    cmp -s "$case.icarus.log" "$case.verilator.log" || fail "$case: the simulators differ"
    python3 "$here/cases.py" check "$case" "$case.icarus.log" || fail "$case"
done

# each check must catch a planted fault
python3 "$here/cases.py" make random_1 planted.txt
vvp -n tb_unchecked.vvp +schedule=planted.txt +log=unchecked.log > unchecked.out 2>&1 \
    && fail "arbiter without its conflict check passed"
grep -q "transpose: bank .* read at row .* and written at row .* in one clock" unchecked.out || fail "no bank assertion without the conflict check"
grep -m1 "transpose: bank" unchecked.out | sed "s/^/bank assertion without the conflict check: /"
vvp -n tb.vvp +schedule=planted.txt +log=corrupt.log +corrupt=500 > corrupt.out 2>&1 \
    && fail "a corrupted pair passed"
grep -q "data differs" corrupt.out || fail "data check missed a corrupted pair"
vvp -n tb.vvp +schedule=planted.txt +log=lead.log +progress_lead=3 > lead.out 2>&1 \
    && fail "progress ahead of the writes passed"
grep -q "read before its write" lead.out || fail "write order check missed early reads"
vvp -n address_wrong.vvp > address_wrong.out 2>&1 && fail "address check passed a wrong pitch"
python3 "$here/bank_bound.py" --any-bases --limit 40 > bound_odd.out && fail "bound held with odd bases"
python3 "$here/cases.py" make adversary odd.txt
vvp -n tb_odd_pitch.vvp +schedule=odd.txt +log=odd.log > odd.out 2>&1 || fail "odd pitch run"
python3 "$here/cases.py" check adversary odd.log > odd.check && fail "odd slot pitch met the bound"
echo "odd slot pitch:$(sed -n 2p odd.check)"

if [ $status -eq 0 ]; then
    echo "PASS transpose"
else
    echo "FAIL transpose"
fi
exit $status
