#!/usr/bin/env bash
# ============================================================================
# mutant_equiv.sh : equivalence of a mutated module and its original
# ============================================================================
# Usage: mutant_equiv.sh OUT PATCH
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?usage: mutant_equiv.sh OUT PATCH}
patch_file=$(realpath "${2:?usage: mutant_equiv.sh OUT PATCH}")
name=$(basename "$patch_file" .patch)
channels=${CHANNELS:-24}
cycles=${CYCLES:-12}
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root"

fail() {
  echo "FAIL mutant_equiv $name: $*"
  exit 1
}

for tool in yosys patch python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$patch_file" ] || fail "no patch $patch_file"

# The patch changes exactly one module, whose file carries its name
changed=$(sed -n 's#^+++ b/\([^[:space:]]*\).*#\1#p' "$patch_file" | sort -u)
[ "$(echo "$changed" | wc -w)" -eq 1 ] || fail "the patch must change exactly one file"
module=$(basename "$changed" .sv)

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json unreadable"
[ -n "$files" ] || fail "no RTL files in design.json"

rm -rf "$out/copy"
mkdir -p "$out/copy"
cp -r rtl "$out/copy/rtl"
patch -s -d "$out/copy" -p1 < "$patch_file" || fail "patch does not apply"
cmp -s "$changed" "$out/copy/$changed" && fail "the patch changes nothing"

# Clock gates take the latch model of the scan flush, and clk2fflogic moves
# every flop onto the global step of the solver, so that a gated flop holds
# while its clock is off.
icg_model=scripts/scan_flush_icg.v
gated=0
grep -q 'tms_clock_gate' "$changed" && gated=1

read_design() {
  local source=$1 as=$2
  printf 'read_verilog %s\n' "$icg_model"
  printf 'read_slang --top %s -G CHANNELS=%s --ignore-assertions' "$module" "$channels"
  for file in $files; do
    printf ' %s/%s' "$source" "$file"
  done
  printf '\nhierarchy -top %s\nproc\nflatten\nsetattr -unset init\nrename %s %s\ndesign -stash %s\n' \
    "$module" "$module" "$as" "$as"
}

{
  read_design "$root" gold
  read_design "$out/copy" gate
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
} > "$out/read.ys"

# ----------------------------------------------------------------------------
# Bounded search from the all-zero state
# ----------------------------------------------------------------------------
# Both copies see the same inputs, with clk rising at every even step. Cycle
# j spans steps 2j and 2j + 1. SEARCH_ARGS adds constraints of the module's
# environment, and an input named in SPARSE_INPUTS is held at 0 in every
# even cycle, so it is never high in two cycles running.
constraints=""
for (( step = 1; step <= 2 * cycles; step++ )); do
  constraints+=" -set-at $step in_clk $(( step % 2 == 0 ))"
  if (( (step / 2) % 2 == 0 )); then
    for input in ${SPARSE_INPUTS:-}; do
      constraints+=" -set-at $step in_$input 0"
    done
  fi
done
constraints+=" ${SEARCH_ARGS:-}"

{
  cat "$out/read.ys"
  echo "miter -equiv -flatten -make_outputs -ignore_gold_x gold gate miter"
  echo "hierarchy -top miter"
  echo "clk2fflogic"
  echo "opt_clean"
  echo "sat -seq $(( 2 * cycles )) -prove trigger 0 -set-init-zero$constraints -show-inputs -show-outputs -dump_vcd $out/difference.vcd -timeout ${SEARCH_SECONDS:-2400} miter"
} > "$out/search.ys"

status=0
timeout $(( ${SEARCH_SECONDS:-2400} + 300 )) yosys -q -l "$out/search.log" "$out/search.ys" > /dev/null 2>&1 || status=$?
if grep -q 'model found: FAIL' "$out/search.log"; then
  step=$(awk '$2 == "\\trigger" && $3 == 1 { print $1; exit }' "$out/search.log")
  ports=$(awk -v step="$step" '$1 == step && $2 ~ /^\\(gold|gate)_/ {
      side = substr($2, 2, 4); port = substr($2, 7); value[side, port] = ($3 == "--") ? $NF : $4; seen[port] = 1 }
    END { for (port in seen) if (value["gold", port] != value["gate", port]) print port }' "$out/search.log" | sort | head -8 | xargs)
  fail "outputs differ after $(( ${step:-0} / 2 )) clock cycles from the all-zero state ($ports), trace in $out/difference.vcd"
elif grep -q 'SAT proof finished - no model found: SUCCESS' "$out/search.log"; then
  echo "mutant_equiv $name: no difference in $cycles cycles from the all-zero state"
else
  tail -n 5 "$out/search.log"
  fail "the bounded search did not finish (status $status)"
fi

# ----------------------------------------------------------------------------
# Proof by induction
# ----------------------------------------------------------------------------
# Signals of equal name are paired, and each pair is proved assuming that all
# pairs held in the steps before.
{
  cat "$out/read.ys"
  echo "equiv_make gold gate equiv"
  echo "hierarchy -top equiv"
  [ "$gated" -eq 1 ] && echo "clk2fflogic"
  echo "opt_clean"
  echo "equiv_simple -seq 4"
  echo "equiv_induct -seq 4"
  echo "equiv_status -assert"
} > "$out/proof.ys"

status=0
timeout "${PROOF_SECONDS:-1800}" yosys -q -l "$out/proof.log" "$out/proof.ys" > /dev/null 2>&1 || status=$?
proven=$(sed -n 's/.*Of those cells \([0-9]*\) are proven and \([0-9]*\) are unproven.*/\1 \2/p' "$out/proof.log" | tail -n 1)
if [ "$status" -eq 0 ] && grep -q 'Equivalence successfully proven' "$out/proof.log"; then
  echo "PASS mutant_equiv $name: $module equal to the original, ${proven%% *} signal pairs proved by induction"
  exit 0
fi
grep -E 'Unproven \$equiv' "$out/proof.log" | head -5 || true
[ "$status" -eq 124 ] && fail "the proof timed out"
fail "not proved${proven:+, ${proven##* } signal pairs left open}"
