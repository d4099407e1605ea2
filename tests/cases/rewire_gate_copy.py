#!/usr/bin/env python3
"""Copy of a netlist whose first clock gate copy takes its scan enable as its enable."""

import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
match = re.search(r"sg13g2_slgcp_1\s+(\\\S+_copy1)\s*\(\.GATE\((\\\S+\s|[^()\s]+)\s*\),\s*\.SCE\((\\\S+\s|[^()\s]+)\s*\)", text)
if not match:
    print("FAIL the netlist has no clock gate copy")
    sys.exit(1)
start, end = match.span(2)
text = text[:start] + match.group(3) + text[end:]
open(target, "w").write(text)
print(f"gave {match.group(1)} its scan enable {match.group(3).strip()} as its enable, in {target}")
