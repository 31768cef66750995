# ------------------------------------------------------------------
# top_eco.toml: sign-off of the top with the patched slices
# ------------------------------------------------------------------

# The bump feed points come with the top's power grid
include = ["signoff/top.limits.toml", "flow/top/bumps.toml"]
design  = "designs/top_eco.json"

# The top's netlist and layout are the released ones; only the slices'
# views and GDS are new
[files]
synth = "build/top/1_synth.v"
def   = "build/eco/top/final.def"
gds   = "build/eco/top/final.gds"

# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

# The slices' patch leaves their abstract as it was, so the top keeps
# its released layout byte for byte (the patch's make step compares its
# DEF with the released one). Sign-off cannot freeze a layout against
# itself, so the start is the released top's netlist.
[frozen]
start  = "build/top/final.v"
keep   = ["ports", "netlist", "clock_tree"]
reason = "the top takes the patched slices' views and GDS, and keeps its released netlist and layout"

# A netlist start gives cells added, removed and resized; no cell moves
# and no wire changes, since the DEF is the released one
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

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
model = ["build/eco/src/model/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["build/eco/src/model/macros/fakeram7_128x64.v"]

# The patched slice's views; its LEF equals the released one, which the
# patch's make step checks. Its own sign-off is that of slice_eco.toml.
[[macro]]
name   = "rbl_slice"
lef    = "build/eco/top/slice/rbl_slice.lef"
gds    = "build/eco/slice/final.gds"
report = "build/signoff/slice_eco/report.json"

[macro.lib]
slow    = "build/eco/top/slice/rbl_slice.lib"
typical = "build/eco/top/slice/rbl_slice_tt.lib"
fast    = "build/eco/top/slice/rbl_slice_ff.lib"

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
