#!/usr/bin/env python3

import argparse
import re
import sys

BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", flags=re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description="Merges the kit's RVT cell models into one file, with a copy for each other Vt.")
    parser.add_argument("--vt", action="append", default=["R"], help="cell name suffix after _ASAP7_75t_")
    parser.add_argument("--output", required=True)
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()

    primitives = {}
    modules = {}
    for path in arguments.models:
        with open(path) as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            target = primitives if kind == "primitive" else modules
            target.setdefault(name, match.group(0))

    cells = {name: body for name, body in modules.items() if name.endswith("_ASAP7_75t_R")}
    if not cells:
        print(f"no RVT cell model in {' '.join(arguments.models)}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        for body in primitives.values():
            handle.write(body + "\n\n")
        for vt in dict.fromkeys(arguments.vt):
            for name, body in cells.items():
                renamed = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{vt}", body)
                handle.write(renamed + "\n\n")
    print(f"{len(cells)} cells in Vt {', '.join(dict.fromkeys(arguments.vt))}, {len(primitives)} primitives")
    return 0


if __name__ == "__main__":
    sys.exit(main())
