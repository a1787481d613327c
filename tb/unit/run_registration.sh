#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/unit_registration}
seed=${SEED:-1}
models="$root/tb/unit/models"

python3 "$root/tb/unit/registration_vectors.py" --out "$out/vectors" --seed "$seed"

verilator --binary --timing -j 4 -Wno-fatal --top-module cie_fft16_tb \
  -Mdir "$out/fft16" \
  "$models/ICGx1_ASAP7_75t_L.sv" \
  "$root/rtl/cie_clock_gate.sv" \
  "$root/rtl/cie_fft_stage.sv" \
  "$root/rtl/cie_fft16.sv" \
  "$root/tb/unit/cie_fft16_tb.sv" > "$out/fft16_build.log" 2>&1
for gap in 0 30 70; do
  "$out/fft16/Vcie_fft16_tb" +vectors="$out/vectors" +gap=$gap +verilator+seed+$seed
done

verilator --binary --timing -j 4 -Wno-fatal --top-module cie_registration_tb \
  -Mdir "$out/registration" \
  "$models/ICGx1_ASAP7_75t_L.sv" \
  "$models/fakeram7_256x32.sv" \
  "$root/rtl/cie_clock_gate.sv" \
  "$root/rtl/cie_sram_256x32.sv" \
  "$root/rtl/cie_fft_stage.sv" \
  "$root/rtl/cie_fft16.sv" \
  "$root/rtl/cie_registration_reorder.sv" \
  "$root/rtl/cie_registration_divider.sv" \
  "$root/rtl/cie_registration.sv" \
  "$root/tb/unit/cie_registration_tb.sv" > "$out/registration_build.log" 2>&1
"$out/registration/Vcie_registration_tb" +vectors="$out/vectors" +verilator+seed+$seed
