#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the AHB slave and register testbench
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/tb_ahb}
shift || true
seeds=${SEEDS:-"1 2"}
channels=${CHANNELS:-32}
mkdir -p "$out"
cd "$root"

# build
timeout 300 verilator --binary --timing -j 2 -Wno-fatal -Wno-TIMESCALEMOD \
  --x-assign unique --x-initial unique -CFLAGS -O0 \
  -Mdir "$out/obj" --top-module tms_ahb_tb -GCHANNELS="$channels" \
  rtl/tms_sync.sv rtl/tms_reset_sync.sv rtl/tms_ahb_slave.sv rtl/tms_regs.sv \
  tb/ahb/tms_ahb_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "FAIL tms_ahb_tb: build"; exit 1; }

# run, one seed after another, each with random initial flop values
status=0
for seed in $seeds; do
  log="$out/run_$seed.log"
  if ! timeout 60 "$out/obj/Vtms_ahb_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 "$@" > "$log" 2>&1; then
    status=1
  fi
  grep -q '^PASS tms_ahb_tb' "$log" || status=1
  echo "seed $seed: $(grep -E '^(PASS|FAIL)' "$log" || echo 'no verdict')"
done
exit $status
