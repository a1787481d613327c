#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit_io/cie_loader"
mkdir -p "$build"
# Loops over the reference image stay rolled, because unrolling them makes
# the C++ build take many minutes.
verilator --binary --timing -j 4 --unroll-count 4 --top-module cie_loader_tb -Mdir "$build" \
  -Wno-fatal \
  "$root/rtl/cie_loader.sv" "$root/rtl/cie_clock_gate.sv" \
  "$root/tb/cie_tb_clock_gate_cell.sv" "$root/tb/unit/cie_loader_tb.sv" > "$build/build.log"
"$build/Vcie_loader_tb" "$@" | tee "$build/run.log"
grep -q '^PASS' "$build/run.log"
