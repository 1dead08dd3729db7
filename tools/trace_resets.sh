#!/bin/bash
# Lane 3 trace of the resets run under both simulators
#
# Usage: tools/trace_resets.sh [fourstate|verilator|both]. The logs go to build/trace.

set -u
cd "$(dirname "$0")/.."

which=${1:-both}
build=build/trace
mkdir -p "$build"

# Collect the design, the bench and the trace top
files=(rtl/common/prach_size_pkg.sv rtl/common/prach_pkg.sv)
while IFS= read -r file; do
  files+=("$file")
done < <(find rtl -name '*.sv' ! -path rtl/common/prach_pkg.sv ! -path rtl/common/prach_size_pkg.sv ! -path 'rtl/dual/*' | sort)
files+=(tb/prach_tb_pkg.sv)
while IFS= read -r file; do
  files+=("$file")
done < <(find tb -maxdepth 1 -name '*.sv' ! -name prach_tb_pkg.sv | sort)
files+=(tb/models/*.v tests/trace/prach_resets_trace.sv)
plusargs=(+test=resets +period_ns=0.90422)
status=0

# Run it in the four-state simulator
if [ "$which" != verilator ]; then
  echo "trace_resets: four-state run"
  printf '%s\n' "${files[@]}" > "$build/files.f"
  poppy sim -f "$build/files.f" --top prach_resets_trace --timescale 1ns/1ps --seed 1 --threads 4 \
    "${plusargs[@]}" > "$build/fourstate.log" 2>&1
  echo "trace_resets: $(grep -c TRACE "$build/fourstate.log") trace lines, $(grep -v '^- ' "$build/fourstate.log" | grep BENCH | tail -n 1)"
  grep -q TRACE "$build/fourstate.log" || status=1
fi

# Run it in Verilator, as the bench runs
if [ "$which" != fourstate ]; then
  echo "trace_resets: Verilator build, several minutes"
  verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint \
    -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 --top-module prach_resets_trace -Mdir "$build/obj" \
    -o prach_resets_trace "${files[@]}" > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }
  "$build/obj/prach_resets_trace" +verilator+seed+1 "${plusargs[@]}" > "$build/verilator.log" 2>&1
  echo "trace_resets: $(grep -c TRACE "$build/verilator.log") trace lines, $(grep -v '^- ' "$build/verilator.log" | grep BENCH | tail -n 1)"
  grep -q TRACE "$build/verilator.log" || status=1
fi
exit $status
