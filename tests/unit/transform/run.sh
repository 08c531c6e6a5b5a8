#!/usr/bin/env bash
# Build and run the transform unit tests in Verilator
set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
repo="$(cd "$here/../../.." && pwd)"
scratch="${TRANSFORM_SCRATCH:-$repo/build/unit/transform}"
sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
vector_options=()
if [[ "${TRANSFORM_CORRUPT:-0}" == 1 ]]; then
  vector_options+=(--corrupt)
fi

mkdir -p "$scratch"

echo "== twiddle ROM against its generator"
python3 "$repo/model/gen_twiddle_rom.py" --out "$scratch/ec_twiddle_rom.sv"
if ! cmp -s "$scratch/ec_twiddle_rom.sv" "$repo/rtl/ec_twiddle_rom.sv"; then
  echo "rtl/ec_twiddle_rom.sv differs from the output of model/gen_twiddle_rom.py" >&2
  exit 1
fi

echo "== vectors"
python3 "$here/gen_vectors.py" --out "$scratch/vectors" --seed "${TRANSFORM_SEED:-1}" "${vector_options[@]}"

build() {
  local top="$1"
  shift
  echo "== build $top"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
    --top-module "$top" --Mdir "$scratch/obj_$top" -o "$top" "$@" >"$scratch/build_$top.log" 2>&1 \
    || { tail -40 "$scratch/build_$top.log" >&2; exit 1; }
}

build tb_complex_multiplier \
  "$repo/tb/cells/sg13g2_slgcp_1.sv" \
  "$repo/rtl/ec_clock_gate.sv" \
  "$repo/rtl/ec_complex_multiplier.sv" \
  "$here/tb_complex_multiplier.sv"

build tb_transform \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$repo/tb/cells/sg13g2_slgcp_1.sv" \
  "$repo/rtl/ec_clock_gate.sv" \
  "$repo/rtl/ec_sram_work.sv" \
  "$repo/rtl/ec_complex_multiplier.sv" \
  "$repo/rtl/ec_twiddle_rom.sv" \
  "$repo/rtl/ec_transform_bank.sv" \
  "$repo/rtl/ec_transform.sv" \
  "$here/tb_transform.sv"

status=0

echo "== run tb_complex_multiplier"
"$scratch/obj_tb_complex_multiplier/tb_complex_multiplier" | tee "$scratch/tb_complex_multiplier.log" || status=1
grep -q '^PASS' "$scratch/tb_complex_multiplier.log" || status=1

echo "== run tb_transform"
"$scratch/obj_tb_transform/tb_transform" "+vectors=$scratch/vectors" | tee "$scratch/tb_transform.log" || status=1
grep -q '^PASS' "$scratch/tb_transform.log" || status=1

if [[ $status -ne 0 ]]; then
  echo "transform unit tests FAILED" >&2
else
  echo "transform unit tests passed"
fi
exit $status
