#!/usr/bin/env python3
"""Routed netlist for the equivalence check"""

import re
import sys

# Turn the scan outputs into plain wires, since the reference has no such ports
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
header_end = text.index(";")
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
body, count = re.subn(r"\boutput\s+\[16:0\]\s+scan_out;", "wire [16:0] scan_out;", text[header_end:], count=1)
if count != 1 or "scan_out" in header:
    sys.exit("equiv_netlist: FAIL scan_out port not found in " + source)
open(target, "w").write(header + body)
print("equiv_netlist: wrote " + target)
