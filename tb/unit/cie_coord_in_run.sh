#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit_io/cie_coord_in"
mkdir -p "$build"
verilator --binary --timing -j 4 --top-module cie_coord_in_tb -Mdir "$build" \
  -Wno-fatal \
  "$root/rtl/cie_coord_in.sv" "$root/tb/unit/cie_coord_in_tb.sv" > "$build/build.log"
"$build/Vcie_coord_in_tb" "$@" | tee "$build/run.log"
grep -q '^PASS' "$build/run.log"
