#!/usr/bin/env python3
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", required=True, help="the patched copy, relative to the project's root")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    source = os.path.join(args.tree, "design.json")
    with open(source) as handle:
        design = json.load(handle)

    def moved(path):
        copied = os.path.join(args.tree, path)
        if not os.path.exists(copied):
            sys.exit(f"eco design: {path} named by {source} is not in the copy")
        return copied

    # sources, bench and data of the copy
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc") or []]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench.get("inc") or []]
    bench["data"] = [moved(path) for path in bench.get("data") or []]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key])

    # the bench reads its cases from the copy's folder
    cases = os.path.join(args.tree, "tests", "cases")
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
