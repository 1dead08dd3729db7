#!/bin/sh
# Build and run the lane unit benches. Extra arguments go to every run.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/lane_io/unit
mkdir -p "$out"
status=0

common="$root/rtl/common/prach_size_pkg.sv $root/rtl/common/prach_pkg.sv $root/rtl/common/prach_clock_gate.sv $root/rtl/common/prach_sync.sv
  $root/rtl/common/prach_reset_sync.sv $root/rtl/common/prach_sram_256x128.sv $root/tb/models/asap7_cells.v
  $root/tb/models/fakeram_256x128.v"

run_bench() {
  bench=$1
  shift
  sources=$1
  shift
  echo "== $bench: building"
  if ! verilator --binary --timing --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module "$bench" -o "$bench" \
      --Mdir "$out/$bench" $common $sources "$root/tests/unit/lane/$bench.sv" > "$out/$bench.build.log" 2>&1; then
    echo "== $bench: build failed, see $out/$bench.build.log"
    status=1
    return
  fi
  echo "== $bench: running $*"
  "$out/$bench/$bench" +verilator+rand+reset+2 "$@" | tee "$out/$bench.log"
  if [ "$(tail -n 1 "$out/$bench.log" | grep -c '^BENCH PASS')" -ne 1 ] && ! grep -q '^BENCH PASS' "$out/$bench.log"; then
    status=1
  fi
  if grep -q 'BENCH FAIL' "$out/$bench.log"; then
    status=1
  fi
}

run_bench tb_ingress_fifo "$root/rtl/lane/prach_ingress_fifo.sv" "$@"
run_bench tb_decompressor "$root/rtl/lane/prach_decompressor.sv $root/rtl/lane/prach_tone_slots.sv $root/rtl/lane/prach_lane_control.sv" "$@"
[ -f "$root/tests/unit/lane/tb_register_ring.sv" ] && run_bench tb_register_ring "$root/rtl/common/prach_ring_node.sv $root/rtl/common/prach_reg_bridge.sv $root/rtl/lane/prach_lane_regs.sv" "$@"

# the whole lane, with the engine, once it is in rtl/lane
if [ -f "$root/rtl/lane/prach_engine.sv" ]; then
  run_bench tb_lane "$root/rtl/common/prach_sram_256x64.sv $root/tb/models/fakeram_256x64.v $root/rtl/common/prach_ring_node.sv $root/rtl/common/prach_reg_bridge.sv $(ls "$root"/rtl/lane/prach_*.sv | tr '\n' ' ')" "$@"
fi

if [ $status -eq 0 ]; then
  echo "== all lane unit benches passed"
else
  echo "== lane unit benches FAILED"
fi
exit $status
