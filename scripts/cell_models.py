#!/usr/bin/env python3
# Cell models for every threshold voltage

import argparse
import glob
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("model_dir", help="the kit's standard cell models")
parser.add_argument("output")
arguments = parser.parse_args()

# Read the kit's RVT models
sources = sorted(glob.glob(os.path.join(arguments.model_dir, "asap7sc7p5t_*_RVT_*.v")))
sources.append(os.path.join(arguments.model_dir, "empty.v"))
missing = [path for path in sources if not os.path.isfile(path)]
if len(sources) < 6 or missing:
    sys.exit(f"cell_models: FAIL, models missing in {arguments.model_dir}")
texts = [open(path).read() for path in sources]

# Add the LVT and SLVT names, which share the RVT function
# The kit ships models for RVT only, and the other flavours differ in timing alone.
module_pattern = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", re.DOTALL | re.MULTILINE)
copies = []
for text in texts:
    for match in module_pattern.finditer(text):
        for flavour in ("L", "SL"):
            body = match.group(0).replace(f"{match.group(1)}_ASAP7_75t_R", f"{match.group(1)}_ASAP7_75t_{flavour}", 1)
            copies.append(body)

with open(arguments.output, "w") as handle:
    for text in texts:
        handle.write(text)
        handle.write("\n")
    handle.write("`timescale 1ns/10ps\n")
    handle.write("\n\n".join(copies))
    handle.write("\n")
print(f"cell_models: {len(copies)} LVT and SLVT names beside the RVT models in {arguments.output}")
