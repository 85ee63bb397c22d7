#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: drop_ports.py NETLIST PORT...")
    path, ports = sys.argv[1], sys.argv[2:]
    text = open(path).read()
    for port in ports:
        declaration = re.compile(r"\boutput\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;")
        text, count = declaration.subn(lambda match: "wire " + (match.group(1) or "") + port + ";", text)
        if count != 1:
            sys.exit(f"drop_ports: {count} declarations of output {port} in {path}")
        header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\)\s*;)", re.S)
        found = header.search(text)
        names = [name.strip() for name in found.group(2).split(",")]
        if port not in names:
            sys.exit(f"drop_ports: {port} is not in the port list of {path}")
        names.remove(port)
        text = text[:found.start(2)] + ", ".join(names) + text[found.end(2):]
    open(path, "w").write(text)


if __name__ == "__main__":
    main()
