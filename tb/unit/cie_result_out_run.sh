#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit_io/cie_result_out"
mkdir -p "$build"
verilator --binary --timing -j 4 --top-module cie_result_out_tb -Mdir "$build" \
  -Wno-fatal \
  "$root/rtl/cie_result_out.sv" "$root/tb/unit/cie_result_out_tb.sv" > "$build/build.log"
"$build/Vcie_result_out_tb" "$@" | tee "$build/run.log"
grep -q '^PASS' "$build/run.log"
