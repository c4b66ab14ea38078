#!/bin/bash
# release place and route: four seeds on each of grades 7 and 8 side by side, each grade
# judged by the release rule (the committed seed and at least one of the three others meet
# every clock with no hold violation)
set -uo pipefail
cd "$(dirname "$0")/../.."

committed=$(cat flow/top/seed)
seeds="$committed $(seq 1 4 | grep -vx "$committed" | head -3 | tr '\n' ' ')"
grades=${GRADES:-"7 8"}
test -f build/top/meagre_top.json || { echo "release: run flow/top/synth.sh first"; exit 1; }

for grade in $grades; do
    for seed in $seeds; do
        SPEED=$grade bash flow/top/pnr.sh "$seed" > "build/top/release_s${grade}_seed$seed.out" 2>&1 &
    done
done
wait

# a missing or incomplete summary is a failure
judge() {
    local dir=build/top/pnr_s$1_seed$2
    python3 flow/top/summary.py --log "$dir/nextpnr.log" --report "$dir/report.json" \
        --out "$dir/summary.md" > "$dir/judge.txt" 2>&1
}

status=0
for grade in $grades; do
    passed_others=0
    committed_ok=0
    for seed in $seeds; do
        if judge "$grade" "$seed"; then
            result=met
            if [ "$seed" = "$committed" ]; then committed_ok=1; else passed_others=$((passed_others + 1)); fi
        else
            result="not met"
        fi
        echo "release: grade $grade seed $seed: $result ($(tail -1 build/top/pnr_s${grade}_seed$seed/judge.txt))"
    done
    if [ $committed_ok = 1 ] && [ $passed_others -ge 1 ]; then
        echo "release: grade $grade timing rule met (committed seed $committed and $passed_others of the other three)"
    else
        echo "release: grade $grade timing rule not met (committed seed $committed:" \
            "$([ $committed_ok = 1 ] && echo met || echo 'not met'), others met: $passed_others of 3)"
        status=1
    fi
done
exit $status
