# GDS of a routed block: klayout -zz -rd design=.. -rd def_file=.. -rd macros=.. -rd gds_file=..
import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
flow_utilities = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "util")
sys.path.insert(0, flow_utilities)
from def2stream import merge_gds
from generate_klayout_tech import generate_klayout_tech

# KLayout reads the LEF files of the technology file relative to the DEF's folder.
def_folder = os.path.dirname(os.path.abspath(def_file))
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros.split()]
tech_file = os.path.join(def_folder, f"{design}.lyt")
generate_klayout_tech(os.path.join(platform, "KLayout", "asap7.lyt"), tech_file, lef_files, def_folder, [], True)

# The kit's macros have no layout, so their cells stay empty, as abstracts.
cell_layouts = " ".join(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL"))
empty = "|".join(macros.split())
errors = merge_gds(pya, tech_file, "", def_file, design, cell_layouts, "", gds_file, allow_empty=empty)
if errors:
    sys.exit(1)
