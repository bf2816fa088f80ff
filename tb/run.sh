#!/bin/bash
# Build the top-level testbench with Verilator and run every run of it
#
#   tb/run.sh              build and run all runs
#   tb/run.sh fence random  run only the runs whose plusargs contain one of the words
#   tb/run.sh step_behind_end   a run that is not listed, such as one part of the review run, alone
#   build/tb/obj/home_buffer_tb +test=halo_export   one part of the review run alone, once built
#   TB_RTL=build/final/rtl TB_BENCH=build/final/tb TB_BUILD=build/final/bench tb/run.sh   another copy's sources

set -u
set -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${TB_BUILD:-build/tb}
period_ns=0.9375
runs=(
  "+test=workload"
  "+test=fence"
  "+test=forward"
  "+test=directory"
  "+test=core_reset"
  "+test=net_reset"
  "+test=inflight_delete"
  "+test=latency_box"
  "+test=link_config"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=review"
)

# A word that no listed run contains is taken as the name of a run, such as a part of the review run.
for word in "$@"; do
  listed=0
  for run in "${runs[@]}"; do
    case "$run" in *"$word"*) listed=1 ;; esac
  done
  [ $listed -eq 1 ] || runs+=("+test=$word")
done

for tool in verilator make c++; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: $tool not found" >&2
    exit 2
  fi
done

rtl=${TB_RTL:-rtl}
bench=${TB_BENCH:-tb}
if [ ! -f "$rtl/hb_pkg.sv" ] || [ ! -f "$bench/home_buffer_tb.sv" ]; then
  echo "run.sh: no RTL in $rtl or no bench in $bench" >&2
  exit 2
fi
sources=("$rtl/hb_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/hb_pkg.sv" ] || sources+=("$file")
done
sources+=(sim/*.v "$bench"/*.sv)

mkdir -p "$build/logs"
echo "building with Verilator"
# Registers and memories start at random values, as in sign-off's runs, so that a missing reset shows.
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-initial unique --x-assign unique +define+WRITE_QUEUE_WATCH +define+PORT_RULE_WATCH +define+DIRECTORY_WATCH \
    -j 2 --top-module home_buffer_tb -Mdir "$build/obj" -o home_buffer_tb \
    "${sources[@]}" > "$build/logs/build.log" 2>&1; then
  tail -30 "$build/logs/build.log"
  echo "run.sh: build failed, see $build/logs/build.log" >&2
  exit 1
fi

# A run passes when its last line is BENCH PASS, nothing failed on the way, the write queue watch reported and
# the port rule watch checked at least one cycle.
failed=0
total_seconds=0
for run in "${runs[@]}"; do
  if [ $# -gt 0 ]; then
    wanted=0
    for word in "$@"; do
      case "$run" in *"$word"*) wanted=1 ;; esac
    done
    [ $wanted -eq 1 ] || continue
  fi
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 "$build/obj/home_buffer_tb" +verilator+seed+1 +verilator+rand+reset+2 $run \
    "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total_seconds=$(echo "$total_seconds + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  queue=$(grep -m1 '^WRITE_QUEUE occupancy_max ' "$log" | awk '{printf " queue %s gap %s head %s", $3, $9, $13}')
  rules=$(grep -m1 -E '^PORT_RULES cycles [1-9]' "$log")
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ -n "$queue" ] && [ -n "$rules" ] \
      && ! grep -qE 'BENCH FAIL|CHECK FAILED|%Error|Assertion failed' "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  first=$(grep -m1 -E 'CHECK FAILED|%Error|Assertion failed' "$log" | cut -c1-160)
  if [ -z "$first" ] && [ -z "$queue" ]; then
    first="no write queue figures: the watch did not run"
  elif [ -z "$first" ] && [ -z "$rules" ]; then
    first="no port rule figures: the watch did not run"
  fi
  figure=$(grep -E '^FIGURE (terms_per_cycle|latency_cycles) ' "$log" | awk '{printf " %s %s", $2, $3}')
  printf "%-4s %-24s %6.1f s%s%s %s\n" "$result" "$name" "$seconds" "$figure" "$queue" "$first"
done

printf "total run time %.1f s, %d failed\n" "$total_seconds" "$failed"
[ $failed -eq 0 ]
