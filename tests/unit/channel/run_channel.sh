#!/usr/bin/env bash
# Channel partition against the arithmetic model
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
multipliers="${COMPLEX_MULTIPLIERS:-2}"
rtl="${CHANNEL_RTL_DIR:-$root/rtl}"
build="${BUILD_DIR:-$root/build/unit/channel}/n$multipliers"
sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$build"

echo "== building the testbench ($multipliers complex multipliers)"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL --top-module tb_channel -GCOMPLEX_MULTIPLIERS="$multipliers" -Mdir "$build/obj" \
  "$here/tb_channel.sv" "$here/channel_power_checks.sv" \
  "$rtl/ec_channel.sv" "$rtl/ec_chain_node.sv" "$rtl/ec_sample_in.sv" \
  "$rtl/ec_sample_stream.sv" "$rtl/ec_sequencer.sv" "$rtl/ec_update.sv" \
  "$rtl/ec_mac.sv" "$rtl/ec_error.sv" "$rtl/ec_link_port.sv" \
  "$rtl/ec_transform.sv" "$rtl/ec_transform_bank.sv" "$rtl/ec_twiddle_rom.sv" \
  "$rtl/ec_complex_multiplier.sv" "$rtl/ec_reset_pipe.sv" \
  "$rtl/ec_clock_gate.sv" "$rtl/ec_sram_coef.sv" "$rtl/ec_sram_spectrum.sv" \
  "$rtl/ec_sram_work.sv" "$root/tb/cells/sg13g2_slgcp_1.sv" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

# Blocks complete in mid-frame, then just after a frame start so that new
# transmit samples wait for the transform's first stage. The last case repeats
# the first after eight runs that a reset ends in the echo estimate, one cycle
# later each, so that the reset meets every step of a bin.
for case in "-500 0" "60 0" "-500 8"; do
  read -r lag resets <<< "$case"
  run="$build/lag$lag"
  if [ "$resets" != 0 ]; then
    run="$build/resets$resets"
  fi
  echo "== generating vectors from the model (blocks complete $lag cycles after frame start, $resets resets first)"
  python3 "$here/channel_model.py" generate --out "$run" --multipliers "$multipliers" \
    --completion-lag "$lag" --resets "$resets" "$@"

  echo "== running the partition"
  "$build/obj/Vtb_channel" +vectors="$run" ${CHANNEL_PLUSARGS:-} 2>&1 | tee "$run/run.log"
  if grep -q "%Error" "$run/run.log"; then
    echo "FAIL: the simulation reported errors"
    exit 1
  fi

  echo "== comparing with the model"
  python3 "$here/channel_model.py" check --out "$run" --observed "$run/observed.txt"
done
