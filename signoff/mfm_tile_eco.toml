include = "signoff/mfm_tile.limits.toml"
design = "designs/mfm_tile_eco.json"

[files]
synth = "build/eco/mfm_tile/synth.v"
def = "build/eco/mfm_tile/final.def"
gds = "build/eco/mfm_tile/final.gds"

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

# scan ends, which the top joins to its own scan ports
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

# spine-edge ports: registered on both sides, 40% of the period outside
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# scan shift: half the period on the ports that the top joins to its own
# ports, 40% on the others
[[timing.port]]
name = ["scan_in*", "scan_out*", "rst_n"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# The ECO starts from the signed-off tile and may change only the two
# sequence compares. No layer is held, since the rerouted nets have new vias
# from M1 up.
[frozen]
start = "build/mfm_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_11174_", "_11175_", "_11178_", "_11197_", "_11198_"]
reason = "the stages that add the top bit to each slot's sequence compare are replaced by the serial-number stages"

# at most 2% of the base's 10,508 logic cells changed
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 210

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"

# The top's M7 straps, every 10.8 um, land on each of the tile's M6 supply
# straps, so these crossings are its feed points.
[power]
sources.VDD = [
  ["M6", 5.4, 1.977], ["M6", 16.2, 1.977], ["M6", 27.0, 1.977], ["M6", 37.8, 1.977], ["M6", 48.6, 1.977], ["M6", 59.4, 1.977], ["M6", 70.2, 1.977], ["M6", 81.0, 1.977], ["M6", 91.8, 1.977], ["M6", 102.6, 1.977], ["M6", 113.4, 1.977],
  ["M6", 5.4, 7.377], ["M6", 16.2, 7.377], ["M6", 27.0, 7.377], ["M6", 37.8, 7.377], ["M6", 48.6, 7.377], ["M6", 59.4, 7.377], ["M6", 70.2, 7.377], ["M6", 81.0, 7.377], ["M6", 91.8, 7.377], ["M6", 102.6, 7.377], ["M6", 113.4, 7.377],
  ["M6", 5.4, 12.777], ["M6", 16.2, 12.777], ["M6", 27.0, 12.777], ["M6", 37.8, 12.777], ["M6", 48.6, 12.777], ["M6", 59.4, 12.777], ["M6", 70.2, 12.777], ["M6", 81.0, 12.777], ["M6", 91.8, 12.777], ["M6", 102.6, 12.777], ["M6", 113.4, 12.777],
  ["M6", 5.4, 18.177], ["M6", 16.2, 18.177], ["M6", 27.0, 18.177], ["M6", 37.8, 18.177], ["M6", 48.6, 18.177], ["M6", 59.4, 18.177], ["M6", 70.2, 18.177], ["M6", 81.0, 18.177], ["M6", 91.8, 18.177], ["M6", 102.6, 18.177], ["M6", 113.4, 18.177],
  ["M6", 5.4, 23.577], ["M6", 16.2, 23.577], ["M6", 27.0, 23.577], ["M6", 37.8, 23.577], ["M6", 48.6, 23.577], ["M6", 59.4, 23.577], ["M6", 70.2, 23.577], ["M6", 81.0, 23.577], ["M6", 91.8, 23.577], ["M6", 102.6, 23.577], ["M6", 113.4, 23.577],
  ["M6", 5.4, 28.977], ["M6", 16.2, 28.977], ["M6", 27.0, 28.977], ["M6", 37.8, 28.977], ["M6", 48.6, 28.977], ["M6", 59.4, 28.977], ["M6", 70.2, 28.977], ["M6", 81.0, 28.977], ["M6", 91.8, 28.977], ["M6", 102.6, 28.977], ["M6", 113.4, 28.977],
  ["M6", 5.4, 34.377], ["M6", 16.2, 34.377], ["M6", 27.0, 34.377], ["M6", 37.8, 34.377], ["M6", 48.6, 34.377], ["M6", 59.4, 34.377], ["M6", 70.2, 34.377], ["M6", 81.0, 34.377], ["M6", 91.8, 34.377], ["M6", 102.6, 34.377], ["M6", 113.4, 34.377],
  ["M6", 5.4, 39.777], ["M6", 16.2, 39.777], ["M6", 27.0, 39.777], ["M6", 37.8, 39.777], ["M6", 48.6, 39.777], ["M6", 59.4, 39.777], ["M6", 70.2, 39.777], ["M6", 81.0, 39.777], ["M6", 91.8, 39.777], ["M6", 102.6, 39.777], ["M6", 113.4, 39.777],
  ["M6", 5.4, 45.177], ["M6", 16.2, 45.177], ["M6", 27.0, 45.177], ["M6", 37.8, 45.177], ["M6", 48.6, 45.177], ["M6", 59.4, 45.177], ["M6", 70.2, 45.177], ["M6", 81.0, 45.177], ["M6", 91.8, 45.177], ["M6", 102.6, 45.177], ["M6", 113.4, 45.177],
  ["M6", 5.4, 50.577], ["M6", 16.2, 50.577], ["M6", 27.0, 50.577], ["M6", 37.8, 50.577], ["M6", 48.6, 50.577], ["M6", 59.4, 50.577], ["M6", 70.2, 50.577], ["M6", 81.0, 50.577], ["M6", 91.8, 50.577], ["M6", 102.6, 50.577], ["M6", 113.4, 50.577],
  ["M6", 5.4, 55.977], ["M6", 16.2, 55.977], ["M6", 27.0, 55.977], ["M6", 37.8, 55.977], ["M6", 48.6, 55.977], ["M6", 59.4, 55.977], ["M6", 70.2, 55.977], ["M6", 81.0, 55.977], ["M6", 91.8, 55.977], ["M6", 102.6, 55.977], ["M6", 113.4, 55.977],
  ["M6", 5.4, 61.377], ["M6", 16.2, 61.377], ["M6", 27.0, 61.377], ["M6", 37.8, 61.377], ["M6", 48.6, 61.377], ["M6", 59.4, 61.377], ["M6", 70.2, 61.377], ["M6", 81.0, 61.377], ["M6", 91.8, 61.377], ["M6", 102.6, 61.377], ["M6", 113.4, 61.377],
  ["M6", 5.4, 66.777], ["M6", 16.2, 66.777], ["M6", 27.0, 66.777], ["M6", 37.8, 66.777], ["M6", 48.6, 66.777], ["M6", 59.4, 66.777], ["M6", 70.2, 66.777], ["M6", 81.0, 66.777], ["M6", 91.8, 66.777], ["M6", 102.6, 66.777], ["M6", 113.4, 66.777],
  ["M6", 5.4, 72.177], ["M6", 16.2, 72.177], ["M6", 27.0, 72.177], ["M6", 37.8, 72.177], ["M6", 48.6, 72.177], ["M6", 59.4, 72.177], ["M6", 70.2, 72.177], ["M6", 81.0, 72.177], ["M6", 91.8, 72.177], ["M6", 102.6, 72.177], ["M6", 113.4, 72.177],
  ["M6", 5.4, 77.577], ["M6", 16.2, 77.577], ["M6", 27.0, 77.577], ["M6", 37.8, 77.577], ["M6", 48.6, 77.577], ["M6", 59.4, 77.577], ["M6", 70.2, 77.577], ["M6", 81.0, 77.577], ["M6", 91.8, 77.577], ["M6", 102.6, 77.577], ["M6", 113.4, 77.577],
  ["M6", 5.4, 82.977], ["M6", 16.2, 82.977], ["M6", 27.0, 82.977], ["M6", 37.8, 82.977], ["M6", 48.6, 82.977], ["M6", 59.4, 82.977], ["M6", 70.2, 82.977], ["M6", 81.0, 82.977], ["M6", 91.8, 82.977], ["M6", 102.6, 82.977], ["M6", 113.4, 82.977],
]
sources.VSS = [
  ["M6", 5.4, 1.593], ["M6", 16.2, 1.593], ["M6", 27.0, 1.593], ["M6", 37.8, 1.593], ["M6", 48.6, 1.593], ["M6", 59.4, 1.593], ["M6", 70.2, 1.593], ["M6", 81.0, 1.593], ["M6", 91.8, 1.593], ["M6", 102.6, 1.593], ["M6", 113.4, 1.593],
  ["M6", 5.4, 6.993], ["M6", 16.2, 6.993], ["M6", 27.0, 6.993], ["M6", 37.8, 6.993], ["M6", 48.6, 6.993], ["M6", 59.4, 6.993], ["M6", 70.2, 6.993], ["M6", 81.0, 6.993], ["M6", 91.8, 6.993], ["M6", 102.6, 6.993], ["M6", 113.4, 6.993],
  ["M6", 5.4, 12.393], ["M6", 16.2, 12.393], ["M6", 27.0, 12.393], ["M6", 37.8, 12.393], ["M6", 48.6, 12.393], ["M6", 59.4, 12.393], ["M6", 70.2, 12.393], ["M6", 81.0, 12.393], ["M6", 91.8, 12.393], ["M6", 102.6, 12.393], ["M6", 113.4, 12.393],
  ["M6", 5.4, 17.793], ["M6", 16.2, 17.793], ["M6", 27.0, 17.793], ["M6", 37.8, 17.793], ["M6", 48.6, 17.793], ["M6", 59.4, 17.793], ["M6", 70.2, 17.793], ["M6", 81.0, 17.793], ["M6", 91.8, 17.793], ["M6", 102.6, 17.793], ["M6", 113.4, 17.793],
  ["M6", 5.4, 23.193], ["M6", 16.2, 23.193], ["M6", 27.0, 23.193], ["M6", 37.8, 23.193], ["M6", 48.6, 23.193], ["M6", 59.4, 23.193], ["M6", 70.2, 23.193], ["M6", 81.0, 23.193], ["M6", 91.8, 23.193], ["M6", 102.6, 23.193], ["M6", 113.4, 23.193],
  ["M6", 5.4, 28.593], ["M6", 16.2, 28.593], ["M6", 27.0, 28.593], ["M6", 37.8, 28.593], ["M6", 48.6, 28.593], ["M6", 59.4, 28.593], ["M6", 70.2, 28.593], ["M6", 81.0, 28.593], ["M6", 91.8, 28.593], ["M6", 102.6, 28.593], ["M6", 113.4, 28.593],
  ["M6", 5.4, 33.993], ["M6", 16.2, 33.993], ["M6", 27.0, 33.993], ["M6", 37.8, 33.993], ["M6", 48.6, 33.993], ["M6", 59.4, 33.993], ["M6", 70.2, 33.993], ["M6", 81.0, 33.993], ["M6", 91.8, 33.993], ["M6", 102.6, 33.993], ["M6", 113.4, 33.993],
  ["M6", 5.4, 39.393], ["M6", 16.2, 39.393], ["M6", 27.0, 39.393], ["M6", 37.8, 39.393], ["M6", 48.6, 39.393], ["M6", 59.4, 39.393], ["M6", 70.2, 39.393], ["M6", 81.0, 39.393], ["M6", 91.8, 39.393], ["M6", 102.6, 39.393], ["M6", 113.4, 39.393],
  ["M6", 5.4, 44.793], ["M6", 16.2, 44.793], ["M6", 27.0, 44.793], ["M6", 37.8, 44.793], ["M6", 48.6, 44.793], ["M6", 59.4, 44.793], ["M6", 70.2, 44.793], ["M6", 81.0, 44.793], ["M6", 91.8, 44.793], ["M6", 102.6, 44.793], ["M6", 113.4, 44.793],
  ["M6", 5.4, 50.193], ["M6", 16.2, 50.193], ["M6", 27.0, 50.193], ["M6", 37.8, 50.193], ["M6", 48.6, 50.193], ["M6", 59.4, 50.193], ["M6", 70.2, 50.193], ["M6", 81.0, 50.193], ["M6", 91.8, 50.193], ["M6", 102.6, 50.193], ["M6", 113.4, 50.193],
  ["M6", 5.4, 55.593], ["M6", 16.2, 55.593], ["M6", 27.0, 55.593], ["M6", 37.8, 55.593], ["M6", 48.6, 55.593], ["M6", 59.4, 55.593], ["M6", 70.2, 55.593], ["M6", 81.0, 55.593], ["M6", 91.8, 55.593], ["M6", 102.6, 55.593], ["M6", 113.4, 55.593],
  ["M6", 5.4, 60.993], ["M6", 16.2, 60.993], ["M6", 27.0, 60.993], ["M6", 37.8, 60.993], ["M6", 48.6, 60.993], ["M6", 59.4, 60.993], ["M6", 70.2, 60.993], ["M6", 81.0, 60.993], ["M6", 91.8, 60.993], ["M6", 102.6, 60.993], ["M6", 113.4, 60.993],
  ["M6", 5.4, 66.393], ["M6", 16.2, 66.393], ["M6", 27.0, 66.393], ["M6", 37.8, 66.393], ["M6", 48.6, 66.393], ["M6", 59.4, 66.393], ["M6", 70.2, 66.393], ["M6", 81.0, 66.393], ["M6", 91.8, 66.393], ["M6", 102.6, 66.393], ["M6", 113.4, 66.393],
  ["M6", 5.4, 71.793], ["M6", 16.2, 71.793], ["M6", 27.0, 71.793], ["M6", 37.8, 71.793], ["M6", 48.6, 71.793], ["M6", 59.4, 71.793], ["M6", 70.2, 71.793], ["M6", 81.0, 71.793], ["M6", 91.8, 71.793], ["M6", 102.6, 71.793], ["M6", 113.4, 71.793],
  ["M6", 5.4, 77.193], ["M6", 16.2, 77.193], ["M6", 27.0, 77.193], ["M6", 37.8, 77.193], ["M6", 48.6, 77.193], ["M6", 59.4, 77.193], ["M6", 70.2, 77.193], ["M6", 81.0, 77.193], ["M6", 91.8, 77.193], ["M6", 102.6, 77.193], ["M6", 113.4, 77.193],
  ["M6", 5.4, 82.593], ["M6", 16.2, 82.593], ["M6", 27.0, 82.593], ["M6", 37.8, 82.593], ["M6", 48.6, 82.593], ["M6", 59.4, 82.593], ["M6", 70.2, 82.593], ["M6", 81.0, 82.593], ["M6", 91.8, 82.593], ["M6", 102.6, 82.593], ["M6", 113.4, 82.593],
]
