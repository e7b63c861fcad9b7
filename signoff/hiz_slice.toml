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

# slice port budgets: the top's register and spine wire take 66% of the
# core cycle outside the slice, its last reset stage 40%
[[timing.port]]
name      = ["query_*", "result_*", "update_*"]
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name       = "*"
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10.0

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
