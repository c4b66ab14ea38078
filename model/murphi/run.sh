#!/bin/bash
# usage: model/murphi/run.sh [model.m ...]   (default: every model in model/murphi and
# the switched-off variants below)
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

# output folder and verifier threads can be set from the environment
build=${MURPHI_BUILD:-$root/build/murphi}
threads=${MURPHI_THREADS:-4}
limit=300

# model, constant set to false, and whether the run must fail or must pass
variants="
messages PACKER_IN_RELEASE fail
pipeline LIVE_CLEARED_AT_OPENING fail
pipeline LAST_JOB_CLEARED_AT_OPENING fail
pipeline CLOSE_IN_ENTRY_ORDER fail
pipeline STATE_FROM_ONE_CLOCK fail
pipeline SCAN_TO_END_AFTER_CLOSE fail
pipeline PACKER_STALL fail
pipeline PROGRESS_FOLLOWS_REQUEST fail
pipeline JOB_REGISTER_IN_SCANNED pass
pipeline PACKER_IN_RELEASE pass
"

for tool in rumur cc timeout stdbuf; do
  if ! command -v $tool > /dev/null; then
    echo "murphi: $tool not found"
    exit 1
  fi
done
mkdir -p "$build" || exit 1

if [ $# -gt 0 ]; then
  models=("$@")
else
  models=("$here"/*.m)
fi

# one model: build, run, print its summary line; returns 0 when no error was found
check() {
  local model=$1 name=$2 threads=${3:-$threads}
  local log=$build/$name.log

  if ! rumur --threads $threads --output "$build/$name.c" "$model" > "$build/$name.gen" 2>&1; then
    printf '%-44s %10s %12s %7s  %s\n' "$name" - - - "FAIL: rumur: $(grep -m1 error "$build/$name.gen")"
    return 1
  fi
  if ! cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c" > "$build/$name.cc" 2>&1; then
    printf '%-44s %10s %12s %7s  %s\n' "$name" - - - "FAIL: cc, see $build/$name.cc"
    return 1
  fi

  local start=$(date +%s%N)
  timeout $limit stdbuf -oL "$build/$name" > "$log" 2>&1
  local rc=$?
  local seconds=$(awk -v a="$start" -v b="$(date +%s%N)" 'BEGIN {printf "%.1f", (b - a) / 1e9}')

  local explored=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in' "$log" | tail -1)
  local states=$(echo "$explored" | awk '{print $1}')
  local rules=$(echo "$explored" | awk '{print $3}')
  local result
  if [ $rc -eq 124 ]; then
    result="FAIL: time-out after $limit s"
    states=$(awk '/thread [0-9]+: [0-9]+ states explored/ {last[$2] = $3}
                  END {for (t in last) s += last[t]; if (s) print s "+"}' "$log")
  elif [ -z "$explored" ]; then
    result="FAIL: no state count in $log"
  elif [ $rc -eq 0 ] && grep -q 'No error found' "$log"; then
    result=pass
  else
    local why=$(grep -A2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//; s/^.*\.m:[0-9.-]*: //')
    if [ -z "$why" ]; then
      why=$(grep -m1 'not hit' "$log" | sed 's/^[[:space:]]*//')
    fi
    result="FAIL: ${why:-exit $rc}"
  fi
  printf '%-44s %10s %12s %7s  %s\n' "$name" "${states:--}" "${rules:--}" "$seconds" "$result"
  [ "$result" = pass ]
}

printf '%-44s %10s %12s %7s  %s\n' model states rules seconds result
failed=0
for model in "${models[@]}"; do
  if [ ! -f "$model" ]; then
    echo "murphi: $model not found"
    failed=1
    continue
  fi
  check "$model" "$(basename "$model" .m)" || failed=1
done

# each safeguard switched off in turn; a run that must fail has to end on one of the
# model's own checks, not on a tool error, a time-out or a read of an undefined value.
# It runs on one thread, which makes its trace the shortest and the same every time.
if [ $# -eq 0 ]; then
  while read -r base constant expect; do
    [ -n "$base" ] || continue
    name=${base}_without_$(echo "$constant" | tr 'A-Z' 'a-z')
    sed "s/^  $constant: true;/  $constant: false;/" "$here/$base.m" > "$build/$name.m"
    if cmp -s "$here/$base.m" "$build/$name.m"; then
      echo "murphi: $constant not found in $base.m"
      failed=1
      continue
    fi
    if [ $expect = fail ]; then
      check "$build/$name.m" "$name" 1 > "$build/$name.summary"
    else
      check "$build/$name.m" "$name" > "$build/$name.summary"
    fi
    passed=$?
    if grep -qE 'FAIL: (time-out|rumur|cc|no state count|read of undefined)' "$build/$name.summary"; then
      cat "$build/$name.summary"
      failed=1
    elif [ $expect = fail ] && [ $passed -eq 0 ]; then
      sed 's/pass$/FAIL: passed without the safeguard/' "$build/$name.summary"
      failed=1
    elif [ $expect = fail ]; then
      sed 's/FAIL: /caught: /' "$build/$name.summary"
    elif [ $passed -eq 0 ]; then
      sed 's/pass$/pass, safeguard not needed/' "$build/$name.summary"
    else
      sed 's/FAIL: /FAIL: needed after all: /' "$build/$name.summary"
      failed=1
    fi
  done <<< "$variants"
fi

exit $failed
