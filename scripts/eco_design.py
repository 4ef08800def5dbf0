#!/usr/bin/env python3
"""Design description of the patched copy, with its paths from the project's root."""
import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="the patched copy's design.json")
    parser.add_argument("--root", required=True, help="the patched copy's folder, from the project's root")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)

    def moved(path):
        if not os.path.exists(os.path.join(args.root, path)):
            raise SystemExit(f"eco_design: {path} is not in {args.root}")
        return os.path.join(args.root, path)

    # RTL, bench and model come from the copy; the plan and flow settings stay
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key, [])]
    design["model"] = moved(design["model"])

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
