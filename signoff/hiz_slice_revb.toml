# ------------------------------------------------------------------
# hiz_slice_revb.toml  sign-off of the second revision's slice
# ------------------------------------------------------------------
include = "signoff/hiz_slice.limits.toml"
design  = "designs/hiz_slice_revb.json"

# the patched RTL's netlist, and the routed slice after the ECO
[files]
synth = "build/revb/hiz_slice/synth.v"
def   = "build/revb/hiz_slice/final.def"
gds   = "build/revb/hiz_slice/final.gds"

# The ECO starts from the first revision's routed slice. Only the head
# wait counter's three flops join the clock tree.
[frozen]
start  = "build/hiz_slice/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_update.head_wait*"]
reason = "the second revision's wait counter adds three flops to the update's clock leaf"

# the specification's limits on the ECO (section 13)
[[goal]]
figure = "cells_added"
max    = 80

[[goal]]
figure = "cells_moved"
max    = 300

# kit macros, with behavioural models of our own
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Turn order at a bank (interface specification, section 8.2), with the
# aged update of section 13 taking the bank between lane grants. The slice
# bench checks every result but not which lane a bank grants first, so
# this bench judges that order from the result ports.
[[extra_bench]]
top      = "hiz_turn_tb"
files    = ["build/revb/tb/models/icg_cell.v", "build/revb/tb/hiz_turn_tb.sv"]
inc      = ["build/revb/rtl"]
plusargs = ["+revision=2"]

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

# structure
# Stored bounds and range clamps work on 16-bit buckets (depth >> 8), so the
# low 8 bits of every range and bound field are never read.
[[allow]]
what   = "unread_input"
names  = [
  "query_zmin[0]", "query_zmin[1]", "query_zmin[2]", "query_zmin[3]", "query_zmin[4]", "query_zmin[5]", "query_zmin[6]", "query_zmin[7]",
  "query_zmin[24]", "query_zmin[25]", "query_zmin[26]", "query_zmin[27]", "query_zmin[28]", "query_zmin[29]", "query_zmin[30]", "query_zmin[31]",
  "query_zmin[48]", "query_zmin[49]", "query_zmin[50]", "query_zmin[51]", "query_zmin[52]", "query_zmin[53]", "query_zmin[54]", "query_zmin[55]",
  "query_zmax[0]", "query_zmax[1]", "query_zmax[2]", "query_zmax[3]", "query_zmax[4]", "query_zmax[5]", "query_zmax[6]", "query_zmax[7]",
  "query_zmax[24]", "query_zmax[25]", "query_zmax[26]", "query_zmax[27]", "query_zmax[28]", "query_zmax[29]", "query_zmax[30]", "query_zmax[31]",
  "query_zmax[48]", "query_zmax[49]", "query_zmax[50]", "query_zmax[51]", "query_zmax[52]", "query_zmax[53]", "query_zmax[54]", "query_zmax[55]",
]
reason = "the low 8 bits of the query range lie below the bucket resolution"

[[allow]]
what   = "unread_input"
names  = [
  "update_min[0]", "update_min[1]", "update_min[2]", "update_min[3]", "update_min[4]", "update_min[5]", "update_min[6]", "update_min[7]",
  "update_min[24]", "update_min[25]", "update_min[26]", "update_min[27]", "update_min[28]", "update_min[29]", "update_min[30]", "update_min[31]",
  "update_min[48]", "update_min[49]", "update_min[50]", "update_min[51]", "update_min[52]", "update_min[53]", "update_min[54]", "update_min[55]",
  "update_min[72]", "update_min[73]", "update_min[74]", "update_min[75]", "update_min[76]", "update_min[77]", "update_min[78]", "update_min[79]",
  "update_max[0]", "update_max[1]", "update_max[2]", "update_max[3]", "update_max[4]", "update_max[5]", "update_max[6]", "update_max[7]",
  "update_max[24]", "update_max[25]", "update_max[26]", "update_max[27]", "update_max[28]", "update_max[29]", "update_max[30]", "update_max[31]",
  "update_max[48]", "update_max[49]", "update_max[50]", "update_max[51]", "update_max[52]", "update_max[53]", "update_max[54]", "update_max[55]",
  "update_max[72]", "update_max[73]", "update_max[74]", "update_max[75]", "update_max[76]", "update_max[77]", "update_max[78]", "update_max[79]",
]
reason = "the low 8 bits of the update bounds lie below the bucket resolution"

# crossings, all in the ring node
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.core_ack_q", "u_ring.ring_req_q"]
reason = "request and acknowledge levels of the four-phase handshake, two flops each"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.packet_op_q", "u_ring.packet_addr_q", "u_ring.packet_data_q"]
to     = ["u_ring.command_op_q", "u_ring.command_addr_q", "u_ring.command_data_q"]
reason = "the packet is held while the request is high and copied on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.read_data_q"]
to     = ["u_ring.packet_data_q"]
reason = "the core holds the read data until the next request, and the ring takes it after the synchronized acknowledge has fallen"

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
