# Path groups of the margin table

# A check falls in the first group whose rule it meets, by its endpoint and the
# startpoint of its worst path. The netlist keeps the RTL hierarchy in its instance
# names, so an instance's first name part gives its unit.
set group_rules(ec_channel) {
  reset "recovery and removal checks, and paths from rst_n or u_reset_pipe"
  "ports in" "paths from an input port"
  "ports out" "paths to an output port"
  "SRAM reads" "paths from an SRAM's outputs"
  "SRAM writes" "paths to an SRAM's inputs"
  transform "paths to u_transform"
  multipliers "paths to u_multiplier0 and g_multiplier1"
  MAC "paths to u_mac"
  error "paths to u_error"
  update "paths to u_update"
  samples "paths to u_sample_in"
  sequencer "paths to u_sequencer"
  link "paths to u_link_port and u_chain_node"
  "SRAM wrappers" "paths to u_coef_even, u_coef_odd, u_spectrum and u_work beside their SRAMs"
  other "paths to u_reset_pipe, spare cells and scan lockup latches"
}
set group_rules(dahlgren_ec) {
  reset "recovery and removal checks, and paths from rst_n or u_reset_pipe"
  ports "paths from an input port or to an output port"
  "spine to partition" "paths to a partition's input pin"
  "partition to spine" "paths from a partition"
  "SRAM reads" "paths from a bank's outputs"
  banks "paths to a bank's inputs"
  engine "paths to u_engine"
  spine "paths to the spine registers, u_config_decoder, u_frame_timer, u_output_stage, u_reset_pipe and spare cells"
}

# Return port, partition, sram or cell for the instance that owns a pin
proc owner_kind {owner} {
  global instance_kind
  if {![info exists instance_kind]} {
    set instance_kind [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock]} continue
      dict set instance_kind [$inst getName] [expr {[$master getName] eq "ec_channel" ? "partition" : "sram"}]
    }
  }
  if {$owner eq ""} { return port }
  if {[dict exists $instance_kind $owner]} { return [dict get $instance_kind $owner] }
  return cell
}

# Return the instance of a pin name, empty for a port
proc pin_owner {pin} {
  set at [string last / $pin]
  expr {$at < 0 ? "" : [string range $pin 0 $at-1]}
}

# Return the group of a check: level, endpoint, startpoint and the check's role
proc endpoint_group {level endpoint startpoint role} {
  set end_owner [pin_owner $endpoint]
  set start_owner [pin_owner $startpoint]
  set end_kind [owner_kind $end_owner]
  set start_kind [owner_kind $start_owner]
  set end_unit [lindex [split $end_owner .] 0]
  if {$role in {recovery removal} || $startpoint eq "rst_n" || [lindex [split $start_owner .] 0] eq "u_reset_pipe"} {
    return reset
  }
  if {$level eq "dahlgren_ec"} {
    if {$start_kind eq "port" || $end_kind eq "port"} { return ports }
    if {$end_kind eq "partition"} { return "spine to partition" }
    if {$start_kind eq "partition"} { return "partition to spine" }
    if {$start_kind eq "sram"} { return "SRAM reads" }
    if {$end_kind eq "sram"} { return banks }
    if {$end_unit eq "u_engine"} { return engine }
    return spine
  }
  if {$start_kind eq "port"} { return "ports in" }
  if {$end_kind eq "port"} { return "ports out" }
  if {$start_kind eq "sram"} { return "SRAM reads" }
  if {$end_kind eq "sram"} { return "SRAM writes" }
  switch $end_unit {
    u_transform { return transform }
    u_multiplier0 - g_multiplier1 { return multipliers }
    u_mac { return MAC }
    u_error { return error }
    u_update { return update }
    u_sample_in { return samples }
    u_sequencer { return sequencer }
    u_link_port - u_chain_node { return link }
    u_coef_even - u_coef_odd - u_spectrum - u_work { return "SRAM wrappers" }
  }
  return other
}
