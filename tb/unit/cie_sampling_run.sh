#!/bin/sh
# Builds the sampling engine testbench at three and four lanes and runs every test; SEEDS sets the random and throughput seeds.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit_sampling"
seeds=${SEEDS:-12}
passed=0
failed=0

for lanes in 3 4; do
  out="$build/lanes$lanes"
  mkdir -p "$out"
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wall \
    --x-assign unique --x-initial unique \
    -GLANES=$lanes --top-module cie_sampling_tb -Mdir "$out" \
    "$root/tb/unit/cie_sampling_waivers.vlt" \
    "$root/rtl/cie_sampling.sv" "$root/rtl/cie_window.sv" "$root/rtl/cie_bank_arbiter.sv" \
    "$root/rtl/cie_pixel_select.sv" "$root/rtl/cie_lane.sv" "$root/rtl/cie_clock_gate.sv" \
    "$root/tb/unit/models/ICGx1_ASAP7_75t_L.sv" "$root/tb/unit/models/sampling_bank.sv" \
    "$root/tb/unit/cie_sampling_tb.sv" > "$out/build.log" 2>&1

  for test in latency conflict_free random throughput; do
    case $test in
      latency) count=3 ;;
      conflict_free) count=1 ;;
      *) count=$seeds ;;
    esac
    seed=1
    while [ "$seed" -le "$count" ]; do
      log="$out/${test}_$seed.log"
      if "$out/Vcie_sampling_tb" +test=$test +seed=$seed +verilator+rand+reset+2 > "$log" 2>&1 \
          && grep -q '^PASS' "$log"; then
        passed=$((passed + 1))
      else
        failed=$((failed + 1))
        echo "FAIL: LANES $lanes, test $test, seed $seed (see $log)"
      fi
      seed=$((seed + 1))
    done
  done

  # Summary of the measured figures
  grep -h '^latency' "$out"/latency_*.log | sort | uniq | sed "s/^/LANES $lanes: isolated /"
  grep -h '^S over' "$out"/conflict_free_*.log | sed "s/^/LANES $lanes: conflict-free /"
  grep -h '^S over' "$out"/throughput_*.log | tr -d ',' | awk -v lanes="$lanes" '
    { sum += $9; if ($11 > worst) worst = $11; runs++ }
    END { if (runs) printf "LANES %d: uniform clusters, S mean %.0f cycles, worst image %d cycles, over %d seeds\n", lanes, sum / runs, worst, runs }'
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
