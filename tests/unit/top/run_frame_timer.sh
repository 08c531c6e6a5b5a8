#!/usr/bin/env bash
# Frame timer pulse times, with two and with one complex multiplier
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$root/build/unit/top}/frame_timer"
mkdir -p "$build"

for multipliers in 2 1; do
  echo "== building the testbench with COMPLEX_MULTIPLIERS = $multipliers"
  variant="$build/n$multipliers"
  mkdir -p "$variant"
  sed "s/localparam int COMPLEX_MULTIPLIERS = 2;/localparam int COMPLEX_MULTIPLIERS = $multipliers;/" \
    "$root/rtl/ec_frame_timer.sv" > "$variant/ec_frame_timer.sv"
  grep -q "COMPLEX_MULTIPLIERS = $multipliers;" "$variant/ec_frame_timer.sv"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_frame_timer -Mdir "$variant/obj" \
    "$here/tb_frame_timer.sv" "$variant/ec_frame_timer.sv" \
    > "$variant/build.log" 2>&1 || { tail -30 "$variant/build.log"; exit 1; }

  echo "== running"
  "$variant/obj/Vtb_frame_timer" +multipliers="$multipliers" | tee "$variant/run.log"
  grep -q '^PASS' "$variant/run.log"
done
