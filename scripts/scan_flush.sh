#!/usr/bin/env bash
# ============================================================================
# scan_flush.sh : shift simulation through every scan chain
# ============================================================================
set -euo pipefail

database=$1
out=$2
threads=${THREADS:-2}
mkdir -p "$out"

# Each step keeps its log, and the tail of a failing log is shown
step() {
  local name=$1
  shift
  if ! "$@" > "$out/$name.log" 2>&1; then
    tail -n 30 "$out/$name.log"
    echo "scan_flush: $name failed, see $out/$name.log"
    exit 1
  fi
}

# ----------------------------------------------------------------------------
# Netlist, chain table and cell models
# ----------------------------------------------------------------------------
step netlist env FLUSH_DB="$database" FLUSH_OUT="$out" \
  timeout 1200 openroad -threads "$threads" -no_init -exit scripts/scan_flush.tcl
step cells env FLUSH_OUT="$out" TMPDIR=/tmp \
  timeout 600 yosys -q -c scripts/scan_flush_cells.tcl

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
rm -rf "$out/obj"
step build timeout 5400 verilator --binary --timing -j "$threads" --build-jobs "$threads" \
  -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
  --top-module scan_flush_tb -I"$out" -Mdir "$out/obj" \
  scripts/scan_flush_tb.sv scripts/scan_flush_icg.v "$out/cells.v" "$out/tms.v" macros/*.v

# Registers start from random values, so no chain depends on a reset
step run timeout 1200 "$out/obj/Vscan_flush_tb" +verilator+rand+reset+2
cp "$out/run.log" "$out/result.txt"
cat "$out/result.txt"
grep -Eq '^scan_flush: all [0-9]+ chains passed$' "$out/result.txt"
