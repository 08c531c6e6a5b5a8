#!/usr/bin/env bash
# Spine registers and output stage with stand-in partitions
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
rtl="${RTL_DIR:-$root/rtl}"
build="${BUILD_DIR:-$root/build/unit/top}/spine"
sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$build"

echo "== building the testbench from $rtl"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL --top-module tb_dahlgren_ec -Mdir "$build/obj" \
  "$here/gate_check.sv" "$here/ec_channel_stand_in.sv" "$here/tb_dahlgren_ec.sv" \
  "$rtl/dahlgren_ec.sv" "$rtl/ec_reset_pipe.sv" "$rtl/ec_frame_timer.sv" "$rtl/ec_config_decoder.sv" \
  "$rtl/ec_output_stage.sv" "$rtl/ec_constraint_engine.sv" "$rtl/ec_engine_datapath.sv" \
  "$rtl/ec_engine_multiplier.sv" "$rtl/ec_engine_twiddle_rom.sv" "$rtl/ec_sram_coef.sv" \
  "$rtl/ec_clock_gate.sv" "$root/tb/cells/sg13g2_slgcp_1.sv" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

echo "== running"
"$build/obj/Vtb_dahlgren_ec" "$@" | tee "$build/run.log"
grep -q '^PASS' "$build/run.log"
