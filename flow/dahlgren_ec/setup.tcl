# Echo canceller top setup

set design dahlgren_ec
set build $::env(BUILD_DIR)
set sdc constraints/dahlgren_ec.func.sdc
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist}
set partition_views [file dirname $build]/ec_channel/abstract

# Leave the test controls switching in the flow
set ::test_controls_free 1

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl

set_thread_count $::env(THREADS)
read_kit_liberty $srams $partition_views/ec_channel_$kit_role.lib
