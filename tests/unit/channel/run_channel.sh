#!/usr/bin/env bash
# Channel partition against the arithmetic model
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
multipliers="${COMPLEX_MULTIPLIERS:-2}"
build="${BUILD_DIR:-$root/build/unit/channel}/n$multipliers"
sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$build"

echo "== building the testbench ($multipliers complex multipliers)"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL --top-module tb_channel -GCOMPLEX_MULTIPLIERS="$multipliers" -Mdir "$build/obj" \
  "$here/tb_channel.sv" \
  "$root/rtl/ec_channel.sv" "$root/rtl/ec_chain_node.sv" "$root/rtl/ec_sample_in.sv" \
  "$root/rtl/ec_sample_stream.sv" "$root/rtl/ec_sequencer.sv" "$root/rtl/ec_update.sv" \
  "$root/rtl/ec_mac.sv" "$root/rtl/ec_error.sv" "$root/rtl/ec_link_port.sv" \
  "$root/rtl/ec_transform.sv" "$root/rtl/ec_transform_bank.sv" "$root/rtl/ec_twiddle_rom.sv" \
  "$root/rtl/ec_complex_multiplier.sv" "$root/rtl/ec_reset_pipe.sv" \
  "$root/rtl/ec_clock_gate.sv" "$root/rtl/ec_sram_coef.sv" "$root/rtl/ec_sram_spectrum.sv" \
  "$root/rtl/ec_sram_work.sv" "$root/tb/cells/sg13g2_slgcp_1.sv" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

# Blocks complete in mid-frame, then just after a frame start so that new
# transmit samples wait for the transform's first stage
for lag in -500 60; do
  run="$build/lag$lag"
  echo "== generating vectors from the model (blocks complete $lag cycles after frame start)"
  python3 "$here/channel_model.py" generate --out "$run" --multipliers "$multipliers" \
    --completion-lag "$lag" "$@"

  echo "== running the partition"
  "$build/obj/Vtb_channel" +vectors="$run" 2>&1 | tee "$run/run.log"
  if grep -q "%Error" "$run/run.log"; then
    echo "FAIL: the simulation reported errors"
    exit 1
  fi

  echo "== comparing with the model"
  python3 "$here/channel_model.py" check --out "$run" --observed "$run/observed.txt"
done
