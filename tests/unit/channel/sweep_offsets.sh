#!/usr/bin/env bash
# Stream offset limits of the channel partition
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
rtl="${CHANNEL_RTL_DIR:-$root/rtl}"
build="${BUILD_DIR:-$root/build/unit/channel-sweep}"
verilator="${CHANNEL_VERILATOR:-verilator}"
jobs="${SWEEP_JOBS:-8}"

# Run one point and print its dropped samples: multipliers, side, lead, lead
# cycles, sample of the later stream's block, its cycle against the frame
# start, the group spacing (0 for none), and the later stream's sample from
# which it comes a period early (0 for none)
if [ "${1:-}" = "point" ]; then
  shift
  read -r multipliers side lead cycles sample lag group gain <<< "$*"
  offset=$lead
  gain_option=()
  if [ "$gain" != 0 ]; then
    gain_option=(--gain-from "$gain")
  fi
  if [ "$side" = receive ]; then
    offset=$((-lead))
  fi
  run="$build/points/n$multipliers-$side$lead-c$cycles-s$sample-l$lag-g$group-a$gain"
  mkdir -p "$run"
  python3 "$here/channel_model.py" generate --out "$run" --multipliers "$multipliers" --frames 10 \
    --freeze-from 0 --any-phase --offset "$offset" --lead-cycles "$cycles" --lag-sample "$sample" \
    --completion-lag "$lag" --group "$group" "${gain_option[@]}" > "$run/model.log"
  "$build/n$multipliers/obj/Vtb_channel" +vectors="$run" > "$run/run.log" 2>&1 || true
  if ! grep -q '^tb: done' "$run/run.log"; then
    echo "point n$multipliers $side $lead $cycles $sample $lag $group $gain error"
    exit 0
  fi
  drops=$(grep -c ' sample_dropped$' "$run/observed.txt" || true)
  echo "point n$multipliers $side $lead $cycles $sample $lag $group $gain $drops"
  rm -rf "$run"
  exit 0
fi

sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
started=$(date +%s)

# Build the bench at both multiplier counts
for multipliers in 1 2; do
  bench="$build/n$multipliers/obj"
  mkdir -p "$bench"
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
done

# List the points. The transmit side is worst with the end of a receive block
# just after the frame start, the receive side with the end of a transmit block
# just after it. Leads run in whole samples plus a part of a period.
points="$build/points.txt"
: > "$points"
for multipliers in 1 2; do
  period=$((multipliers == 1 ? 48 : 32))
  for group in 0 3; do
    first=$((group ? -75 : -14))
    for lead in 62 63 64 65 66 67 68 69 70; do
      for cycles in 0 16 $((period - 1)); do
        for lag in $(seq "$first" 3 50); do
          echo "$multipliers transmit $lead $cycles 63 $lag $group 0" >> "$points"
        done
      done
    done
    for lead in 85 86 87 88 89 94 95 96 97 98; do
      for cycles in 0 20 $((period - 1)); do
        for lag in $(seq "$first" 4 60); do
          echo "$multipliers receive $lead $cycles 63 $lag $group 0" >> "$points"
        done
      done
    done
  done
done

# Add the state in which the later stream has gained a period at sample 276, so
# that two blocks wait at every frame start, with groups of three
for multipliers in 1 2; do
  period=$((multipliers == 1 ? 48 : 32))
  for cycles in 0 $((period / 2)) $((period - 1)); do
    for lag in $(seq -40 8 44); do
      for lead in 64 65 66; do
        echo "$multipliers transmit $lead $cycles 63 $lag 3 276" >> "$points"
      done
      for lead in 85 86; do
        echo "$multipliers receive $lead $cycles 63 $lag 3 276" >> "$points"
      done
    done
  done
done
echo "== running $(wc -l < "$points") points, $jobs at a time"
xargs -P "$jobs" -L 1 bash "$0" point < "$points" > "$build/results.txt"

# Report the largest lead without a drop at any point, by side and bursts
if grep -q ' error$' "$build/results.txt"; then
  echo "sweep: FAIL, $(grep -c ' error$' "$build/results.txt") points did not run, see $build/results.txt"
  exit 1
fi
python3 - "$build/results.txt" <<'EOF'
import sys
from collections import defaultdict
leads = defaultdict(list)
for line in open(sys.argv[1]):
    _, multipliers, side, lead, cycles, _, _, group, gain, count = line.split()
    period = 48 if multipliers == "n1" else 32
    leads[(multipliers, side, group, gain)].append((int(lead) + int(cycles) / period, int(count) > 0))
for key in sorted(leads):
    points = sorted(leads[key])
    first = min((lead for lead, dropped in points if dropped), default=None)
    held = max((lead for lead, dropped in points if first is None or lead < first), default=None)
    state = "groups of three" if key[2] != "0" else "no bursts"
    if key[3] != "0":
        state += ", a period gained at sample " + key[3]
    print("sweep: %s, %s ahead, %s: no drop up to %.2f sample periods, first drop at %s" % (
        key[0], key[1], state, held, "%.2f" % first if first is not None else "none"))
EOF
echo "== sweep done after $(( $(date +%s) - started )) s"
