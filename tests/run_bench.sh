#!/bin/bash
# Testbench runs
#
# Usage: tests/run_bench.sh [TEST...]. BENCH_SIMULATOR names the simulator: verilator (the
# default), fourstate, or both in turn ("verilator fourstate"), which ends with a table of both
# verdicts and fails a run whose bench lines differ between them. BENCH_DESIGN names the design
# file (design.json by default), BENCH_RTL replaces its design files, BENCH_BUILD the folder that holds each
# simulator's build, BENCH_PLUSARGS is added to every run, and BENCH_TIMEOUT bounds each run in
# seconds. A failed run whose key (bench-SIMULATOR/TEST) is listed in the file that
# BENCH_PENDING names is reported but not counted, and a listed run that passes fails.

set -u
cd "$(dirname "$0")/.."

builds=${BENCH_BUILD:-build/bench}
read -r -a simulators <<< "${BENCH_SIMULATOR:-verilator}"
runner=${BENCH_FOURSTATE:-tools/bench_fourstate.sh}
pending=${BENCH_PENDING:-}
limit=${BENCH_TIMEOUT:-600}
period_ns=0.90422
seed=1

runs=(
  "+test=long_basic"
  "+test=multi_root"
  "+test=short_carriers"
  "+test=restricted"
  "+test=ingress_order"
  "+test=overload"
  "+test=repetitions"
  "+test=resets"
  "+test=reset_lengths +seed=1 +verilator+rand+reset+2"
  "+test=ring"
  "+test=workload"
)

# Tenths of a second since a start taken from EPOCHREALTIME
elapsed() {
  local now=${EPOCHREALTIME/[.,]/}
  local start=${1/[.,]/}
  local tenths=$(((now - start) / 100000))
  echo "$((tenths / 10)).$((tenths % 10))"
}

if [ ${#simulators[@]} -eq 0 ]; then
  echo "run_bench: no simulator named"
  exit 2
fi
for simulator in "${simulators[@]}"; do
  case $simulator in
    verilator|fourstate) ;;
    *)
      echo "run_bench: unknown simulator $simulator (verilator or fourstate)"
      exit 2
      ;;
  esac
done

# Select runs by test name. A name that matches no run fails, so that nothing passes unrun.
selected=()
if [ $# -eq 0 ]; then
  selected=("${runs[@]}")
else
  for name in "$@"; do
    found=0
    for run in "${runs[@]}"; do
      case "$run" in
        "+test=$name"|"+test=$name "*)
          selected+=("$run")
          found=1
          ;;
      esac
    done
    if [ $found -eq 0 ]; then
      echo "run_bench: no run of test $name"
      exit 1
    fi
  done
fi

# Read the keys of the pending list
listed=()
if [ -n "$pending" ]; then
  if [ ! -r "$pending" ]; then
    echo "run_bench: cannot read $pending"
    exit 1
  else
    while read -r key _; do
      [[ $key == bench-* ]] && listed+=("$key")
    done < <(grep -v -E '^\s*(#|$)' "$pending")
  fi
fi

is_listed() {
  local key
  for key in "${listed[@]}"; do
    [ "$key" = "$1" ] && return 0
  done
  return 1
}

# Collect the design files, its defines and the bench files from the design file (BENCH_DESIGN,
# the planned top's by default)
design=${BENCH_DESIGN:-design.json}
listed_files() {
  python3 -c 'import json, sys
d = json.load(open(sys.argv[1]))
part = {"rtl": d["files"], "bench": d["bench"]["files"], "top": [d["top"]],
        "defines": ["%s=%s" % item for item in (d.get("defines") or {}).items()]}[sys.argv[2]]
sys.stdout.write("".join(line + "\n" for line in part))' "$design" "$1"
}
mapfile -t defines < <(listed_files defines)
define_options=()
for define in "${defines[@]}"; do
  define_options+=("-D$define")
done
dut=$(listed_files top)
if [ -n "${BENCH_RTL:-}" ]; then
  rtl=($BENCH_RTL)
else
  mapfile -t rtl < <(listed_files rtl)
