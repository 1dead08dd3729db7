#!/bin/bash
# Four-state reset simulation of the top

set -u
cd "$(dirname "$0")/.."

source=rtl
if [ "${1:-}" = netlist ]; then
  source=netlist
  shift
fi
self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
if [ $source = rtl ] && [ $# -gt 0 ]; then
  echo "usage: tools/fourstate.sh [--self-test]"
  echo "       tools/fourstate.sh netlist [--self-test] [TOP_NETLIST [LANE_NETLIST]]"
  exit 2
fi
if [ $source = rtl ]; then
  name=fourstate
  build=${CHECK_BUILD:-build/checks}/fourstate
else
  name=fourstate_netlist
  build=${CHECK_BUILD:-build/checks}/fourstate_netlist/$([ $self_test -eq 1 ] && echo self_test || echo reset)
fi
mkdir -p "$build"
threads=${CHECK_THREADS:-4}
limit=${CHECK_TIMEOUT:-1800}
started=$SECONDS

fail() {
  echo "$1"
  echo "CHECK $name FAIL $2 0"
  exit 1
}

command -v poppy > /dev/null || fail "fourstate: no simulator on PATH" no-simulator

# Collect the RTL, the kit cell and SRAM models and the testbench
if [ $source = rtl ]; then
  files=(rtl/common/prach_pkg.sv)
  while IFS= read -r file; do
    files+=("$file")
  done < <(find rtl -name '*.sv' ! -path rtl/common/prach_pkg.sv | sort)
  files+=(tb/models/*.v tests/fourstate/prach_fourstate_tb.sv)
  options=()
fi

# Collect the netlists, without physical cells and with every cell in its RVT twin, because
# the kit's models are RVT only
if [ $source = netlist ]; then
  netlists=("${1:-build/flow/top/final.v}" "${2:-build/flow/lane/final.v}")
  stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  files=("$stdcell"/asap7sc7p5t_*_RVT_TT_*.v)
  [ -f "${files[0]}" ] || fail "fourstate: no cell models in $stdcell" unread
  files+=(tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v)
  for index in 0 1; do
    netlist=${netlists[$index]}
    [ -f "$netlist" ] || fail "fourstate: no netlist $netlist" unread
    copy=$build/$([ $index -eq 0 ] && echo prach_top || echo prach_lane).v
    grep -v -E '^\s*(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_(L|R|SL)\s+\S+\s*\(\);\s*$' "$netlist" \
      | sed -E 's/^(\s*\w+_ASAP7_75t_)(L|SL) /\1R /' > "$copy"
    echo "fourstate: $copy, $(($(wc -l < "$netlist") - $(wc -l < "$copy"))) physical cells dropped"
    files+=("$copy")
  done
  grep -q -E '^\s*prach_lane ' "$build/prach_top.v" \
    || fail "fourstate: no lane instance in ${netlists[0]}" unread
  files+=(tests/fourstate/prach_fourstate_tb.sv)
  options=(-nospecify)
fi

# Leave scan_out unchecked in a netlist, where it shows the last register of each chain in
# functional mode, and that can be a data register that no reset clears
plusargs=("+check=$name")
[ $source = netlist ] && plusargs+=(+unchecked=scan_out)
[ $self_test -eq 1 ] && plusargs+=(+unasserted=core)
printf '%s\n' "${files[@]}" > "$build/files.f"

# Simulate, with the bench's progress shown as it runs
log=$build/$([ $self_test -eq 1 ] && echo self_test || echo reset).log
echo "fourstate: simulating the $source, log in $log"
timeout "$limit" poppy sim -f "$build/files.f" --top prach_fourstate_tb --seed 1 --threads "$threads" \
  "${options[@]}" "${plusargs[@]}" 2>&1 | tee "$log" | grep --line-buffered -E '^(fourstate:|ERROR)'
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && echo "fourstate: simulation stopped after $limit s"
verdict=$(grep -E "^CHECK $name " "$log" | tail -1)
if [ -z "$verdict" ]; then
  tail -20 "$log"
  verdict="CHECK $name FAIL no-verdict 0"
fi
echo "fourstate: finished in $((SECONDS - started)) s"
passed=0
[ "$status" -eq 0 ] && [[ $verdict == *" PASS "* ]] && passed=1

# A self-test passes only on the bench's own failure, never on a crash or a time-out
if [ $self_test -eq 1 ]; then
  echo "fourstate: self-test run without the core reset ended ${verdict#CHECK $name }"
  if [ $passed -eq 1 ] || [[ $verdict != *" FAIL "[1-9]* ]]; then
    echo "CHECK ${name}_self_test FAIL 1 0"
    exit 1
  fi
  echo "CHECK ${name}_self_test PASS 0 0"
  exit 0
fi
echo "$verdict"
[ $passed -eq 1 ]
