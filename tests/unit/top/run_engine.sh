#!/usr/bin/env bash
# Constraint engine against the arithmetic model
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
rtl="${RTL_DIR:-$root/rtl}"
build="${BUILD_DIR:-$root/build/unit/top}/engine"
sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$build"

echo "== checking the twiddle ROM against its generator"
python3 "$root/model/gen_engine_twiddle_rom.py" "$build/ec_engine_twiddle_rom.sv"
diff -q "$build/ec_engine_twiddle_rom.sv" "$root/rtl/ec_engine_twiddle_rom.sv"

echo "== generating vectors from the model"
python3 "$here/gen_engine_vectors.py" "$build/vectors"
cases="$(wc -l < "$build/vectors/engine_cases.txt")"

echo "== building the testbench from $rtl"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL --top-module tb_constraint_engine -Mdir "$build/obj" \
  "$here/gate_check.sv" "$here/tb_constraint_engine.sv" \
  "$rtl/ec_constraint_engine.sv" "$rtl/ec_engine_datapath.sv" "$rtl/ec_engine_multiplier.sv" \
  "$rtl/ec_engine_twiddle_rom.sv" "$rtl/ec_sram_coef.sv" \
  "$rtl/ec_clock_gate.sv" "$root/tb/cells/sg13g2_slgcp_1.sv" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

echo "== running $cases cases"
"$build/obj/Vtb_constraint_engine" +vectors="$build/vectors" +cases="$cases" "$@" | tee "$build/run.log"
grep -q '^PASS' "$build/run.log"
