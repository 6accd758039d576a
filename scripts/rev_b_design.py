#!/usr/bin/env python3
# ============================================================================
# rev_b_design.py : revision B design file with paths from the root
# ============================================================================
"""Usage: rev_b_design.py COPY LEVEL OUT.json

Sign-off reads a design file from the project's root, so every path of the
copy's designs/LEVEL.json is given again with the copy's folder in front.
"""

import json
import os
import sys

copy, level, out = sys.argv[1:]
with open(os.path.join(copy, "designs", f"{level}.json")) as file:
    design = json.load(file)


def rooted(path):
    return os.path.join(copy, path)


def rooted_list(paths):
    return [rooted(path) for path in paths]


# Sources, bench and documents
design["files"] = rooted_list(design["files"])
design["inc"] = rooted_list(design["inc"])
for key in ("files", "inc", "data"):
    design["bench"][key] = rooted_list(design["bench"][key])
for key in ("spec", "model"):
    if design[key] is not None:
        design[key] = rooted(design[key])
design["flow"]["config"] = rooted(design["flow"]["config"])
design["flow"]["sdc"] = rooted_list(design["flow"]["sdc"])

# Every named file must be in the copy, or the copy is stale.
missing = [path for path in design["files"] + design["bench"]["files"] + design["flow"]["sdc"]
           if "*" not in path and not os.path.isfile(path)]
if missing:
    sys.exit(f"FAIL  {level}: not in {copy}: {' '.join(missing)}")

os.makedirs(os.path.dirname(out), exist_ok=True)
with open(out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
print(f"wrote {out}")
