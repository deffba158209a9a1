#!/usr/bin/env python3
# ============================================================================
# vcd_drop_reals.py : a VCD without its real variables, for OpenSTA
# ============================================================================

# Usage: vcd_drop_reals.py VCD
# The bench's power top dumps two real variables (its window times), and
# OpenSTA's read_vcd stops on their values with "Error: stoll". The file is
# rewritten in place without the real variables' declarations and value
# changes. A file with no variable at all is an error.

import os
import sys

path = sys.argv[1]
reals = set()
variables = 0
temporary = path + ".tmp"
with open(path) as source, open(temporary, "w") as target:
    for line in source:
        words = line.split()
        if len(words) >= 4 and words[0] == "$var":
            variables += 1
            if words[1] == "real":
                reals.add(words[3])
                continue
        elif len(words) == 2 and line[0] in "rR" and words[1] in reals:
            continue
        target.write(line)
if not variables:
    os.remove(temporary)
    sys.exit(f"vcd_drop_reals: {path} declares no variable")
os.replace(temporary, path)
print(f"{path}: {len(reals)} real variables of {variables} dropped")
