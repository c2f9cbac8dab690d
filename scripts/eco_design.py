#!/usr/bin/env python3
# ECO copy's design.json: eco_design.py DESIGN_JSON COPY_DIR > COPY_DIR/design.json
import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_design.py DESIGN_JSON COPY_DIR")
    source, copy = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)

    # Every RTL and bench file is taken from the copy, where the patch has been
    # applied, so that no file of the release is read by mistake.
    def moved(path):
        path_in_copy = os.path.join(copy, path)
        if not os.path.isfile(path_in_copy):
            sys.exit(f"eco_design: {path_in_copy} is missing")
        return path_in_copy

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
