#!/usr/bin/env python3
# ============================================================================
# use_spare.py : copy of a routed DEF with spare inputs on a logic net
# ============================================================================
"""Usage: use_spare.py IN.def OUT.def COUNT

Input A of spare_<n>_nand2_0, for n from 0 to COUNT - 1, leaves its tie net
and joins the first signal net that is not a spare's.
"""

import sys

source, target, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
pins = [f"( spare_{cluster}_nand2_0 A ) " for cluster in range(count)]
found = set()
logic_net = None
section = False

with open(source) as file, open(target, "w") as out:
    for line in file:
        if line.startswith("NETS "):
            section = True
        elif line.startswith("END NETS"):
            section = False
        elif section:
            for pin in pins:
                if pin in line:
                    line = line.replace(pin, "")
                    found.add(pin)
            fields = line.split()
            if logic_net is None and fields[:1] == ["-"] and not fields[1].startswith("spare_") \
                    and "+ USE SIGNAL" in line:
                logic_net = fields[1]
                line = line.replace(f"- {logic_net} ", f"- {logic_net} " + "".join(pins), 1)
        out.write(line)

if len(found) != count or logic_net is None:
    sys.exit(f"found {len(found)} of {count} spare pins, logic net {logic_net}")
print(f"{count} spare inputs moved onto {logic_net}")
