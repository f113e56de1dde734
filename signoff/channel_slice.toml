# ============================================================================
# channel_slice.toml : sign-off configuration of the channel slice
# ============================================================================
include = "signoff/channel_slice.limits.toml"
design  = "designs/channel_slice.json"

[files]
synth = "build/channel_slice/1_synth.v"
odb   = "build/channel_slice/final.odb"
gds   = "build/channel_slice/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/channel_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/channel_slice.shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# The slice's own budgets, as the constraints derive them: 20% of the period
# outside towards the edge registers, 40% into the slice and 60% out of it
# towards the south band.

[[timing.port]]
name     = ["plane_a_valid", "plane_a_flit*", "plane_b_valid", "plane_b_flit*", "voted_ready"]
modes    = ["func"]
input_ns = [0.0, 0.1886]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["voted_valid", "voted_flit*"]
modes     = ["func"]
output_ns = [0.0, 0.1886]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name     = ["core_rst_n", "fence_a", "fence_b", "window*", "log_ready", "scan_enable", "scan_mode", "scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.3772]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["plane_a_ready", "plane_b_ready"]
modes     = ["func"]
output_ns = [0.0, 0.5658]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name      = ["event_*", "log_valid", "log_data*", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.5658]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name   = ["*"]
modes  = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macro/fakeregfile_64x64.v"]

[[inserted]]
hold   = { scan_enable = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# The top's log SRAM, simulated only by the top-level bench that tests the slice
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macro/fakeram7_64x256.v"]

# scan_mode is a test-mode strap for the chip's test controller. Inside the
# slice every clock gate and scan flop follows scan_enable, so no cell reads
# it.
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "a test-mode strap that no slice cell needs: clock gates and scan flops follow scan_enable"
