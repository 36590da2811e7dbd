#!/bin/sh
# ============================================================================
# run.sh : build and run the heap unit testbench
# ============================================================================
# Usage: run.sh [four-state]
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${HEAP_BUILD:-$root/build/heap/tb}
seed=${SEED:-1}
cells=${FLOW_HOME:?FLOW_HOME must point to the flow with the asap7 platform}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f "$cells" || { echo "FAIL tms_heap_tb: no cell models at $cells"; exit 1; }
sources="$root/rtl/tms_pkg.sv
         $cells
         $root/rtl/tms_clock_gate.sv
         $root/macros/fakeregfile_32x46.v
         $root/macros/fakeregfile_64x64.v
         $root/macros/fakeregfile_128x64.v
         $root/rtl/tms_heap_ram_32x46.sv
         $root/rtl/tms_heap_ram_64x64.sv
         $root/rtl/tms_heap_ram_128x64.sv
         $root/rtl/tms_heap.sv
         $root/tb/heap/tms_heap_tb.sv"
mkdir -p "$build"

# Icarus starts every memory word and unreset flop at X, so a short run
# shows that no unknown reaches the handshake or the reference checks.
if [ "$1" = "four-state" ]; then
  iverilog -g2012 -o "$build/tms_heap_tb.vvp" $sources
  vvp -n "$build/tms_heap_tb.vvp" +short +seed=$seed | tee "$build/four_state.log"
  grep -q "^8 passed, 0 failed" "$build/four_state.log"
  exit 0
fi

verilator --binary --timing -j 4 --x-initial unique -Wno-fatal -Wno-lint \
  --top-module tms_heap_tb --Mdir "$build/obj" -o tms_heap_tb \
  $sources > "$build/build.log"

# Storage starts at zeros, at all ones and at random values, so that no
# memory word or unreset flop is trusted after reset.
for fill in 0 1 2; do
  echo "== start values $fill, seed $seed"
  "$build/obj/tms_heap_tb" +verilator+rand+reset+$fill +verilator+seed+$seed +seed=$seed
done
