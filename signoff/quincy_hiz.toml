# ------------------------------------------------------------------
# quincy_hiz.toml  sign-off configuration of the top
# ------------------------------------------------------------------
include = ["signoff/quincy_hiz.limits.toml", "signoff/quincy_hiz.sources.toml"]
design  = "design.json"

[files]
synth = "build/quincy_hiz/synth.v"
def   = "build/quincy_hiz/final.def"
gds   = "build/quincy_hiz/final.gds"

# hardened slice
[[macro]]
name = "hiz_slice"
lef  = "build/hiz_slice/views/hiz_slice.lef"
gds  = "build/hiz_slice/final.gds"
lib  = { slow = "build/hiz_slice/views/hiz_slice_ss.lib", typical = "build/hiz_slice/views/hiz_slice_tt.lib", fast = "build/hiz_slice/views/hiz_slice_ff.lib" }

# kit macros inside the slice
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.meta_q"]
reason = "the core reset port is asynchronous and enters only its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.meta_q"]
reason = "the ring reset port is asynchronous and enters only its two-flop synchronizer"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["g_slice[*].u_slice.scan_in"]
reason = "scan data reaches the slices' scan flops, which take it only in shift mode; in func scan_en holds every scan mux on its functional input"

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
