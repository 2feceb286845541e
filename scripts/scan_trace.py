#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN_LIMIT = 500

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


# NETLIST READER
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # bit names in declaration order
        self.direction = {}
        self.vectors = {}        # name -> (msb, lsb) of declared vectors
        self.instances = []      # (master, name, {pin: [bit, ...]})
        self.assigns = []


def plain(token):
    return token[1:] if token.startswith("\\") else token


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = [t for t in TOKEN.findall(handle.read()) if not t.startswith(("//", "/*"))]
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module, position = read_module(tokens, position)
            modules[module.name] = module
    return modules


def read_expression(tokens, position, module):
    """Returns the bits of a connection expression, MSB first, and the position after it."""
    bits = []
    if tokens[position] == "{":
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = read_expression(tokens, position, module)
            bits.extend(part)
        return bits, position + 1
    token = tokens[position]
    if token == ")":
        return bits, position
    if "'" in token:
        width = int(token.split("'")[0])
        return ["1'b?"] * width, position + 1
    name = plain(token)
    position += 1
    if tokens[position] == "[":
        index = tokens[position + 1]
        if tokens[position + 2] == ":":
            high, low = int(index), int(tokens[position + 3])
            step = -1 if high >= low else 1
            bits = [f"{name}[{i}]" for i in range(high, low + step, step)]
            return bits, position + 5
        return [f"{name}[{index}]"], position + 3
    if name in module.vectors:
        high, low = module.vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)], position
    return [name], position


