#!/usr/bin/env python3
"""Copy of a placed netlist for the equivalence check: the scan outputs that
the RTL ties low are turned into internal wires, and the tap cells, which
have no signal pins, are left out."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Port list and declaration of scan_out
text = re.sub(r"\n\s*scan_out,", "", text, count=1)
text = re.sub(r",\s*\n\s*scan_out\)", ")", text, count=1)
text, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out;", r"wire \1scan_out;", text, count=1)
if count != 1:
    sys.exit("no scan_out output in " + source)

# Tap cells
text, taps = re.subn(r"\n\s*TAPCELL_ASAP7_75t_R\s+\S+\s*\(\s*\);", "", text)

open(target, "w").write(text)
print(f"{target}: scan_out made internal, {taps} tap cells left out")
