# ------------------------------------------------------------------
# slice_eco.toml: sign-off of the patched channel slice
# ------------------------------------------------------------------

include = "signoff/slice.limits.toml"
design  = "designs/slice_eco.json"

# The reference is the patched RTL synthesized anew; the layout is the
# released database with the patch
[files]
synth = "build/eco/slice/1_synth.v"
def   = "build/eco/slice/final.def"
gds   = "build/eco/slice/final.gds"

# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

[frozen]
start  = "build/slice/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional patch on the released slice: new cells only, in sites that the fill gives up"

# One gate closes counting in the BIST's release cycle on the two loads
# of count_open that lead to the merge table and the decode stage. The
# router may also move wires of neighbours.
[[goal]]
figure = "cells_added"
max    = 1

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 20

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func_on"
sdc  = ["constraints/slice_func_on.sdc", "constraints/slice.sdc"]

[[mode]]
name = "func_off"
sdc  = ["constraints/slice_func_off.sdc", "constraints/slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/slice_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["build/eco/src/model/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["build/eco/src/model/macros/fakeram7_128x64.v"]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# The top's budgets plus its longest route to any of the eight slices
# and 30 ps for the slice's clock arrival against the top. Times in ns.

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Output loads: the largest wire and pin load that the top puts on each
# group over the eight slices, from sign-off's extraction of the top
[[timing.port]]
name    = ["cbus_out_*"]
load_ff = 61.0

[[timing.port]]
name    = ["evt_*"]
load_ff = 56.0

[[timing.port]]
name    = ["stat_*"]
load_ff = 49.0

[[timing.port]]
name    = ["slice_ready", "ring_out_*"]
load_ff = 43.0

[[timing.port]]
name    = ["copy_wr_*"]
load_ff = 39.0

[[timing.port]]
name    = ["scan_out*"]
load_ff = 32.0

[[timing.port]]
name    = ["chan_req_*"]
load_ff = 9.0

[[timing.port]]
name    = ["host_req_ready"]
load_ff = 6.0

# host ingress, 166 um from the top's north edge
[[timing.port]]
name      = ["host_req_*"]
modes     = ["func_on", "func_off"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.660]

# channel and copy data, 166 um from the top's south edge
[[timing.port]]
name      = ["chan_*", "copy_*"]
modes     = ["func_on", "func_off"]
input_ns  = [0.0, 0.605]
output_ns = [0.0, 0.660]

# spine inputs from the region's registers through the clamps
[[timing.port]]
name     = ["move_*", "cbus_in_*", "slice_id"]
modes    = ["func_on", "func_off"]
input_ns = [0.0, 0.570]

# region ready from the power controller at the spine's west end
[[timing.port]]
name     = ["rb_ready"]
modes    = ["func_on", "func_off"]
input_ns = [0.0, 0.405]

# copy bus beats into the region's AND-OR select
[[timing.port]]
name      = ["cbus_out_*"]
modes     = ["func_on", "func_off"]
output_ns = [0.0, 0.365]

# stripe events and statistics into the region's registers
[[timing.port]]
name      = ["evt_*", "stat_*", "slice_ready"]
modes     = ["func_on", "func_off"]
output_ns = [0.0, 0.245]

# scan chain ports, from the top's west edge
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func_on", "func_off"]
input_ns  = [0.0, 0.840]
output_ns = [0.0, 0.895]

# register ring, neighbour to neighbour or back to the controller
[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func_on", "func_off", "shift"]
input_ns  = [0.0, 4.340]
output_ns = [0.0, 4.340]

# scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.340]
output_ns = [0.0, 5.340]

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func_on", "func_off"]
reason = "each reset enters its own two-flop synchronizer"

# slice_id is tied at the top, so it never changes while a clock runs
[[crossing]]
scheme = "static"
from   = ["slice_id"]
reason = "channel number tied to a constant at the top for each instance"

# Ring node handshake: request on ring_clk into clk, acknowledge back
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request*", "u_ring_node.acknowledge*"]
reason = "four-phase handshake of the ring node, each edge through a two-flop synchronizer"

# The ring node answers status 3 while the core is in reset
[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_sync.stage2*"]
modes  = ["func_on", "func_off"]
reason = "the synchronized core reset is synchronized again into ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.held_write*", "u_ring_node.held_addr*", "u_ring_node.held_data*"]
reason = "request fields held on ring_clk while request is high, taken on clk after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.result_status*", "u_ring_node.result_data*"]
reason = "results held on clk while acknowledge is high, taken on ring_clk after the synchronized acknowledge"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
