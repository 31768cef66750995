# ------------------------------------------------------------------
# top.toml: sign-off configuration of the rebalancer top
# ------------------------------------------------------------------

# The bump feed points come with the top's power grid
include = ["signoff/top.limits.toml", "flow/top/bumps.toml"]
design  = "designs/top.json"

# The layout's DEF. The flow's last ECO stage times the ECO stage's
# layout on sign-off's own extraction of it, with -D layout=7_eco and
# --only parasitics; sign-off itself reads the final DEF.
[vars]
layout = "final"

[files]
synth = "build/top/1_synth.v"
def   = "build/top/$layout.def"
gds   = "build/top/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func_on"
sdc  = ["constraints/top_func_on.sdc", "constraints/top.sdc"]

[[mode]]
name = "func_off"
sdc  = ["constraints/top_func_off.sdc", "constraints/top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/top_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# The SRAMs sit inside the slices, so they need only their models here
[[macro]]
name  = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["model/macros/fakeram7_128x64.v"]

# The top is laid out with its own copy of the slice's views, taken
# when they last changed; the GDS is the slice's own
[[macro]]
name = "rbl_slice"
lef  = "build/top/slice/rbl_slice.lef"
gds  = "build/slice/final.gds"

[macro.lib]
slow    = "build/top/slice/rbl_slice.lib"
typical = "build/top/slice/rbl_slice_tt.lib"
fast    = "build/top/slice/rbl_slice_ff.lib"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# Each slice synchronizes both resets itself, which the slice's own
# sign-off checks
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_slice*"]
reason = "raw resets enter the slices, whose own two-flop synchronizers take them"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func_on", "func_off"]
reason = "each reset enters two-flop synchronizers only"

[[crossing]]
scheme = "synchroniser"
from   = ["pwr_good"]
reason = "board power-good of VDD_RB, asynchronous"

# Ring controller and top registers: request on ring_clk into clk,
# acknowledge back
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_ctrl.register_request*", "u_top_regs.register_ack*"]
reason = "four-phase handshake of the top registers, each edge through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_ctrl.register_write*", "u_ring_ctrl.register_address*", "u_ring_ctrl.register_write_data*"]
reason = "request fields held on ring_clk while the request is high, read on clk after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_top_regs.register_status*", "u_top_regs.register_data*"]
reason = "results held on clk while the acknowledge is high, taken on ring_clk after the synchronized acknowledge"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
