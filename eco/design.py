#!/usr/bin/env python3
"""Design description of the patched copy: its RTL and model, with the project's bench."""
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

    # The bench and its cases are the project's own, which the patch leaves as they are.
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])

    with open(options.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
