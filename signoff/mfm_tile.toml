include = "signoff/mfm_tile.limits.toml"
design = "designs/mfm_tile.json"

[files]
synth = "build/mfm_tile/synth.v"
def = "build/mfm_tile/final.def"
gds = "build/mfm_tile/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/mfm_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfm_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# spine-edge ports: registered on both sides, 40% of the period outside
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# scan shift: every port at 40% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
