#!/bin/bash
# Four-state reset simulation of the top

set -u
cd "$(dirname "$0")/.."

source=rtl
if [ "${1:-}" = netlist ]; then
  source=netlist
  shift
fi
self_test=
mutant=
case ${1:-} in
  --self-test)
    self_test=reset
    shift
    ;;
  --flush-self-test)
    self_test=flush
    shift
    ;;
  --mutant)
    self_test=mutant
    mutant=${2:-}
    shift 2
    ;;
esac
if { [ $source = rtl ] && { [ $# -gt 0 ] || [ "$self_test" = flush ]; }; } || [ $# -gt 2 ] \
  || { [ "$self_test" = mutant ] && { [ $source = netlist ] || [ ! -f "$mutant" ]; }; }; then
  echo "usage: tools/fourstate.sh [--self-test|--mutant PATCH]"
  echo "       tools/fourstate.sh netlist [--self-test|--flush-self-test] [TOP_NETLIST [LANE_NETLIST]]"
  exit 2
fi
if [ "$self_test" = mutant ]; then
  name=fourstate_mutant_$(basename "$mutant" .patch)
  build=${CHECK_BUILD:-build/checks}/fourstate_mutant/$(basename "$mutant" .patch)
elif [ $source = rtl ]; then
  name=fourstate
  build=${CHECK_BUILD:-build/checks}/fourstate
else
  name=fourstate_netlist
  build=${CHECK_BUILD:-build/checks}/fourstate_netlist/${self_test:-reset}
  [ -n "$self_test" ] && build=${build}_self_test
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

# Read the product's design files, defines and module names from its design description
design=${CHECK_DESIGN:-design.json}
mapfile -t design_files < <(python3 scripts/design_files.py "$design" files)
mapfile -t defines < <(python3 scripts/design_files.py "$design" defines)
top_module=$(python3 scripts/design_files.py "$design" top)
lane_module=$(python3 scripts/design_files.py "$design" lane)
[ ${#design_files[@]} -gt 0 ] && [ -n "$top_module" ] && [ -n "$lane_module" ] \
  || fail "fourstate: $design not read" unread
echo "fourstate: $top_module from $design"

# Apply a mutant to a copy of the RTL
rtl=rtl
if [ "$self_test" = mutant ]; then
  rm -rf "$build/rtl"
  cp -r rtl "$build/rtl"
  patch -s -p1 -d "$build" < "$mutant" || fail "fourstate: $mutant does not apply" unread
  rtl=$build/rtl
  echo "fourstate: RTL with $mutant applied"
fi

# Collect the RTL, the kit cell and SRAM models and the testbench
if [ $source = rtl ]; then
  files=()
  for file in "${design_files[@]}"; do
    files+=("$rtl/${file#rtl/}")
  done
  files+=(tb/models/*.v tests/fourstate/prach_fourstate_tb.sv)
  options=(-D REGISTER_CHECK)
fi

# Collect the netlists, without physical cells and with every cell in its RVT twin, because
# the kit's models are RVT only
if [ $source = netlist ]; then
  netlists=("${1:-build/flow/top/final.v}" "${2:-build/flow/lane/final.v}")
  stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  files=("$stdcell"/asap7sc7p5t_*_RVT_TT_*.v)
  [ -f "${files[0]}" ] || fail "fourstate: no cell models in $stdcell" unread
  files+=(tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v)
  copies=()
  for index in 0 1; do
    netlist=${netlists[$index]}
    [ -f "$netlist" ] || fail "fourstate: no netlist $netlist" unread
    copy=$build/$([ $index -eq 0 ] && echo "$top_module" || echo "$lane_module").v
    grep -v -E '^\s*(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_(L|R|SL)\s+\S+\s*\(\);\s*$' "$netlist" \
      | sed -E 's/^(\s*\w+_ASAP7_75t_)(L|SL) /\1R /' > "$copy"
    echo "fourstate: $copy, $(($(wc -l < "$netlist") - $(wc -l < "$copy"))) physical cells dropped"
    copies+=("$copy")
  done
  files+=("${copies[@]}")
  grep -q -E "^\\s*$lane_module " "${copies[0]}" \
    || fail "fourstate: no $lane_module instance in ${netlists[0]}" unread
  files+=(tests/fourstate/prach_fourstate_tb.sv)
  options=(-nospecify)
fi

# Trace the scan chains of the netlists, whose lengths the flush needs
if [ $source = netlist ] && [ "$self_test" != reset ]; then
  echo "fourstate: tracing the scan chains of $top_module"
  rm -f "$build/chains.f"
  python3 scripts/scan_chains.py --top "$top_module" --plusargs "$build/chains.f" "${netlists[@]}" > "$build/chains.log"
  traced=$?
  sed 's/^/fourstate: /' "$build/chains.log"
  [ $traced -eq 0 ] || fail "fourstate: scan chains not traced" untraced
  grep -q '^+chains=[1-9]' "$build/chains.f" || fail "fourstate: no scan chains in ${netlists[*]}" untraced
fi

# Tie the scan input of the last flop of the lane's chain 0 to X for the flush self-test
if [ "$self_test" = flush ]; then
  python3 - "${copies[1]}" "$lane_module" <<'EOF' || fail "fourstate: flush self-test, no chain end cut" unread
import re
import sys

sys.path.insert(0, "scripts")
import scan_chains

path = sys.argv[1]
lane = sys.argv[2]
module = scan_chains.read_netlists([path])[lane]
tracer = scan_chains.Tracer({lane: module})
net = "scan_in[0]"
last = None
while True:
    kind, name, _, _ = tracer.next_stop(module, net, "scan_out[0]")
    if kind == "end":
        break
    last = name
    net = module.instances[name][1]["QN"]
if last is None:
    sys.exit(f"chain 0 of {lane} holds no flop")

lines = open(path).read().split("\n")
start = next(number for number, line in enumerate(lines) if re.match(rf"^\s*\w+\s+{re.escape(last)}\s*\(", line))
for number in range(start, len(lines)):
    if ".SI(" in lines[number]:
        lines[number] = re.sub(r"\.SI\([^)]*\)", ".SI(1'bx)", lines[number])
        break
else:
    sys.exit(f"{last} has no SI pin")
open(path, "w").write("\n".join(lines))
print(f"fourstate: flush self-test, scan input of {last}, the last flop of the lane's chain 0, tied to X")
EOF
fi

# Leave scan_out unchecked after the first reset in a netlist, where in functional mode it shows
# the last register of each chain, and that can be a data register that no reset clears. The
# flush then checks it in shift mode, and again after a second reset.
plusargs=("+check=$name")
[ $source = netlist ] && plusargs+=(+unchecked=scan_out)
[ "$self_test" = reset ] && plusargs+=(+unasserted=core)
{ for define in "${defines[@]}"; do echo "+define+$define"; done
  printf '%s\n' "${files[@]}"; } > "$build/files.f"
[ -f "$build/chains.f" ] && [ "$self_test" != reset ] && cat "$build/chains.f" >> "$build/files.f"

# Simulate, with the bench's progress shown as it runs
log=$build/$([ -n "$self_test" ] && echo self_test || echo reset).log
echo "fourstate: simulating the $source, log in $log"
timeout "$limit" poppy sim -f "$build/files.f" --top prach_fourstate_tb --seed 1 --threads "$threads" \
  "${options[@]}" "${plusargs[@]}" 2>&1 | tee "$log" | grep --line-buffered -E '^(fourstate:|ERROR)'
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && echo "fourstate: simulation stopped after $limit s"
verdict=$(grep -E "^CHECK $name " "$log" | tail -1)
summary=$(grep -E "^fourstate: summary" "$log" | tail -1)
if [ -z "$verdict" ] || [ -z "$summary" ]; then
  tail -20 "$log"
  verdict="CHECK $name FAIL no-verdict 0"
fi
echo "fourstate: finished in $((SECONDS - started)) s"
passed=0
[ "$status" -eq 0 ] && [[ $verdict == *" PASS "* ]] && passed=1

# A netlist run without its flush checked less than it must
if [ $source = netlist ] && [ "$self_test" != reset ] && [[ $summary == *"flush not run"* ]]; then
  echo "fourstate: the chains were not flushed"
  verdict="CHECK $name FAIL unflushed 0"
  passed=0
fi

# A self-test passes only on the bench's own failure in the part that it breaks, never on a
# crash or a time-out
if [ "$self_test" = reset ]; then
  echo "fourstate: self-test run without the core reset ended ${verdict#CHECK $name }"
  if [ $passed -eq 1 ] || [[ $verdict != *" FAIL "[1-9]* ]]; then
    echo "CHECK ${name}_self_test FAIL 1 0"
    exit 1
  fi
  echo "CHECK ${name}_self_test PASS 0 0"
  exit 0
fi
if [ "$self_test" = mutant ]; then
  registers=$(grep -E "^fourstate: registers, " "$log" | tail -1)
  echo "fourstate: run with $(basename "$mutant") ended ${verdict#CHECK $name }, ${registers#fourstate: }"
  if [ $passed -eq 1 ] || [[ $registers != "fourstate: registers, "[1-9]* ]]; then
    echo "CHECK ${name} FAIL 1 0"
    exit 1
  fi
  echo "CHECK ${name} PASS 0 0"
  exit 0
fi
if [ "$self_test" = flush ]; then
  echo "fourstate: flush self-test run ended ${verdict#CHECK $name }, ${summary#fourstate: summary, }"
  if [ $passed -eq 1 ] || [[ $verdict != *" FAIL "[1-9]* ]] \
    || [[ $summary != *"after reset 0 unknown, flush "[1-9]* ]]; then
    echo "CHECK ${name}_flush_self_test FAIL 1 0"
    exit 1
  fi
  echo "CHECK ${name}_flush_self_test PASS 0 0"
  exit 0
fi

# Say what was checked
outputs="desc_ready, rpt_valid, rpt_data while valid, pt_out_valid, ring_out_data, ring_out_frame"
if [ -z "$summary" ]; then
  echo "fourstate: the bench gave no verdict, so nothing counts as checked"
elif [ $source = rtl ]; then
  echo "fourstate: checked $outputs and scan_out after reset, and the registers that the core reset" \
    "clears in the top and every lane from the first edge of that reset"
else
  echo "fourstate: checked $outputs after reset; scan_out in shift mode through all" \
    "$(grep -c '^+length' "$build/chains.f") chains, then all of them with scan_out after a second reset"
fi
echo "$verdict"
[ $passed -eq 1 ]
