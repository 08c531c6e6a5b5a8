#!/usr/bin/env bash
# Channel partition at stream offsets
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
rtl="${CHANNEL_RTL_DIR:-$root/rtl}"
build="${BUILD_DIR:-$root/build/unit/channel}"
verilator="${CHANNEL_VERILATOR:-verilator}"
sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
frames=14
passed=0
failed=0
failed_runs=()
started=$(date +%s)

# Runs: name, description, model options. The model counts cycles from the
# first vector, and rst_n rises in cycle 10.
runs=(
  "transmit8|transmit 8 samples ahead, receive block ends 13 cycles after the frame start|--offset 8 --completion-lag 13"
  "receive32|receive 32 samples ahead, transmit block ends 45 cycles after the frame start|--offset -32 --completion-lag 45"
  "burst|136 samples on each stream from cycle 300 after reset, first frame at 2072 skips block 0|--burst-start 310 --first-frame 2082 --completion-lag -400"
  "transmit36-half|transmit 36 samples ahead, receive sample 31 of a block 45 cycles after the frame start|--offset 36 --lag-sample 31 --completion-lag 45"
  "transmit36-end|transmit 36 samples ahead, receive block ends 13 cycles after the frame start|--offset 36 --completion-lag 13"
  "receive64|receive 64 samples ahead, transmit block ends 45 cycles after the frame start|--offset -64 --completion-lag 45"
  "receive87|receive 87 samples ahead, transmit block ends 45 cycles after the frame start|--offset -87 --completion-lag 45"
  "transmit34-groups|transmit 34 samples ahead in groups of three in consecutive cycles|--offset 34 --lag-sample 31 --completion-lag 141 --group 3"
  "receive86-groups|receive 86 samples ahead in groups of three in consecutive cycles|--offset -86 --completion-lag 141 --group 3"
  "transmit20-wrap|transmit 20 samples ahead for 270 frames, past the wrap of the 8-bit block counts|--offset 20 --completion-lag 13 --frames 270"
  "receive40-wrap|receive 40 samples ahead for 270 frames, past the wrap of the 8-bit block counts|--offset -40 --completion-lag 45 --frames 270"
)

for multipliers in 1 2; do
  bench="$build/n$multipliers/obj"
  mkdir -p "$bench"

  # Build the bench once for every run at this multiplier count. Every RTL
  # file goes in, so that a module added to the partition needs no change here.
  echo "== building the testbench ($multipliers complex multipliers)"
  rtl_files=("$rtl"/ec_*.sv)
  $verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    +define+FUNCTIONAL --top-module tb_channel -GCOMPLEX_MULTIPLIERS="$multipliers" -Mdir "$bench" \
    "$here/tb_channel.sv" "$here/channel_power_checks.sv" "${rtl_files[@]}" \
    "$root/tb/cells/sg13g2_slgcp_1.sv" \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$bench/build.log" 2>&1 || { tail -30 "$bench/build.log"; exit 1; }

  for entry in "${runs[@]}"; do
    IFS="|" read -r name description options <<< "$entry"
    run="$build/n$multipliers/offsets/$name"
    label="$name at $multipliers complex multipliers"
    echo "== $label: $description"

    # Generate the vectors and the expected streams
    mkdir -p "$run"
    # shellcheck disable=SC2086
    python3 "$here/channel_model.py" generate --out "$run" --multipliers "$multipliers" \
      --frames "$frames" --freeze-from 0 $options > "$run/model.log"
    grep -E '^model: [0-9]+ frames' "$run/model.log"

    # Play them on the partition
    "$bench/Vtb_channel" +vectors="$run" ${CHANNEL_PLUSARGS:-} > "$run/run.log" 2>&1 || true
    grep -E '^tb: done|%Error' "$run/run.log" | head -5 || true

    # Compare with the model
    result=PASS
    python3 "$here/channel_model.py" check --out "$run" --observed "$run/observed.txt" > "$run/check.log" || result=FAIL
    grep -E '^check: +(cancel|up|chain)[ []' "$run/check.log" || true
    if grep -q "%Error" "$run/run.log" || ! grep -q '^tb: done' "$run/run.log"; then
      echo "$label: the simulation reported errors, see $run/run.log"
      result=FAIL
    fi
    echo "$label: $result"
    if [ "$result" = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failed_runs+=("$label")
    fi
  done
done

echo "== summary after $(( $(date +%s) - started )) s"
for label in "${failed_runs[@]}"; do
  echo "FAIL: $label"
done
echo "offsets: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
