# ----------------------------------------------------------------
# ymir_hzb.toml  Sign-off configuration of ymir_hzb (A0)
# ----------------------------------------------------------------
include = "signoff/ymir_hzb.limits.toml"
design  = "$design"

[vars]
design = "design.json"
run    = "build/ymir_hzb"

[files]
synth = "$run/synth/ymir_hzb.v"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Macros of the kit, with the project's replacing-write models

[[macro]]
name  = "fakeram7_64x21"
model = ["tb/macros/fakeram7_64x21.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# Scan, added by the layout flow

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"
