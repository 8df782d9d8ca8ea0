#!/usr/bin/env python3
"""Copy of a stitched netlist with one scan link moved past two flops."""

import re
import sys

# The flop's scan input then reads what the flop two places up the chain
# reads. The chain loses two flops and keeps its inversion, so only a check
# of its exact length finds the fault.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

flops = []
for match in re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
    if "SI" in pins and "QN" in pins:
        flops.append((match.group(1), pins["SI"].strip(), pins["QN"].strip(), match))
by_output = {flop[2]: flop for flop in flops}

candidates = []
for flop in flops:
    previous = by_output.get(flop[1])
    if previous and previous[1] in by_output:
        candidates.append((flop, by_output[previous[1]]))
if not candidates:
    sys.exit("scan break: no three flops linked in a row")

flop, skipped_to = candidates[len(candidates) // 2]
name, scan_input, _, match = flop
body = match.group(0)
broken = re.sub(r"\.SI\(\s*" + re.escape(scan_input) + r"\s*\)", f".SI({skipped_to[1]})", body)
text = text[:match.start()] + broken + text[match.end():]
open(target, "w").write(text)
print(f"scan break: {name} SI moved from {scan_input} to {skipped_to[1]}, past two flops")
