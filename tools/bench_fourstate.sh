#!/bin/bash
# Testbench run in the four-state simulator

set -u

if [ $# -lt 5 ]; then
  echo "usage: tools/bench_fourstate.sh LOG FILES.f TOP DESIGN SEED [PLUSARG...]" >&2
  exit 2
fi
log=$1
files=$2
top=$3
design=$4
seed=$5
shift 5
messages=${log%.log}.messages
: > "$log"
: > "$messages"

if ! command -v poppy > /dev/null; then
  echo "bench_fourstate: no simulator on PATH" | tee -a "$messages" >&2
  exit 127
fi

# Give Verilator's start-state plusargs their four-state form. The design (not the testbench)
# starts in two states, with every register and memory word drawn from the run's seed, because
# Verilator's random start is a two-state one. Any other Verilator plusarg has no counterpart
# here, so it stops the run rather than being dropped.
options=()
plusargs=()
for argument in "$@"; do
  case $argument in
    +verilator+rand+reset+0)
      options+=(--two-state=0 --two-state-module "$design")
      ;;
    +verilator+rand+reset+1)
      options+=(--two-state=1 --two-state-module "$design")
      ;;
    +verilator+rand+reset+2)
      options+=("--two-state=random:$seed" --two-state-module "$design")
      ;;
    +verilator+*)
      echo "bench_fourstate: no four-state form of $argument" | tee -a "$messages" >&2
      exit 2
      ;;
    *)
      plusargs+=("$argument")
      ;;
  esac
done

# Compile and run at once. The bench's own lines go to the log, the simulator's messages apart,
# so that the log ends with the bench's verdict.
build=$(dirname "$files")
poppy sim -f "$files" --top "$top" --timescale 1ns/1ps --seed "$seed" --threads "${BENCH_THREADS:-4}" \
  --cache "$build/cache" "${options[@]}" "${plusargs[@]}" > "$log" 2> "$messages"
status=$?

# Fail on an error or fatal line of the simulator, whatever its exit status
if [ $status -eq 0 ] && grep -q -E '^(ERROR|FATAL): ' "$log"; then
  status=1
fi
exit $status
