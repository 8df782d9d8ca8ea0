include = "signoff/mfm.limits.toml"
design = "designs/mfm_metal_eco.json"

[files]
synth = "build/metal_eco/mfm/synth.v"
def = "build/metal_eco/mfm/final.def"
gds = "build/metal_eco/mfm/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The partitions are those of the sequence-wrap ECO, unchanged.
[[macro]]
name = "mfm_tile"
lef = "build/eco/mfm_tile/views/mfm_tile.lef"
gds = "build/eco/mfm_tile/final.gds"
lib = { slow = "build/eco/mfm_tile/views/mfm_tile_slow.lib", fast = "build/eco/mfm_tile/views/mfm_tile_fast.lib", typical = "build/eco/mfm_tile/views/mfm_tile_typical.lib" }
report = "build/signoff/mfm_tile_eco/report.json"

[[macro]]
name = "mfm_ingress"
lef = "build/mfm_ingress/views/mfm_ingress.lef"
gds = "build/mfm_ingress/final.gds"
lib = { slow = "build/mfm_ingress/views/mfm_ingress_slow.lib", fast = "build/mfm_ingress/views/mfm_ingress_fast.lib", typical = "build/mfm_ingress/views/mfm_ingress_typical.lib" }
report = "build/signoff/mfm_ingress/report.json"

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

# The change is taken in metal on the routed sequence-wrap top: the same
# cells in the same places, ports, pins and tree. The one sink that moves is
# the spare flop that becomes the first-beat register, which leaves its
# spare clock gate for the slice's main-register clock that its RTL names.
[frozen]
start = "build/eco/mfm/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_24_flop"]
reason = "the stream-hold change and the new ID are built from spare cells by rewiring them in metal; spare_24_flop is clocked by the main register's gated clock"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "metal_eco_nets_rerouted"
value = "nets_rerouted"

