# GALLEY-FRC receive classifier: sign-off configuration
include = ["signoff/galley_frc.limits.toml", "signoff/timing.toml", "signoff/crossings.toml"]
design = "design.json"

# The bench runs on both netlists four times each, and the decks read a 5 mm2 core, so every time-out is tripled
patience = 3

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

# Supply enters at five TopMetal2 taps per rail along the north and south edges, from the flow's power grid report
[power]
sources.VDD = [["TopMetal2", 469.200, 1769.040], ["TopMetal2", 1387.440, 1769.040], ["TopMetal2", 2305.680, 1769.040], ["TopMetal2", 928.320, 30.240], ["TopMetal2", 1846.560, 30.240]]
sources.VSS = [["TopMetal2", 928.320, 1806.840], ["TopMetal2", 1846.560, 1806.840], ["TopMetal2", 469.200, 68.040], ["TopMetal2", 1387.440, 68.040], ["TopMetal2", 2305.680, 68.040]]

# The kit's main rules; the extra ones take over an hour on a core of this size, and a release leaves them out
# above 10,000 cells
[decks]
extra_rules = false
