#!/usr/bin/env python3
"""Simulation models of the L and SL cells, made from the kit's R-flavour models.

The kit ships Verilog for the R flavour only. Flavours differ in threshold
voltage, not in function, so the L and SL models are the R ones renamed. The
primitives, which every file of the kit repeats, are kept once, in the L file.
"""

import pathlib
import re
import sys

source = pathlib.Path(sys.argv[1])
target = pathlib.Path(sys.argv[2])
files = sorted(source.glob("asap7sc7p5t_*_RVT_*.v")) + [source / "empty.v"]
if not files:
    sys.exit(f"no cell models in {source}")
text = "\n".join(path.read_text() for path in files)
primitives = {}
for primitive in re.findall(r"^primitive\b.*?^endprimitive\b", text, re.M | re.S):
    primitives.setdefault(primitive.split()[1], primitive)
primitives = list(primitives.values())
modules = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.M | re.S)
if not primitives or "module " not in modules:
    sys.exit("unexpected layout of the kit's cell models")

target.mkdir(parents=True, exist_ok=True)
for flavour in ("L", "SL"):
    body = modules.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
    if flavour == "L":
        body = "\n".join(primitives) + "\n" + body
    (target / f"cells_{flavour}.v").write_text(body)
print(f"{len(re.findall(r'^module ', modules, re.M))} cells in each of L and SL, {len(primitives)} primitives")