fi
mapfile -t bench < <(listed_files bench)
models=(tb/models/*.v)

# Build the bench once for Verilator. The four-state simulator compiles at each run from a file
# list.
prepare() {
  local simulator=$1
  local build=$2
  local start=$EPOCHREALTIME
  mkdir -p "$build"
  if [ "$simulator" = fourstate ]; then
    { for define in "${defines[@]}"; do echo "+define+$define"; done
      printf '%s\n' "${rtl[@]}" "${bench[@]}" "${models[@]}"; } > "$build/files.f"
    echo "run_bench: fourstate, ${#rtl[@]} design files and ${#bench[@]} bench files in $build/files.f"
    return 0
  fi
  echo "run_bench: verilator, building ${#rtl[@]} design files and ${#bench[@]} bench files"
  if ! verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
       -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 --top-module prach_tb \
       -Mdir "$build" -o prach_tb "${define_options[@]}" "${rtl[@]}" "${bench[@]}" "${models[@]}" > "$build/build.log" 2>&1; then
    tail -40 "$build/build.log"
    echo "run_bench: verilator build failed (log in $build/build.log)"
    return 1
  fi
  echo "run_bench: verilator, built in $(elapsed "$start") s"
}

# Run one test. A time-out ends the run and fails it.
simulate() {
  local simulator=$1
  local build=$2
  local log=$3
  shift 3
  : > "$log"
  if [ "$simulator" = verilator ]; then
    timeout "$limit" "$build/prach_tb" +verilator+seed+$seed "$@" > "$log" 2>&1
  else
    timeout "$limit" "$runner" "$log" "$build/files.f" prach_tb "$dut" $seed "$@"
  fi
}

declare -A verdicts
failed=0
differing=0
open=0
total=0
total_start=$EPOCHREALTIME
for simulator in "${simulators[@]}"; do
  if [ "$simulator" = verilator ]; then
    build=$builds/verilator
  else
    build=$builds/fourstate
  fi
  if ! prepare "$simulator" "$build"; then
    for run in "${selected[@]}"; do
      test=$(echo "$run" | sed -e 's/^+test=//' -e 's/ .*//')
      verdicts[$simulator,$test]=FAIL
      failed=$((failed + 1))
      total=$((total + 1))
    done
    continue
  fi

  # Run each and judge it: last line BENCH PASS, no failure line. Verilator's own closing
  # lines, which start with "- ", are left out.
  for run in "${selected[@]}"; do
    name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
    test=$(echo "$run" | sed -e 's/^+test=//' -e 's/ .*//')
    log="$build/$(echo "$name" | tr ',=+' '___').log"
    run_start=$EPOCHREALTIME
    # shellcheck disable=SC2086
    simulate "$simulator" "$build" "$log" $run ${BENCH_PLUSARGS:-} "+period_ns=$period_ns"
    status=$?
    seconds=$(elapsed "$run_start")
    verdict=FAIL
    if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] &&
       ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
      verdict=PASS
    fi
    key=bench-$simulator/$test
    note=
    if is_listed "$key"; then
      if [ $verdict = FAIL ]; then
        note="pending ($key)"
        open=$((open + 1))
      else
        note="passes, but $key is listed in $pending"
        failed=$((failed + 1))
      fi
    elif [ $verdict = FAIL ]; then
      failed=$((failed + 1))
    fi
    [ $status -eq 124 ] && note="timed out after $limit s${note:+, $note}"
    total=$((total + 1))
    verdicts[$simulator,$test]=$verdict
    figure=$(grep '^FIGURE' "$log" | head -n 1)
    printf 'run_bench: %-9s %-50s %s  %6s s  %s\n' "$simulator" "$name" "$verdict" "$seconds" \
      "$figure${figure:+${note:+  }}$note"
    if [ $verdict = FAIL ]; then
      if grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
        grep -m 5 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"
      else
        tail -n 5 "$log"
        [ -f "${log%.log}.messages" ] && tail -n 5 "${log%.log}.messages"
      fi | sed 's/^/    /'
    fi
  done
done

# The bench's own lines of a run's log: its time-stamped messages, its verdict and its figures
bench_lines() {
  grep -E '^[[:space:]]*[0-9]+(\.[0-9]+)? ns |^BENCH |^FIGURE' "$1"
}

# Put the verdicts of both simulators side by side, and compare the bench's lines of each run
# with those of the first simulator: a bench free of races and unknown values writes the same
# lines in both, so a run whose lines differ fails.
if [ ${#simulators[@]} -gt 1 ]; then
  printf 'run_bench: %-16s' test
  printf ' %-10s' "${simulators[@]}"
  echo " log"
  for run in "${selected[@]}"; do
    name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
    test=$(echo "$run" | sed -e 's/^+test=//' -e 's/ .*//')
    file=$(echo "$name" | tr ',=+' '___').log
    printf 'run_bench: %-16s' "$test"
    first=${verdicts[${simulators[0]},$test]}
    differs=
    for simulator in "${simulators[@]}"; do
      printf ' %-10s' "${verdicts[$simulator,$test]}"
      [ "${verdicts[$simulator,$test]}" = "$first" ] || differs="verdicts differ"
    done
    first_log=$builds/${simulators[0]}/$file
    lines=same
    for simulator in "${simulators[@]:1}"; do
      other_log=$builds/$simulator/$file
      if [ ! -s "$first_log" ] || [ ! -s "$other_log" ]; then
        lines="missing"
      elif ! diff -q <(bench_lines "$first_log") <(bench_lines "$other_log") > /dev/null; then
        lines="differs"
      fi
    done
    echo " $lines${differs:+ $differs}"
    if [ "$lines" != same ]; then
      differing=$((differing + 1))
      if [ "$lines" = differs ]; then
        diff <(bench_lines "$first_log") <(bench_lines "$other_log") | head -n 6 | sed 's/^/    /'
      fi
    fi
  done
fi

if [ ${#simulators[@]} -gt 1 ]; then
  echo "run_bench: $total runs, $failed failed, $open pending, $differing tests whose logs differ, $(elapsed "$total_start") s in all"
else
  echo "run_bench: $total runs, $failed failed, $open pending, $(elapsed "$total_start") s in all"
fi
[ $failed -eq 0 ] && [ $differing -eq 0 ]
