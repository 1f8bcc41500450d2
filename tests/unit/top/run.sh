#!/bin/sh
# Build and run the directed top-level testbench with Verilator.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/top/unit}
mkdir -p "$out"

# The kit's clock-gate model relies on timing checks that Verilator drops,
# so a behavioral one is used unless ICG_MODEL names another.
if [ -z "$ICG_MODEL" ]; then
  ICG_MODEL=$out/ICGx1_ASAP7_75t_R.sv
  cat > "$ICG_MODEL" <<'MODEL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL
fi

verilator --binary --timing --timescale 1ns/100ps --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module pia_top_tb -Mdir "$out/obj" \
  "$ICG_MODEL" "$root/rtl/pia_pkg.sv" $(ls "$root"/rtl/*.sv | grep -v pia_pkg.sv) \
  "$root/tests/unit/top/pia_top_tb.sv" > "$out/build.log" 2>&1
"$out/obj/Vpia_top_tb" | tee "$out/run.log"
grep -q '^PASS' "$out/run.log"
