#!/usr/bin/env bash
# usage: tests/unit/run_fp64.sh [seed] [random cases per unit]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${FP64_RTL_DIR:-$root/rtl}
work=${FP64_WORK_DIR:-$root/build/unit_fp64}
seed=${1:-1}
cases=${2:-250000}

declare -A sources
sources[add]="fp64_add.sv fp64_leading_zero_count.sv clock_gate.sv"
sources[mul]="fp64_mul.sv fp64_booth_encoder.sv fp64_booth_row.sv fp64_carry_save_adder.sv fp64_full_adder.sv clock_gate.sv"

mkdir -p "$work"
status=0
for unit in add mul; do
  files=()
  for file in ${sources[$unit]}; do
    files+=("$rtl/$file")
  done

  verilator --cc --exe --build -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -CFLAGS "-O1 -std=c++17 -I$root/tests/unit" \
    --top-module "fp64_$unit" -Mdir "$work/$unit" \
    "$root/tests/unit/fp64_${unit}_test.cpp" "${files[@]}" "$root/tb/cells/ICGx2_ASAP7_75t_L.sv" > "$work/build_$unit.log" 2>&1 \
    || { echo "fp64_$unit: build failed, see $work/build_$unit.log"; status=1; continue; }

  "$work/$unit/Vfp64_$unit" "$seed" "$cases" || status=1
done

exit $status
