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

# parse lanes and descriptors come from the top's west pins through its
# port buffers
[[timing.port]]
name = ["lane*"]
modes = ["func"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.55]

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
name = ["lane*", "desc_*", "scan_in*", "scan_out*", "rst_n"]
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

# The top's M7 straps, every 10.8 um, cross each of the ingress's M6 supply
# straps, and these crossings are its feed points.
[power]
sources.VDD = [
  ["M6", 2.704, 1.977], ["M6", 13.504, 1.977], ["M6", 24.304, 1.977], ["M6", 35.104, 1.977], ["M6", 45.904, 1.977], ["M6", 56.704, 1.977],
  ["M6", 2.704, 7.377], ["M6", 13.504, 7.377], ["M6", 24.304, 7.377], ["M6", 35.104, 7.377], ["M6", 45.904, 7.377], ["M6", 56.704, 7.377],
  ["M6", 2.704, 12.777], ["M6", 13.504, 12.777], ["M6", 24.304, 12.777], ["M6", 35.104, 12.777], ["M6", 45.904, 12.777], ["M6", 56.704, 12.777],
  ["M6", 2.704, 18.177], ["M6", 13.504, 18.177], ["M6", 24.304, 18.177], ["M6", 35.104, 18.177], ["M6", 45.904, 18.177], ["M6", 56.704, 18.177],
  ["M6", 2.704, 23.577], ["M6", 13.504, 23.577], ["M6", 24.304, 23.577], ["M6", 35.104, 23.577], ["M6", 45.904, 23.577], ["M6", 56.704, 23.577],
  ["M6", 2.704, 28.977], ["M6", 13.504, 28.977], ["M6", 24.304, 28.977], ["M6", 35.104, 28.977], ["M6", 45.904, 28.977], ["M6", 56.704, 28.977],
  ["M6", 2.704, 34.377], ["M6", 13.504, 34.377], ["M6", 24.304, 34.377], ["M6", 35.104, 34.377], ["M6", 45.904, 34.377], ["M6", 56.704, 34.377],
  ["M6", 2.704, 39.777], ["M6", 13.504, 39.777], ["M6", 24.304, 39.777], ["M6", 35.104, 39.777], ["M6", 45.904, 39.777], ["M6", 56.704, 39.777],
  ["M6", 2.704, 45.177], ["M6", 13.504, 45.177], ["M6", 24.304, 45.177], ["M6", 35.104, 45.177], ["M6", 45.904, 45.177], ["M6", 56.704, 45.177],
  ["M6", 2.704, 50.577], ["M6", 13.504, 50.577], ["M6", 24.304, 50.577], ["M6", 35.104, 50.577], ["M6", 45.904, 50.577], ["M6", 56.704, 50.577],
  ["M6", 2.704, 55.977], ["M6", 13.504, 55.977], ["M6", 24.304, 55.977], ["M6", 35.104, 55.977], ["M6", 45.904, 55.977], ["M6", 56.704, 55.977],
  ["M6", 2.704, 61.377], ["M6", 13.504, 61.377], ["M6", 24.304, 61.377], ["M6", 35.104, 61.377], ["M6", 45.904, 61.377], ["M6", 56.704, 61.377],
  ["M6", 2.704, 66.777], ["M6", 13.504, 66.777], ["M6", 24.304, 66.777], ["M6", 35.104, 66.777], ["M6", 45.904, 66.777], ["M6", 56.704, 66.777],
  ["M6", 2.704, 72.177], ["M6", 13.504, 72.177], ["M6", 24.304, 72.177], ["M6", 35.104, 72.177], ["M6", 45.904, 72.177], ["M6", 56.704, 72.177],
  ["M6", 2.704, 77.577], ["M6", 13.504, 77.577], ["M6", 24.304, 77.577], ["M6", 35.104, 77.577], ["M6", 45.904, 77.577], ["M6", 56.704, 77.577],
  ["M6", 2.704, 82.977], ["M6", 13.504, 82.977], ["M6", 24.304, 82.977], ["M6", 35.104, 82.977], ["M6", 45.904, 82.977], ["M6", 56.704, 82.977],
  ["M6", 2.704, 88.377], ["M6", 13.504, 88.377], ["M6", 24.304, 88.377], ["M6", 35.104, 88.377], ["M6", 45.904, 88.377], ["M6", 56.704, 88.377],
  ["M6", 2.704, 93.777], ["M6", 13.504, 93.777], ["M6", 24.304, 93.777], ["M6", 35.104, 93.777], ["M6", 45.904, 93.777], ["M6", 56.704, 93.777],
  ["M6", 2.704, 99.177], ["M6", 13.504, 99.177], ["M6", 24.304, 99.177], ["M6", 35.104, 99.177], ["M6", 45.904, 99.177], ["M6", 56.704, 99.177],
  ["M6", 2.704, 104.577], ["M6", 13.504, 104.577], ["M6", 24.304, 104.577], ["M6", 35.104, 104.577], ["M6", 45.904, 104.577], ["M6", 56.704, 104.577],
  ["M6", 2.704, 109.977], ["M6", 13.504, 109.977], ["M6", 24.304, 109.977], ["M6", 35.104, 109.977], ["M6", 45.904, 109.977], ["M6", 56.704, 109.977],
  ["M6", 2.704, 115.377], ["M6", 13.504, 115.377], ["M6", 24.304, 115.377], ["M6", 35.104, 115.377], ["M6", 45.904, 115.377], ["M6", 56.704, 115.377],
  ["M6", 2.704, 120.777], ["M6", 13.504, 120.777], ["M6", 24.304, 120.777], ["M6", 35.104, 120.777], ["M6", 45.904, 120.777], ["M6", 56.704, 120.777],
  ["M6", 2.704, 126.177], ["M6", 13.504, 126.177], ["M6", 24.304, 126.177], ["M6", 35.104, 126.177], ["M6", 45.904, 126.177], ["M6", 56.704, 126.177],
  ["M6", 2.704, 131.577], ["M6", 13.504, 131.577], ["M6", 24.304, 131.577], ["M6", 35.104, 131.577], ["M6", 45.904, 131.577], ["M6", 56.704, 131.577],
  ["M6", 2.704, 136.977], ["M6", 13.504, 136.977], ["M6", 24.304, 136.977], ["M6", 35.104, 136.977], ["M6", 45.904, 136.977], ["M6", 56.704, 136.977],
  ["M6", 2.704, 142.377], ["M6", 13.504, 142.377], ["M6", 24.304, 142.377], ["M6", 35.104, 142.377], ["M6", 45.904, 142.377], ["M6", 56.704, 142.377],
  ["M6", 2.704, 147.777], ["M6", 13.504, 147.777], ["M6", 24.304, 147.777], ["M6", 35.104, 147.777], ["M6", 45.904, 147.777], ["M6", 56.704, 147.777],
  ["M6", 2.704, 153.177], ["M6", 13.504, 153.177], ["M6", 24.304, 153.177], ["M6", 35.104, 153.177], ["M6", 45.904, 153.177], ["M6", 56.704, 153.177],
  ["M6", 2.704, 158.577], ["M6", 13.504, 158.577], ["M6", 24.304, 158.577], ["M6", 35.104, 158.577], ["M6", 45.904, 158.577], ["M6", 56.704, 158.577],
  ["M6", 2.704, 163.977], ["M6", 13.504, 163.977], ["M6", 24.304, 163.977], ["M6", 35.104, 163.977], ["M6", 45.904, 163.977], ["M6", 56.704, 163.977],
  ["M6", 2.704, 169.377], ["M6", 13.504, 169.377], ["M6", 24.304, 169.377], ["M6", 35.104, 169.377], ["M6", 45.904, 169.377], ["M6", 56.704, 169.377],
  ["M6", 2.704, 174.777], ["M6", 13.504, 174.777], ["M6", 24.304, 174.777], ["M6", 35.104, 174.777], ["M6", 45.904, 174.777], ["M6", 56.704, 174.777],
  ["M6", 2.704, 180.177], ["M6", 13.504, 180.177], ["M6", 24.304, 180.177], ["M6", 35.104, 180.177], ["M6", 45.904, 180.177], ["M6", 56.704, 180.177],
  ["M6", 2.704, 185.577], ["M6", 13.504, 185.577], ["M6", 24.304, 185.577], ["M6", 35.104, 185.577], ["M6", 45.904, 185.577], ["M6", 56.704, 185.577],
  ["M6", 2.704, 190.977], ["M6", 13.504, 190.977], ["M6", 24.304, 190.977], ["M6", 35.104, 190.977], ["M6", 45.904, 190.977], ["M6", 56.704, 190.977],
  ["M6", 2.704, 196.377], ["M6", 13.504, 196.377], ["M6", 24.304, 196.377], ["M6", 35.104, 196.377], ["M6", 45.904, 196.377], ["M6", 56.704, 196.377],
  ["M6", 2.704, 201.777], ["M6", 13.504, 201.777], ["M6", 24.304, 201.777], ["M6", 35.104, 201.777], ["M6", 45.904, 201.777], ["M6", 56.704, 201.777],
  ["M6", 2.704, 207.177], ["M6", 13.504, 207.177], ["M6", 24.304, 207.177], ["M6", 35.104, 207.177], ["M6", 45.904, 207.177], ["M6", 56.704, 207.177],
  ["M6", 2.704, 212.577], ["M6", 13.504, 212.577], ["M6", 24.304, 212.577], ["M6", 35.104, 212.577], ["M6", 45.904, 212.577], ["M6", 56.704, 212.577],
  ["M6", 2.704, 217.977], ["M6", 13.504, 217.977], ["M6", 24.304, 217.977], ["M6", 35.104, 217.977], ["M6", 45.904, 217.977], ["M6", 56.704, 217.977],
]
sources.VSS = [
  ["M6", 2.000, 1.593], ["M6", 12.800, 1.593], ["M6", 23.600, 1.593], ["M6", 34.400, 1.593], ["M6", 45.200, 1.593], ["M6", 56.000, 1.593],
  ["M6", 2.000, 6.993], ["M6", 12.800, 6.993], ["M6", 23.600, 6.993], ["M6", 34.400, 6.993], ["M6", 45.200, 6.993], ["M6", 56.000, 6.993],
  ["M6", 2.000, 12.393], ["M6", 12.800, 12.393], ["M6", 23.600, 12.393], ["M6", 34.400, 12.393], ["M6", 45.200, 12.393], ["M6", 56.000, 12.393],
  ["M6", 2.000, 17.793], ["M6", 12.800, 17.793], ["M6", 23.600, 17.793], ["M6", 34.400, 17.793], ["M6", 45.200, 17.793], ["M6", 56.000, 17.793],
  ["M6", 2.000, 23.193], ["M6", 12.800, 23.193], ["M6", 23.600, 23.193], ["M6", 34.400, 23.193], ["M6", 45.200, 23.193], ["M6", 56.000, 23.193],
  ["M6", 2.000, 28.593], ["M6", 12.800, 28.593], ["M6", 23.600, 28.593], ["M6", 34.400, 28.593], ["M6", 45.200, 28.593], ["M6", 56.000, 28.593],
  ["M6", 2.000, 33.993], ["M6", 12.800, 33.993], ["M6", 23.600, 33.993], ["M6", 34.400, 33.993], ["M6", 45.200, 33.993], ["M6", 56.000, 33.993],
  ["M6", 2.000, 39.393], ["M6", 12.800, 39.393], ["M6", 23.600, 39.393], ["M6", 34.400, 39.393], ["M6", 45.200, 39.393], ["M6", 56.000, 39.393],
  ["M6", 2.000, 44.793], ["M6", 12.800, 44.793], ["M6", 23.600, 44.793], ["M6", 34.400, 44.793], ["M6", 45.200, 44.793], ["M6", 56.000, 44.793],
  ["M6", 2.000, 50.193], ["M6", 12.800, 50.193], ["M6", 23.600, 50.193], ["M6", 34.400, 50.193], ["M6", 45.200, 50.193], ["M6", 56.000, 50.193],
  ["M6", 2.000, 55.593], ["M6", 12.800, 55.593], ["M6", 23.600, 55.593], ["M6", 34.400, 55.593], ["M6", 45.200, 55.593], ["M6", 56.000, 55.593],
  ["M6", 2.000, 60.993], ["M6", 12.800, 60.993], ["M6", 23.600, 60.993], ["M6", 34.400, 60.993], ["M6", 45.200, 60.993], ["M6", 56.000, 60.993],
  ["M6", 2.000, 66.393], ["M6", 12.800, 66.393], ["M6", 23.600, 66.393], ["M6", 34.400, 66.393], ["M6", 45.200, 66.393], ["M6", 56.000, 66.393],
  ["M6", 2.000, 71.793], ["M6", 12.800, 71.793], ["M6", 23.600, 71.793], ["M6", 34.400, 71.793], ["M6", 45.200, 71.793], ["M6", 56.000, 71.793],
  ["M6", 2.000, 77.193], ["M6", 12.800, 77.193], ["M6", 23.600, 77.193], ["M6", 34.400, 77.193], ["M6", 45.200, 77.193], ["M6", 56.000, 77.193],
  ["M6", 2.000, 82.593], ["M6", 12.800, 82.593], ["M6", 23.600, 82.593], ["M6", 34.400, 82.593], ["M6", 45.200, 82.593], ["M6", 56.000, 82.593],
  ["M6", 2.000, 87.993], ["M6", 12.800, 87.993], ["M6", 23.600, 87.993], ["M6", 34.400, 87.993], ["M6", 45.200, 87.993], ["M6", 56.000, 87.993],
  ["M6", 2.000, 93.393], ["M6", 12.800, 93.393], ["M6", 23.600, 93.393], ["M6", 34.400, 93.393], ["M6", 45.200, 93.393], ["M6", 56.000, 93.393],
  ["M6", 2.000, 98.793], ["M6", 12.800, 98.793], ["M6", 23.600, 98.793], ["M6", 34.400, 98.793], ["M6", 45.200, 98.793], ["M6", 56.000, 98.793],
  ["M6", 2.000, 104.193], ["M6", 12.800, 104.193], ["M6", 23.600, 104.193], ["M6", 34.400, 104.193], ["M6", 45.200, 104.193], ["M6", 56.000, 104.193],
  ["M6", 2.000, 109.593], ["M6", 12.800, 109.593], ["M6", 23.600, 109.593], ["M6", 34.400, 109.593], ["M6", 45.200, 109.593], ["M6", 56.000, 109.593],
  ["M6", 2.000, 114.993], ["M6", 12.800, 114.993], ["M6", 23.600, 114.993], ["M6", 34.400, 114.993], ["M6", 45.200, 114.993], ["M6", 56.000, 114.993],
  ["M6", 2.000, 120.393], ["M6", 12.800, 120.393], ["M6", 23.600, 120.393], ["M6", 34.400, 120.393], ["M6", 45.200, 120.393], ["M6", 56.000, 120.393],
  ["M6", 2.000, 125.793], ["M6", 12.800, 125.793], ["M6", 23.600, 125.793], ["M6", 34.400, 125.793], ["M6", 45.200, 125.793], ["M6", 56.000, 125.793],
  ["M6", 2.000, 131.193], ["M6", 12.800, 131.193], ["M6", 23.600, 131.193], ["M6", 34.400, 131.193], ["M6", 45.200, 131.193], ["M6", 56.000, 131.193],
  ["M6", 2.000, 136.593], ["M6", 12.800, 136.593], ["M6", 23.600, 136.593], ["M6", 34.400, 136.593], ["M6", 45.200, 136.593], ["M6", 56.000, 136.593],
  ["M6", 2.000, 141.993], ["M6", 12.800, 141.993], ["M6", 23.600, 141.993], ["M6", 34.400, 141.993], ["M6", 45.200, 141.993], ["M6", 56.000, 141.993],
  ["M6", 2.000, 147.393], ["M6", 12.800, 147.393], ["M6", 23.600, 147.393], ["M6", 34.400, 147.393], ["M6", 45.200, 147.393], ["M6", 56.000, 147.393],
  ["M6", 2.000, 152.793], ["M6", 12.800, 152.793], ["M6", 23.600, 152.793], ["M6", 34.400, 152.793], ["M6", 45.200, 152.793], ["M6", 56.000, 152.793],
  ["M6", 2.000, 158.193], ["M6", 12.800, 158.193], ["M6", 23.600, 158.193], ["M6", 34.400, 158.193], ["M6", 45.200, 158.193], ["M6", 56.000, 158.193],
  ["M6", 2.000, 163.593], ["M6", 12.800, 163.593], ["M6", 23.600, 163.593], ["M6", 34.400, 163.593], ["M6", 45.200, 163.593], ["M6", 56.000, 163.593],
  ["M6", 2.000, 168.993], ["M6", 12.800, 168.993], ["M6", 23.600, 168.993], ["M6", 34.400, 168.993], ["M6", 45.200, 168.993], ["M6", 56.000, 168.993],
  ["M6", 2.000, 174.393], ["M6", 12.800, 174.393], ["M6", 23.600, 174.393], ["M6", 34.400, 174.393], ["M6", 45.200, 174.393], ["M6", 56.000, 174.393],
  ["M6", 2.000, 179.793], ["M6", 12.800, 179.793], ["M6", 23.600, 179.793], ["M6", 34.400, 179.793], ["M6", 45.200, 179.793], ["M6", 56.000, 179.793],
  ["M6", 2.000, 185.193], ["M6", 12.800, 185.193], ["M6", 23.600, 185.193], ["M6", 34.400, 185.193], ["M6", 45.200, 185.193], ["M6", 56.000, 185.193],
  ["M6", 2.000, 190.593], ["M6", 12.800, 190.593], ["M6", 23.600, 190.593], ["M6", 34.400, 190.593], ["M6", 45.200, 190.593], ["M6", 56.000, 190.593],
  ["M6", 2.000, 195.993], ["M6", 12.800, 195.993], ["M6", 23.600, 195.993], ["M6", 34.400, 195.993], ["M6", 45.200, 195.993], ["M6", 56.000, 195.993],
  ["M6", 2.000, 201.393], ["M6", 12.800, 201.393], ["M6", 23.600, 201.393], ["M6", 34.400, 201.393], ["M6", 45.200, 201.393], ["M6", 56.000, 201.393],
  ["M6", 2.000, 206.793], ["M6", 12.800, 206.793], ["M6", 23.600, 206.793], ["M6", 34.400, 206.793], ["M6", 45.200, 206.793], ["M6", 56.000, 206.793],
  ["M6", 2.000, 212.193], ["M6", 12.800, 212.193], ["M6", 23.600, 212.193], ["M6", 34.400, 212.193], ["M6", 45.200, 212.193], ["M6", 56.000, 212.193],
  ["M6", 2.000, 217.593], ["M6", 12.800, 217.593], ["M6", 23.600, 217.593], ["M6", 34.400, 217.593], ["M6", 45.200, 217.593], ["M6", 56.000, 217.593],
]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the ingress has no SRAM or reset synchronizer for test mode to bypass; the port keeps the partitions' test interfaces alike"
