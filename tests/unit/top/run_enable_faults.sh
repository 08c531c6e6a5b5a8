#!/usr/bin/env bash
# Power checks on copies of the RTL with one enable held open or shut
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$root/build/unit/top}/enable_fault"
rm -rf "$build"
mkdir -p "$build"

# Fault name, test, RTL file, instances, enable value, assertion names (space separated)
faults=(
  "link_dn_open|spine|dahlgren_ec.sv|u_link_dn_gate|1'b1|spine_link_dn_data[0]:closed spine_link_dn_data[1]:closed spine_link_dn_data[2]:closed spine_link_dn_data[3]:closed"
  "link_dn_shut|spine|dahlgren_ec.sv|u_link_dn_gate|1'b0|spine_link_dn_data[0]:open spine_link_dn_data[1]:open spine_link_dn_data[2]:open spine_link_dn_data[3]:open"
  "link_up_open|spine|dahlgren_ec.sv|u_link_up_gate|1'b1|spine_link_up_data[0]:closed spine_link_up_data[1]:closed spine_link_up_data[2]:closed spine_link_up_data[3]:closed"
  "link_up_shut|spine|dahlgren_ec.sv|u_link_up_gate|1'b0|spine_link_up_data[0]:open spine_link_up_data[1]:open spine_link_up_data[2]:open spine_link_up_data[3]:open"
  "chain_open|spine|dahlgren_ec.sv|u_chain_gate|1'b1|spine_chain_data[0]:closed spine_chain_data[1]:closed spine_chain_data[2]:closed spine_chain_data[3]:closed"
  "chain_shut|spine|dahlgren_ec.sv|u_chain_gate|1'b0|spine_chain_data[0]:open"
  "chain_return_open|spine|dahlgren_ec.sv|u_chain_return_gate|1'b1|spine_chain_return_data:closed"
  "chain_return_shut|spine|dahlgren_ec.sv|u_chain_return_gate|1'b0|spine_chain_return_data:open"
  "cancel_open|spine|dahlgren_ec.sv|u_cancel_gate|1'b1|spine_cancel_sample[0]:closed spine_cancel_sample[1]:closed spine_cancel_sample[2]:closed spine_cancel_sample[3]:closed"
  "cancel_shut|spine|dahlgren_ec.sv|u_cancel_gate|1'b0|spine_cancel_sample[0]:open spine_cancel_sample[1]:open spine_cancel_sample[2]:open spine_cancel_sample[3]:open"
  "output_open|spine|ec_output_stage.sv|u_sample_gate|1'b1|u_output_stage.cancel_sample[0]:closed u_output_stage.cancel_sample[1]:closed u_output_stage.cancel_sample[2]:closed u_output_stage.cancel_sample[3]:closed"
  "output_shut|spine|ec_output_stage.sv|u_sample_gate|1'b0|u_output_stage.cancel_sample[0]:open u_output_stage.cancel_sample[1]:open u_output_stage.cancel_sample[2]:open u_output_stage.cancel_sample[3]:open"
  "up_data_open|engine|ec_constraint_engine.sv|u_up_gate|1'b1|u_engine.up_data:closed"
  "up_data_shut|engine|ec_constraint_engine.sv|u_up_gate|1'b0|u_engine.up_data:open"
  "tag_open|engine|ec_constraint_engine.sv|u_tag_gate|1'b1|u_engine.tag:closed"
  "tag_shut|engine|ec_constraint_engine.sv|u_tag_gate|1'b0|u_engine.tag:open"
  "operands_open|engine|ec_engine_datapath.sv|u_multiplier_operand_gate|1'b1|multiplier_operands:closed"
  "operands_shut|engine|ec_engine_datapath.sv|u_multiplier_operand_gate|1'b0|multiplier_operands:open"
  "operands_unqualified|engine|ec_engine_datapath.sv|u_multiplier_operand_gate|operand_enable|multiplier_operands:closed"
  "banks_open|engine|ec_constraint_engine.sv|u_bank0 u_bank1 u_bank2 u_bank3|1'b1|u_engine.u_bank0.enable: u_engine.u_bank1.enable: u_engine.u_bank2.enable: u_engine.u_bank3.enable:"
  "chain_return_data_open|config_decoder|ec_config_decoder.sv|u_chain_return_gate|1'b1|u_config_decoder.chain_return_data:closed"
  "chain_return_data_shut|config_decoder|ec_config_decoder.sv|u_chain_return_gate|1'b0|u_config_decoder.chain_return_data:open"
)

missed=()
for fault in "${faults[@]}"; do
  IFS='|' read -r name test file instances value assertions <<< "$fault"
  folder="$build/$name"
  mkdir -p "$folder/rtl"
  cp "$root"/rtl/*.sv "$folder/rtl/"

  # Replace the enable of each named instance
  for instance in $instances; do
    awk -v instance="$instance" -v value="$value" '
      $0 ~ ("^ *[a-z_]+ " instance " \\($") { inside = 1 }
      inside && /^ *\.enable / { sub(/\(.*\)/, "(" value ")") }
      inside && /^ *\);/ { inside = 0 }
      { print }' "$folder/rtl/$file" > "$folder/edited.sv"
    mv "$folder/edited.sv" "$folder/rtl/$file"
  done
  if cmp -s "$root/rtl/$file" "$folder/rtl/$file"; then
    echo "enable fault $name: no place for the fault in rtl/$file"
    exit 1
  fi
  echo "enable fault $name: $instances in $file held at $value"

  RTL_DIR="$folder/rtl" BUILD_DIR="$folder" "$here/run_$test.sh" > "$folder/$test.log" 2>&1
  if ! grep -q -e '^PASS' -e '^FAIL' -e 'assertion .* failed' "$folder/$test.log"; then
    echo "  the $test test did not run, see $folder/$test.log"
    exit 1
  fi

  # Every named assertion must fire
  for assertion in $assertions; do
    register="${assertion%:*}"
    kind="${assertion##*:}"
    pattern="assertion $register ${kind:+$kind }failed"
    if grep -q -F -- "$pattern" "$folder/$test.log"; then
      echo "  fired: assertion $register${kind:+ $kind}"
    else
      echo "  MISSED: assertion $register${kind:+ $kind}"
      missed+=("$name:$register")
    fi
  done
done

if [ ${#missed[@]} -ne 0 ]; then
  echo "FAIL: enable faults not caught: ${missed[*]}"
  exit 1
fi
echo "PASS: every power check failed on its faulty copy"
