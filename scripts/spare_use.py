#!/usr/bin/env python3
# ============================================================================
# spare_use.py : spare cells taken by a late change
# ============================================================================
"""Usage: spare_use.py CHANGE REV_A.def REV_B.def

A spare (an instance named spare_*, ties aside) is used when any of its pins
sits on another net in revision B than in revision A. The used spares are
listed with their kind and place, and the rest are counted by kind, the
flops by the clock that their nets lead back to. More than 30 used spares,
a spare missing, moved or resized in revision B, or a spare flop whose clock
cannot be traced fails.
"""

import collections
import os
import re
import sys

LIMIT = 30

spare_name = re.compile(r"spare_\d+_(ff_core|ff_hclk|[a-z0-9]+)(?:_\d+)?$")
connection = re.compile(r"\( (\S+) (\S+) \)")
placement = re.compile(r"^\s*- (spare_\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")

# Clock buffers and inverters drive Y from A, clock gates drive GCLK from CLK.
clock_inputs = {"Y": "A", "GCLK": "CLK"}


def fail(message):
    sys.exit(f"FAIL  {message}")


class Layout:
    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        self.design = None
        self.micron = None
        self.spares = {}
        self.nets = {}
        self.pins = collections.defaultdict(dict)
        section = None
        net = None
        with open(path) as file:
            for line in file:
                stripped = line.lstrip()
                if stripped.startswith("DESIGN "):
                    self.design = stripped.split()[1]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    self.micron = float(stripped.split()[3])
                elif stripped.startswith(("COMPONENTS ", "NETS ")):
                    section = stripped.split()[0]
                elif stripped.startswith("END "):
                    section = None
                elif section == "COMPONENTS":
                    match = placement.match(line)
                    if match:
                        self.spares[match[1]] = (match[2], int(match[3]), int(match[4]))
                elif section == "NETS":
                    if stripped.startswith("- "):
                        net = stripped.split(None, 2)[1]
                        self.nets[net] = []
                        stripped = stripped[2 + len(net):]
                    elif net is None or not stripped.startswith("("):
                        net = None
                        continue
                    head, _, tail = stripped.partition(" + ")
                    for instance, pin in connection.findall(head):
                        self.nets[net].append((instance, pin))
                        if instance != "PIN":
                            self.pins[instance][pin] = net
                    if tail or head.rstrip().endswith(";"):
                        net = None
        if not self.micron or not self.spares or not self.nets:
            fail(f"{path} has no units, spares or nets")

    # Walk back from a clock pin through buffers to the port that feeds it.
    def clock(self, instance):
        net = self.pins[instance].get("CLK")
        for _ in range(100):
            if net is None:
                return None
            ports = [pin for owner, pin in self.nets[net] if owner == "PIN"]
            if ports:
                return ports[0]
            drivers = [(owner, pin) for owner, pin in self.nets[net] if pin in clock_inputs]
            if len(drivers) != 1:
                return None
            owner, pin = drivers[0]
            net = self.pins[owner].get(clock_inputs[pin])
        return None


if len(sys.argv) != 4:
    sys.exit(__doc__)
change, path_a, path_b = sys.argv[1:]
revision_a = Layout(path_a)
revision_b = Layout(path_b)
if revision_a.design != revision_b.design:
    fail(f"{path_a} holds {revision_a.design}, {path_b} holds {revision_b.design}")

# ----------------------------------------------------------------------------
# Spares that changed
# ----------------------------------------------------------------------------
errors = []
used = []
remaining = collections.Counter()
for name in sorted(revision_a.spares, key=lambda name: [int(part) if part.isdigit() else part
                                                       for part in re.split(r"(\d+)", name)]):
    kind = spare_name.match(name)
    if kind is None or kind[1].startswith("tie"):
        continue
    kind = kind[1]
    if revision_b.spares.get(name) != revision_a.spares[name]:
        errors.append(f"{name} is missing, moved or resized in revision B")
        continue
    pins_a = revision_a.pins.get(name, {})
    pins_b = revision_b.pins.get(name, {})
    changed = sorted(pin for pin in set(pins_a) | set(pins_b) if pins_a.get(pin) != pins_b.get(pin))
    if kind.startswith("ff_"):
        clock = revision_b.clock(name)
        if clock is None:
            errors.append(f"{name} has no clock that leads back to a port")
            continue
        kind = f"flop {clock}"
    if changed:
        used.append((kind, name, changed))
    else:
        remaining[kind] += 1

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
micron = revision_b.micron
print(f"level {revision_b.design}, change {change}: {path_b} against {path_a}")
print(f"{'kind':<14} {'instance':<22} {'x um':>9} {'y um':>9}  pins changed")
for kind, name, changed in used:
    master, x, y = revision_b.spares[name]
    print(f"{kind:<14} {name:<22} {x / micron:>9.3f} {y / micron:>9.3f}  {' '.join(changed)}")
print(f"used         {len(used)} of {LIMIT}")
print("remaining")
for kind in sorted(remaining):
    print(f"  {kind:<14} {remaining[kind]:>6}")
print(f"  {'total':<14} {sum(remaining.values()):>6}")

for error in errors[:20]:
    print(f"FAIL  {error}")
if len(used) > LIMIT:
    errors.append(f"{len(used)} spares used, limit {LIMIT}")
    print(f"FAIL  {errors[-1]}")
if errors:
    print(f"SPARES FAILED ({len(errors)})")
    sys.exit(1)
print("SPARES PASS")
