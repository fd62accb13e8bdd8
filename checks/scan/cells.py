#!/usr/bin/env python3
import os
import re
import sys

FLAVORS = ("R", "L", "SL")

kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
sources = [os.path.join(kit, name) for name in (
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "empty.v",
)]
sources.append(os.path.join(os.path.dirname(os.path.abspath(__file__)), "seq_cells.v"))

# The kit ships RVT models only, and the function does not depend on the
# threshold voltage, so each model is repeated under the LVT and SLVT names.
# The UDP tables serve only the kit's sequential models, which seq_cells.v
# replaces.
text = ""
for source in sources:
    with open(source) as handle:
        text += re.sub(r"^primitive\b.*?^endprimitive\b", "", handle.read(), flags=re.M | re.S)

with open(sys.argv[1], "w") as out:
    out.write("`timescale 1ns/10ps\n")
    for flavor in FLAVORS:
        out.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavor, text))
