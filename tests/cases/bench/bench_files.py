#!/usr/bin/env python3
# ============================================================================
# bench_files.py : simulator file list of the top-level testbench
# ============================================================================
"""Write the file list of the Stack-VPU testbench from designs/stack_vpu.json.

The design's RTL, the SRAM and cell models and the bench files are all taken
from the design description, so that it stays the only list of sources.
"""

import argparse
import glob
import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parents[3]


def expand(patterns):
    files = []
    for pattern in patterns:
        files.extend(sorted(glob.glob(str(ROOT / pattern))))
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default=ROOT / "designs" / "stack_vpu.json", type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    bench = design["bench"]
    lines = [f"+incdir+{ROOT / folder}" for folder in design["inc"] + bench["inc"]]
    lines += expand(design["files"])
    lines += expand(["models/*.v"])
    lines += expand(bench["files"])

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
