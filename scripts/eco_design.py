#!/usr/bin/env python3
"""Points a level's design description at the patched copy of a late change."""
import argparse
import json
import os

PATH_KEYS = ("files", "inc", "data")


def rebase(value, copy):
    return os.path.normpath(os.path.join(copy, value))


def walk(node, copy):
    if isinstance(node, dict):
        for key, value in node.items():
            if key in PATH_KEYS and isinstance(value, list):
                node[key] = [rebase(item, copy) for item in value]
            elif key == "spec" and isinstance(value, str):
                node[key] = rebase(value, copy)
            else:
                walk(value, copy)
    elif isinstance(node, list):
        for item in node:
            walk(item, copy)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="the patched copy, relative to the project root")
    parser.add_argument("--design", required=True, help="design description inside the copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(os.path.join(args.copy, args.design)))
    walk(design, args.copy)
    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
