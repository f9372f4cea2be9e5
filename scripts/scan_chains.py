#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Trace scan chains in a netlist, judge shift runs
# ============================================================================

import argparse
import csv
import pathlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}


class NetlistError(Exception):
    pass


# ============================================================================
# Structural Verilog reader
# ============================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                yield statement
            yield ["endmodule"]
            statement = []
        else:
            statement.append(token)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def parse_range(tokens, at):
    """Returns (msb, lsb, next index) for a [msb:lsb] or [bit] at tokens[at]."""
    if at < len(tokens) and tokens[at] == "[":
        msb = int(tokens[at + 1])
        if tokens[at + 2] == ":":
            return msb, int(tokens[at + 3]), at + 5
        return msb, msb, at + 3
    return None, None, at


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def expand(module, tokens):
    """Bits of a connection expression, most significant first."""
    bits = []
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token in "{},":
            at += 1
            continue
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            bits.extend(f"1'b{(number >> k) & 1}" for k in reversed(range(int(width))))
            at += 1
            continue
        name = net_name(token)
        msb, lsb, at = parse_range(tokens, at + 1)
        if msb is None and name in module.widths:
            msb, lsb = module.widths[name]
        if msb is None:
            bits.append(name)
        else:
            bits.extend(f"{name}[{k}]" for k in bit_range(msb, lsb))
    return bits


def parse_netlist(paths):
    modules = {}
    for path in paths:
        module = None
        for statement in split_statements(tokens_of(pathlib.Path(path).read_text())):
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                module = Module(net_name(statement[1]))
                modules[module.name] = module
            elif head == "endmodule":
                module = None
            elif module is None:
                continue
            elif head in ("input", "output", "inout", "wire"):
                msb, lsb, at = parse_range(statement, 1)
                for token in statement[at:]:
                    if token == ",":
                        continue
                    name = net_name(token)
                    if msb is not None:
                        module.widths[name] = (msb, lsb)
                    if head != "wire":
                        module.ports[name] = (head, msb, lsb)
            elif head == "assign":
                raise NetlistError(f"{path}: assign statements are not supported ({' '.join(statement[:6])})")
            else:
                parse_instance(module, statement, path)
    return modules


def parse_instance(module, statement, path):
    cell = net_name(statement[0])
    at = 1
    if statement[at] == "#":
        raise NetlistError(f"{path}: parameterized instance of {cell}")
    name = net_name(statement[at])
    at += 1
    if statement[at] != "(":
        raise NetlistError(f"{path}: unparsed statement: {' '.join(statement[:8])}")
    conns = {}
    at += 1
    while at < len(statement):
        if statement[at] == ".":
            pin = statement[at + 1]
            depth = 0
            start = at + 3
            at = start
            while True:
                if statement[at] == "(":
                    depth += 1
                elif statement[at] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                at += 1
            conns[pin] = expand(module, statement[start:at])
        at += 1
    module.instances[name] = (cell, conns)


def index_module(module, modules):
    for name, (cell, conns) in module.instances.items():
        child = modules.get(cell)
        for pin, bits in conns.items():
            if child is not None:
                if pin not in child.ports:
                    raise NetlistError(f"{module.name}/{name}: {cell} has no port {pin}")
                direction, msb, lsb = child.ports[pin]
                indexes = [None] if msb is None else bit_range(msb, lsb)
                if len(indexes) != len(bits):
                    raise NetlistError(f"{module.name}/{name}: {pin} connects {len(bits)} bits to {len(indexes)}")
                is_output = direction == "output"
            else:
                indexes = [None] if len(bits) == 1 else list(reversed(range(len(bits))))
                is_output = pin in OUTPUT_PINS
            for bit, index in zip(bits, indexes):
                if bit.startswith("1'b"):
                    continue
                if is_output:
                    module.drivers[bit] = (name, pin, index)
                else:
                    module.loads.setdefault(bit, []).append((name, pin, index))


