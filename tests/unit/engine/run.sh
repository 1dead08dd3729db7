#!/bin/sh
# Engine unit test
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${ENGINE_BUILD:-$root/build/engine}
seeds=${ENGINE_SEEDS:-"1 2 3"}
cd "$root"
mkdir -p "$work"

echo "== constant tables"
python3 tests/unit/engine/make_tables.py --check

echo "== scratch mapping and schedules, and the same checks on broken schedules"
python3 tests/unit/engine/check_mapping.py --self-test > "$work/mapping.log" || { tail -n 20 "$work/mapping.log"; exit 1; }
grep "fused: \|caught" "$work/mapping.log" | grep -v "first halving 0 cycles" | sed 's/^ */   /'
tail -n 1 "$work/mapping.log"

echo "== cases from the reference model, by kind"
for seed in $seeds; do
  echo "-- seed $seed: $(python3 tests/unit/engine/make_cases.py "$work/cases_$seed" --seed "$seed" | tail -1)"
done
echo "-- every root: $(python3 tests/unit/engine/make_cases.py "$work/cases_roots" --every-root | tail -1)"

sources="tb/models/fakeram_256x64.v tb/models/asap7_cells.v rtl/common/prach_clock_gate.sv
  rtl/common/prach_sram_256x64.sv rtl/lane/prach_zc_table.sv rtl/lane/prach_twiddle_table.sv
  rtl/lane/prach_twiddle.sv rtl/lane/prach_root_gen.sv rtl/lane/prach_butterfly.sv
  rtl/lane/prach_block_exponent.sv rtl/lane/prach_power.sv"

# build one bench for each product, from its own size package and engine files, and start every
# run from a random register state
failed=0
for multipliers in 1 2; do
  echo "== build with $multipliers multiplier(s) a lane"
  product="rtl/common/prach_size_pkg.sv rtl/common/prach_pkg.sv rtl/lane/prach_cmul.sv rtl/lane/prach_ifft_control.sv
    rtl/lane/prach_engine.sv"
  [ "$multipliers" = 2 ] && product="+define+PRACH_DUAL rtl/dual/prach_size_pkg.sv rtl/common/prach_pkg.sv
    rtl/dual/prach_cmul.sv rtl/dual/prach_ifft_control.sv rtl/dual/prach_engine.sv"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert --x-initial unique --x-assign unique -j 4 --top-module prach_engine_tb \
    -Mdir "$work/obj_$multipliers" -o engine_tb $product $sources tests/unit/engine/prach_engine_tb.sv > "$work/build_$multipliers.log" 2>&1 \
    || { echo "build failed, see $work/build_$multipliers.log"; exit 1; }
  for seed in $seeds; do
    echo "-- seed $seed"
    "$work/obj_$multipliers/engine_tb" +cases="$work/cases_$seed" +reset_case=$((seed * 5 % 16)) \
      +verilator+rand+reset+2 +verilator+seed+$seed > "$work/run_${multipliers}_$seed.log" 2>&1 || true
    grep "^case\|^cycle" "$work/run_${multipliers}_$seed.log" | head -n 80 | sed 's/^/   /'
    if tail -n 20 "$work/run_${multipliers}_$seed.log" | grep -q "^ENGINE PASS"; then
      echo "   pass"
    else
      echo "   FAIL"
      failed=1
    fi
  done
  echo "-- every root of both lengths"
  "$work/obj_$multipliers/engine_tb" +cases="$work/cases_roots" +verilator+rand+reset+2 > "$work/roots_$multipliers.log" 2>&1 || true
  echo "   $(grep -c ' 0 bin words wrong' "$work/roots_$multipliers.log") of $(grep -c 'points, e' "$work/roots_$multipliers.log") cases exact"
  if tail -n 20 "$work/roots_$multipliers.log" | grep -q "^ENGINE PASS"; then
    echo "   pass"
  else
    echo "   FAIL"
    failed=1
  fi
done

# the comparison must catch a single flipped bin
echo "== flipped reference bin"
"$work/obj_1/engine_tb" +cases="$work/cases_1" +flip_case=3 +flip_bin=5 > "$work/run_flip.log" 2>&1 || true
if grep -q "^ENGINE FAIL" "$work/run_flip.log"; then
  echo "   caught: $(grep 'wrong' "$work/run_flip.log" | grep -v ' 0 bin words' | head -1)"
else
  echo "   NOT caught"
  failed=1
fi

if [ "$failed" -ne 0 ]; then
  echo "ENGINE UNIT FAIL"
  exit 1
fi
echo "ENGINE UNIT PASS"
