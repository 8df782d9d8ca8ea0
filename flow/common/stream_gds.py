# GDS of a level's final DEF, streamed by KLayout with the platform's layer
# map: klayout -zz -r flow/common/stream_gds.py -rd level=NAME -rd def_file=DEF
# -rd gds_file=OUT, from the project's root

import os
import subprocess

import pya

# file lists from the level's own settings
script = """
source flow/common/platform.tcl
source flow/%s/setup.tcl
puts [join [concat [list $tech_lef] $cell_lefs $sram_lefs $block_lefs] " "]
puts [join $cell_gds " "]
puts [join $black_boxes " "]
puts $layer_map
""" % level
lines = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.splitlines()
lef_files = lines[0].split()
cell_gds = lines[1].split()
build_root = os.environ.get("FLOW_BUILD_ROOT", "build")
block_gds = [os.path.join(build_root, name, "final.gds") for name in lines[2].split()]
technology_file = lines[3]

# The technology's reader options carry the layer map. Its LEF paths count
# from the DEF's folder, so they are given here in full, or the signal vias
# would be lost without an error.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [os.path.abspath(path) for path in cell_gds + block_gds]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells with no drawn layout stay as empty instances (the SRAMs are black
# boxes); any other empty cell is a fault.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
missing = [name for name in empty if not name.startswith("fakeram")]
if missing:
    raise RuntimeError("stream: no layout for %s" % ", ".join(missing))

layout.write(gds_file)
print("stream: %s written, top cell %s, %d cells, empty: %s" % (gds_file, top.name, layout.cells(), ", ".join(empty) or "none"))
