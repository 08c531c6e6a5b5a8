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

# Runs: name, multiplier counts, description, model options. The model counts
# cycles from the first vector, and rst_n rises in cycle 10. Runs that repeat a
# top-level case keep its frame phase with --first-frame, so that their cycles
# are those of the top. The jitter runs end blocks inside the model's decision
# margin, so they use --any-phase, which decides with the ring latency of the RTL.
runs=(
  "transmit8|1 2|transmit 8 samples ahead, receive block ends 45 cycles after the frame start|--offset 8 --completion-lag 45"
  "receive32|1 2|receive 32 samples ahead, transmit block ends 45 cycles after the frame start|--offset -32 --completion-lag 45"
  "burst|1 2|136 samples on each stream from cycle 300 after reset, first frame at 2072 skips block 0|--burst-start 310 --first-frame 2082 --completion-lag -400"
  "transmit36-end|1 2|transmit 36 samples ahead, receive block ends 45 cycles after the frame start|--offset 36 --completion-lag 45"
  "burst-age131|2|136 samples on each stream from cycle 310, first frame 131 cycles after the last takes block 0|--burst-start 310 --first-frame 1971 --completion-lag -289 --any-phase"
  "burst-age132|2|136 samples on each stream from cycle 310, first frame 132 cycles after the last skips block 0|--burst-start 310 --first-frame 1972 --completion-lag -290 --any-phase"
  "burst-age195|1|136 samples on each stream from cycle 310, first frame 195 cycles after the last takes block 0|--burst-start 310 --first-frame 2035 --completion-lag -353 --any-phase"
  "burst-age196|1|136 samples on each stream from cycle 310, first frame 196 cycles after the last skips block 0|--burst-start 310 --first-frame 2036 --completion-lag -354 --any-phase"
  "transmit64|2|transmit at 2211 + 32k and receive at 4259 + 32k, receive sample 31 of a block one cycle after the frame start|--first-frame 1154 --offset 64 --lead-cycles 0 --lag-sample 31 --completion-lag 1"
  "transmit64|1|transmit 64 samples ahead, receive sample 31 of a block one cycle after the frame start|--offset 64 --lead-cycles 0 --lag-sample 31 --completion-lag 1"
  "transmit64-end|1 2|transmit 64 samples ahead, receive block ends 45 cycles after the frame start|--offset 64 --completion-lag 45"
  "transmit64-groups|1 2|transmit 64 samples ahead in groups of three in consecutive cycles|--offset 64 --completion-lag 141 --group 3"
  "transmit65-groups|2|transmit 65 samples and 31 cycles ahead in groups of three, receive block ends at the frame start|--offset 65 --lead-cycles 31 --completion-lag 0 --group 3 --any-phase"
  "transmit65-groups|1|transmit 65 samples and 47 cycles ahead in groups of three, receive block ends at the frame start|--offset 65 --lead-cycles 47 --completion-lag 0 --group 3 --any-phase"
  "transmit66-end|1 2|transmit 66 samples ahead, receive block ends 45 cycles after the frame start|--offset 66 --completion-lag 45"
  "transmit66-groups|1 2|transmit 66 samples ahead in groups of three in consecutive cycles|--offset 66 --completion-lag 141 --group 3"
  "transmit66-gain|1 2|transmit 66 samples ahead, the receive stream a period early from sample 276, two blocks waiting at every frame start|--offset 66 --completion-lag 20 --gain-from 276 --any-phase"
  "receive85-gain|1 2|receive 85 samples ahead, the transmit stream a period early from sample 276, two blocks waiting at every frame start|--offset -85 --completion-lag 20 --gain-from 276 --any-phase"
  "receive64|1 2|receive 64 samples ahead, transmit block ends 45 cycles after the frame start|--offset -64 --completion-lag 45"
  "receive64-groups|1 2|receive 64 samples ahead in groups of three in consecutive cycles|--offset -64 --completion-lag 141 --group 3"
  "receive87|1 2|receive 87 samples ahead, transmit block ends 45 cycles after the frame start|--offset -87 --completion-lag 45"
  "receive86-groups|1 2|receive 86 samples ahead in groups of three in consecutive cycles|--offset -86 --completion-lag 141 --group 3"
  "pause|2|transmit at 564 + 32k and receive at 586 + 32k, both pause 8,224 cycles before receive sample 383|--first-frame 642 --lead-cycles 22 --completion-lag -88 --pause-sample 383 --pause 8224"
  "pause|1|transmit 22 cycles ahead, both pause 12,320 cycles before receive sample 383|--lead-cycles 22 --completion-lag -88 --pause-sample 383 --pause 12320"
  "slow|1|one sample every 56 cycles, transmit at 3060 + 56k and receive at 4964 + 56k|--first-frame 560 --period 56 --offset 34 --lead-cycles 0 --lag-sample 31 --completion-lag -4"
  "slow|2|one sample every 45 cycles, transmit 34 samples ahead, receive sample 31 of a block 4 cycles before the frame start|--period 45 --offset 34 --lead-cycles 0 --lag-sample 31 --completion-lag -4"
  "jitter|2|both streams at 1184 + 32k, blocks end 2 cycles before the frame start and blocks 2, 5, 8 4 cycles before|--first-frame 1154 --lead-cycles 0 --completion-lag -2 --early-end 2 --any-phase"
  "jitter|1|both streams in the same cycles, blocks end 2 cycles before the frame start and blocks 2, 5, 8 4 cycles before|--lead-cycles 0 --completion-lag -2 --early-end 2 --any-phase"
  "jitter-groups|1 2|transmit 34 samples ahead in groups of three, receive sample 31 of a block 20 cycles after the frame start or 11 or 42 before|--offset 34 --lag-sample 31 --completion-lag 20 --group 3"
  "late-end|1|transmit at 602 + 48k, receive at 2234 + 48k with samples 30 and 31 of a block right behind sample 29|--first-frame 560 --offset 34 --lead-cycles 0 --lag-sample 29 --completion-lag -6 --receive-group 29"
  "late-end|2|transmit 34 samples ahead, receive samples 30 and 31 of a block right behind sample 29, 6 cycles before the frame start|--offset 34 --lead-cycles 0 --lag-sample 29 --completion-lag -6 --receive-group 29"
  "transmit20-wrap|1 2|transmit 20 samples ahead for 270 frames, past the wrap of the 8-bit block counts|--offset 20 --completion-lag 45 --frames 270"
  "receive40-wrap|1 2|receive 40 samples ahead for 270 frames, past the wrap of the 8-bit block counts|--offset -40 --completion-lag 45 --frames 270"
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
    IFS="|" read -r name counts description options <<< "$entry"
    if [[ " $counts " != *" $multipliers "* ]]; then
      continue
    fi
    run="$build/n$multipliers/offsets/$name"
    label="$name at $multipliers complex multipliers"
    echo "== $label: $description"

    # Generate the vectors and the expected streams
    mkdir -p "$run"
    # shellcheck disable=SC2086
    if ! python3 "$here/channel_model.py" generate --out "$run" --multipliers "$multipliers" \
        --frames "$frames" --freeze-from 0 $options > "$run/model.log" 2>&1; then
      tail -1 "$run/model.log"
      echo "$label: FAIL, the model rejected the run"
      failed=$((failed + 1))
      failed_runs+=("$label")
      continue
    fi
    grep -E '^model: ([0-9]+ frames|STATUS)' "$run/model.log"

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
