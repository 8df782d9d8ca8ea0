include = "signoff/mfm_ingress.limits.toml"
design = "designs/mfm_ingress.json"

[files]
synth = "build/mfm_ingress/synth.v"
def = "build/mfm_ingress/final.def"
gds = "build/mfm_ingress/final.gds"

# The bench runs the ingress where it stands in the top, beside the tiles' SRAMs.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/mfm_ingress.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfm_ingress.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# parse lanes and descriptors come straight from the top's west pins
[[timing.port]]
name = ["lane*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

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
