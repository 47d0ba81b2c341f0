# Streams the final DEF into GDS with the standard cells' own layouts.
# Run as: klayout -zz -rd def=DEF -rd gds=OUT -rd platform=DIR -r flow/gds_merge.py
import os

import pya

platform = globals()["platform"]
technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options

# CELL VIEWS
# Standard cells come from their GDS. The SRAMs have no GDS in the kit, so
# they stay as empty cells of their name, outlined by the DEF.
config = options.lefdef_config
config.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"] + [
    platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")
] + [platform + "/lef/%s.lef" % name for name in (os.environ.get("BANK_MACRO", "fakeram_256x128"), "fakeram_256x64")]
config.macro_layout_files = [platform + "/gds/asap7sc7p5t_28_%s_220121a.gds" % vt for vt in ("R", "L", "SL")]
config.macro_resolution_mode = 0
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()
print("GDS top cell %s, %d cells" % (top.name, layout.cells()))
layout.write(globals()["gds"])
