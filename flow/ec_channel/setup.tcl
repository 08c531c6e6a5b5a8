# Channel partition setup

set design ec_channel
set build $::env(BUILD_DIR)
set sdc constraints/ec_channel.func.sdc
set shift_sdc constraints/ec_channel.shift.sdc
set srams {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/modes.tcl
source flow/lib/repairs.tcl

set_thread_count $::env(THREADS)
read_kit_liberty $srams
