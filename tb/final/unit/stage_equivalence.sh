#!/usr/bin/env bash
# ----------------------------------------------------------------------
# stage_equivalence.sh    Decode-first stage against the syndrome-select form
# ----------------------------------------------------------------------
set -euo pipefail

unit="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$unit/../../.." && pwd)"
out="${EQUIVALENCE_OUT:-$root/build/final_unit/equivalence}"

# Stage under proof, by default the partition's own
stage="${STAGE_RTL:-$root/rtl/final/tree_stage.sv}"
decode="${DECODE_RTL:-$root/rtl/final/node_decode.sv}"

mkdir -p "$out"
failures=0

# The SRAM and the clock gate become free ports and every flop a pair of
# ports, so the proof covers the stage's logic from the SRAM's data pins
# and the walk registers to the registers' inputs, the next SRAM's pins
# and the stage's outputs, for every word and every feature vector.
prepare() {
  local top=$1 name=$2 last=$3
  shift 3
  cat <<EOF
read_slang $root/rtl/final/clingfish_pkg.sv $root/rtl/threshold_compare.sv \
  $root/rtl/clock_gate.sv $root/rtl/node_ram.sv $root/tb/models/fakeram7_256x34.sv $* \
  --top $top --blackboxed-module fakeram7_256x34 --blackboxed-module clock_gate -G LAST_LEVEL=$last
hierarchy -top $top
proc
flatten
expose -dff -evert-dff
expose -evert t:fakeram7_256x34 t:clock_gate
opt_clean
rename $top $name
select -assert-none t:\$dff t:\$adff t:\$sdff t:\$dlatch t:fakeram7_256x34 t:clock_gate
EOF
}

for last in 0 1; do
  log="$out/last_level_$last.log"
  script="$out/last_level_$last.ys"
  {
    prepare syndrome_select_stage reference "$last" \
      "$unit/syndrome_select_decode.sv" "$unit/syndrome_select_stage.sv"
    echo "design -stash reference"
    prepare tree_stage candidate "$last" "$decode" "$stage"
    echo "design -copy-from reference -as reference reference"
    echo "miter -equiv -flatten -make_assert reference candidate miter"
    echo "hierarchy -top miter"
    echo "stat"
    echo "sat -verify -prove-asserts -show-inputs -timeout 1800 miter"
  } > "$script"

  if timeout 2400 yosys -q -l "$log" -s "$script" > /dev/null 2>&1 \
     && grep -q "SAT proof finished - no model found: SUCCESS!" "$log"; then
    echo "stage_equivalence LAST_LEVEL=$last: PROVED ($log)"
  else
    echo "stage_equivalence LAST_LEVEL=$last: FAILED or UNDECIDED ($log)"
    grep -E "ERROR|FAIL|timeout" "$log" | head -20 || true
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "stage_equivalence: FAIL"
  exit 1
fi
echo "stage_equivalence: PASS"
