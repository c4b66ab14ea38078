#!/bin/sh
# usage: sim/tb/selftest.sh [verilator|icarus]
# Runs the bench against the loopback fixture: a clean stream must pass, and every planted
# fault must fail on the check named beside it.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
sim=${1:-verilator}
TB_BUILD=${TB_BUILD:-build/tb}
export TB_BUILD
out=$TB_BUILD/selftest
rm -rf "$out"
mkdir -p "$out/runs"

python3 model/gen_cases.py --out "$out" tests/cases/short_full1200.json tests/cases/short_tx_reset.json \
    tests/cases/short_ctrl_reset.json tests/cases/short_prbs_errors.json tests/cases/short_prbs_resets.json \
    tests/cases/short_link_polarity.json tests/cases/short_tap_sweep.json tests/cases/short_crc_inject.json \
    tests/cases/short_tx_test_traffic.json tests/cases/short_clock_count.json tests/cases/short_tx_reset_late.json \
    tests/cases/short_prbs_exit_late.json tests/cases/short_commit_core_reset.json > "$out/gen_cases.log"
TB_LOOPBACK=1 sim/tb/run_case.sh --build "$sim"

total=0
missed=0

# name, fault, case, expected line in check.log, plusargs
attempt() {
    name=$1 fault=$2 case_name=$3 expect=$4
    shift 4
    total=$((total + 1))
    status=0
    TB_LOOPBACK=1 TB_FAULT=$fault TB_RUN=$out/runs/$name \
        sim/tb/run_case.sh "$out/$case_name" "$sim" "$@" > "$out/runs/$name.log" 2>&1 || status=$?
    judge "$name" "$status" "$out/runs/$name.log" "$expect"
}

judge() {
    if [ "$4" = pass ]; then
        if [ "$2" -eq 0 ]; then
            echo "selftest $1: passes as it must"
        else
            missed=$((missed + 1))
            echo "selftest $1: MISSED, a clean run failed"
            grep "^FAIL" "$3" | head -5
        fi
    elif [ "$2" -ne 0 ] && grep -q "^FAIL $4" "$3"; then
        echo "selftest $1: detected ($(grep -m 1 "^FAIL $4" "$3"))"
    else
        missed=$((missed + 1))
        echo "selftest $1: MISSED, expected a failure of '$4'"
    fi
}

# planted in the loopback stream, the register image or the pin timing. The tx reset case
# runs its host at 100 MHz, which only the fixture accepts, because CONTROL cannot hold a
# reset for the case's 100 words at 25 MHz.
attempt clean "" short_full1200 pass +tx_ppm=-120
attempt clean_optional "" short_tx_reset pass +tx_ppm=100 +spi_khz=100000
attempt drop_optional drop_optional short_tx_reset pass +spi_khz=100000
attempt llr llr short_full1200 "output frames against the model"
attempt crc crc short_full1200 "capture frame crc errors"
attempt header_crc header_crc short_full1200 "capture header crc errors"
attempt fill_outside fill_outside short_full1200 "capture fill outside"
attempt missing_frame missing_frame short_full1200 "output frames against the model"
attempt missing_frame_optional missing_frame short_tx_reset "output frames against the model" +spi_khz=100000
attempt cut_frame cut_frame short_full1200 "output frames against the model"
attempt latency latency short_full1200 "latency of symbol"
attempt counter counter short_full1200 "counter "
attempt monitor monitor short_full1200 "LATENCY_MAX"
attempt clock_at_data_edge "" short_full1200 "capture setup violations" +tx_clock_offset_ps=-550
attempt clock_after_data_edge "" short_full1200 "capture hold violations" +tx_clock_offset_ps=550
attempt time_out "" short_full1200 "run complete" +timeout_us=150

# the late rule after a tx reset, and ctrl resets with their probe reads
attempt late_sent late_sent short_tx_reset "latency of symbol" +spi_khz=100000
attempt late_uncounted late_uncounted short_tx_reset "SYMBOLS_LATE" +spi_khz=100000
attempt missing_counted missing_counted short_full1200 "missing symbol"
attempt restart_short restart_short short_tx_reset "tx reset at word" +spi_khz=100000
attempt clean_late "" short_tx_reset_late pass
attempt late_by_opening late_by_opening short_tx_reset_late "missing symbol"
attempt late_sent_exit late_sent short_prbs_exit_late "late rule, symbol"
attempt clean_commit "" short_commit_core_reset pass
attempt clean_ctrl "" short_ctrl_reset pass
attempt ctrl_release_late "" short_ctrl_reset "ctrl reset at word" +ctrl_reset_ns=600
attempt ctrl_release_early "" short_ctrl_reset "ctrl reset release bracketed" +ctrl_reset_ns=50

