#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

here=sim/unit/link_tx
out=${BUILD:-build}/txdemap/unit_link_tx
rtl="rtl/link_tx/link_tx.v rtl/link_rx/crc_par.v"
rm -rf "$out"
mkdir -p "$out"

# the committed seeds must match their generator, and a damaged copy must not
python3 rtl/link_tx/gen_prbs_seeds.py --check
sed 's/15.h0000}/15'"'"'h0001}/' rtl/link_tx/link_tx_prbs_seeds.vh > "$out/seeds_damaged.vh"
if cmp -s rtl/link_tx/link_tx_prbs_seeds.vh "$out/seeds_damaged.vh" \
        || python3 rtl/link_tx/gen_prbs_seeds.py --check --file "$out/seeds_damaged.vh" > /dev/null; then
    echo "FAIL run_link_tx: a damaged seed file passed gen_prbs_seeds.py --check"
    exit 1
fi

verilator --lint-only -Wall --top-module link_tx $rtl

iverilog -g2012 -Wall -Wno-timescale -o "$out/icarus.vvp" $here/tb_link_tx.v $rtl
verilator --binary --timing -j 2 --top-module tb_link_tx -Mdir "$out/verilator_obj" -o tb \
    $here/tb_link_tx.v $rtl > "$out/verilator_build.log"

for case in traffic:1 traffic:2 traffic:3 errors:1 late:1 prbs:1 crc:1; do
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
    "FILL outside a frame" "latency off by one" "block counter early" "stale symbol sent" \
    "start_hold falls a clock early" "start_hold falls a clock late" "count entry counted as one" \
    "count shown a clock early" "dropped count entry counted in SYMBOLS_OUT"
selftest late1 "late symbol sent" "stale symbol sent" "SYMBOLS_LATE missed a drop" \
    "count entry counted as one" "count shown a clock early" "count entry without the stale bit" \
    "dropped count entry counted in SYMBOLS_OUT" "one more late symbol expected"
selftest prbs1 "PRBS bit flipped" "PRBS word repeated" "pattern not restarted after a tx reset" \
    "pattern in place of the CRC word" "mode begun a clock late" "exit IDLE run cut short" \
    "symbol open at entry not counted" "symbol discarded in the mode not counted" \
    "lane not inverted in a PRBS word" "lane not inverted in a DATA word" \
    "entry taken as the mode begins" "entry held in the test mode" "polarity ignored" \
    "one more discarded symbol expected" "start_hold low at a mode entry" \
    "start_hold low as the mode ends" "start_hold falls a clock early" "start_hold falls a clock late" \
    "discarded count entry counted as one" "count entry in the mode counted as late" \
    "count being dropped counted at a mode entry"
selftest crc1 "inverted CRC restored" "TX_CRCS_CORRUPTED missed a frame" \
    "merged request corrupts a second frame" "request inside a frame corrupts that frame" \
    "request in the test mode lost" "request in the clock after reset taken" \
    "request kept through a tx reset" "polarity ignored" "one more corrupted frame expected"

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

# framers with one planted fault each must fail their stream. each fault is a text
# replacement that must match exactly once in the design.
plant() {
    name=$1 stream=$2 from=$3 to=$4
    dir=$out/planted/$name
    mkdir -p "$dir"
    if [ "$(grep -cF -- "$from" rtl/link_tx/link_tx.v)" != 1 ]; then
        echo "FAIL run_link_tx: planted fault $name does not match the design once"
        exit 1
    fi
    python3 -c 'import sys; text = open(sys.argv[1]).read(); open(sys.argv[2], "w").write(text.replace(sys.argv[3], sys.argv[4]))' \
        rtl/link_tx/link_tx.v "$dir/link_tx.v" "$from" "$to"
    iverilog -g2012 -Wno-timescale -o "$dir/sim.vvp" $here/tb_link_tx.v "$dir/link_tx.v" rtl/link_rx/crc_par.v
    cp -r "$out/stream_$stream" "$dir/stream"
    (set +e
     vvp -n "$dir/sim.vvp" +dir="$dir/stream" > "$dir/stream/sim.log" 2>&1
     python3 $here/check_trace.py "$dir/stream" "$dir/stream/sim.log" > "$dir/check.log" 2>&1
     echo $? > "$dir/status") &
}

