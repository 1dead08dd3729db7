#!/bin/sh
# Build and run the lane unit benches. Extra arguments go to every run.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${LANE_BUILD:-$root/build/lane_io/unit}
mkdir -p "$out"
status=0

common="$root/rtl/common/prach_pkg.sv $root/rtl/common/prach_clock_gate.sv $root/rtl/common/prach_sync.sv
  $root/rtl/common/prach_reset_sync.sv $root/rtl/common/prach_sram_256x128.sv $root/tb/models/asap7_cells.v
  $root/tb/models/fakeram_256x128.v"
planned=$root/rtl/common/prach_size_pkg.sv
dual=$root/rtl/dual/prach_size_pkg.sv

# bench, build name, size package, sources, then the run's arguments
run_bench() {
  bench=$1
  name=$2
  size_package=$3
  sources=$4
  shift 4
  echo "== $name: building"
  if ! verilator --binary --timing --assert --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module "$bench" -o "$bench" \
      --Mdir "$out/$name" $size_package $common $sources "$root/tests/unit/lane/$bench.sv" > "$out/$name.build.log" 2>&1; then
    echo "== $name: build failed, see $out/$name.build.log"
    status=1
    return
  fi
  echo "== $name: running $*"
  "$out/$name/$bench" +verilator+rand+reset+2 "$@" | tee "$out/$name.log"
  if [ "$(tail -n 1 "$out/$name.log" | grep -c '^BENCH PASS')" -ne 1 ] && ! grep -q '^BENCH PASS' "$out/$name.log"; then
    status=1
  fi
  if grep -q 'BENCH FAIL' "$out/$name.log"; then
    status=1
  fi
}

run_bench tb_ingress_fifo tb_ingress_fifo "$planned" "$root/rtl/lane/prach_ingress_fifo.sv" "$@"
run_bench tb_decompressor tb_decompressor "$planned" "$root/rtl/lane/prach_decompressor.sv $root/rtl/lane/prach_tone_slots.sv $root/rtl/lane/prach_lane_control.sv" "$@"
run_bench tb_decompressor tb_decompressor_dual "+define+PRACH_DUAL $dual" "$root/rtl/lane/prach_decompressor.sv $root/rtl/dual/prach_tone_slots.sv $root/rtl/dual/prach_lane_control.sv" "$@"
[ -f "$root/tests/unit/lane/tb_register_ring.sv" ] && run_bench tb_register_ring tb_register_ring "$planned" "$root/rtl/common/prach_ring_node.sv $root/rtl/common/prach_reg_bridge.sv $root/rtl/lane/prach_lane_regs.sv" "$@"

# the whole lane, once its engine is in rtl/lane, for both products (the derivative takes its own
# files from rtl/dual in place of those of the same name)
if [ -f "$root/rtl/lane/prach_engine.sv" ]; then
  echo "== tb_lane: long section and profile from the reference model"
  python3 "$root/tests/unit/engine/make_cases.py" "$out/case" --lane-section
  shared="$root/rtl/common/prach_sram_256x64.sv $root/tb/models/fakeram_256x64.v $root/rtl/common/prach_ring_node.sv $root/rtl/common/prach_reg_bridge.sv"
  planned_files=""
  dual_files=""
  for file in "$root"/rtl/lane/prach_*.sv; do
    planned_files="$planned_files $file"
    name=$(basename "$file")
    if [ -f "$root/rtl/dual/$name" ]; then
      dual_files="$dual_files $root/rtl/dual/$name"
    else
      dual_files="$dual_files $file"
    fi
  done
  run_bench tb_lane tb_lane "$planned" "$shared $planned_files" +case="$out/case" "$@"
  run_bench tb_lane tb_lane_dual "+define+PRACH_DUAL $dual" "$shared $dual_files" +case="$out/case" "$@"
fi

if [ $status -eq 0 ]; then
  echo "== all lane unit benches passed"
else
  echo "== lane unit benches FAILED"
fi
exit $status
