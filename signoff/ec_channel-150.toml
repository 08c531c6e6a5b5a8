include = "signoff/ec_channel-150.limits.toml"
design = "designs/ec_channel-150.json"

[files]
synth = "build/150/ec_channel/synth.v"
def = "build/150/ec_channel/final.def"
gds = "build/150/ec_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ec_channel.func.sdc"]
vars = { GRADE = "150" }

[[mode]]
name = "shift"
sdc = ["constraints/ec_channel.shift.sdc"]
vars = { GRADE = "150" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# partition budgets: 4.0 ns from the mean clock arrival on the spine side, 60% of the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

# sample inputs keep 4.4 ns, since the top's 4.0 ns of receive delay and its port buffer come first
[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 4.4]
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
