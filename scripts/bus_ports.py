#!/usr/bin/env python3
import re
import sys


def bus_ports(text):
    """Gathers a netlist module's one-bit ports (\\name[3]) into vectors, as the level above connects them."""
    header = re.search(r"^module\s+(\S+)\s*\(.*?\);", text, re.S | re.M)
    if header is None:
        raise SystemExit("bus ports: no module header")
    body = text[header.end():]
    ports = []
    direction = {}
    width = {}
    declared = re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", body, re.M)
    # A netlist written with bus ports needs no change.
    if any(vector for _, vector, _ in declared):
        if any(name.startswith("\\") for _, _, name in declared):
            raise SystemExit("bus ports: the module mixes vector ports and escaped bit ports")
        return text, set()
    for kind, vector, name in declared:
        match = re.fullmatch(r"\\(\w+)\[(\d+)\]", name)
        base = match.group(1) if match else name
        if base not in direction:
            ports.append(base)
            direction[base] = kind
        if match:
            width[base] = max(width.get(base, 0), int(match.group(2)) + 1)
    if not ports:
        raise SystemExit("bus ports: the module has no ports")
    body = re.sub(r"^\s*(input|output|inout)\s[^;]*;\n", "", body, flags=re.M)
    body = re.sub(r"\\(\w+)\[(\d+)\](?=\s)", lambda m: f"{m.group(1)}[{m.group(2)}]" if m.group(1) in width else m.group(0), body)
    declarations = []
    for base in ports:
        vector = f"[{width[base] - 1}:0] " if base in width else ""
        declarations.append(f" {direction[base]} {vector}{base};")
    return f"module {header.group(1)} ({', '.join(ports)});\n" + "\n".join(declarations) + body, set(width)


def bus_spef(text, buses):
    """Turns the escaped port bits of the block's SPEF (name\\[3\\]) into bus bits, to match the vector ports."""
    return re.sub(r"(?<=\s)(\w+)\\\[(\d+)\\\]", lambda m: f"{m.group(1)}[{m.group(2)}]" if m.group(1) in buses else m.group(0), text)


if __name__ == "__main__":
    if len(sys.argv) not in (3, 5):
        raise SystemExit("usage: bus_ports.py NETLIST OUTPUT [SPEF SPEF_OUTPUT]")
    with open(sys.argv[1]) as source:
        netlist, buses = bus_ports(source.read())
    with open(sys.argv[2], "w") as target:
        target.write(netlist)
    if len(sys.argv) == 5:
        with open(sys.argv[3]) as source:
            spef = bus_spef(source.read(), buses)
        with open(sys.argv[4], "w") as target:
            target.write(spef)