# The chip's grid joins each of the block's M9 straps every 43.2 um, the
# feed points that the integration notes ask for.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 8.28, 21.6], ["M9", 19.08, 21.6], ["M9", 29.88, 21.6], ["M9", 40.68, 21.6], ["M9", 51.48, 21.6], ["M9", 62.28, 21.6], ["M9", 73.08, 21.6], ["M9", 83.88, 21.6], ["M9", 94.68, 21.6], ["M9", 105.48, 21.6], ["M9", 116.28, 21.6], ["M9", 127.08, 21.6], ["M9", 137.88, 21.6], ["M9", 148.68, 21.6], ["M9", 159.48, 21.6], ["M9", 170.28, 21.6], ["M9", 181.08, 21.6], ["M9", 191.88, 21.6], ["M9", 202.68, 21.6], ["M9", 213.48, 21.6], ["M9", 224.28, 21.6], ["M9", 235.08, 21.6], ["M9", 245.88, 21.6], ["M9", 256.68, 21.6], ["M9", 267.48, 21.6], ["M9", 278.28, 21.6], ["M9", 289.08, 21.6], ["M9", 299.88, 21.6], ["M9", 310.68, 21.6], ["M9", 321.48, 21.6], ["M9", 332.28, 21.6],
  ["M9", 8.28, 64.8], ["M9", 19.08, 64.8], ["M9", 29.88, 64.8], ["M9", 40.68, 64.8], ["M9", 51.48, 64.8], ["M9", 62.28, 64.8], ["M9", 73.08, 64.8], ["M9", 83.88, 64.8], ["M9", 94.68, 64.8], ["M9", 105.48, 64.8], ["M9", 116.28, 64.8], ["M9", 127.08, 64.8], ["M9", 137.88, 64.8], ["M9", 148.68, 64.8], ["M9", 159.48, 64.8], ["M9", 170.28, 64.8], ["M9", 181.08, 64.8], ["M9", 191.88, 64.8], ["M9", 202.68, 64.8], ["M9", 213.48, 64.8], ["M9", 224.28, 64.8], ["M9", 235.08, 64.8], ["M9", 245.88, 64.8], ["M9", 256.68, 64.8], ["M9", 267.48, 64.8], ["M9", 278.28, 64.8], ["M9", 289.08, 64.8], ["M9", 299.88, 64.8], ["M9", 310.68, 64.8], ["M9", 321.48, 64.8], ["M9", 332.28, 64.8],
  ["M9", 8.28, 108.0], ["M9", 19.08, 108.0], ["M9", 29.88, 108.0], ["M9", 40.68, 108.0], ["M9", 51.48, 108.0], ["M9", 62.28, 108.0], ["M9", 73.08, 108.0], ["M9", 83.88, 108.0], ["M9", 94.68, 108.0], ["M9", 105.48, 108.0], ["M9", 116.28, 108.0], ["M9", 127.08, 108.0], ["M9", 137.88, 108.0], ["M9", 148.68, 108.0], ["M9", 159.48, 108.0], ["M9", 170.28, 108.0], ["M9", 181.08, 108.0], ["M9", 191.88, 108.0], ["M9", 202.68, 108.0], ["M9", 213.48, 108.0], ["M9", 224.28, 108.0], ["M9", 235.08, 108.0], ["M9", 245.88, 108.0], ["M9", 256.68, 108.0], ["M9", 267.48, 108.0], ["M9", 278.28, 108.0], ["M9", 289.08, 108.0], ["M9", 299.88, 108.0], ["M9", 310.68, 108.0], ["M9", 321.48, 108.0], ["M9", 332.28, 108.0],
  ["M9", 8.28, 151.2], ["M9", 19.08, 151.2], ["M9", 29.88, 151.2], ["M9", 40.68, 151.2], ["M9", 51.48, 151.2], ["M9", 62.28, 151.2], ["M9", 73.08, 151.2], ["M9", 83.88, 151.2], ["M9", 94.68, 151.2], ["M9", 105.48, 151.2], ["M9", 116.28, 151.2], ["M9", 127.08, 151.2], ["M9", 137.88, 151.2], ["M9", 148.68, 151.2], ["M9", 159.48, 151.2], ["M9", 170.28, 151.2], ["M9", 181.08, 151.2], ["M9", 191.88, 151.2], ["M9", 202.68, 151.2], ["M9", 213.48, 151.2], ["M9", 224.28, 151.2], ["M9", 235.08, 151.2], ["M9", 245.88, 151.2], ["M9", 256.68, 151.2], ["M9", 267.48, 151.2], ["M9", 278.28, 151.2], ["M9", 289.08, 151.2], ["M9", 299.88, 151.2], ["M9", 310.68, 151.2], ["M9", 321.48, 151.2], ["M9", 332.28, 151.2],
  ["M9", 8.28, 194.4], ["M9", 19.08, 194.4], ["M9", 29.88, 194.4], ["M9", 40.68, 194.4], ["M9", 51.48, 194.4], ["M9", 62.28, 194.4], ["M9", 73.08, 194.4], ["M9", 83.88, 194.4], ["M9", 94.68, 194.4], ["M9", 105.48, 194.4], ["M9", 116.28, 194.4], ["M9", 127.08, 194.4], ["M9", 137.88, 194.4], ["M9", 148.68, 194.4], ["M9", 159.48, 194.4], ["M9", 170.28, 194.4], ["M9", 181.08, 194.4], ["M9", 191.88, 194.4], ["M9", 202.68, 194.4], ["M9", 213.48, 194.4], ["M9", 224.28, 194.4], ["M9", 235.08, 194.4], ["M9", 245.88, 194.4], ["M9", 256.68, 194.4], ["M9", 267.48, 194.4], ["M9", 278.28, 194.4], ["M9", 289.08, 194.4], ["M9", 299.88, 194.4], ["M9", 310.68, 194.4], ["M9", 321.48, 194.4], ["M9", 332.28, 194.4],
]
sources.VSS = [
  ["M9", 5.08, 21.6], ["M9", 15.88, 21.6], ["M9", 26.68, 21.6], ["M9", 37.48, 21.6], ["M9", 48.28, 21.6], ["M9", 59.08, 21.6], ["M9", 69.88, 21.6], ["M9", 80.68, 21.6], ["M9", 91.48, 21.6], ["M9", 102.28, 21.6], ["M9", 113.08, 21.6], ["M9", 123.88, 21.6], ["M9", 134.68, 21.6], ["M9", 145.48, 21.6], ["M9", 156.28, 21.6], ["M9", 167.08, 21.6], ["M9", 177.88, 21.6], ["M9", 188.68, 21.6], ["M9", 199.48, 21.6], ["M9", 210.28, 21.6], ["M9", 221.08, 21.6], ["M9", 231.88, 21.6], ["M9", 242.68, 21.6], ["M9", 253.48, 21.6], ["M9", 264.28, 21.6], ["M9", 275.08, 21.6], ["M9", 285.88, 21.6], ["M9", 296.68, 21.6], ["M9", 307.48, 21.6], ["M9", 318.28, 21.6], ["M9", 329.08, 21.6],
  ["M9", 5.08, 64.8], ["M9", 15.88, 64.8], ["M9", 26.68, 64.8], ["M9", 37.48, 64.8], ["M9", 48.28, 64.8], ["M9", 59.08, 64.8], ["M9", 69.88, 64.8], ["M9", 80.68, 64.8], ["M9", 91.48, 64.8], ["M9", 102.28, 64.8], ["M9", 113.08, 64.8], ["M9", 123.88, 64.8], ["M9", 134.68, 64.8], ["M9", 145.48, 64.8], ["M9", 156.28, 64.8], ["M9", 167.08, 64.8], ["M9", 177.88, 64.8], ["M9", 188.68, 64.8], ["M9", 199.48, 64.8], ["M9", 210.28, 64.8], ["M9", 221.08, 64.8], ["M9", 231.88, 64.8], ["M9", 242.68, 64.8], ["M9", 253.48, 64.8], ["M9", 264.28, 64.8], ["M9", 275.08, 64.8], ["M9", 285.88, 64.8], ["M9", 296.68, 64.8], ["M9", 307.48, 64.8], ["M9", 318.28, 64.8], ["M9", 329.08, 64.8],
  ["M9", 5.08, 108.0], ["M9", 15.88, 108.0], ["M9", 26.68, 108.0], ["M9", 37.48, 108.0], ["M9", 48.28, 108.0], ["M9", 59.08, 108.0], ["M9", 69.88, 108.0], ["M9", 80.68, 108.0], ["M9", 91.48, 108.0], ["M9", 102.28, 108.0], ["M9", 113.08, 108.0], ["M9", 123.88, 108.0], ["M9", 134.68, 108.0], ["M9", 145.48, 108.0], ["M9", 156.28, 108.0], ["M9", 167.08, 108.0], ["M9", 177.88, 108.0], ["M9", 188.68, 108.0], ["M9", 199.48, 108.0], ["M9", 210.28, 108.0], ["M9", 221.08, 108.0], ["M9", 231.88, 108.0], ["M9", 242.68, 108.0], ["M9", 253.48, 108.0], ["M9", 264.28, 108.0], ["M9", 275.08, 108.0], ["M9", 285.88, 108.0], ["M9", 296.68, 108.0], ["M9", 307.48, 108.0], ["M9", 318.28, 108.0], ["M9", 329.08, 108.0],
  ["M9", 5.08, 151.2], ["M9", 15.88, 151.2], ["M9", 26.68, 151.2], ["M9", 37.48, 151.2], ["M9", 48.28, 151.2], ["M9", 59.08, 151.2], ["M9", 69.88, 151.2], ["M9", 80.68, 151.2], ["M9", 91.48, 151.2], ["M9", 102.28, 151.2], ["M9", 113.08, 151.2], ["M9", 123.88, 151.2], ["M9", 134.68, 151.2], ["M9", 145.48, 151.2], ["M9", 156.28, 151.2], ["M9", 167.08, 151.2], ["M9", 177.88, 151.2], ["M9", 188.68, 151.2], ["M9", 199.48, 151.2], ["M9", 210.28, 151.2], ["M9", 221.08, 151.2], ["M9", 231.88, 151.2], ["M9", 242.68, 151.2], ["M9", 253.48, 151.2], ["M9", 264.28, 151.2], ["M9", 275.08, 151.2], ["M9", 285.88, 151.2], ["M9", 296.68, 151.2], ["M9", 307.48, 151.2], ["M9", 318.28, 151.2], ["M9", 329.08, 151.2],
  ["M9", 5.08, 194.4], ["M9", 15.88, 194.4], ["M9", 26.68, 194.4], ["M9", 37.48, 194.4], ["M9", 48.28, 194.4], ["M9", 59.08, 194.4], ["M9", 69.88, 194.4], ["M9", 80.68, 194.4], ["M9", 91.48, 194.4], ["M9", 102.28, 194.4], ["M9", 113.08, 194.4], ["M9", 123.88, 194.4], ["M9", 134.68, 194.4], ["M9", 145.48, 194.4], ["M9", 156.28, 194.4], ["M9", 167.08, 194.4], ["M9", 177.88, 194.4], ["M9", 188.68, 194.4], ["M9", 199.48, 194.4], ["M9", 210.28, 194.4], ["M9", 221.08, 194.4], ["M9", 231.88, 194.4], ["M9", 242.68, 194.4], ["M9", 253.48, 194.4], ["M9", 264.28, 194.4], ["M9", 275.08, 194.4], ["M9", 285.88, 194.4], ["M9", 296.68, 194.4], ["M9", 307.48, 194.4], ["M9", 318.28, 194.4], ["M9", 329.08, 194.4],
]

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

# crossings between the core and fabric clocks, and the core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1_n", "u_reset_sync.stage2_n"]
modes = ["func"]
reason = "the core reset pin enters the two asynchronous stages of its synchronizer only"

[[crossing]]
scheme = "synchroniser"
from = ["u_stream_counters.u_maps.gray", "u_stream_counters.u_overflow_maps.gray", "u_stream_counters.u_pairs.gray"]
reason = "MAPS, OVERFLOW_MAPS and PAIRS count on clk in Gray code, one bit a step, and each bit has its own two-stage synchronizer on fclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ctrl_hold"]
reason = "STREAM_HOLD is a static control bit written on fclk and synchronized into clk"

[[crossing]]
scheme = "synchroniser"
from = ["top_rst_n"]
reason = "the core's reset state is read as a status bit on fclk through a two-stage synchronizer"

# AHB-Lite slave without wait states or errors
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "every register access completes in one cycle with an OKAY response, so HREADYOUT is tied high and HRESP low"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is taken when HTRANS is NONSEQ or SEQ, which HTRANS[1] alone decides; IDLE and BUSY are both ignored"
