include = "signoff/ec_channel.limits.toml"
design = "designs/ec_channel-overrange.json"

[files]
synth = "build/overrange/layout/ec_channel/synth.v"
def = "build/overrange/layout/ec_channel/final.def"
gds = "build/overrange/layout/ec_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ec_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ec_channel.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# partition budgets: 4.4 ns from the mean clock arrival, 60% of the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch that holds its last bit through the high clock phase, for the next chain on a later tap"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

# metal-only change on the routed channel of release 1.2
[frozen]
start = "build/ec_channel/final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "the overrange flag is made from spare cells and new wires on Metal1 to Metal5 alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
