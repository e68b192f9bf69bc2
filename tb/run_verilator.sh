#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload latency gaps offsets skip drift skip+drift align locked align+locked clamp coefchange core_reset axi_reset
         core_reset+axi_reset axi frame slip frame+slip integral hold integral+hold xcheck)
fi
period_ns=${PERIOD_NS:-7.518}
work=${WORK_DIR:-build/tb/verilator}
mkdir -p "$work"

# BUILD
start=$(date +%s.%N)
if ! verilator --binary --timing --assert -j 4 -Wno-fatal --timescale 1ns/1ps --top-module jtr_top_tb \
     -f tb/jtr_top_tb.f -Mdir "$work/obj" > "$work/build.log" 2>&1; then
  grep -m 20 '%Error' "$work/build.log"
  echo "build failed, see $work/build.log"
  exit 1
fi
built=$(date +%s.%N)
printf 'build %.1f s\n' "$(echo "$built - $start" | bc)"

# RUNS
failed=0
total=0
# A name FIRST+SECOND runs SECOND after FIRST in one simulation (+then).
for test in "${tests[@]}"; do
  log="$work/$test.log"
  plusargs=(+test="${test%%+*}")
  if [ "$test" != "${test%%+*}" ]; then
    plusargs+=(+then="${test#*+}")
  fi
  begin=$(date +%s.%N)
  timeout 60 "$work/obj/Vjtr_top_tb" "${plusargs[@]}" +period_ns="$period_ns" > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  seconds=$(echo "$end - $begin" | bc)
  total=$(echo "$total + $seconds" | bc)
  # Verilator's own closing lines start with "- ".
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' ')
  printf '%-13s %s %6.2f s  %s\n' "$test" "$verdict" "$seconds" "$figures"
done
printf 'runs %.2f s, %d of %d failed\n' "$total" "$failed" "${#tests[@]}"
[ "$failed" -eq 0 ]