# link tests: the pattern, lane polarity and CRC injection of the fixture's output, and its
# answers to the link test reads
attempt clean_link_errors "" short_prbs_errors pass
attempt clean_link_sweep "" short_tap_sweep pass
attempt clean_link_clock "" short_clock_count pass +rx_ppm=-1000
attempt clean_link_send "" short_tx_test_traffic pass
attempt prbs_bit prbs_bit short_tx_test_traffic "PRBS send mode from word [0-9]*, session 0 against the pattern"
attempt prbs_phase prbs_phase short_tx_test_traffic "capture bad types"
attempt prbs_restart prbs_restart short_prbs_resets "PRBS send mode from word [0-9]*, pattern restart after the tx reset"
attempt prbs_exit_short prbs_exit_short short_tx_test_traffic "PRBS send mode from word [0-9]*, IDLE words after the exit"
attempt prbs_entry_cut prbs_entry_cut short_tx_test_traffic "PRBS send mode from word [0-9]*, no frame cut"
attempt crc_next_frame crc_next_frame short_tx_test_traffic "CRC injection"
attempt crc_none crc_none short_crc_inject "CRC injection written"
attempt discarded discarded short_tx_test_traffic "TX_SYMBOLS_DISCARDED against the pins"
attempt polarity_late polarity_late short_link_polarity "output lane polarity change"
attempt tx_polarity tx_polarity short_full1200 "no PRBS session and no lane inverted"
attempt error_count error_count short_prbs_errors "link test read RX_PRBS_ERRORS"

# planted in the files of a clean run
plant_in() {
    name=$1 case_name=$2 source=$3 expect=$4
    total=$((total + 1))
    rm -rf "$out/runs/$name"
    cp -r "$out/runs/$source" "$out/runs/$name"
    (cd "$out/runs/$name" && eval "$5")
    status=0
    python3 sim/tb/check_run.py "$out/$case_name" "$out/runs/$name" > "$out/runs/$name.log" 2>&1 || status=$?
    judge "$name" "$status" "$out/runs/$name.log" "$expect"
}

plant() {
    plant_in "$1" short_full1200 clean "$2" "$3"
}

plant_in eye_width short_prbs_errors clean_link_errors "link test read RX_LANE_STATUS" \
    "sed -i -E 's/^(read 0050 ....)(..)/\\130/' tb_events.txt"
plant_in eye_centre short_prbs_errors clean_link_errors "link test read RX_LANE_STATUS" \
    "sed -i -E 's/^(read 0053 ......)(..)/\\140/' tb_events.txt"
plant_in sweep_clean short_tap_sweep clean_link_sweep "link test read RX_PRBS_ERRORS at offset" \
    "sed -i 's/^read 0065 00000000 /read 0065 00000003 /' tb_events.txt"
plant_in sweep_edge short_tap_sweep clean_link_sweep "link test read RX_PRBS_ERRORS at offset" \
    "sed -i -E 's/^read 0061 0000[1-9a-f][0-9a-f]{3} /read 0061 00000010 /' tb_events.txt"
plant_in clock_count short_clock_count clean_link_clock "link test read RX_CLOCK_COUNT" \
    "sed -i -E 's/^read 0043 800027/read 0043 800028/' tb_events.txt"
plant_in clock_absent short_clock_count clean_link_clock "link test read RX_CLOCK_COUNT" \
    "sed -i -E 's/^read 0043 c0/read 0043 80/' tb_events.txt"
plant_in lane_fault short_prbs_errors clean_link_errors "RX lane 3 faults" \
    "sed -i 's/^lane 3 \\(.*\\) invert 0 /lane 3 \\1 invert 1 /' tb_events.txt"
plant_in no_link_capture short_prbs_errors clean_link_errors "run files" "rm link_capture.txt"

plant_in events_bit short_commit_core_reset clean_commit "register EVENTS" \
    "sed -i -E 's/^read 0006 [0-9a-f]{8} /read 0006 00000000 /' tb_events.txt"

plant no_capture "run files" "rm tx_words.txt"
plant no_result_line "run files" "grep -v '^frame_crc_errors' tb_result.txt > x && mv x tb_result.txt"
plant bad_event_line "run files" "echo 'sent 12' >> tb_events.txt"
plant no_counter_read "counter " "grep -v '^read 0015' tb_events.txt > x && mv x tb_events.txt"
plant no_symbol_end "driver log" "grep -v '^sent' tb_events.txt > x && mv x tb_events.txt"

echo "selftest: $((total - missed)) of $total behave as required"
[ "$missed" -eq 0 ]
