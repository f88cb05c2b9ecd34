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

    # A removed port becomes a wire of the same width, so that the cells
    # that drove it keep their connections and nothing reads it.
    for port in ports:
        declaration = r"^(\s*)output\b(\s*(?:wire\s*)?(?:\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;"
        text, count = re.subn(declaration, r"\1wire\2" + port + ";", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports.py: no output declaration of {port} in {top}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
