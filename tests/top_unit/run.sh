#!/bin/bash
# Build and run the top-level smoke test with behavioural tiles
set -eo pipefail
cd "$(dirname "$0")/../.."
out=build/top_rtl/smoke
mkdir -p "$out"
rtl=""
for name in rtu_pkg rtu_clock_gate rtu_reset_sync rtu_sram_256x64 rtu_sram_256x128 rtu_sram_64x256 \
    rtu_fp24_convert rtu_intake rtu_ray_state rtu_matcher rtu_xbar rtu_node_buffer rtu_node_read \
    rtu_fill rtu_root_loader rtu_merge rtu_regs rtu; do
  rtl="$rtl rtl/$name.sv"
done
echo "building the smoke test"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_smoke_tb -Mdir "$out" -o top_smoke \
  $rtl tests/top_unit/tile_model.sv tests/top_unit/icg_model.v tb/models/*.v \
  tests/top_unit/top_smoke_tb.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
echo "running"
"$out/top_smoke" | tee "$out/run.log"
grep -q "SMOKE PASS" "$out/run.log"
