#!/usr/bin/env python3
"""Copy of a SPEF file with every capacitance multiplied by a factor; resistances stay."""
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: scale_spef.py IN OUT FACTOR")
source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])

section = None
nets = 0
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        if line.startswith("*D_NET"):
            name, total = line.split()[1:3]
            line = f"*D_NET {name} {float(total) * factor:.6g}\n"
            nets += 1
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*") and not line.startswith("*CAP"):
            section = None if line.startswith(("*RES", "*END", "*CONN")) else section
        elif section == "cap" and line.strip():
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
        out.write(line)
if nets == 0:
    sys.exit(f"no nets in {source}")
print(f"scaled {nets} nets by {factor}")
