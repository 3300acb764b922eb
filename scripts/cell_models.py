#!/usr/bin/env python3
# ============================================================================
# cell_models.py : LVT and SLVT simulation models from the kit's
# ============================================================================

import os
import re
import sys

model_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
out_path = sys.argv[1]

# The kit models the RVT cells only. The LVT and SLVT cells behave alike, so
# each module is copied under both names, while the primitives that they
# share stay once.
sources = sorted(name for name in os.listdir(model_dir)
                 if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
if not sources:
    sys.exit(f"no cell models in {model_dir}")

module = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", re.MULTILINE | re.DOTALL)
empty = ["TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]

with open(out_path, "w") as out:
    out.write("`timescale 1ns/10ps\n")
    count = 0
    for name in sources:
        with open(os.path.join(model_dir, name)) as source:
            text = source.read()
        out.write(re.sub(r"^`timescale.*$", "", text, flags=re.MULTILINE))
        for found in module.finditer(text):
            for flavor in ("L", "SL"):
                out.write("\n" + found.group(0).replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavor, 1) + "\n")
                count += 1
    for cell in empty:
        for flavor in ("L", "SL"):
            out.write(f"\nmodule {cell}_ASAP7_75t_{flavor};\nendmodule\n")
print(f"cell models: {count} modules in {out_path}")
