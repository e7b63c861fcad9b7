# ------------------------------------------------------------------
# quincy_hiz_revb.toml  sign-off configuration of the top, second revision
# ------------------------------------------------------------------
# The top's own netlist, placement and routing are the first revision's:
# its DEF is the first revision's routed top under a line that names it,
# which the [frozen] table holds to the first revision's, and its GDS
# merges the second revision's
# slice, and its timing reads that slice's hand-off views. The limits are the
# first revision's, from the same file.
include = ["signoff/quincy_hiz.limits.toml", "signoff/quincy_hiz.sources.toml"]
design  = "designs/quincy_hiz_revb.json"

[files]
synth = "build/quincy_hiz/synth.v"
def   = "build/revb/quincy_hiz/final.def"
gds   = "build/revb/quincy_hiz/final.gds"

# hardened slice
[[macro]]
name = "hiz_slice"
lef    = "build/revb/hiz_slice/views/hiz_slice.lef"
gds    = "build/revb/hiz_slice/final.gds"
lib    = { slow = "build/revb/hiz_slice/views/hiz_slice_ss.lib", typical = "build/revb/hiz_slice/views/hiz_slice_tt.lib", fast = "build/revb/hiz_slice/views/hiz_slice_ff.lib" }
report = "build/signoff/hiz_slice_revb/report.json"

# the top's own layout is the first revision's
[frozen]
start  = "build/quincy_hiz/final.def"
keep   = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the second revision changes only the slice; the top's own netlist, placement, wires and fill stay as routed"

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
