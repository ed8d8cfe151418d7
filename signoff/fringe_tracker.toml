include = "signoff/fringe_tracker.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/fringe_tracker.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "IDLE and BUSY are told from NONSEQ and SEQ by ahb_htrans[1] alone, and NONSEQ and SEQ are answered alike"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the layout flow after placement"
