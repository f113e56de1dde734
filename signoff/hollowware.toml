# ============================================================================
# hollowware.toml : sign-off configuration of the top, revision A
# ============================================================================
include = "signoff/hollowware.limits.toml"
design  = "design.json"

[vars]
slice_views = "build/channel_slice/abstract"

[files]
synth = "build/hollowware/1_synth.v"
odb   = "build/hollowware/final.odb"
gds   = "build/hollowware/final.gds"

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
from   = ["reg_req"]
reason = "the register request crosses to core_clk through a two-flop synchronizer"

# Scan ports in functional mode, where scan_enable is held at 0; their
# budget is the constraints' half period.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.471]
output_ns = [0.0, 0.471]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0
