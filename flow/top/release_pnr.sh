#!/bin/bash
# release place and route: four seeds on grade 8 side by side, judged by the release
# rule, and one grade-7 run for information
set -uo pipefail
cd "$(dirname "$0")/../.."

committed=$(cat flow/top/seed)
seeds="$committed $(seq 1 4 | grep -vx "$committed" | head -3 | tr '\n' ' ')"
test -f build/top/meagre_top.json || { echo "release: run flow/top/synth.sh first"; exit 1; }

for seed in $seeds; do
    SPEED=8 bash flow/top/pnr.sh "$seed" > "build/top/release_s8_seed$seed.out" 2>&1 &
done
SPEED=7 bash flow/top/pnr.sh "$committed" > "build/top/release_s7_seed$committed.out" 2>&1 &
wait

# a seed passes when its summary shows every clock met and no hold violation; a missing
# or incomplete summary is a failure
judge() {
    local dir=build/top/pnr_s$1_seed$2
    python3 flow/top/summary.py --log "$dir/nextpnr.log" --report "$dir/report.json" \
        --out "$dir/summary.md" > "$dir/judge.txt" 2>&1
}

passed_others=0
committed_ok=0
for seed in $seeds; do
    if judge 8 "$seed"; then
        result=met
        if [ "$seed" = "$committed" ]; then committed_ok=1; else passed_others=$((passed_others + 1)); fi
    else
        result="not met"
    fi
    echo "release: grade 8 seed $seed: $result ($(tail -1 build/top/pnr_s8_seed$seed/judge.txt))"
done
if judge 7 "$committed"; then result=met; else result="not met"; fi
echo "release: grade 7 seed $committed (information only): $result ($(tail -1 build/top/pnr_s7_seed$committed/judge.txt))"

if [ $committed_ok = 1 ] && [ $passed_others -ge 1 ]; then
    echo "release: timing rule met (committed seed $committed and $passed_others of the other three)"
    exit 0
fi
echo "release: timing rule not met (committed seed $committed: $([ $committed_ok = 1 ] && echo met || echo 'not met'), others met: $passed_others of 3)"
exit 1
