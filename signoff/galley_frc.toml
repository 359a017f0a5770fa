# GALLEY-FRC receive classifier: sign-off configuration
include = ["signoff/galley_frc.limits.toml", "signoff/timing.toml"]
design = "design.json"

[files]
synth = "build/flow/galley_frc/1_synth.v"
odb = "build/flow/galley_frc/6_final.odb"
gds = "build/flow/galley_frc/6_final.gds"

# Kit macros
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added by the flow after synthesis"
