#!/usr/bin/env python3
"""Rewrites a patched copy's design.json so that its files are found from the
project's root: every source, bench, specification and model path gains the
copy's folder as a prefix. Flow settings and constraints stay the released ones.

    patched_design.py COPY_DIR   (reads and rewrites COPY_DIR/design.json)
"""
import json
import os
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: patched_design.py COPY_DIR")
    copy = sys.argv[1].rstrip("/")
    path = os.path.join(copy, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    def moved(name):
        target = os.path.join(copy, name)
        if not os.path.exists(target):
            sys.exit(f"patched_design: {target} is missing from the copy")
        return target

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key])
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"patched_design: {path} names {len(design['files'])} sources and "
          f"{len(design['bench']['plusargs'])} bench runs in {copy}")


if __name__ == "__main__":
    main()
