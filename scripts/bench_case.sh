#!/usr/bin/env bash
# ============================================================================
# bench_case.sh : one testbench run on a patched copy of the RTL
# ============================================================================
# Usage: bench_case.sh OUT PATCH TESTS [eco]
#
# Builds tb/tms_tb.sv with Verilator against a copy of rtl/ with PATCH
# applied (after the patches of eco/ when the fourth argument is eco) and runs
# +test=TESTS. It exits 0 only when the run ends with BENCH PASS, so that a
# fault patch must make it exit 1. run.log holds the run's output.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
[ $# -ge 3 ] || { echo "FAIL bench_case: usage: bench_case.sh OUT PATCH TESTS [eco]"; exit 1; }
out=$1
patch_file=$(realpath "$2")
tests=$3
revision=${4:-base}
seed=${SEED:-2}
jobs=${JOBS:-4}
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root"

for tool in verilator python3 patch make; do
  command -v "$tool" > /dev/null || { echo "FAIL bench_case: $tool not found"; exit 1; }
done
[ -f "$patch_file" ] || { echo "FAIL bench_case: no patch $patch_file"; exit 1; }
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || { echo "FAIL bench_case: no clock gate model at $cells"; exit 1; }

# RTL and bench lists, and the first clock's period, from design.json
lists=$(python3 -c '
import json
design = json.load(open("design.json"))
print(" ".join(design["files"]))
print(" ".join(design["bench"]["files"]))
print(design["bench"]["top"])
print(design["clocks"][0]["period_ns"])') || { echo "FAIL bench_case: design.json unreadable"; exit 1; }
rtl_files=$(sed -n 1p <<< "$lists")
bench_files=$(sed -n 2p <<< "$lists")
top=$(sed -n 3p <<< "$lists")
period=$(sed -n 4p <<< "$lists")
[ -n "$rtl_files" ] && [ -n "$bench_files" ] || { echo "FAIL bench_case: no RTL or bench files in design.json"; exit 1; }

# patched copy of the RTL
rm -rf "$out/copy"
mkdir -p "$out/copy"
cp -r rtl "$out/copy/rtl"
defines=()
if [ "$revision" = eco ]; then
  for eco_patch in eco/*.patch; do
    patch -s -d "$out/copy" -p1 < "$eco_patch" || { echo "FAIL bench_case: $eco_patch does not apply"; exit 1; }
  done
  defines+=(+define+TMS_ECO)
elif [ "$revision" != base ]; then
  echo "FAIL bench_case: unknown revision $revision"; exit 1
fi
patch -s -d "$out/copy" -p1 < "$patch_file" || { echo "FAIL bench_case: patch $patch_file does not apply"; exit 1; }
sources=()
for file in $rtl_files; do
  sources+=("$out/copy/$file")
done
for file in $bench_files; do
  sources+=("$root/$file")
done

# build
rm -rf "$out/obj"
timeout 1200 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module "$top" -j "$jobs" -Mdir "$out/obj" "${defines[@]}" "$cells" macros/*.v "${sources[@]}" \
  > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; echo "FAIL bench_case: build"; exit 1; }

# run from the project's root, as sign-off runs the bench
status=0
timeout 300 "$out/obj/V$top" +test="$tests" +seed="$seed" +period_ns="$period" > "$out/run.log" 2>&1 || status=1
grep -E '^(BENCH|FIGURE)' "$out/run.log" || true
last=$(grep -v '^- ' "$out/run.log" | tail -n 1)
[ "$last" = "BENCH PASS" ] || status=1
grep -q 'BENCH FAIL' "$out/run.log" && status=1
exit $status
