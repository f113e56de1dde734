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
