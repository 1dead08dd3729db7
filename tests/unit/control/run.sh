#!/bin/sh
# Build and run the occasion control unit testbench
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/top_control"
mkdir -p "$build"

echo "building the control testbench"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module prach_control_tb -Mdir "$build/obj" -o control_tb \
  "$root"/rtl/common/prach_size_pkg.sv \
  "$root"/rtl/common/prach_pkg.sv \
  "$root"/rtl/top/prach_control.sv \
  "$root"/rtl/top/prach_desc_intake.sv \
  "$root"/rtl/top/prach_inverse.sv \
  "$root"/rtl/top/prach_occasion_table.sv \
  "$root"/rtl/top/prach_region_alloc.sv \
  "$root"/rtl/top/prach_profile_alloc.sv \
  "$root"/rtl/top/prach_scheduler.sv \
  "$root"/rtl/top/prach_time_base.sv \
  "$root"/rtl/top/prach_event_collect.sv \
  "$root/tests/unit/control/prach_control_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

status=0

# run each scenario, which must pass
for test in mixed deadline throughput join_tags join_records no_region hold_new hold_waiting; do
  echo "running $test"
  "$build/obj/control_tb" +test=$test +verilator+seed+7 > "$build/$test.log" 2>&1 || true
  grep -E "ERROR|FIGURE|BENCH|allocations|rejections|sections|timed" "$build/$test.log" | head -20
  if grep "BENCH" "$build/$test.log" | tail -1 | grep -q "BENCH PASS"; then
    echo "$test passed"
  else
    echo "$test FAILED"
    status=1
  fi
done

# a corrupted u^-1 must be caught
echo "running mixed with a corrupted command"
"$build/obj/control_tb" +test=mixed +corrupt=3 > "$build/corrupt.log" 2>&1 || true
if grep -q "BENCH FAIL" "$build/corrupt.log" && grep -q "ERROR" "$build/corrupt.log"; then
  echo "corrupted command caught: $(grep -m1 ERROR "$build/corrupt.log")"
else
  echo "corrupted command NOT caught"
  status=1
fi

exit $status
