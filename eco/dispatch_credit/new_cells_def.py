#!/usr/bin/env python3
"""Writes a copy of a routed DEF with only the cells that its base lacks."""
import argparse
import re


def components(lines):
    names = {}
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside and line.split()[:1] == ["-"]:
            names[line.split()[1]] = line
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed DEF before the change")
    parser.add_argument("--changed", required=True, help="routed DEF after the change")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = components(open(args.base).readlines())
    lines = open(args.changed).readlines()
    added = {name: line for name, line in components(lines).items()
             if name not in base and not name.startswith("FILLER")}

    # Nets and special nets are left out, so that the copy draws cells alone.
    out = []
    index = 0
    while index < len(lines):
        match = re.match(r"^(COMPONENTS|NETS|SPECIALNETS) \d+ ;", lines[index])
        if not match:
            out.append(lines[index])
            index += 1
            continue
        section = match.group(1)
        end = index + 1
        while not lines[end].startswith("END " + section):
            end += 1
        if section == "COMPONENTS":
            out.append(f"COMPONENTS {len(added)} ;\n")
            out.extend(added.values())
        else:
            out.append(f"{section} 0 ;\n")
        out.append(lines[end])
        index = end + 1
    open(args.out, "w").writelines(out)
    print(f"{len(added)} new cells: {' '.join(sorted(added))}")


if __name__ == "__main__":
    main()
