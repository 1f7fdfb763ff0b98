#!/usr/bin/env python3
"""Cell counts of a synthesized level from Yosys' stat -json: total, flops, Vt shares."""
import json
import re
import sys

text = open(sys.argv[1]).read()
design = json.loads(text[text.index("\n{") + 1:])["design"]
# Submodules of a kept hierarchy are listed among the cell types
cells = {name: count for name, count in design["num_cells_by_type"].items() if "$" not in name}

macros = {name: count for name, count in cells.items() if "_ASAP7_" not in name}
standard = {name: count for name, count in cells.items() if "_ASAP7_" in name}
total = sum(standard.values())
flops = sum(count for name, count in standard.items() if re.match(r"(S?DFF|SDF|DHL|DLL|ASYNC_DFF)", name))
gates = sum(count for name, count in standard.items() if name.startswith("ICG"))
flavours = {}
for name, count in standard.items():
    flavour = name.rsplit("_", 1)[1]
    flavours[flavour] = flavours.get(flavour, 0) + count

print(f"standard cells {total}")
print(f"flops          {flops}")
print(f"clock gates    {gates}")
for name, count in sorted(macros.items()):
    print(f"macro          {name} x {count}")
for flavour in ("L", "R", "SL"):
    count = flavours.get(flavour, 0)
    print(f"Vt {flavour:<3}         {count:6d} {100.0 * count / max(total, 1):5.1f}%")
print(f"area           {design['area']:.1f} um2")
