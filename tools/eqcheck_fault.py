#!/usr/bin/env python3
# ============================================================================
# eqcheck_fault.py : netlist copy with one inverter made a buffer
# ============================================================================
# eqcheck_fault.py NETLIST FAULTY_NETLIST

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as file:
        text = file.read()

    # output port bits
    outputs = set()
    for width, names in re.findall(r"^\s*output\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                outputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                outputs.add(name)

    # The first inverter that drives a port bit becomes a buffer of the same
    # threshold, so that bit is inverted on every cycle.
    cell = re.compile(r"^ (INVx(\d+)_ASAP7_75t_(R|L|SL)) (\S+) \(\.A\(([^)]+)\),\s*\.Y\(([^)]+)\)\);", re.M)
    for match in cell.finditer(text):
        if match.group(6).strip() in outputs:
            break
    else:
        sys.exit(f"no inverter drives an output port in {source}")

    buffer = f"BUFx2_ASAP7_75t_{match.group(3)}"
    faulty = text[:match.start(1)] + buffer + text[match.end(1):]
    with open(target, "w") as file:
        file.write(faulty)
    print(f"{match.group(4)}: {match.group(1)} replaced by {buffer}, driving {match.group(6).strip()}")


if __name__ == "__main__":
    main()