python3 -c 'import sys; text = open(sys.argv[1]).read(); seeds = text[text.index("{") + 1:text.index("}")].split(", "); seeds[7], seeds[8] = seeds[8], seeds[7]; open(sys.argv[2], "w").write(text[:text.index("{") + 1] + ", ".join(seeds) + text[text.index("}"):])' \
    rtl/link_tx/link_tx_prbs_seeds.vh "$out/seeds_swapped.vh"
plant seeds_swapped prbs1 '"rtl/link_tx/link_tx_prbs_seeds.vh"' "\"$out/seeds_swapped.vh\""
plant polarity_missing prbs1 'tx_word <= word ^ polarity_mask;' 'tx_word <= word;'
plant crc_polarity_missing crc1 'crc_step ^ crc_polarity' 'crc_step'
plant request_kept crc1 '(crc_waiting && !header_taken)' 'crc_waiting'
plant entry_takes_entry prbs1 'if (enter) begin' 'if (1'"'"'b0) begin'
plant entry_inside_frame prbs1 '(testing || !in_frame)' '1'"'"'b1'
plant open_symbol_sent prbs1 'discard_start || (symbol_open && !drop_end)' '1'"'"'b0'
plant exit_run_short prbs1 'IDLES_AFTER_RESET - 13'"'"'d1' 'IDLES_AFTER_RESET - 13'"'"'d2'
plant open_symbol_uncounted prbs1 'else if (enter && symbol_open && !dropping && !flush)' 'else if (1'"'"'b0)'
plant dropped_symbol_counted prbs1 'enter && symbol_open && !dropping && !flush' 'enter && symbol_open && !flush'
plant hold_limit_639 errors1 'HOLD_LIMIT = 13'"'"'d640' 'HOLD_LIMIT = 13'"'"'d639'
plant hold_limit_641 errors1 'HOLD_LIMIT = 13'"'"'d640' 'HOLD_LIMIT = 13'"'"'d641'
plant hold_not_at_exit prbs1 'start_hold <= testing || test_next ||' 'start_hold <= test_next ||'
plant hold_not_at_entry prbs1 'start_hold <= testing || test_next ||' 'start_hold <= testing ||'

# count entries
plant count_added_as_one late1 'symbols_late + drop_count;' 'symbols_late + 32'"'"'d1;'
plant count_truncated late1 'fifo_data[34] ? fifo_data[31:0]' 'fifo_data[34] ? {16'"'"'d0, fifo_data[15:0]}'
plant stale_bit_read_as_count late1 'fifo_data[34] ? fifo_data[31:0]' 'fifo_data[33] ? fifo_data[31:0]'
plant count_not_stale late1 'stamp_stale = fifo_data[33];' 'stamp_stale = fifo_data[33] && !fifo_data[34];'
plant drop_end_owes_run late1 'else if (symbol_end && idle_sent && idles_owed < IDLES_AFTER_SYMBOL)' \
    'else if ((symbol_end || drop_end) && idle_sent && idles_owed < IDLES_AFTER_SYMBOL)'
plant drop_end_counted_out late1 'dropped <= judged && symbol_late;' \
    'dropped <= judged && symbol_late; if (drop_end) symbols_out <= symbols_out + 32'"'"'d1;'
plant count_bit_ignored prbs1 'start_count = fifo_data[34] ? fifo_data[31:0] : 32'"'"'d1;' 'start_count = 32'"'"'d1;'
plant discarded_count_as_one prbs1 'symbols_discarded + start_count;' 'symbols_discarded + 32'"'"'d1;'
plant discarded_count_late prbs1 'dropped <= judged && symbol_late;' 'dropped <= (judged || discard_start) && symbol_late;'
plant count_inside_counted errors1 'dropped <= judged && symbol_late;' \
    'dropped <= (judged || (bad_entry && head_kind == KIND_SYMBOL_START)) && symbol_late;'
wait

for dir in "$out"/planted/*; do
    name=${dir##*/}
    if [ "$(cat "$dir/status" 2>/dev/null)" != 1 ] || ! grep -q '^FAIL' "$dir/check.log"; then
        echo "FAIL run_link_tx: planted fault $name passed the checker or did not run"
        exit 1
    fi
    echo "planted fault $name caught: $(grep -m1 '^FAIL' "$dir/check.log")"
done

echo "PASS run_link_tx"
