include = "signoff/dahlgren_ec-150.limits.toml"
design = "designs/dahlgren_ec-150.json"
patience = 4

[files]
synth = "build/150/dahlgren_ec/synth.v"
def = "build/150/dahlgren_ec/final.def"
gds = "build/150/dahlgren_ec/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dahlgren_ec.func.sdc"]
vars = { GRADE = "150" }

[[mode]]
name = "shift"
sdc = ["constraints/dahlgren_ec.shift.sdc"]
vars = { GRADE = "150" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "ec_channel"
lef = "build/150/ec_channel/abstract/ec_channel.lef"
gds = "build/150/ec_channel/final.gds"
report = "build/signoff/ec_channel-150/report.json"
lib = { slow = "build/150/ec_channel/views/ec_channel_func_slow.lib", typical = "build/150/ec_channel/views/ec_channel_func_typ.lib", fast = "build/150/ec_channel/views/ec_channel_func_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched by location after placement"

