#!/bin/bash
# Broken copies of the RTL, each of which must fail the review run with the write queue watch's messages
#
#   tb/broken.sh [BUILD_FOLDER]

set -u
set -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${1:-build/bench_broken}
failures=0

# variant NAME EXPECTED_MESSAGE...
variant() {
  local name=$1
  shift
  local copy=$build/$name
  local patch_file=tests/cases/queue_$name.patch

  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/"
  if ! patch -d "$copy" -p1 --fuzz=0 --batch --no-backup-if-mismatch < "$patch_file" > /dev/null; then
    echo "FAIL $name: $patch_file does not apply"
    failures=$((failures + 1))
    return
  fi

  # run.sh exits 1 for failed runs and 2 when it cannot build or run at all
  TB_RTL=$copy/rtl TB_BUILD=$copy/bench tb/run.sh review > "$copy/run.log" 2>&1
  local status=$?
  if [ $status -ne 1 ]; then
    echo "FAIL $name: the review run did not fail a check (run.sh exit $status), see $copy/run.log"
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

variant push_gap "cycles apart, below the minimum of 7"
variant slow_drain "still at the head after 2 cycles" "job waiting in its write state 1"
variant no_space "push into a full write queue"

[ "$failures" -eq 0 ]
