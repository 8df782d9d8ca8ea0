#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into a plain wire."""
import re
import sys

source, port, target = sys.argv[1:4]
text = open(source).read()
header_end = text.index(");") + 2
header = text[:header_end]
header = re.sub(r",\s*" + re.escape(port) + r"(?=[,)\s])", "", header, count=1)
body = re.sub(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
              r"\1wire\2" + port + ";", text[header_end:], count=1, flags=re.M)
open(target, "w").write(header + body)
