#!/usr/bin/env python3
import re
import sys

UNITS = {"NS": 1e-9, "PS": 1e-12, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3, "HENRY": 1.0, "MH": 1e-3, "UH": 1e-6}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


def fail(message):
    raise SystemExit(f"join spef: {message}")


# NAMES
# Nets are compared by their name inside the timer: Verilog escaped names and SPEF names both keep
# an escape only in front of brackets and the divider.
def spef_to_sta(token):
    name = []
    position = 0
    while position < len(token):
        char = token[position]
        if char == "\\" and position + 1 < len(token):
            following = token[position + 1]
            name.append("\\" + following if following in "[]/\\" else following)
            position += 2
        else:
            name.append(char)
            position += 1
    return "".join(name)


def sta_to_spef(name):
    token = []
    position = 0
    while position < len(name):
        char = name[position]
        if char == "\\" and position + 1 < len(name):
            token.append("\\" + name[position + 1])
            position += 2
        else:
            token.append(char if char.isalnum() or char in "_[]/" else "\\" + char)
            position += 1
    return "".join(token)


def escaped_to_sta(identifier):
    return "".join("\\" + char if char in "[]/\\" else char for char in identifier[1:])


# NETLISTS
def statements(path):
    with open(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement and statement != ["endmodule"]:
        fail(f"{path}: text after the last statement")


def read_modules(path):
    """Returns each module's ports and wire ranges and its instances with their pin expressions."""
    modules = {}
    module = None
    for statement in statements(path):
        if statement and statement[0] == "endmodule":
            statement = statement[1:]
            module = None
            if not statement:
                continue
        if not statement:
            continue
        if statement[0] == "module":
            module = {"name": statement[1], "ports": [], "ranges": {}, "directions": {}, "instances": []}
            modules[statement[1]] = module
            continue
        if module is None:
            fail(f"{path}: statement outside a module: {' '.join(statement[:6])}")
        if statement[0] in ("input", "output", "inout", "wire"):
            kind = statement[0]
            rest = statement[1:]
            bounds = None
            if rest and rest[0] == "[":
                if len(rest) < 5 or rest[2] != ":" or rest[4] != "]":
                    fail(f"{path}: unreadable range in {' '.join(statement[:8])}")
                bounds = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in [token for token in rest if token != ","]:
                name = escaped_to_sta(name) if name.startswith("\\") else name
                if bounds:
                    module["ranges"][name] = bounds
                if kind != "wire":
                    module["ports"].append(name)
                    module["directions"][name] = kind
            continue
        if statement[0] == "assign":
            fail(f"{path}: assign statements are not handled")
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            fail(f"{path}: unreadable statement {' '.join(statement[:6])}")
        cell = statement[0]
        instance = escaped_to_sta(statement[1]) if statement[1].startswith("\\") else statement[1]
        pins = {}
        body = statement[3:-1]
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or position + 2 >= len(body) or body[position + 2] != "(":
                fail(f"{path}: instance {instance} has a connection that is not by name")
            pin = body[position + 1]
            depth = 0
            end = position + 2
            while True:
                if end >= len(body):
                    fail(f"{path}: instance {instance} pin {pin} is not closed")
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                if depth == 0:
                    break
                end += 1
            pins[pin] = body[position + 3:end]
            position = end + 1
        module["instances"].append((cell, instance, pins))
    return modules


def expression_bits(expression, ranges, where):
    """Splits a pin expression into one net name a bit, most significant first. An open pin gives none."""
    bits = []
    tokens = list(expression)
    if tokens and tokens[0] == "{":
        if tokens[-1] != "}":
            fail(f"{where}: unreadable concatenation")
        tokens = tokens[1:-1]
    items = []
    item = []
    for token in tokens:
        if token == ",":
            items.append(item)
            item = []
        else:
            item.append(token)
    items.append(item)
    for item in items:
        if not item:
            if len(items) > 1:
                fail(f"{where}: empty item in a concatenation")
            continue
        head = item[0]
        if "'" in head:
            fail(f"{where}: constant {head} is not handled")
        name = escaped_to_sta(head) if head.startswith("\\") else head
        if len(item) == 1:
            if name in ranges:
                msb, lsb = ranges[name]
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
            else:
                bits.append(name)
        elif len(item) == 4 and item[1] == "[" and item[3] == "]":
            bits.append(f"{name}[{int(item[2])}]")
        elif len(item) == 6 and item[1] == "[" and item[3] == ":" and item[5] == "]":
            msb, lsb = int(item[2]), int(item[4])
            step = -1 if msb >= lsb else 1
            bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
        else:
            fail(f"{where}: unreadable expression {' '.join(item)}")
    return bits


def port_bits(module, port):
    if port in module["ranges"]:
        msb, lsb = module["ranges"][port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
    return [port]


def bank_connections(top_path, bank_path):
    """Returns the bank module, its placements, each placement's pin bits with their top net, and each top net's pin count."""
    banks = read_modules(bank_path)
    if len(banks) != 1:
        fail(f"{bank_path}: expected one module, found {len(banks)}")
    bank = next(iter(banks.values()))
    tops = read_modules(top_path)
    users = {cell for module in tops.values() for cell, _, _ in module["instances"]}
    roots = [module for name, module in tops.items() if name not in users]
    if len(roots) != 1:
        fail(f"{top_path}: expected one top module, found {len(roots)}")
    top = roots[0]

    counts = {}
    for port in top["ports"]:
        for bit in port_bits(top, port):
            counts[bit] = counts.get(bit, 0) + 1
    placements = {}
    for cell, instance, pins in top["instances"]:
        if cell in tops:
            fail(f"{top_path}: hierarchical instance {instance} of {cell} is not handled")
        where = f"{top_path}: {instance}"
        if cell == bank["name"]:
            connections = {}
            for pin, expression in pins.items():
                if pin not in bank["directions"]:
                    fail(f"{where}: {bank['name']} has no port {pin}")
                nets = expression_bits(expression, top["ranges"], f"{where} pin {pin}")
                bits = port_bits(bank, pin)
                if nets and len(nets) != len(bits):
                    fail(f"{where} pin {pin}: {len(nets)} bits for a port of {len(bits)}")
                for bit, net in zip(bits, nets):
                    connections[bit] = net
            placements[instance] = connections
            nets = connections.values()
        else:
            nets = [net for expression in pins.values()
                    for net in expression_bits(expression, top["ranges"], where)]
        for net in nets:
            counts[net] = counts.get(net, 0) + 1
    if not placements:
        fail(f"{top_path}: no instance of {bank['name']}")
    return bank, top["name"], placements, counts


# SPEF
class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.settings = {}
        self.names = {}
        self.ports = []
        self.port_lines = []
        with open(path) as source:
            self.lines = source.read().split("\n")
        self.body = self.read_header()

    def error(self, number, message):
        fail(f"{self.path} line {number + 1}: {message}")

    def read_header(self):
        section = None
        for number, line in enumerate(self.lines):
            parts = line.split()
            if not parts:
                continue
            keyword = parts[0]
            if keyword == "*D_NET":
                return number
            if keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword in ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
                             "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
                if section is not None:
                    self.error(number, f"{keyword} after the name map or ports")
                self.header.append(line)
                self.settings[keyword] = parts[1:]
            elif section == "names" and len(parts) == 2 and re.fullmatch(r"\*\d+", keyword):
                self.names[int(keyword[1:])] = parts[1]
            elif section == "ports" and len(parts) >= 2 and parts[1] in ("I", "O", "B"):
                self.ports.append(self.name(parts[0], number))
                self.port_lines.append(line.strip())
            else:
                self.error(number, f"unexpected line: {line.strip()}")
        fail(f"{self.path}: no *D_NET")

    def check_settings(self):
        for keyword, value in (("*DIVIDER", ["/"]), ("*DELIMITER", [":"]), ("*BUS_DELIMITER", ["[]"])):
            if self.settings.get(keyword) != value:
                fail(f"{self.path}: {keyword} {' '.join(self.settings.get(keyword, ['missing']))} is not handled")
        scales = {}
        for keyword in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
            value = self.settings.get(keyword)
            if value is None or len(value) != 2 or value[1] not in UNITS:
                fail(f"{self.path}: {keyword} is missing or unreadable")
            scales[keyword] = float(value[0]) * UNITS[value[1]]
        return scales

    def name(self, token, number):
        if token.startswith("*"):
            index = token[1:]
            if not index.isdigit() or int(index) not in self.names:
                self.error(number, f"no name map entry for {token}")
            return self.names[int(index)]
        return token

    def nets(self):
        """Yields each D_NET as its name token, total cap, connections, caps and resistors, with its first line."""
        lines = self.lines
        number = self.body
        count = len(lines)
        while number < count:
            parts = lines[number].split()
            if not parts:
                number += 1
                continue
            if parts[0] != "*D_NET" or len(parts) != 3:
                self.error(number, f"expected *D_NET, found: {lines[number].strip()}")
            start = number
            net = parts[1]
            total = self.value(parts[2], number)
            connections = []
            caps = []
            resistors = []
            section = None
            number += 1
            while True:
                if number >= count:
                    self.error(start, f"net {net} has no *END")
                parts = lines[number].split()
                number += 1
                if not parts:
                    continue
                keyword = parts[0]
                if keyword == "*END":
                    break
                if keyword in ("*CONN", "*CAP", "*RES"):
                    section = keyword
                elif section == "*CONN" and keyword in ("*P", "*I") and len(parts) >= 3 and parts[2] in ("I", "O", "B"):
                    connections.append((keyword, parts[1], parts[2:]))
                elif section == "*CAP" and len(parts) in (3, 4) and parts[0].isdigit():
                    caps.append((parts[1:-1], self.value(parts[-1], number - 1)))
                elif section == "*RES" and len(parts) == 4 and parts[0].isdigit():
                    resistors.append((parts[1], parts[2], self.value(parts[3], number - 1)))
                else:
                    self.error(number - 1, f"unexpected line in net {net}: {lines[number - 1].strip()}")
            yield start, net, total, connections, caps, resistors

    def value(self, text, number):
        try:
            return float(text)
        except ValueError:
            self.error(number, f"unreadable value {text}")


def number(value):
    return f"{value:.6g}"


def write_net(target, name, total, connections, caps, resistors):
    target.write(f"*D_NET {name} {number(total)}\n*CONN\n")
    for kind, node, rest in connections:
        target.write(f"{kind} {node} {' '.join(rest)}\n")
    target.write("*CAP\n")
    for index, (nodes, value) in enumerate(caps, 1):
        target.write(f"{index} {' '.join(nodes)} {number(value)}\n")
    target.write("*RES\n")
    for index, (first, second, value) in enumerate(resistors, 1):
        target.write(f"{index} {first} {second} {number(value)}\n")
    target.write("*END\n\n")


def connected(nodes, resistors):
    parent = {node: node for node in nodes}
    for first, second, _ in resistors:
        parent.setdefault(first, first)
        parent.setdefault(second, second)

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second, _ in resistors:
        parent[root(first)] = root(second)
    return len({root(node) for node in nodes}) <= 1


def join(top_netlist, bank_netlist, top_path, bank_path, output):
    bank_module, design, placements, counts = bank_connections(top_netlist, bank_netlist)
    top = Spef(top_path)
    bank = Spef(bank_path)
    top_scales = top.check_settings()
    bank_scales = bank.check_settings()
    if top.settings.get("*DESIGN_FLOW") != bank.settings.get("*DESIGN_FLOW"):
        fail("the two SPEFs differ in *DESIGN_FLOW")
    if spef_to_sta(top.settings.get("*DESIGN", [""])[0].strip('"')) != design:
        fail(f"{top_path} is not the SPEF of {design}")
    if bank.settings.get("*DESIGN", [""])[0].strip('"') != bank_module["name"]:
        fail(f"{bank_path} is not the SPEF of {bank_module['name']}")
    cap_scale = top_scales["*C_UNIT"] / bank_scales["*C_UNIT"]
    res_scale = top_scales["*R_UNIT"] / bank_scales["*R_UNIT"]

    # BANK PORT NETS
    # Every port of the bank must be a node of exactly one of its nets, where the top's wire joins.
    bank_ports = set(bank.ports)
    declared = {bit for port in bank_module["ports"] for bit in port_bits(bank_module, port)}
    if bank_ports != declared:
        differ = sorted(declared ^ bank_ports)
        fail(f"{bank_path}: *PORTS and the bank netlist differ in {len(differ)} ports, first {differ[0]}")
    port_nets = {}
    bank_parts = {}
    for start, net, total, connections, caps, resistors in bank.nets():
        ports = [bank.name(node, start) for kind, node, _ in connections if kind == "*P"]
        if not ports:
            continue
        if len(ports) > 1:
            bank.error(start, f"net {net} passes through the bank ({', '.join(ports)}), which is not handled")
        port = ports[0]
        if port not in bank_ports:
            bank.error(start, f"net {net} has port {port}, which *PORTS does not list")
        if port in port_nets:
            bank.error(start, f"port {port} is on nets {port_nets[port]} and {net}")
        port_nets[port] = net
        bank_parts[net] = (total, connections, caps, resistors)
    for port in sorted(bank_ports - set(port_nets)):
        fail(f"{bank_path}: no net has the port node {port}")

    def top_node(token, number):
        if ":" in token:
            owner, tail = token.rsplit(":", 1)
            return top.name(owner, number) + ":" + tail
        return top.name(token, number)

    # Bank indices move into one range a placement, above the top's own.
    size = 10 ** len(str(max(bank.names, default=1)))
    first = (max(top.names) // size + 1) * size if top.names else size
    offsets = {placement: first + position * size for position, placement in enumerate(sorted(placements))}

    def bank_node(placement, token, number):
        if ":" not in token:
            port = bank.name(token, number)
            if port not in bank_ports:
                bank.error(number, f"node {token} is neither a port nor an instance pin or net node")
            return f"{sta_to_spef(placement)}:{port}"
        owner, tail = token.rsplit(":", 1)
        if owner.startswith("*"):
            bank.name(owner, number)
            return f"*{int(owner[1:]) + offsets[placement]}:{tail}"
        return f"{sta_to_spef(placement)}/{owner}:{tail}"

    def bank_net(placement, token, number):
        if token.startswith("*"):
            bank.name(token, number)
            return f"*{int(token[1:]) + offsets[placement]}"
        return f"{sta_to_spef(placement)}/{token}"

    pin_nets = {(placement, pin): net for placement, pins in placements.items() for pin, net in pins.items()}
    with open(output, "w") as target:

        # HEADER
        # The joined SPEF keeps the bank's units, so that the larger part is copied unchanged.
        for line in top.header:
            keyword = line.split()[0]
            if keyword.endswith("_UNIT") and keyword in bank.settings:
                line = " ".join([keyword] + bank.settings[keyword])
            target.write(line + "\n")
        target.write("\n*NAME_MAP\n")
        for index, name in sorted(top.names.items()):
            target.write(f"*{index} {name}\n")
        for placement in sorted(placements):
            for index, name in sorted(bank.names.items()):
                target.write(f"*{index + offsets[placement]} {sta_to_spef(placement)}/{name}\n")
        target.write("\n*PORTS\n")
        for line in top.port_lines:
            target.write(line + "\n")
        target.write("\n")

        # TOP NETS
        # A top net that reaches a bank pin is held back to be joined, every other one is copied.
        top_names = {}
        top_parts = {}
        for start, net, total, connections, caps, resistors in top.nets():
            name = spef_to_sta(top.name(net, start))
            if name in top_names:
                top.error(start, f"net {net} appears twice")
            top_names[name] = net
            caps = [(nodes, value * cap_scale) for nodes, value in caps]
            resistors = [(first_node, second_node, value * res_scale) for first_node, second_node, value in resistors]
            pins = set()
            for kind, node, _ in connections:
                owner, _, pin = top_node(node, start).rpartition(":")
                owner = spef_to_sta(owner)
                if owner.partition("/")[0] in placements and owner not in placements:
                    top.error(start, f"net {net} names a node inside a bank: {node}")
                if kind == "*I" and owner in placements:
                    if pin not in bank_ports:
                        top.error(start, f"net {net} reaches {owner}:{pin}, which the bank does not have")
                    if pin_nets.get((owner, pin)) != name:
                        top.error(start, f"net {net} reaches {owner}:{pin}, which the netlist connects to "
                                  f"{pin_nets.get((owner, pin)) or 'nothing'}")
                    pins.add((owner, pin))
            if not pins:
                write_net(target, net, total * cap_scale, connections, caps, resistors)
                continue
            connections = [(kind, top_node(node, start), rest) for kind, node, rest in connections]
            caps = [([top_node(node, start) for node in nodes], value) for nodes, value in caps]
            resistors = [(top_node(first_node, start), top_node(second_node, start), value)
                         for first_node, second_node, value in resistors]
            top_parts[name] = (net, total * cap_scale, connections, caps, resistors, pins)

        # Each netlist connection of a bank pin must be in the top's SPEF, unless the bank pin is
        # the net's only pin, which leaves the net without top wire.
        joined = {pin for part in top_parts.values() for pin in part[5]}
        for (placement, pin), name in sorted(pin_nets.items()):
            if name is None or (placement, pin) in joined:
                continue
            if name in top_names:
                fail(f"{top_path}: net {top_names[name]} lacks the bank pin {placement}:{pin}")
            if counts.get(name, 0) > 1:
                fail(f"{top_path}: no net {sta_to_spef(name)}, which connects {placement}/{pin} "
                     f"to {counts[name] - 1} more pins in the netlist")

        # BANK NETS
        # Each placement's nets are copied under its path. Its port nets are written joined below.
        for placement in sorted(placements):
            skipping = False
            for number in range(bank.body, len(bank.lines)):
                line = bank.lines[number]
                parts = line.split()
                if not parts:
                    continue
                keyword = parts[0]
                if keyword == "*D_NET":
                    skipping = parts[1] in bank_parts
                    if not skipping:
                        target.write(f"*D_NET {bank_net(placement, parts[1], number)} {parts[2]}\n")
                    continue
                if skipping:
                    continue
                if keyword == "*I":
                    parts[1] = bank_node(placement, parts[1], number)
                elif keyword[0].isdigit():
                    parts[1:-1] = [bank_node(placement, node, number) for node in parts[1:-1]]
                target.write(" ".join(parts) + ("\n\n" if keyword == "*END" else "\n"))

        # JOINED NETS
        # The top's part and each bank part meet at the bank pin, a node of both. The joined net
        # takes the top net's name, because the timer looks a driver's parasitics up under the
        # highest-level net connected to it.
        groups = {}
        for (placement, pin), name in sorted(pin_nets.items()):
            if name is not None:
                groups.setdefault(name, []).append((placement, pin))
        unconnected = 0
        for placement in sorted(placements):
            for pin, net in sorted(port_nets.items()):
                if pin_nets.get((placement, pin)) is None:
                    groups[(placement, net)] = [(placement, pin)]
                    unconnected += 1
        for name, pins in sorted(groups.items(), key=str):
            if name in top_parts:
                token, total, connections, caps, resistors, _ = top_parts[name]
                joined = {f"{placement}:{pin}" for placement, pin in pins}
                connections = [entry for entry in connections if not (entry[0] == "*I" and entry[1] in joined)]
                caps, resistors = list(caps), list(resistors)
            elif isinstance(name, tuple):
                token, total, connections, caps, resistors = bank_net(*name, bank.body), 0.0, [], [], []
            else:
                token, total, connections, caps, resistors = sta_to_spef(name), 0.0, [], [], []
            for placement, pin in pins:
                net = port_nets[pin]
                bank_total, bank_connections_, bank_caps, bank_resistors = bank_parts[net]
                total += bank_total
                connections += [(kind, bank_node(placement, node, bank.body), rest)
                                for kind, node, rest in bank_connections_ if kind == "*I"]
                caps += [([bank_node(placement, node, bank.body) for node in nodes], value)
                         for nodes, value in bank_caps]
                side = [(bank_node(placement, first_node, bank.body), bank_node(placement, second_node, bank.body), value)
                        for first_node, second_node, value in bank_resistors]
                pin_node = f"{sta_to_spef(placement)}:{pin}"
                if name in top_parts and not any(pin_node in resistor[:2] for resistor in resistors):
                    fail(f"{top_path}: net {token} has no resistor at the bank pin {pin_node}")
                if not any(pin_node in resistor[:2] for resistor in side):
                    fail(f"{bank_path}: net {net} has no resistor at its port {pin}")
                resistors += side
            if not connected([node for _, node, _ in connections], resistors):
                fail(f"the joined net {token} does not connect all of its pins")
            write_net(target, token, total, connections, caps, resistors)

    pins = [(name, pin) for name, group in groups.items() for pin in group]
    wired = sum(1 for name, _ in pins if name in top_parts)
    print(f"join spef: {len(placements)} placements of {bank_module['name']}, {wired} bank pins joined to "
          f"{len(top_parts)} top nets, {len(pins) - wired - unconnected} bank pins alone on their top net, "
          f"{unconnected} bank pins open")


if __name__ == "__main__":
    if len(sys.argv) != 6:
        raise SystemExit("usage: join_spef.py TOP_NETLIST BANK_NETLIST TOP_SPEF BANK_SPEF OUTPUT")
    join(*sys.argv[1:])
