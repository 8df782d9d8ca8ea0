include = "signoff/mfm.limits.toml"
design = "designs/mfm.json"

[files]
synth = "build/mfm/synth.v"
def = "build/mfm/final.def"
gds = "build/mfm/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "mfm_tile"
lef = "build/mfm_tile/views/mfm_tile.lef"
gds = "build/mfm_tile/final.gds"
lib = { slow = "build/mfm_tile/views/mfm_tile_slow.lib", fast = "build/mfm_tile/views/mfm_tile_fast.lib", typical = "build/mfm_tile/views/mfm_tile_typical.lib" }

[[macro]]
name = "mfm_ingress"
lef = "build/mfm_ingress/views/mfm_ingress.lef"
gds = "build/mfm_ingress/final.gds"
lib = { slow = "build/mfm_ingress/views/mfm_ingress_slow.lib", fast = "build/mfm_ingress/views/mfm_ingress_fast.lib", typical = "build/mfm_ingress/views/mfm_ingress_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mfm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfm.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[power]
workload = "test=workload"

# the fabric reset is released on fclk, like the AHB master's own
[[timing.port]]
name = ["frst_n"]
modes = ["func"]
input_ns = [0.0, 1.1]

# scan ports are quiet in the functional mode but keep a budget
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
