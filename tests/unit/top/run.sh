#!/bin/bash
# Build and run the top's unit testbenches
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${TOP_UNIT_OUT:-$ROOT/build/top_data}
mkdir -p "$OUT"
cd "$ROOT"

COMMON="rtl/common/prach_size_pkg.sv rtl/common/prach_pkg.sv rtl/common/prach_clock_gate.sv rtl/common/prach_sram_256x128.sv tb/models/asap7_cells.v tb/models/fakeram_256x128.v"
FAILED=0
RUNS=0

build() {
  local top=$1
  shift
  echo "== building $top"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module "$top" \
      -Mdir "$OUT/$top" $COMMON "$@" > "$OUT/$top.build.log" 2>&1; then
    echo "!! build of $top failed, see $OUT/$top.build.log"
    echo "TOP UNIT FAIL"
    exit 1
  fi
}

# run a bench and expect BENCH PASS, or with "fail" first, expect it to fail
run() {
  local expect=pass
  if [ "$1" = fail ]; then
    expect=fail
    shift
  fi
  local top=$1
  shift
  RUNS=$((RUNS + 1))
  local log="$OUT/$top.$RUNS.log"
  echo "== running $top $* (expected to $expect)"
  "$OUT/$top/V$top" "$@" > "$log" 2>&1 || true
  grep -v "^- \|^  " "$log" | sed 's/^/   /'
  if tail -n 5 "$log" | grep -q "^BENCH PASS"; then
    result=pass
  else
    result=fail
  fi
  if [ "$result" != "$expect" ]; then
    echo "!! $top $* did not $expect"
    FAILED=1
  fi
}

# cyclic shifts against the reference model
python3 tests/unit/top/make_shift_cases.py "$OUT/shift_cases.txt"
sed '3s/^[0-9a-f]*$/3ff/' "$OUT/shift_cases.txt" > "$OUT/shift_cases_bad.txt"
build tb_shift_list rtl/top/prach_shift_list.sv tests/unit/top/tb_shift_list.sv
run tb_shift_list +cases="$OUT/shift_cases.txt"
run fail tb_shift_list +cases="$OUT/shift_cases_bad.txt"

# detector against the reference model
python3 tests/unit/top/make_detector_cases.py "$OUT/detector_cases.txt"
python3 - "$OUT/detector_cases.txt" "$OUT/detector_cases_bad.txt" <<'PY'
import sys
lines = open(sys.argv[1]).read().split("\n")
for i, line in enumerate(lines):
    if len(line) == 16:
        lines[i] = line[:15] + "%x" % (int(line[15], 16) ^ 1)
        break
open(sys.argv[2], "w").write("\n".join(lines))
PY
build tb_detector rtl/top/prach_shift_list.sv rtl/top/prach_detector.sv rtl/top/prach_accumulator.sv tests/unit/top/tb_detector.sv
run tb_detector +cases="$OUT/detector_cases.txt"
run tb_detector +cases="$OUT/detector_cases.txt" +stall=40 +contention +seed=7
run fail tb_detector +cases="$OUT/detector_cases_bad.txt"

# combiner and accumulation loop
build tb_combiner rtl/top/prach_adder_tree.sv rtl/top/prach_combiner.sv rtl/top/prach_accumulator.sv tests/unit/top/tb_combiner.sv
run tb_combiner +seed=1
run tb_combiner +seed=2
run fail tb_combiner +seed=1 +corrupt=1

# report queue under backpressure
build tb_report_queue rtl/top/prach_report_queue.sv tests/unit/top/tb_report_queue.sv
run tb_report_queue +seed=1
run tb_report_queue +seed=2 +push=90 +pop=20
run fail tb_report_queue +seed=1 +lose=1

# whole top with its lanes: resets, pass-through and the register ring
MINE="rtl/top/prach_accumulator.sv rtl/top/prach_adder_tree.sv rtl/top/prach_clock_reset.sv
  rtl/top/prach_combiner.sv rtl/top/prach_detector.sv rtl/top/prach_ingress_slice.sv
  rtl/top/prach_passthrough.sv rtl/top/prach_report_queue.sv rtl/top/prach_shift_list.sv
  rtl/top/prach_top.sv rtl/top/prach_top_lane_port.sv rtl/top/prach_top_regs.sv"
LANE="$(ls rtl/lane/*.sv) rtl/common/prach_clock_mux.sv rtl/common/prach_reset_sync.sv
  rtl/common/prach_sync.sv rtl/common/prach_sram_256x64.sv rtl/common/prach_ring_node.sv
  rtl/common/prach_reg_bridge.sv tb/models/fakeram_256x64.v"
CONTROL="rtl/top/prach_control.sv rtl/top/prach_desc_intake.sv rtl/top/prach_inverse.sv
  rtl/top/prach_occasion_table.sv rtl/top/prach_region_alloc.sv rtl/top/prach_profile_alloc.sv
  rtl/top/prach_scheduler.sv rtl/top/prach_time_base.sv rtl/top/prach_event_collect.sv"
build tb_top_reset $LANE $MINE $CONTROL tests/unit/top/tb_top_reset.sv
run tb_top_reset +seed=1
run tb_top_reset +seed=5
run fail tb_top_reset +seed=1 +latency=1

if [ $FAILED -ne 0 ]; then
  echo "TOP UNIT FAIL"
  exit 1
fi
echo "TOP UNIT PASS ($RUNS runs)"
