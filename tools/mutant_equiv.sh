#!/bin/bash
# Equivalence of a mutated unit with the original
#
# tools/mutant_equiv.sh [--differs] UNIT PATCH [RESET]
# Synthesizes UNIT from rtl/ and from a copy with PATCH applied, then proves the two netlists
# equal with the equivalence checker. RESET names an active-low reset input, which both designs
# see held for the first cycles; without it the registers are compared one to one. Synthesis
# proves each netlist against its own RTL. With --differs the run passes only when the checker
# finds a difference, which is how a mutant that does change an output must end.

set -u
cd "$(dirname "$0")/.."

differs=0
if [ "${1:-}" = --differs ]; then
  differs=1
  shift
fi
if [ $# -lt 2 ] || [ $# -gt 3 ] || [ ! -f "$2" ]; then
  echo "usage: tools/mutant_equiv.sh [--differs] UNIT PATCH [RESET]"
  exit 2
fi
unit=$1
mutant=$2
reset=${3:-}
name=$(basename "$mutant" .patch)
threads=${CHECK_THREADS:-4}
build=${CHECK_BUILD:-build/checks}/mutant_equiv/$name

fail() {
  echo "$1"
  echo "CHECK mutant_equiv_$name FAIL $2 0"
  exit 1
}

# Read the product's design files and defines from its design description
design=${CHECK_DESIGN:-design.json}
mapfile -t design_files < <(python3 scripts/design_files.py "$design" files)
[ ${#design_files[@]} -gt 0 ] || fail "mutant_equiv: $design not read" unread
define_options=()
while IFS= read -r define; do
  define_options+=(-D "$define")
done < <(python3 scripts/design_files.py "$design" defines)

# Apply the mutant to a copy of the RTL
rm -rf "$build"
mkdir -p "$build/inputs"
work=$(realpath "$build")
cp -r rtl "$work/rtl"
patch -s -p1 -d "$work" < "$mutant" || fail "mutant_equiv: $mutant does not apply" unread
echo "mutant_equiv: $unit with $mutant applied"

# Copy the slow-corner libraries, RVT only, and the SRAM views
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libraries=()
for group in AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120; do
  gunzip -c "$lib_dir/asap7sc7p5t_$group.lib.gz" > "$work/inputs/$group.lib" || fail "mutant_equiv: no $group" unread
  libraries+=("inputs/$group.lib")
done
for view in asap7sc7p5t_SEQ_RVT_SS_nldm_220123 fakeram_256x128 fakeram_256x64; do
  cp "$lib_dir/$view.lib" "$work/inputs/" || fail "mutant_equiv: no $view" unread
  libraries+=("inputs/$view.lib")
done

# Synthesize both, every register kept
for side in original mutant; do
  root=$(realpath rtl)
  [ $side = mutant ] && root=$work/rtl
  sources=()
  for file in "${design_files[@]}"; do
    sources+=("$root/${file#rtl/}")
  done
  echo "mutant_equiv: synthesizing the $side $unit"
  (cd "$work" && gatesyn --top "$unit" $(printf -- '--lib %s ' "${libraries[@]}") --registers keep --effort 0 \
    --threads "$threads" "${define_options[@]}" -o "inputs/$side.v" "${sources[@]}") > "$work/$side.log" 2>&1 \
    || { tail -5 "$work/$side.log"; fail "mutant_equiv: synthesis of the $side failed" unsynthesized; }
  grep -q "PROOF-001" "$work/$side.log" || fail "mutant_equiv: synthesis gave no proof of the $side netlist" unproved
done

# Compare after a reset of the unit, or register by register
quoted=$(printf "'%s', " "${libraries[@]}")
{
  echo "input_paths: ['inputs/original.v', 'inputs/mutant.v']"
  echo "verilog_design1_top: '$unit'"
  echo "verilog_design2_top: '$unit'"
  echo "liberty_files: [${quoted%, }]"
  echo "clock: ['clk']"
  grep -q -E "^\s*input\s+scan_en\s*;" "$work/inputs/original.v" && echo "constants: {scan_en: 0}"
  if [ -n "$reset" ]; then
    echo "mode: reset"
    echo "reset: {$reset: 0}"
    echo "reset_cycles: 2"
  else
    echo "registers: paired"
  fi
  echo "clock_gates: as_enables"
  echo "threads: $threads"
  echo "budget_wall_s: ${CHECK_TIMEOUT:-900}"
  echo "report_json: report.json"
  echo "log_file: equiv.log"
} > "$work/job.yaml"

echo "mutant_equiv: checking the mutant against the original"
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
grep -E "Verdict|diagnosis" "$work/run.log" | sed 's/^.*\[eqcheck\] /mutant_equiv: /' | tail -4
python3 -c 'import json, sys; print("mutant_equiv: " + (json.load(open(sys.argv[1])).get("why") or "no reason given"))' \
  "$work/report.json" 2>/dev/null

if [ $differs -eq 1 ]; then
  [ $status -eq 1 ] || fail "mutant_equiv: expected a difference, the checker ended with exit $status" no-difference
  echo "CHECK mutant_equiv_$name PASS 0 0"
  exit 0
fi
[ $status -eq 0 ] || fail "mutant_equiv: not proved, the checker ended with exit $status" unproved
echo "CHECK mutant_equiv_$name PASS 0 0"