# ============================================================================
# Cells
# ============================================================================

def cell_kind(cell):
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    for kind, pattern in (("scan_flop", r"SDFH"), ("falling_scan_flop", r"SDFL"), ("lockup", r"DLL|DHL"),
                          ("buffer", r"BUF|HB\d"), ("inverter", r"INV|CKINV"), ("clock_gate", r"ICG"),
                          ("flop", r"DFF")):
        if re.match(pattern, base):
            return kind
    return "other"


# ============================================================================
# Tracing
# ============================================================================

class Tracer:
    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"module {top} not found in the netlists")
        self.modules = modules
        self.top = top
        for module in modules.values():
            index_module(module, modules)

    def instance_path(self, context, name):
        return "/".join([item[1] for item in context[1:]] + [name])

    def clock_root(self, context, net, inverted=False, depth=0):
        """Follows a clock pin back through buffers, inverters, clock gates and ports."""
        module = self.modules[context[-1][0]]
        if depth > 200:
            raise NetlistError(f"clock path of {net} too deep")
        if net in module.drivers:
            name, pin, index = module.drivers[net]
            cell, conns = module.instances[name]
            kind = cell_kind(cell)
            if kind in ("buffer", "inverter"):
                return self.clock_root(context, conns["A"][0], inverted ^ (kind == "inverter"), depth + 1)
            if kind == "clock_gate":
                return self.clock_root(context, conns["CLK"][0], inverted, depth + 1)
            return None, f"{self.instance_path(context, name)}/{pin}"
        port = net.split("[")[0]
        if port in module.ports and module.ports[port][0] == "input":
            if len(context) == 1:
                return ("~" if inverted else "") + net, None
            parent_context = context[:-1]
            parent = self.modules[parent_context[-1][0]]
            _, conns = parent.instances[context[-1][1]]
            direction, msb, lsb = module.ports[port]
            bits = conns.get(port)
            if bits is None:
                return None, f"{self.instance_path(context[:-1], context[-1][1])}/{port} unconnected"
            if msb is None:
                outer = bits[0]
            else:
                outer = bits[bit_range(msb, lsb).index(int(net.split("[")[1].rstrip("]")))]
            if outer.startswith("1'b"):
                return None, f"{self.instance_path(context[:-1], context[-1][1])}/{net} tied to {outer}"
            return self.clock_root(parent_context, outer, inverted, depth + 1)
        return None, f"{net} undriven"

    def follow(self, context, net, parity):
        """Next scan element reached from a net through buffers and inverters."""
        module = self.modules[context[-1][0]]
        found = []
        frontier = [(net, parity)]
        seen = set()
        while frontier:
            current, current_parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            port = current.split("[")[0]
            if port == "scan_out" and module.ports.get(port, ("",))[0] == "output":
                found.append(("port", current, None, current_parity))
            for name, pin, index in module.loads.get(current, []):
                cell, conns = module.instances[name]
                if cell in self.modules:
                    if pin == "scan_in":
                        found.append(("block", name, index, current_parity))
                    continue
                kind = cell_kind(cell)
                if kind in ("scan_flop", "falling_scan_flop") and pin == "SI":
                    found.append((kind, name, None, current_parity))
                elif kind == "lockup" and pin == "D":
                    found.append(("lockup", name, None, current_parity))
                elif kind in ("buffer", "inverter") and pin == "A":
                    frontier.append((conns["Y"][0], current_parity ^ (kind == "inverter")))
        return found

    def trace(self, context, start_net, label, parity=0):
        """Elements from a scan_in net to the scan_out port of the same module."""
        module = self.modules[context[-1][0]]
        elements = []
        visited = set()
        net = start_net
        while True:
            found = self.follow(context, net, parity)
            where = f"{label}: after {elements[-1]['instance'] if elements else start_net}"
            if not found:
                raise NetlistError(f"{where}, the chain reaches no scan input")
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found)
                raise NetlistError(f"{where}, the chain forks to {names}")
            kind, name, index, parity = found[0]
            if kind == "port":
                return elements, name, parity
            if (name, index) in visited:
                raise NetlistError(f"{where}, the chain loops back to {name}")
            visited.add((name, index))
            if kind == "falling_scan_flop":
                raise NetlistError(f"{where}: falling-edge scan flop {name} is not supported")
            cell, conns = module.instances[name]
            if kind == "block":
                child = self.modules[cell]
                inner_context = context + [(cell, name)]
                inner, end_port, parity = self.trace(inner_context, f"scan_in[{index}]", f"{label} in {name}",
                                                     parity)
                elements.extend(inner)
                end_index = int(end_port.split("[")[1].rstrip("]"))
                out_bits = conns["scan_out"]
                _, msb, lsb = child.ports["scan_out"]
                net = out_bits[bit_range(msb, lsb).index(end_index)]
                if net.startswith("1'b"):
                    raise NetlistError(f"{label}: {name}/scan_out[{end_index}] is tied to {net}")
                continue
            clock, problem = self.clock_root(context, conns["CLK"][0])
            if problem:
                raise NetlistError(f"{label}: clock of {self.instance_path(context, name)} is not a port ({problem})")
            if kind == "scan_flop":
                parity ^= 1
                net = conns["QN"][0]
            else:
                net = conns["Q"][0]
            elements.append({"instance": self.instance_path(context, name), "cell": cell,
                             "kind": "flop" if kind == "scan_flop" else "lockup", "clock": clock})

    def all_chains(self):
        top = self.modules[self.top]
        for port in ("scan_in", "scan_out"):
            if port not in top.ports or top.ports[port][1] is None:
                raise NetlistError(f"{self.top} has no {port} bus")
        _, msb, lsb = top.ports["scan_in"]
        chains = []
        for index in sorted(bit_range(msb, lsb)):
            label = f"chain {index}"
            elements, end_port, parity = self.trace([(self.top, None)], f"scan_in[{index}]", label)
            if end_port != f"scan_out[{index}]":
                raise NetlistError(f"{label}: scan_in[{index}] arrives at {end_port}")
            chains.append({"index": index, "scan_in": f"scan_in[{index}]", "scan_out": end_port,
                           "elements": elements, "inverting": parity})
        return chains

    def scan_flop_total(self, name=None):
        module = self.modules[name or self.top]
        total = 0
        for cell, _ in module.instances.values():
            if cell in self.modules:
                total += self.scan_flop_total(cell)
            elif cell_kind(cell) == "scan_flop":
                total += 1
        return total


