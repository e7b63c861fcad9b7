# ------------------------------------------------------------------
# quincy_hiz.toml  sign-off configuration of the top
# ------------------------------------------------------------------
include = "signoff/quincy_hiz.limits.toml"
design  = "design.json"

[files]
synth = "build/quincy_hiz/synth.v"
def   = "build/quincy_hiz/final.def"
gds   = "build/quincy_hiz/final.gds"

# hardened slice
[[macro]]
name = "hiz_slice"
lef  = "build/quincy_hiz/slice/hiz_slice.lef"
gds  = "build/hiz_slice/final.gds"
lib  = { slow = "build/quincy_hiz/slice/hiz_slice_ss.lib", typical = "build/quincy_hiz/slice/hiz_slice_tt.lib", fast = "build/quincy_hiz/slice/hiz_slice_ff.lib" }

# kit macros inside the slice
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# modes
[[mode]]
name = "func"
sdc  = ["constraints/quincy_hiz.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/quincy_hiz.sdc"]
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
