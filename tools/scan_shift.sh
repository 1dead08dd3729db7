#!/bin/bash
# Scan shift simulation of a stitched netlist

set -u
cd "$(dirname "$0")/.."

level=${1:-}
shift || true
self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
case $level in
  lane)
    netlists=("${1:-build/flow/lane/final.v}")
    ;;
  top)
    netlists=("${1:-build/flow/top/final.v}" "${2:-build/flow/lane/final.v}")
    ;;
  *)
    echo "usage: tools/scan_shift.sh lane [--self-test] [LANE_NETLIST]"
    echo "       tools/scan_shift.sh top [--self-test] [TOP_NETLIST [LANE_NETLIST]]"
    exit 2
    ;;
esac
name=scan_$level
run=$([ $self_test -eq 1 ] && echo self_test || echo shift)
build=${CHECK_BUILD:-build/checks}/scan/$level/$run
mkdir -p "$build"
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
threads=${CHECK_THREADS:-4}
limit=${CHECK_TIMEOUT:-1800}
started=$SECONDS

fail() {
  echo "$1"
  echo "CHECK $name FAIL $2 0"
  exit 1
}

# Fail at once on a missing tool, model or netlist
command -v poppy > /dev/null || fail "scan: no simulator on PATH" no-simulator
models=("$stdcell"/asap7sc7p5t_*_RVT_TT_*.v)
[ -f "${models[0]}" ] || fail "scan: no cell models in $stdcell" unread
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "scan: no netlist $netlist" unread
done

# Take the product's module names and defines from its design description
design=${CHECK_DESIGN:-design.json}
mapfile -t defines < <(python3 scripts/design_files.py "$design" defines)
module=$(python3 scripts/design_files.py "$design" "$level")
lane_module=$(python3 scripts/design_files.py "$design" lane)
[ -n "$module" ] && [ -n "$lane_module" ] || fail "scan: $design not read" unread

# Trace the chains on the netlists as built
echo "scan: tracing the chains of $module in ${netlists[*]}"
python3 scripts/scan_chains.py --top "$module" --plusargs "$build/chains.f" "${netlists[@]}" \
  || fail "scan: chains not traced" untraced

# Copy the netlists without physical cells and with every cell in its RVT twin, because the
# kit's models are RVT only
copies=()
levels=("$level" lane)
for index in "${!netlists[@]}"; do
  netlist=${netlists[$index]}
  copy=$build/prach_${levels[$index]}.v
  grep -v -E '^\s*(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_(L|R|SL)\s+\S+\s*\(\);\s*$' "$netlist" \
    | sed -E 's/^(\s*\w+_ASAP7_75t_)(L|SL) /\1R /' > "$copy"
  echo "scan: $copy, $(($(wc -l < "$netlist") - $(wc -l < "$copy"))) physical cells dropped"
  copies+=("$copy")
done

# Count the scan flops, each lane netlist once for every instance of it
flops=$(grep -c -E '^\s*SDFH\w+_ASAP7_75t_R ' "${copies[0]}")
if [ "$level" = top ]; then
  lanes=$(grep -c -E "^\\s*$lane_module " "${copies[0]}")
  [ "$lanes" -gt 0 ] || fail "scan: no lane instance in ${netlists[0]}" unread
  flops=$((flops + lanes * $(grep -c -E '^\s*SDFH\w+_ASAP7_75t_R ' "${copies[1]}")))
fi
chained=$(awk -F= '/^\+length/ { sum += $2 } END { print sum + 0 }' "$build/chains.f")
echo "scan: $flops scan flops in the netlists, $chained on the chains"
[ "$flops" -eq "$chained" ] || fail "scan: $((flops - chained)) scan flops are on no chain" unchained

# Cut one scan input of the level's own netlist, its thousandth, for the self-test
if [ $self_test -eq 1 ]; then
  target=$(grep -n '\.SI(' "${copies[0]}" | awk -F: 'NR == 1000 { print $1 }')
  [ -n "$target" ] || fail "scan: self-test, fewer than 1000 scan inputs in ${copies[0]}" unread
  sed -i -E "${target}s/\.SI\([^)]*\)/.SI(1'b0)/" "${copies[0]}"
  sed -n "${target}p" "${copies[0]}" | grep -q "\.SI(1'b0)" || fail "scan: self-test, no cut at line $target" unread
  echo "scan: self-test, scan input at line $target of ${copies[0]} tied to 0"
fi

# Simulate the shift, with the bench's progress shown as it runs
{
  for define in "${defines[@]}"; do echo "+define+$define"; done
  printf '%s\n' "${models[@]}"
  printf '%s\n' tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
  printf '%s\n' "${copies[@]}" tests/scan/prach_scan_shifter.sv "tests/scan/prach_${level}_scan_tb.sv"
  cat "$build/chains.f"
} > "$build/files.f"
log=$build/shift.log
echo "scan: simulating, log in $log"
timeout "$limit" poppy sim -f "$build/files.f" --top "prach_${level}_scan_tb" -nospecify --seed 1 \
  --threads "$threads" 2>&1 | tee "$log" | grep --line-buffered -E '^(scan:|ERROR)'
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && echo "scan: simulation stopped after $limit s"
verdict=$(grep -E "^CHECK $name " "$log" | tail -1)
if [ -z "$verdict" ]; then
  tail -20 "$log"
  verdict="CHECK $name FAIL no-verdict 0"
fi
echo "scan: finished in $((SECONDS - started)) s"
passed=0
[ "$status" -eq 0 ] && [[ $verdict == *" PASS "* ]] && passed=1

# A self-test passes only on the bench's own failure, never on a crash or a time-out
if [ $self_test -eq 1 ]; then
  echo "scan: self-test run ended ${verdict#CHECK $name }"
  if [ $passed -eq 1 ] || [[ $verdict != *" FAIL "[1-9]* ]]; then
    echo "CHECK ${name}_self_test FAIL 1 0"
    exit 1
  fi
  echo "CHECK ${name}_self_test PASS 0 0"
  exit 0
fi
echo "$verdict"
[ $passed -eq 1 ]
