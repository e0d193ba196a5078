"""Turn output ports of a netlist's top module into plain wires, for the equivalence reference."""

import re
import sys


def strip_port(text, port):
    header = re.compile(r"(module\s+\w+\s*\([^;]*?)\b" + re.escape(port) + r"\b\s*,?\s*")
    text, found = header.subn(r"\1", text, count=1)
    if not found:
        raise SystemExit(f"strip_ports.py: port {port} is not in the module header")

    declaration = re.compile(r"\boutput(\s*(\[[^]]*\])?\s*)" + re.escape(port) + r"\s*;")
    text, found = declaration.subn(r"wire\1" + port + ";", text, count=1)
    if not found:
        raise SystemExit(f"strip_ports.py: no output declaration of {port}")
    return text


def main():
    path, ports = sys.argv[1], sys.argv[2:]
    with open(path) as netlist:
        text = netlist.read()

    for port in ports:
        text = strip_port(text, port)

    # The last port taken off may leave a comma before the header's closing parenthesis.
    text = re.sub(r",\s*\);", ");", text, count=1)

    with open(path, "w") as netlist:
        netlist.write(text)


if __name__ == "__main__":
    main()
