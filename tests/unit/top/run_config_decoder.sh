#!/usr/bin/env bash
# Configuration decoder protocol
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
rtl="${RTL_DIR:-$root/rtl}"
build="${BUILD_DIR:-$root/build/unit/top}/config_decoder"
mkdir -p "$build"

echo "== building the testbench from $rtl"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_config_decoder -Mdir "$build/obj" \
  "$here/gate_check.sv" "$here/tb_config_decoder.sv" "$rtl/ec_config_decoder.sv" \
  "$rtl/ec_clock_gate.sv" "$root/tb/cells/sg13g2_slgcp_1.sv" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

echo "== running"
"$build/obj/Vtb_config_decoder" "$@" | tee "$build/run.log"
grep -q '^PASS' "$build/run.log"
