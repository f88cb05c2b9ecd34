#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_ports.py IN.v OUT.v TOP PORT...")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"remove_ports.py: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"remove_ports.py: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    start, end = header.span(1)
    text = text[:start] + ", ".join(kept) + text[end:]

    # Pins that drove a removed output are left open.
    for port in ports:
        name = re.escape(port)
        declaration = r"^\s*(input|output|inout)\b[^;]*?\b" + name + r"\s*;\s*\n"
        text, count = re.subn(declaration, "", text, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports.py: {count} declarations of {port}")
        text = re.sub(r"^\s*assign\s+" + name + r"\b[^;]*;\s*\n", "", text, flags=re.M)
        text = re.sub(r"\(\s*" + name + r"(\s*\[\s*\d+\s*\])?\s*\)", "()", text)

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