# ============================================================================
# Commands
# ============================================================================

def command_trace(args):
    try:
        tracer = Tracer(parse_netlist(args.netlist), args.top)
        chains = tracer.all_chains()
    except NetlistError as error:
        print(f"FAIL trace: {error}")
        return 1
    out = pathlib.Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)

    # Description for the integrator
    summary_path = out / f"{args.top}_chains.csv"
    cells_path = out / f"{args.top}_chain_cells.csv"
    with open(summary_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "scan_in", "scan_out", "length", "flops", "lockup_latches",
                         "shift_cycles", "clock", "inverting"])
        for chain in chains:
            flops = sum(1 for item in chain["elements"] if item["kind"] == "flop")
            latches = len(chain["elements"]) - flops
            clocks = sorted({item["clock"] for item in chain["elements"]})
            chain.update(flops=flops, latches=latches, clocks=clocks)
            writer.writerow([chain["index"], chain["scan_in"], chain["scan_out"], len(chain["elements"]),
                             flops, latches, flops, " ".join(clocks), chain["inverting"]])
    with open(cells_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "position", "instance", "cell", "kind", "clock"])
        for chain in chains:
            for position, item in enumerate(chain["elements"]):
                writer.writerow([chain["index"], position, item["instance"], item["cell"], item["kind"], item["clock"]])

    # Expected streams for the shift bench
    with open(out / f"{args.top}_chains.args", "w") as handle:
        words = [f"+chains={len(chains)}"]
        for chain in chains:
            words += [f"+chain_flops{chain['index']}={chain['flops']}", f"+chain_invert{chain['index']}={chain['inverting']}"]
        handle.write(" ".join(words) + "\n")

    on_chains = sum(chain["flops"] for chain in chains)
    total = tracer.scan_flop_total()
    for chain in chains:
        print(f"chain {chain['index']:2d}  {chain['scan_in']:>12} -> {chain['scan_out']:<13} length {len(chain['elements']):5d}"
              f"  ({chain['flops']} flops, {chain['latches']} lockup)  clock {' '.join(chain['clocks'])}"
              f"  {'inverting' if chain['inverting'] else 'non-inverting'}")
    print(f"{len(chains)} chains, {on_chains} of {total} scan flops on chains")
    print(f"description: {summary_path} {cells_path}")
    if on_chains > total:
        print("FAIL trace: a scan flop is counted on two chains")
        return 1
    return 0


