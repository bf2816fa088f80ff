#!/bin/bash
# Four-state reset check of a home_buffer gate netlist in Icarus

set -u
set -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
netlist=${1:-build/flow/1_synth.v}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
work=${OWNCHECK_DIR:-build/owncheck}/xcheck
time_limit=${XCHECK_TIME_LIMIT:-120}

die() {
  echo "xcheck: FAIL: $*" >&2
  exit 1
}

# Inputs and tools
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || die "$tool not found"
done
[ -f "$netlist" ] || die "netlist $netlist not found"
models=("$kit"/asap7sc7p5t_*.v)
[ -f "${models[0]}" ] || die "no cell models in $kit"
for file in sim/fakeram_256x64.v sim/fakeram_256x128.v tests/cases/xcheck_tb.v; do
  [ -f "$file" ] || die "$file not found"
done

# A database is written out as Verilog first
if [[ "$netlist" == *.odb ]]; then
  command -v openroad > /dev/null || die "openroad not found"
  mkdir -p "$work"
  written=$work/$(basename "$netlist" .odb).v
  echo "read_db {$netlist}; write_verilog {$written}" > "$work/write_verilog.tcl"
  timeout 300 openroad -no_init -no_splash -exit -threads 2 "$work/write_verilog.tcl" > "$work/write_verilog.log" 2>&1 &&
    [ ! -s "$work/write_verilog.log" ] || { cat "$work/write_verilog.log" >&2; die "could not write $netlist as Verilog"; }
  netlist=$written
fi

# Build and run one netlist in DIR, with extra options for the netlist helper
run() {
  local dir=$1
  shift
  rm -rf "$dir"
  mkdir -p "$dir"
  python3 scripts/xcheck_netlist.py "$netlist" "$dir" --kit "$kit" "$@" > "$dir/prepare.log" 2>&1 ||
    { cat "$dir/prepare.log" >&2; return 2; }
  cat "$dir/prepare.log"

  # The kit's flop models use edge-sensitive ifnone paths, which Icarus skips with a "sorry".
  iverilog -g2012 -o "$dir/sim.vvp" -I "$dir" -s xcheck_tb tests/cases/xcheck_tb.v "$dir/cells.v" \
      "$dir/netlist.v" "${models[@]}" sim/fakeram_256x64.v sim/fakeram_256x128.v > "$dir/compile.log" 2>&1
  local status=$?
  local unexpected
  unexpected=$(grep -v -e 'sorry: ifnone with an edge-sensitive path is not supported' "$dir/compile.log")
  if [ $status -ne 0 ] || [ -n "$unexpected" ]; then
    echo "$unexpected" | head -20 >&2
    echo "xcheck: iverilog failed or warned (exit $status), see $dir/compile.log" >&2
    return 2
  fi

  timeout "$time_limit" vvp -n "$dir/sim.vvp" > "$dir/sim.log" 2>&1
  status=$?
  if [ $status -eq 124 ]; then
    echo "xcheck: simulation timed out after $time_limit s" >&2
    return 2
  fi
  unexpected=$(grep -v -E '^XCHECK (PASS|FAIL)|^[^ ]*xcheck_tb\.v:[0-9]+: \$finish called at' "$dir/sim.log")
  if [ $status -ne 0 ] || [ -n "$unexpected" ]; then
    echo "$unexpected" | head -20 >&2
    echo "xcheck: simulation ended with exit $status or unexpected output, see $dir/sim.log" >&2
    return 2
  fi
  grep '^XCHECK' "$dir/sim.log"
  if [ "$(grep -c '^XCHECK FAIL' "$dir/sim.log")" -eq 0 ] && grep -q '^XCHECK PASS' "$dir/sim.log"; then
    return 0
  fi
  return 1
}

start=$(date +%s)
if [ $self_test -eq 0 ]; then
  echo "xcheck: $netlist"
  run "$work/$(basename "$netlist" .v)"
  status=$?
  echo "xcheck: $(( $(date +%s) - start )) s"
  case $status in
    0) echo "xcheck: PASS" ;;
    1) echo "xcheck: FAIL" ;;
    *) echo "xcheck: FAIL (could not run)" ;;
  esac
  [ $status -eq 0 ]
  exit
fi

# Self-test: the flop nearest behind term_ready loses its reset, and the check must fail on it.
echo "xcheck self-test: mutant of $netlist"
run "$work/mutant" --freeze-behind term_ready
status=$?
echo "xcheck self-test: $(( $(date +%s) - start )) s"
case $status in
  1) echo "xcheck self-test: PASS (the mutant failed)"; exit 0 ;;
  0) echo "xcheck self-test: FAIL (the mutant passed)"; exit 1 ;;
  *) echo "xcheck self-test: FAIL (the mutant could not run)"; exit 1 ;;
esac
