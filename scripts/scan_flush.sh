#!/bin/bash
# Scan shift simulation through every chain of a placed or routed home_buffer database

set -u
set -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
database=${1:-build/flow/3_place.odb}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
work=${OWNCHECK_DIR:-build/owncheck}/scan_flush/$(basename "$database" .odb)
time_limit=${SCAN_TIME_LIMIT:-600}
mutants="enable_cut link_cut gate_enable_cut sync_end"

die() {
  echo "scan_flush: FAIL: $*" >&2
  exit 1
}

# Inputs and tools
for tool in openroad iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || die "$tool not found"
done
[ -f "$database" ] || die "database $database not found"
models=("$kit"/asap7sc7p5t_*.v)
[ -f "${models[0]}" ] || die "no cell models in $kit"
for file in sim/fakeram_256x64.v sim/fakeram_256x128.v tests/cases/scan_flush_tb.v \
    scripts/scan_flush_trace.tcl scripts/xcheck_netlist.py; do
  [ -f "$file" ] || die "$file not found"
done
start=$(date +%s)
rm -rf "$work"
mkdir -p "$work"

# Trace and Verilog netlist of the database, and the mutants for the self-test
[ $self_test -eq 1 ] && export SCAN_MUTANTS="$mutants"
SCAN_DB=$database SCAN_OUT=$work timeout "$time_limit" \
  openroad -no_init -no_splash -exit -threads 2 scripts/scan_flush_trace.tcl > "$work/trace.log" 2>&1
trace_status=$?
unexpected=$(grep -v -E '^(TRACE|MUTANT) ' "$work/trace.log")
if [ -n "$unexpected" ] || grep -q '^TRACE FATAL' "$work/trace.log" || [ ! -f "$work/netlist_db.v" ]; then
  echo "$unexpected" | head -20 >&2
  die "the trace did not run (exit $trace_status), see $work/trace.log"
fi
grep -E '^TRACE [0-9]|^TRACE chain' "$work/trace.log"
grep -E '^TRACE (ERROR|FAULT) database' "$work/trace.log"
trace_errors=$(grep -c '^TRACE ERROR database' "$work/trace.log")
trace_faults=$(grep -c '^TRACE FAULT database' "$work/trace.log")
if [ "$trace_errors" -ne 0 ] || [ "$(wc -l < "$work/chains.vh")" -ne 9 ]; then
  die "the chains could not be traced, so they were not simulated"
fi

# Simulate NETLIST in DIR against the traced chains; 0 pass, 1 fail, 2 could not run
simulate() {
  local netlist=$1 dir=$2
  mkdir -p "$dir"
  cp "$work/chains.vh" "$dir/"
  python3 scripts/xcheck_netlist.py "$netlist" "$dir" --kit "$kit" > "$dir/prepare.log" 2>&1 ||
    { cat "$dir/prepare.log" >&2; return 2; }

  # The kit's flop models use edge-sensitive ifnone paths, which Icarus skips with a "sorry".
  iverilog -g2012 -o "$dir/sim.vvp" -I "$dir" -s scan_flush_tb tests/cases/scan_flush_tb.v "$dir/cells.v" \
      "$dir/netlist.v" "${models[@]}" sim/fakeram_256x64.v sim/fakeram_256x128.v > "$dir/compile.log" 2>&1
  local status=$?
  local unexpected
  unexpected=$(grep -v -e 'sorry: ifnone with an edge-sensitive path is not supported' "$dir/compile.log")
  if [ $status -ne 0 ] || [ -n "$unexpected" ]; then
    echo "$unexpected" | head -20 >&2
    echo "scan_flush: iverilog failed or warned (exit $status), see $dir/compile.log" >&2
    return 2
  fi

  timeout "$time_limit" vvp -n "$dir/sim.vvp" > "$dir/sim.log" 2>&1
  status=$?
  if [ $status -eq 124 ]; then
    echo "scan_flush: simulation timed out after $time_limit s" >&2
    return 2
  fi
  unexpected=$(grep -v -E '^SCAN (PASS|FAIL|chain)|^[^ ]*scan_flush_tb\.v:[0-9]+: \$finish called at' "$dir/sim.log")
  if [ $status -ne 0 ] || [ -n "$unexpected" ]; then
    echo "$unexpected" | head -20 >&2
    echo "scan_flush: simulation ended with exit $status or unexpected output, see $dir/sim.log" >&2
    return 2
  fi
  if grep -q '^SCAN PASS' "$dir/sim.log" && ! grep -q '^SCAN FAIL' "$dir/sim.log"; then
    return 0
  fi
  return 1
}

if [ $self_test -eq 0 ]; then
  simulate "$work/netlist_db.v" "$work/sim"
  status=$?
  [ -f "$work/sim/sim.log" ] && grep '^SCAN' "$work/sim/sim.log"
  echo "scan_flush: $(( $(date +%s) - start )) s"
  if [ $status -eq 0 ] && [ "$trace_faults" -eq 0 ]; then
    echo "scan_flush: PASS"
    exit 0
  fi
  case $status in
    0) echo "scan_flush: FAIL (shift simulation passed, trace faults: $trace_faults)" ;;
    1) echo "scan_flush: FAIL (shift simulation failed, trace faults: $trace_faults)" ;;
    *) echo "scan_flush: FAIL (the shift simulation could not run)" ;;
  esac
  exit 1
fi

# Self-test: every mutant must fail both the trace and the shift simulation of the traced chains.
# Two run at a time.
failed=0
sed -n 's/^TRACE \(ERROR\|FAULT\) database: //p' "$work/trace.log" > "$work/database_findings"
set -- $mutants
while [ $# -gt 0 ]; do
  pids=()
  names=()
  for mutant in "$1" "${2:-}"; do
    [ -n "$mutant" ] || continue
    simulate "$work/netlist_$mutant.v" "$work/$mutant" > "$work/$mutant.out" 2>&1 &
    pids+=($!)
    names+=("$mutant")
  done
  shift "${#names[@]}"
  for i in "${!pids[@]}"; do
    wait "${pids[$i]}"
    status=$?
    mutant=${names[$i]}
    grep "^MUTANT $mutant:" "$work/trace.log"
    grep -E "^TRACE (ERROR|FAULT) $mutant:" "$work/trace.log" | grep -v 'on no chain' | head -3
    grep '^SCAN FAIL' "$work/$mutant/sim.log" 2>/dev/null
    new_findings=$(sed -n "s/^TRACE \(ERROR\|FAULT\) $mutant: //p" "$work/trace.log" |
      grep -c -v -x -F -f "$work/database_findings")
    if [ $status -ne 1 ]; then
      cat "$work/$mutant.out"
      echo "scan_flush self-test: $mutant was not caught by the shift simulation (status $status)"
      failed=$((failed + 1))
    elif [ "$new_findings" -eq 0 ]; then
      echo "scan_flush self-test: $mutant was not caught by the trace"
      failed=$((failed + 1))
    fi
  done
done
echo "scan_flush self-test: $(( $(date +%s) - start )) s"
if [ $failed -eq 0 ]; then
  echo "scan_flush self-test: PASS (every mutant failed)"
  exit 0
fi
echo "scan_flush self-test: FAIL ($failed mutants not caught)"
exit 1
