#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the reset synchronizer testbench
# ============================================================================
# Usage: run.sh [OUT] [PATCH]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/tb_reset}
patch_file=${2:-}
seed=${SEED:-1}
mkdir -p "$out"

# A patch is applied to a copy of the RTL, so that a broken synchronizer can
# be shown to fail.
rtl=$root/rtl
if [ -n "$patch_file" ]; then
  rm -rf "$out/rtl"
  cp -r "$root/rtl" "$out/rtl"
  patch -s -d "$out" -p1 < "$patch_file" || { echo "FAIL tms_reset_sync_tb: patch $patch_file does not apply"; exit 1; }
  rtl=$out/rtl
fi

# build
timeout 120 iverilog -g2012 -o "$out/tms_reset_sync_tb.vvp" -s tms_reset_sync_tb \
  "$rtl/tms_sync.sv" "$rtl/tms_reset_sync.sv" "$root/tb/reset/tms_reset_sync_tb.sv" > "$out/build.log" 2>&1 \
  || { cat "$out/build.log"; echo "FAIL tms_reset_sync_tb: build"; exit 1; }

# run
status=0
timeout 120 vvp -n "$out/tms_reset_sync_tb.vvp" +seed="$seed" > "$out/run.log" 2>&1 || status=1
grep '^ERROR' "$out/run.log" | head -10 || true
grep -E '^(checks|PASS|FAIL)' "$out/run.log" || true
grep -q '^PASS tms_reset_sync_tb' "$out/run.log" || status=1
if [ "$status" -ne 0 ] && ! grep -q '^FAIL' "$out/run.log"; then
  echo "FAIL tms_reset_sync_tb: no verdict, see $out/run.log"
fi
exit $status
