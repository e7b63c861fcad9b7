# ------------------------------------------------------------------
# hiz_slice.toml  sign-off configuration of the culling slice
# ------------------------------------------------------------------
include = "signoff/hiz_slice.limits.toml"
design  = "designs/hiz_slice.json"

[files]
synth = "build/hiz_slice/synth.v"
def   = "build/hiz_slice/final.def"
gds   = "build/hiz_slice/final.gds"

# kit macros, with behavioural models of our own
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# modes
[[mode]]
name = "func"
sdc  = ["constraints/hiz_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/hiz_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

[power]
mode     = "func"
workload = "test=workload"
