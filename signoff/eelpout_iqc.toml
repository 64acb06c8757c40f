include = "signoff/eelpout_iqc.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/synth/eelpout_iqc.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and the group clock muxes are inserted after global placement; functional mode holds test_mode and scan_en low"

# DECKS
# The kit's extra rules run on one core for over an hour at this die size;
# they are left out, as a release run of this size does.
[decks]
extra_rules = false
