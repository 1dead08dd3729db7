#!/bin/bash
# Engine phases of the workload run
#
# Usage: tests/trace/engine_phases.sh [DESIGN_FILE] [INDEX]. Builds the testbench of the design
# file (design.json by default) with the phase trace bound into every engine, runs the workload
# and breaks correlation INDEX of lane 0 into its phases. The build takes as long as the
# testbench's own.

set -eu
cd "$(dirname "$0")/../.."

design=${1:-design.json}
index=${2:-2}
build=build/engine_phases/$(basename "$design" .json)

# Take the design's files and add the trace
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
echo "engine_phases: workload run of $design with the phase trace, in $build"
BENCH_DESIGN=$design BENCH_RTL="$files tests/trace/prach_engine_phases.sv" BENCH_BUILD=$build \
  tests/run_bench.sh workload

echo "engine_phases: phases of lane 0"
python3 tests/trace/engine_phases.py "$build/verilator/test_workload.log" "$index"
