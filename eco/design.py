#!/usr/bin/env python3
"""Writes the design description of the patched copy, with paths from the project's root."""
import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    source = options.source.rstrip("/")
    design = json.load(open(os.path.join(source, "design.json")))

    def moved(path):
        moved_path = os.path.join(source, path)
        if not os.path.exists(moved_path):
            raise SystemExit(f"{moved_path} is not in the patched copy")
        return moved_path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    # The bench reads its vectors from tests/cases unless told otherwise.
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]

    with open(options.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
