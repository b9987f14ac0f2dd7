#!/usr/bin/env python3

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the design's own design.json")
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Sources and bench of the copy; the test data stay the project's own.
    with open(args.design) as file:
        design = json.load(file)
    design["files"] = [f"{args.copy}/{path}" for path in design["files"]]
    design["bench"]["files"] = [f"{args.copy}/{path}" for path in design["bench"]["files"]]
    design["model"] = f"{args.copy}/{design['model']}"
    with open(args.output, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
