# Echo canceller top setup

set design dahlgren_ec
set build $::env(BUILD_DIR)
set sdc constraints/dahlgren_ec.func.sdc
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist}
set partition_views [file dirname $build]/ec_channel/abstract

# Leave the test controls switching in the flow
set ::test_controls_free 1

# Hold the test controls at their functional values while setup is repaired or reported
# Sign-off's mode func holds them so, and they switch only in scan shift at 40 ns.
# Switching, they put paths from test_mode through the reset select into every
# partition's rst_n that exist in neither mode. Design and hold repair see them free,
# so that scan_en is buffered and shift paths get their hold cells.
proc hold_test_controls {} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
proc free_test_controls {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl

set_thread_count $::env(THREADS)
read_kit_liberty $srams $partition_views/ec_channel_$kit_role.lib
