#!/usr/bin/env bash
# ============================================================================
# four_state.sh : four-state power-up simulation of the whole block
# ============================================================================
# Usage: four_state.sh [OUT] [PATCH]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/four_state}
patch_file=${2:+$(realpath "$2")}
seed=${SEED:-1}
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root"

for tool in iverilog vvp python3 patch; do
  command -v "$tool" > /dev/null || { echo "FAIL four_state: $tool not found"; exit 1; }
done
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || { echo "FAIL four_state: no clock gate model at $cells"; exit 1; }

# RTL list from design.json
files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || { echo "FAIL four_state: design.json unreadable"; exit 1; }
[ -n "$files" ] || { echo "FAIL four_state: no RTL files in design.json"; exit 1; }

# A patch is applied to a copy of the RTL, so that a missing reset can be
# shown to fail.
source_root=$root
if [ -n "$patch_file" ]; then
  rm -rf "$out/copy"
  mkdir -p "$out/copy"
  cp -r rtl "$out/copy/rtl"
  patch -s -d "$out/copy" -p1 < "$patch_file" || { echo "FAIL four_state: patch $patch_file does not apply"; exit 1; }
  source_root=$out/copy
fi
sources=()
for file in $files; do
  sources+=("$source_root/$file")
done

# build
timeout 300 iverilog -g2012 -o "$out/tms_four_state_tb.vvp" -s tms_four_state_tb \
  "$cells" macros/*.v "${sources[@]}" tb/four_state/tms_four_state_tb.sv > "$out/build.log" 2>&1 \
  || { grep -v 'sorry: constant selects' "$out/build.log" | tail -20; echo "FAIL four_state: build"; exit 1; }

# run
status=0
timeout 600 vvp -n "$out/tms_four_state_tb.vvp" +seed="$seed" > "$out/run.log" 2>&1 || status=1
grep -E '^(seed|clock|ERROR|checks|PASS|FAIL)' "$out/run.log" || true
grep -q '^PASS tms_four_state_tb' "$out/run.log" || status=1
if [ "$status" -ne 0 ] && ! grep -q '^FAIL' "$out/run.log"; then
  echo "FAIL four_state: no verdict, see $out/run.log"
fi
exit $status
