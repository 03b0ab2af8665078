#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# equiv_netlist.py  Netlist copy without scan outputs for eqcheck
# ------------------------------------------------------------------------------

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
header_end = text.index(";")
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:header_end])
body = re.sub(r"^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)", r"\1wire\2", text[header_end:], flags=re.M)
open(target, "w").write(header + body)
