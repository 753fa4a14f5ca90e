#!/usr/bin/env python3
# The sign-off command and the bench run from the project root, so every file, data folder and model of a
# patched copy is named under the copy's folder, and each bench run reads its cases from there.
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the patched copy, rewritten in place")
    parser.add_argument("root", help="folder of the copy, relative to the project root")
    args = parser.parse_args()

    root = args.root.rstrip("/")
    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        if path.startswith("/") or path.startswith(root + "/"):
            sys.exit(f"eco_design: {path} is already outside the copy's own tree")
        return f"{root}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["plusargs"] = [f"{run} +cases={root}/tests/cases/" for run in bench["plusargs"]]
    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
