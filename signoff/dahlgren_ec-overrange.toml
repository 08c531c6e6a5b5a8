include = "signoff/dahlgren_ec.limits.toml"
design = "designs/dahlgren_ec-overrange.json"
patience = 4

[files]
synth = "build/overrange/layout/dahlgren_ec/synth.v"
def = "build/overrange/layout/dahlgren_ec/final.def"
gds = "build/overrange/layout/dahlgren_ec/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dahlgren_ec.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dahlgren_ec.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "ec_channel"
lef = "build/overrange/layout/ec_channel/abstract/ec_channel.lef"
gds = "build/overrange/layout/ec_channel/final.gds"
lib = { slow = "build/overrange/layout/ec_channel/views/ec_channel_func_slow.lib", typical = "build/overrange/layout/ec_channel/views/ec_channel_func_typ.lib", fast = "build/overrange/layout/ec_channel/views/ec_channel_func_fast.lib" }
report = "build/signoff/ec_channel-overrange/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched by location after placement"

# die of release 1.1, with the spine at one bank's width: 3,294.24 x 2,079.00 um
[[goal]]
figure = "die_area_um2"
max = 6850000

# the top's own database is that of release 1.2, with the changed channel inside
# Sign-off refuses a layout start that equals the final layout ("frozen.start is the
# final layout itself"), and the top's DEF is release 1.2's byte for byte, so the start
# is its netlist. The DEF comparison and the placement and base-layer digest of the
# merged top (make overrange-top-unchanged) cover placement, wires, pins and outline.
[frozen]
start = "build/dahlgren_ec/final.v"
keep = ["ports", "netlist", "logic", "clock_tree"]
reason = "the change is inside the channel partition, so nothing of the top changes"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
