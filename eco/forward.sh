#!/bin/bash
# Build the forward testbench of the gather unit with Verilator and run it: eco/forward.sh RTL_FOLDER BUILD_FOLDER

set -u
set -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if [ $# -ne 2 ]; then
  echo "usage: eco/forward.sh RTL_FOLDER BUILD_FOLDER" >&2
  exit 2
fi
rtl=$1
build=$2

for tool in verilator make c++; do
  if ! command -v "$tool" > /dev/null; then
    echo "forward.sh: $tool not found" >&2
    exit 2
  fi
done
if [ ! -f "$rtl/hb_pkg.sv" ] || [ ! -f "$rtl/hb_gather.sv" ]; then
  echo "forward.sh: no gather RTL in $rtl" >&2
  exit 2
fi

sources=("$rtl/hb_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/hb_pkg.sv" ] || sources+=("$file")
done
sources+=(sim/*.v eco/forward_tb.sv)

rm -rf "$build"
mkdir -p "$build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-initial unique --x-assign unique \
    -j 2 --top-module forward_tb -Mdir "$build/obj" -o forward_tb \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "forward.sh: build failed, see $build/build.log" >&2
  exit 2
fi

# Passes only on a last line of BENCH PASS with nothing failed on the way
log="$build/forward.log"
timeout 600 "$build/obj/forward_tb" +verilator+seed+1 +verilator+rand+reset+2 > "$log" 2>&1
status=$?
last=$(grep -v '^- ' "$log" | tail -1)
grep -E '^NOTE|CHECK FAILED' "$log" | head -8
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'CHECK FAILED|%Error|Assertion failed' "$log"; then
  echo "PASS forward ($rtl)"
  exit 0
fi
echo "FAIL forward ($rtl), simulation exit $status, see $log"
exit 1
