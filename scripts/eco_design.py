#!/usr/bin/env python3
# The sign-off command and the bench run from the project root, so every file, data folder and model of a
# patched copy is named under the copy's folder, and each bench run reads its cases from there. A run that
# names a case root of its own keeps that root, under the copy.
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the patched copy, rewritten in place")
    parser.add_argument("root", help="folder of the copy, relative to the project root")
    args = parser.parse_args()

    root = args.root.rstrip("/")
    copy = os.path.dirname(os.path.abspath(args.design))
    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        if path.startswith("/") or path.startswith(root + "/"):
            sys.exit(f"eco_design: {path} is already outside the copy's own tree")
        if not os.path.exists(os.path.join(copy, path)):
            sys.exit(f"eco_design: {path} is not in the copy")
        return f"{root}/{path}"

    def run(plusargs):
        words = plusargs.split()
        roots = [word for word in words if word.startswith("+cases=")]
        if len(roots) > 1:
            sys.exit(f"eco_design: run '{plusargs}' names {len(roots)} case roots")
        if not roots:
            return f"{plusargs} +cases={moved('tests/cases')}/"
        return " ".join(f"+cases={moved(word[len('+cases='):].rstrip('/'))}/" if word in roots else word
                        for word in words)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["plusargs"] = [run(plusargs) for plusargs in bench["plusargs"]]
    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