RESULT = re.compile(r"^CHAIN (\d+) flops (\d+) invert (\d) compared (\d+) (PASS|FAIL)(?: measured (\S+))?$")


def command_judge(args):
    with open(args.summary) as handle:
        expected = {int(row["chain"]): row for row in csv.DictReader(handle)}
    results = {}
    verdict = None
    problems = []
    with open(args.log) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = RESULT.match(line)
            if match:
                results[int(match.group(1))] = match
            elif line in ("SCAN PASS", "SCAN FAIL"):
                verdict = line
            elif line.startswith(("NOTE", "- ", "ERROR")) or not line.strip():
                if line.startswith("ERROR"):
                    problems.append(line)
            else:
                problems.append(f"{args.log}:{number}: unparsed line: {line}")
    status = 0
    print(f"{'chain':>5}  {'scan_in':>12}  {'scan_out':>13}  {'length':>6}  {'flops':>5}  {'clock':<6}  result")
    for index, row in sorted(expected.items()):
        match = results.get(index)
        if match is None:
            outcome = "FAIL no result"
        elif int(match.group(2)) != int(row["flops"]) or int(match.group(3)) != int(row["inverting"]):
            outcome = "FAIL bench ran another description"
        elif match.group(5) == "PASS":
            outcome = f"PASS ({match.group(4)} bits)"
        else:
            outcome = f"FAIL shift mismatch, measured {match.group(6) or 'no delay that fits'}"
        if not outcome.startswith("PASS"):
            status = 1
        print(f"{index:5d}  {row['scan_in']:>12}  {row['scan_out']:>13}  {row['length']:>6}  {row['flops']:>5}  "
              f"{row['clock']:<6}  {outcome}")
    extra = sorted(set(results) - set(expected))
    if extra:
        problems.append(f"results for chains not in the description: {extra}")
    if verdict is None:
        problems.append("no SCAN PASS or SCAN FAIL line")
    for problem in problems:
        print(problem)
    if problems or verdict != "SCAN PASS":
        status = 1
    print(f"{'SCAN PASS' if status == 0 else 'FAIL scan'}: {len(expected)} chains, {args.name}")
    return status


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace", help="trace every chain and write the description")
    trace.add_argument("--top", required=True)
    trace.add_argument("--out-dir", required=True)
    trace.add_argument("netlist", nargs="+")
    judge = commands.add_parser("judge", help="judge a shift run against the description")
    judge.add_argument("--summary", required=True)
    judge.add_argument("--log", required=True)
    judge.add_argument("--name", default="")
    args = parser.parse_args()
    sys.exit(command_trace(args) if args.command == "trace" else command_judge(args))


if __name__ == "__main__":
    main()
