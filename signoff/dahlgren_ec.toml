include = "signoff/dahlgren_ec.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dahlgren_ec/synth.v"
def = "build/dahlgren_ec/final.def"
gds = "build/dahlgren_ec/final.gds"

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
lef = "build/ec_channel/abstract/ec_channel.lef"
gds = "build/ec_channel/final.gds"
lib = { slow = "build/ec_channel/views/ec_channel_func_slow.lib", typical = "build/ec_channel/views/ec_channel_func_typ.lib", fast = "build/ec_channel/views/ec_channel_func_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched by location after placement"

