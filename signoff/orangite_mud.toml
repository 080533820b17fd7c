# Orangite-MUD, one flat level
include = "signoff/orangite_mud.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/orangite_mud/1_synth.v"
odb = "build/orangite_mud/6_final.odb"
gds = "build/orangite_mud/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan flops and chains are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after placement"

[power]
workload = "test=workload"