def read_module(tokens, position):
    module = Module(plain(tokens[position + 1]))
    position = tokens.index(";", position) + 1
    while tokens[position] != "endmodule":
        keyword = tokens[position]
        if keyword in ("input", "output", "inout", "wire"):
            position += 1
            vector = None
            if tokens[position] == "[":
                vector = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = plain(tokens[position])
                    if vector:
                        module.vectors[name] = vector
                        high, low = vector
                        step = -1 if high >= low else 1
                        names = [f"{name}[{i}]" for i in range(high, low + step, step)]
                    else:
                        names = [name]
                    if keyword != "wire":
                        for bit in names:
                            module.ports.append(bit)
                            module.direction[bit] = keyword
                position += 1
            position += 1
        elif keyword == "assign":
            left, position = read_expression(tokens, position + 1, module)
            right, position = read_expression(tokens, position + 1, module)
            module.assigns.extend(zip(left, right))
            position += 1
        else:
            master = plain(keyword)
            name = plain(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    bits, position = read_expression(tokens, position + 3, module)
                    pins[pin] = bits
                position += 1
            module.instances.append((master, name, pins))
            position += 2
    return module, position + 1


# CONNECTIVITY
def cell_kind(master, modules):
    if master in modules:
        return "block"
    base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    if base.startswith(("SDFH", "SDFL")):
        return "scan"
    if base.startswith("DFF"):
        return "flop"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith("INV"):
        return "inverter"
    if base.startswith("ICG"):
        return "gate"
    return "logic"


class Graph:
    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.alias = {}
        for left, right in module.assigns:
            self.alias[self.find(left)] = self.find(right)
        self.loads = {}
        self.driver = {}
        self.pins = {}
        for master, name, pins in module.instances:
            kind = cell_kind(master, modules)
            self.pins[name] = (master, kind, pins)
            for pin, bits in pins.items():
                output = self.is_output(master, kind, pin, modules)
                for index, bit in enumerate(bits):
                    net = self.find(bit)
                    width = len(bits)
                    pin_bit = f"{pin}[{width - 1 - index}]" if width > 1 else pin
                    if output:
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        for port in module.ports:
            net = self.find(port)
            if module.direction[port] == "input":
                self.driver[net] = ("", port)
            else:
                self.loads.setdefault(net, []).append(("", port))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    @staticmethod
    def is_output(master, kind, pin, modules):
        if kind == "block":
            ports = modules[master].direction
            return any(ports.get(bit) == "output" for bit in (pin, f"{pin}[0]"))
        return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L") or pin.endswith("_out")

    def module_of(self, instance):
        return self.modules[self.pins[instance][0]]

    def net_of(self, instance, pin_bit):
        master, kind, pins = self.pins[instance]
        if pin_bit in pins:
            return self.find(pins[pin_bit][0])
        base, index = re.match(r"(\w+)\[(\d+)\]", pin_bit).groups()
        bits = pins[base]
        return self.find(bits[len(bits) - 1 - int(index)])

    def clock_root(self, net):
        """Follows a clock net back through buffers, inverters and clock gates to a port or a block output."""
        for _ in range(200):
            source = self.driver.get(net)
            if source is None:
                return f"undriven {net}"
            instance, pin = source
            if instance == "":
                return pin
            master, kind, pins = self.pins[instance]
            if kind in ("buffer", "inverter"):
                net = self.find(pins["A"][0])
            elif kind == "gate":
                net = self.find(pins["CLK"][0])
            else:
                return f"{instance}/{pin}"
        return f"loop at {net}"


# CHAIN TRACE
class Trace:
    def __init__(self):
        self.flops = []
        self.clocks = set()
        self.inverters = 0
        self.blocks = []         # block pins the chain enters
        self.end = None
        self.faults = []


def trace_from(graph, traces_below, net, trace):
    """Walks a scan path from a net until it leaves the module at a port."""
    for _ in range(10000):
        ahead = []
        pending = [(net, 0)]
        while pending:
            current, inversions = pending.pop()
            for instance, pin in graph.loads.get(current, []):
                if instance == "":
                    if pin.startswith("scan_out"):
                        ahead.append(("port", pin, inversions))
                    continue
                master, kind, pins = graph.pins[instance]
                if kind == "scan" and pin == "SI":
                    ahead.append(("flop", instance, inversions))
                elif kind in ("buffer", "inverter") and pin == "A":
                    pending.append((graph.find(pins["Y"][0]), inversions + (kind == "inverter")))
                elif kind == "block" and pin.startswith("scan_in"):
                    ahead.append(("block", (instance, pin), inversions))
        if len(ahead) != 1:
            names = ", ".join(str(step[1]) for step in ahead) or "nothing"
            trace.faults.append(f"net {net} leads to {names}")
            return
        step, where, inversions = ahead[0]
        trace.inverters += inversions
        if step == "port":
            trace.end = where
            return
        if step == "flop":
            master, kind, pins = graph.pins[where]
            trace.flops.append(where)
            trace.clocks.add(graph.clock_root(graph.find(pins["CLK"][0])))
            net = graph.find(pins["QN"][0])
            continue
        instance, pin = where
        trace.blocks.append(f"{instance}/{pin}")
        master = graph.pins[instance][0]
        inner = traces_below[master].get(pin)
        if inner is None or inner.end is None:
            trace.faults.append(f"{instance}/{pin} has no chain inside")
            return
        trace.flops.extend(f"{instance}/{flop}" for flop in inner.flops)
        trace.inverters += inner.inverters
        for clock in inner.clocks:
            if clock in graph.module_of(instance).direction:
                trace.clocks.add(graph.clock_root(graph.net_of(instance, clock)))
            else:
                trace.clocks.add(f"{instance}/{clock}")
        trace.faults.extend(f"{instance}: {fault}" for fault in inner.faults)
        net = graph.net_of(instance, inner.end)
    trace.faults.append("chain does not end")


def trace_module(module, modules, traces):
    if module.name in traces:
        return traces[module.name]
    graph = Graph(module, modules)
    for master, name, pins in module.instances:
        if master in modules:
            trace_module(modules[master], modules, traces)
    result = {}
    for port in module.ports:
        if port.startswith("scan_in"):
            trace = Trace()
            trace_from(graph, traces, graph.find(port), trace)
            result[port] = trace
    traces[module.name] = result
    module.graph = graph
    return result


def scan_flops(module, modules, prefix=""):
    found = []
    for master, name, pins in module.instances:
        kind = cell_kind(master, modules)
        if kind == "scan":
            found.append(prefix + name)
        elif kind == "block":
            found.extend(scan_flops(modules[master], modules, f"{prefix}{name}/"))
    return found


def plain_flops(module, modules, prefix=""):
    found = []
    for master, name, pins in module.instances:
        kind = cell_kind(master, modules)
        if kind == "flop":
            found.append(prefix + name)
        elif kind == "block":
            found.extend(plain_flops(modules[master], modules, f"{prefix}{name}/"))
    return found


# CHAIN LISTS
def read_chain_list(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] == "chain":
                if len(fields) != 6:
                    raise SystemExit(f"{path}: unreadable line: {line}")
                current = {"in": fields[2], "out": fields[3], "clock": fields[4], "length": int(fields[5]), "flops": []}
                chains[fields[2]] = current
            elif current is None:
                raise SystemExit(f"{path}: flop before any chain: {line}")
            else:
                current["flops"].append(line)
    for port, chain in chains.items():
        if chain["length"] != len(chain["flops"]):
            raise SystemExit(f"{path}: {port} lists {len(chain['flops'])} flops under a length of {chain['length']}")
    return chains


def compare(trace_flops, listed, faults, port):
    names = [flop.split("/")[-1] if "/" in flop else flop for flop in trace_flops]
    if len(names) != listed["length"]:
        faults.append(f"{port}: {len(names)} flops in the netlist, {listed['length']} in the chain list")
        return
    for position, (found, expected) in enumerate(zip(names, listed["flops"])):
        if found != expected:
            faults.append(f"{port}: flop {position} is {found}, the chain list has {expected}")
            return


# TESTBENCH HEADER
def write_bench(path, top, chains, clocks):
    lines = [f"localparam int CHAINS = {len(chains)};", ""]
    lines.append("int length [CHAINS];")
    lines.append("int in_port [CHAINS];")
    lines.append("int out_port [CHAINS];")
    lines.append("initial begin")
    for index, (port_in, port_out, length) in enumerate(chains):
        number_in = int(re.search(r"\[(\d+)\]", port_in).group(1))
        number_out = int(re.search(r"\[(\d+)\]", port_out).group(1))
        lines.append(f"  length[{index}] = {length}; in_port[{index}] = {number_in}; out_port[{index}] = {number_out};")
    lines.append("end")
    lines.append("")
    connections = [f"  .{clock}(clock)" for clock in clocks]
    connections.append("  .scan_en(scan_en)")
    # A bus port connects whole. A netlist with split ports has one escaped port a bit.
    for name in ("scan_in", "scan_out"):
        if name in top.vectors:
            high, low = top.vectors[name]
            connections.append(f"  .{name}({name}[{high}:{low}])")
    for port in top.ports:
        match = re.fullmatch(r"(scan_in|scan_out)\[(\d+)\]", port)
        if match and match.group(1) not in top.vectors:
            connections.append(f"  .\\{port} ({match.group(1)}[{match.group(2)}])")
    lines.append(f"{top.name} dut (")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Traces scan chains through gate netlists.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", action="append", default=[], help="chain list of a level, as MODULE=PATH")
    parser.add_argument("--bench", help="testbench header to write")
    parser.add_argument("--models", action="append", default=[], help="cell model files")
    parser.add_argument("--stubs", help="file for empty models of cells without signal pins")
    args = parser.parse_args()

    modules = read_netlists(args.netlist)
    if args.top not in modules:
        raise SystemExit(f"scan trace: no module {args.top} in the netlists")
    top = modules[args.top]
    traces = {}
    trace_module(top, modules, traces)

    faults = []

    # Cell models
    if args.stubs:
        defined = set(modules)
        for path in args.models:
            with open(path) as handle:
                defined.update(plain(name) for name in re.findall(r"^\s*module\s+(\S+?)\s*\(", handle.read(), re.M))
        pinless = {}
        for module in modules.values():
            for master, name, pins in module.instances:
                if master not in defined:
                    pinless[master] = pinless.get(master, True) and not pins
        with open(args.stubs, "w") as handle:
            for master, empty in sorted(pinless.items()):
                if empty:
                    handle.write(f"module {master} ();\nendmodule\n")
                else:
                    faults.append(f"no model for {master}")

    # Chains as listed, by level
    lists = {}
    for entry in args.chains:
        name, path = entry.split("=", 1)
        lists[name] = read_chain_list(path)
    for name, chains in lists.items():
        if name not in traces:
            faults.append(f"chain list for {name}, which the netlists do not hold")
            continue
        for port, listed in chains.items():
            trace = traces[name].get(port)
            if trace is None:
                faults.append(f"{name}: no port {port}")
                continue
            if trace.end != listed["out"]:
                faults.append(f"{name} {port}: ends at {trace.end}, the chain list says {listed['out']}")
            compare(trace.flops, listed, faults, f"{name} {port}")

    # Every chain of the top, flat
    rows = []
    bench_chains = []
    for port, trace in sorted(traces[args.top].items(), key=lambda item: int(re.search(r"\d+", item[0]).group())):
        faults.extend(f"{port}: {fault}" for fault in trace.faults)
        length = len(trace.flops)
        if trace.end is None:
            rows.append((port, "-", length, "-", "broken", ""))
            continue
        clock = " ".join(sorted(trace.clocks)) or "-"
        verdict = "ok"
        if length > CHAIN_LIMIT:
            faults.append(f"{port}: {length} flops, over the limit of {CHAIN_LIMIT}")
            verdict = "too long"
        if len(trace.clocks) != 1:
            faults.append(f"{port}: flops on {len(trace.clocks)} clocks ({clock})")
            verdict = "clocks"
        if length == 0:
            faults.append(f"{port}: no flops")
            verdict = "empty"
        rows.append((port, trace.end, length, clock, verdict, " ".join(trace.blocks)))

    # Coverage of the scan flops
    chained = [flop for trace in traces[args.top].values() for flop in trace.flops]
    every = scan_flops(top, modules)
    if len(chained) != len(set(chained)):
        faults.append(f"{len(chained) - len(set(chained))} flops are on two chains")
    left_out = set(every) - set(chained)
    if left_out:
        faults.append(f"{len(left_out)} scan flops are on no chain, {sorted(left_out)[0]} first")
    unswapped = plain_flops(top, modules)
    if unswapped:
        faults.append(f"{len(unswapped)} flops have no scan input, {unswapped[0]} first")

    print(f"{'scan_in':<14} {'scan_out':<14} {'length':>6}  {'clock':<9} {'verdict':<9} through")
    for port, end, length, clock, verdict, blocks in rows:
        print(f"{port:<14} {end:<14} {length:>6}  {clock:<9} {verdict:<9} {blocks}")
    print(f"{len(chained)} of {len(every)} scan flops on {len(rows)} chains, longest {max((r[2] for r in rows), default=0)}")
    odd = [port for port, trace in traces[args.top].items() if trace.inverters % 2]
    if odd:
        print(f"chains with an odd number of inverters between flops: {', '.join(odd)}")

    # The simulation expects each chain list's own lengths, so that it judges the netlist apart from the
    # trace. Chains that only pass through a block (the banks' chains at the top) take the traced length.
    listed_top = lists.get(args.top, {})
    for port, trace in sorted(traces[args.top].items(), key=lambda item: int(re.search(r"\d+", item[0]).group())):
        if port in listed_top:
            bench_chains.append((port, listed_top[port]["out"], listed_top[port]["length"]))
        elif trace.end is not None:
            bench_chains.append((port, trace.end, len(trace.flops)))

    if args.bench:
        clocks = [port for port in top.ports if port in ("clk", "ring_clk")]
        write_bench(args.bench, top, bench_chains, clocks)

    for fault in faults[:30]:
        print(f"FAULT {fault}")
    if faults:
        print(f"scan trace: {len(faults)} faults")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
