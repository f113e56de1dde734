# ============================================================================
# hollowware_b_eco.toml : revision B with the fatal-time ECO
# ============================================================================
include = "signoff/hollowware.limits.toml"
design  = "designs/hollowware_b_eco.json"

[vars]
slice_views = "build/channel_slice/abstract"

# The ECO's reference netlist is the patched RTL's synthesis; its database
# is revision B's final one with the patch's cones in place.
[files]
synth = "build/hollowware_b_eco/1_synth.v"
odb   = "build/hollowware_b_eco/final.odb"
gds   = "build/hollowware_b_eco/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/hollowware.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hollowware.shift.sdc"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macro/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macro/fakeram7_64x256.v"]

[[macro]]
name = "channel_slice"
lef  = "$slice_views/channel_slice.lef"
gds  = "build/channel_slice/final.gds"
lib  = { slow = "$slice_views/channel_slice.slow.lib", typical = "$slice_views/channel_slice.typical.lib", fast = "$slice_views/channel_slice.fast.lib" }

[[inserted]]
hold   = { scan_enable = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n", "reg_rst_n"]
reason = "each reset enters through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["request", "acknowledge"]
reason = "the four-phase handshake: request to core_clk and acknowledge back to reg_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["request_write", "request_address", "request_data"]
to     = ["u_control_registers.write_q", "u_control_registers.address_q", "u_control_registers.data_q"]
reason = "held stable from the rise of request until acknowledge is seen, and taken once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["read_data"]
to     = ["reg_rdata"]
reason = "held from the core side's answer until the synchronized acknowledge has fallen, also across a core reset of at least 32 core_clk cycles (its minimum), and taken on the synchronized acknowledge"

# Scan ports in functional mode, where scan_enable is held at 0: nothing
# outside drives or samples them there, so they take a tenth of the period
# outside, as the constraints give.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.094]
output_ns = [0.0, 0.094]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# The register map holds no write data above bit 15.
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register of the map takes write data above bit 15; the bus keeps the port's 32-bit width"

# Everything but the patch stays as revision B signed it off.
[frozen]
start  = "build/hollowware_b/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["fatal_time*", "eco_clock_buffer*"]
reason = "the patch removes no cell; the 32 flops of FATAL_TIME (fatal_time[0] to fatal_time[31]) are new sinks of the core_clk tree, on clock buffers of their own (eco_clock_buffer_*) whose first one is a new input of an existing ungated core_clk leaf"

# Revision B takes 0.92 of revision A's height at the same width.
[[goal]]
figure = "die_area_um2"
max    = 71470

# The patch's own size (run record E): 250 cells (32 flops, 144 cells of
# their cones, 74 of the read term, its select and the scan enable) and up
# to 100 hold buffers (86 in run E4); no cell removed or moved, and threshold
# swaps in place only, at most one for each read_data path; the nets of the
# new cells and the split scan link (339 in E4), of the hold buffers (172)
# and those the router took up around its pin-access stops (73).
[[goal]]
figure = "cells_added"
max    = 350

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 32

[[goal]]
figure = "nets_rerouted"
max    = 650
