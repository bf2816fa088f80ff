#!/bin/bash
# Broken copies of the RTL, each of which must fail its run of the testbench with the messages given
#
#   tb/broken.sh [BUILD_FOLDER]

set -u
set -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${1:-build/bench_broken}
failures=0

# variant NAME RUN EXPECTED_MESSAGE...
variant() {
  local name=$1
  local run=$2
  shift 2
  local copy=$build/$name
  local patch_file=tests/cases/$name.patch

  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/"
  if ! patch -d "$copy" -p1 --fuzz=0 --batch --no-backup-if-mismatch < "$patch_file" > /dev/null; then
    echo "FAIL $name: $patch_file does not apply"
    failures=$((failures + 1))
    return
  fi

  # run.sh exits 1 for failed runs and 2 when it cannot build or run at all
  TB_RTL=$copy/rtl TB_BUILD=$copy/bench tb/run.sh "$run" > "$copy/run.log" 2>&1
  local status=$?
  if [ $status -ne 1 ]; then
    echo "FAIL $name: the $run run did not fail a check (run.sh exit $status), see $copy/run.log"
    failures=$((failures + 1))
    return
  fi

  local expected count
  for expected in "$@"; do
    count=$(cat "$copy"/bench/logs/*.log | grep -c -F -- "$expected")
    if [ "$count" -gt 0 ]; then
      echo "ok   $name: \"$expected\" reported $count times"
    else
      echo "FAIL $name: \"$expected\" not reported, see $copy/bench/logs"
      failures=$((failures + 1))
    fi
  done
}

variant queue_push_gap review "cycles apart, below the minimum of 7"
variant queue_slow_drain review "still at the head after 2 cycles" "job waiting in its write state 1"
variant queue_no_space review "push into a full write queue"
variant step_behind_end step_behind_end "no record of the next step" "steps reads 1, expected 2"
variant core_reset_early core_reset "core_reset: after a writeback at the first edge, intg_out_valid 0 at the void edge" \
  "writeback transferred at the first edge after rst_core_n fell, not taken as a job: core_reset 1"
variant net_reset_late net_reset "exp_valid 1 imp_credit 0 while rst_net_n is low, at clk_net edge 3 after it fell"
variant directory_single_walk directory_fill "directory_fill: arrivals_dropped reads" \
  "directory_fill: status reads 00000001, bit 0 shows a dropped arrival"

[ "$failures" -eq 0 ]
