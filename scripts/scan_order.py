import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

from check_floorplan import read_settings

# CELLS
# Stages the layout may put between two flops of a chain: input pin, output pin, inverting.
STAGES = [
    (re.compile(r"sg13g2_buf_\d+"), "A", "X", False),
    (re.compile(r"sg13g2_dlygate4sd\d_1"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+"), "A", "Y", True),
]
TIES = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
FLOP_OUTPUTS = {"Q": False, "Q_N": True}


class Failure(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"""\s*(?:
      (?P<escaped>\\\S+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
    | (?P<number>\d+)
    | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
    | (?P<symbol>[()\[\]{},;.:=])
    )""", re.S | re.X)
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def statements(text, path):
    """Token lists of (kind, value), one per statement, with the offset where each begins."""
    position = 0
    statement = []
    start = 0
    match = TOKEN.match
    while True:
        found = match(text, position)
        if not found:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise Failure(f"{path}:{line}: cannot read '{text[position:].lstrip()[:40]}'")
            break
        position = found.end()
        kind = found.lastgroup
        if kind == "comment":
            continue
        value = found.group(kind)
        if not statement:
            start = found.start(kind)
        if kind == "symbol" and value == ";":
            yield statement, start
            statement = []
        elif kind == "name" and value == "endmodule" and not statement:
            yield [(kind, value)], start
        else:
            statement.append((kind, value))
    if statement:
        line = text.count("\n", 0, start) + 1
        raise Failure(f"{path}:{line}: statement without its semicolon")


def identifier(token):
    if token.startswith("\\") and SIMPLE.fullmatch(token[1:]):
        return token[1:]
    return token


def bit(net, index):
    # A space keeps a bit of an escaped bus apart from an escaped name that ends in brackets.
    return f"{net}[{index}]" if not net.startswith("\\") else f"{net} [{index}]"


def shown(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").strip().lower()
    if base == "d":
        if not digits.isdigit():
            raise ValueError(text)
        binary = bin(int(digits))[2:]
    else:
        width = {"b": 1, "o": 3, "h": 4}[base]
        binary = "".join(digit * width if digit in "xz?" else format(int(digit, 16), f"0{width}b") for digit in digits)
    width = int(size) if size.strip() else 32
    return ["'" + value for value in binary.rjust(width, "0")[-width:]]


class Cursor:
    def __init__(self, tokens, text, offset, path):
        self.tokens = tokens
        self.index = 0
        self.text = text
        self.offset = offset
        self.path = path

    def fail(self, message):
        line = self.text.count("\n", 0, self.offset) + 1
        raise Failure(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def take(self):
        if self.index >= len(self.tokens):
            self.fail("statement ends early")
        self.index += 1
        return self.tokens[self.index - 1]

    def accept(self, symbol):
        if self.peek() == ("symbol", symbol):
            self.index += 1
            return True
        return False

    def expect(self, symbol):
        if not self.accept(symbol):
            found = self.peek()[1]
            self.fail(f"expected '{symbol}', found " + (f"'{found}'" if found else "the end of the statement"))

    def name(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found '{value}'")
        return identifier(value)

    def number(self):
        kind, value = self.take()
        if kind != "number":
            self.fail(f"expected a number, found '{value}'")
        return int(value)

    def done(self):
        if self.index != len(self.tokens):
            self.fail(f"unexpected '{self.peek()[1]}'")


class Netlist:
    def __init__(self):
        self.module = None
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.assigns = {}

    def bits(self, net):
        if net not in self.ranges:
            return [net]
        high, low = self.ranges[net]
        step = -1 if high >= low else 1
        return [bit(net, index) for index in range(high, low + step, step)]

    def expression(self, cursor):
        kind, value = cursor.take()
        if kind == "symbol" and value == "{":
            bits = []
            while True:
                bits += self.expression(cursor)
                if not cursor.accept(","):
                    cursor.expect("}")
                    return bits
        if kind == "constant":
            try:
                return constant_bits(value)
            except (ValueError, KeyError):
                cursor.fail(f"cannot read the constant {value}")
        if kind not in ("name", "escaped"):
            cursor.fail(f"cannot read '{value}' as a net")
        net = identifier(value)
        if not cursor.accept("["):
            return self.bits(net)
        high = low = cursor.number()
        if cursor.accept(":"):
            low = cursor.number()
        cursor.expect("]")
        step = -1 if high >= low else 1
        return [bit(net, index) for index in range(high, low + step, step)]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    netlist = Netlist()
    ended = False
    for tokens, offset in statements(text, path):
        cursor = Cursor(tokens, text, offset, path)
        keyword = tokens[0][1] if tokens and tokens[0][0] == "name" else None
        if ended:
            cursor.fail("statement after endmodule")
        if keyword == "module":
            if netlist.module:
                cursor.fail(f"second module in a flat netlist, after {netlist.module}")
            cursor.take()
            netlist.module = cursor.name()
            if any(token in (("name", "input"), ("name", "output"), ("name", "inout")) for token in tokens):
                cursor.fail("port directions in the module header are not read")
            continue
        if netlist.module is None:
            cursor.fail("statement before the module")
        if keyword == "endmodule":
            ended = True
        elif keyword in ("input", "output", "inout", "wire"):
            cursor.take()
            if cursor.peek() == ("name", "wire"):
                cursor.take()
            span = None
            if cursor.accept("["):
                high = cursor.number()
                cursor.expect(":")
                span = (high, cursor.number())
                cursor.expect("]")
            while True:
                net = cursor.name()
                if span:
                    netlist.ranges[net] = span
                if keyword == "input":
                    netlist.inputs.update(netlist.bits(net))
                elif keyword == "output":
                    netlist.outputs.update(netlist.bits(net))
                elif keyword == "inout":
                    cursor.fail(f"inout port {shown(net)}")
                if not cursor.accept(","):
                    break
            cursor.done()
        elif keyword == "assign":
            cursor.take()
            while True:
                left = netlist.expression(cursor)
                cursor.expect("=")
                right = netlist.expression(cursor)
                if len(left) != len(right):
                    cursor.fail(f"assign of {len(right)} bits to {len(left)}")
                netlist.assigns.update(zip(left, right))
                if not cursor.accept(","):
                    break
            cursor.done()
        else:
            cell = cursor.name()
            name = cursor.name()
            if name in netlist.instances:
                cursor.fail(f"second instance {shown(name)}")
            pins = {}
            cursor.expect("(")
            if not cursor.accept(")"):
                while True:
                    cursor.expect(".")
                    pin = cursor.name()
                    cursor.expect("(")
                    if cursor.accept(")"):
                        pins[pin] = []
                    else:
                        pins[pin] = netlist.expression(cursor)
                        cursor.expect(")")
                    if not cursor.accept(","):
                        break
                cursor.expect(")")
            cursor.done()
            netlist.instances[name] = (cell, pins)
    if not ended:
        raise Failure(f"{path}: no endmodule")
    return netlist


# CHAIN REPORT
def read_chain_report(path):
    """Clock, length, first and last flop of each chain, by index."""
    chains = {}
    row = re.compile(r"(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\S+) \.\.\. (\S+)")
    with open(path) as handle:
        lines = [line.rstrip() for line in handle]
    if not lines or lines[0].split()[:3] != ["chain", "clock", "flops"]:
        raise Failure(f"{path}: no header line 'chain clock flops ...'")
    for number, line in enumerate(lines[1:], 2):
        if not line:
            continue
        match = row.fullmatch(line)
        if not match:
            raise Failure(f"{path}:{number}: cannot read '{line}'")
        index, clock, length, _, first, last = match.groups()
        if int(index) in chains:
            raise Failure(f"{path}:{number}: chain {index} again")
        chains[int(index)] = {"clock": clock, "length": int(length),
                              "first": re.sub(r"\\(.)", r"\1", first), "last": re.sub(r"\\(.)", r"\1", last)}
    if not chains:
        raise Failure(f"{path}: no chain")
    return chains


# TRACING
class Design:
    def __init__(self, netlist, scan_flops, clock_gates):
        self.netlist = netlist
        self.kinds = {}
        self.drivers = {}
        self.connections = defaultdict(list)
        self.flops = []
        doubled = set()
        for bit_name in netlist.inputs:
            self.drivers[bit_name] = ("port", bit_name)
        for left, right in netlist.assigns.items():
            if left in self.drivers:
                doubled.add(left)
            self.drivers[left] = ("assign", right)
        for name, (cell, pins) in netlist.instances.items():
            kind = self.kind(cell, scan_flops, clock_gates)
            if kind[0] == "flop":
                self.flops.append(name)
            elif kind[0] is None and "SCD" in pins:
                raise Failure(f"{shown(name)} has a scan input but its cell {cell} is not in the flow's scan flops")
            for pin, nets in pins.items():
                for net in nets:
                    self.connections[net].append((name, pin))
            for pin in self.outputs(kind):
                for net in pins.get(pin, []):
                    if net in self.drivers:
                        doubled.add(net)
                    self.drivers[net] = ("cell", name, pin)
        self.doubled = doubled

    def kind(self, cell, scan_flops, clock_gates):
        if cell not in self.kinds:
            if cell in scan_flops:
                self.kinds[cell] = ("flop",)
            elif cell in clock_gates:
                self.kinds[cell] = ("gate", "CLK", "GCLK")
            elif cell in TIES:
                self.kinds[cell] = ("tie", TIES[cell])
            else:
                stage = next(((pin_in, pin_out, inverting) for pattern, pin_in, pin_out, inverting in STAGES
                              if pattern.fullmatch(cell)), None)
                self.kinds[cell] = ("stage",) + stage if stage else (None,)
        return self.kinds[cell]

    def outputs(self, kind):
        if kind[0] == "flop":
            return FLOP_OUTPUTS
        if kind[0] == "tie":
            return [kind[1]]
        if kind[0] in ("stage", "gate"):
            return [kind[2]]
        return []

    def pin_net(self, name, pin):
        nets = self.netlist.instances[name][1].get(pin)
        if nets is None or len(nets) != 1:
            raise Failure(f"{shown(name)} has no single net on its pin {pin}")
        return nets[0]

    def trace(self, net, sink):
        """Source of a scan input, back through buffers, delay cells and inverters.

        Returns the source (a scan flop's name, an input port bit or a constant), the flop pin,
        the inversions and the count of stages passed.
        """
        inversions = stages = 0
        seen = set()
        while True:
            if net.startswith("'"):
                return ("constant", net), None, inversions, stages
            if net in seen:
                raise Failure(f"{sink} sits behind a loop of buffers at net {shown(net)}")
            seen.add(net)
            if net in self.doubled:
                raise Failure(f"{sink} is reached from net {shown(net)}, which has two drivers")
            driver = self.drivers.get(net)
            if driver is None:
                others = sorted({f"{self.netlist.instances[name][0]} {shown(name)}"
                                 for name, _ in self.connections[net]
                                 if self.kinds[self.netlist.instances[name][0]][0] is None})
                if others:
                    raise Failure(f"{sink} is reached from net {shown(net)}, which only connects cells that are no "
                                  f"buffer, delay cell, inverter or scan flop: {', '.join(others[:3])}")
                raise Failure(f"{sink} is reached from net {shown(net)}, which has no driver")
            if driver[0] == "port":
                return ("port", net), None, inversions, stages
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, name, pin = driver
            kind = self.kinds[self.netlist.instances[name][0]]
            if kind[0] == "flop":
                return ("flop", name), pin, inversions + FLOP_OUTPUTS[pin], stages
            if kind[0] == "tie":
                return ("constant", "'1" if pin == "L_HI" else "'0"), None, inversions, stages
            if kind[0] != "stage":
                raise Failure(f"{sink} is reached through {self.netlist.instances[name][0]} {shown(name)}, "
                              f"which is no buffer, delay cell or inverter")
            stages += 1
            inversions += kind[3]
            net = self.pin_net(name, kind[1])

    def clock(self, name):
        """Input port at the root of a flop's clock, back through buffers, inverters and clock gates."""
        net = self.pin_net(name, "CLK")
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return net
            if driver[0] == "assign":
                net = driver[1]
                continue
            kind = self.kinds[self.netlist.instances[driver[1]][0]]
            if kind[0] not in ("stage", "gate"):
                return None
            net = self.pin_net(driver[1], kind[1])
        return None


def port_bits(port, directions):
    found = {}
    pattern = re.compile(re.escape(port) + r"\[(\d+)\]")
    for net in directions:
        match = pattern.fullmatch(net)
        if match:
            found[int(match.group(1))] = net
    return found


def follow(design, chains, scan_in, scan_out, spare_prefix):
    """Every chain in shift order, with the faults found on the way.

    Each scan input of a flop and each scan output port is traced back to its source first, and
    the chains are then walked from their scan_in ports.
    """
    errors = []
    successors = defaultdict(list)
    sources = {}
    sinks = [("flop", name) for name in design.flops] + [("port", net) for net in scan_out.values()]
    for sink in sinks:
        spare = sink[0] == "flop" and shown(sink[1]).startswith(spare_prefix)
        label = f"SCD of {shown(sink[1])}" if sink[0] == "flop" else sink[1]
        try:
            net = design.pin_net(sink[1], "SCD") if sink[0] == "flop" else sink[1]
            source, pin, inversions, stages = design.trace(net, label)
        except Failure as failure:
            if not spare:
                errors.append(str(failure))
            continue
        if spare and source[0] == "constant":
            continue
        sources[sink] = source
        successors[source].append((sink, pin, inversions, stages))

    def pins(following):
        return ", ".join(f"SCD of {shown(sink[1])}" if sink[0] == "flop" else sink[1] for sink, *_ in following[:3])

    orders = {}
    visited = set()
    branched = set()
    for index in sorted(chains):
        order = []
        stages = 0
        inversions = 0
        current = ("port", scan_in[index])
        while True:
            following = successors.get(current, [])
            here = current[1] if current[0] == "port" else shown(current[1])
            if not following:
                errors.append(f"chain {index} ends nowhere: {here} drives no scan input and no scan output")
                break
            if len(following) > 1:
                errors.append(f"chain {index} branches at {here} to {len(following)} scan pins: {pins(following)}")
                branched.add(current)
                break
            sink, pin, count, passed = following[0]
            inversions += count
            stages += passed
            if order:
                order[-1]["pin"] = pin
            if sink[0] == "port":
                if sink[1] != scan_out[index]:
                    errors.append(f"chain {index} ends at {sink[1]}, not at {scan_out[index]}")
                break
            if sink in visited:
                errors.append(f"chain {index} loops back to {shown(sink[1])}")
                break
            visited.add(sink)
            order.append({"instance": sink[1], "name": shown(sink[1]), "inversions": inversions, "pin": None})
            current = sink
        orders[index] = {"flops": order, "stages": stages, "inversions": inversions}

    # Branches and flops off the chains
    for source, following in successors.items():
        if len(following) > 1 and source[0] != "constant" and source not in branched:
            here = source[1] if source[0] == "port" else shown(source[1])
            errors.append(f"{here} branches to {len(following)} scan pins off the chains: {pins(following)}")

    roots = {}

    def root(flop):
        path = {}
        while flop not in roots:
            if flop in path:
                cycle = list(path)[path[flop]:]
                result = (min(cycle), len(cycle))
                break
            path[flop] = len(path)
            source = sources.get(flop)
            if not source or source[0] != "flop" or source in visited:
                result = (flop, 0)
                break
            flop = source
        else:
            result = roots[flop]
        for member in path:
            roots[member] = result
        return result

    spares = 0
    loose = defaultdict(list)
    for name in design.flops:
        if ("flop", name) in visited:
            continue
        if shown(name).startswith(spare_prefix):
            spares += 1
            continue
        loose[root(("flop", name))].append(name)
    for (head, looped), names in loose.items():
        source = sources.get(head)
        if looped:
            cause = f"a loop of {looped} through {shown(head[1])} and the flops it drives"
        elif source is None:
            cause = f"a piece from {shown(head[1])}, whose scan input could not be traced"
        elif source[0] == "constant":
            cause = f"a piece from {shown(head[1])}, whose scan input is tied to {source[1][1]}"
        elif source[0] == "port":
            cause = f"a piece from {shown(head[1])}, whose scan input comes from port {source[1]}"
        else:
            cause = f"a piece from {shown(head[1])}, whose scan input comes from {shown(source[1])} on a chain"
        errors.append(f"{len(names)} scan flops on no chain, in {cause}")
    return orders, spares, errors


# ORDER FILE
def write_order(arguments):
    settings = read_settings(arguments.settings)
    report = read_chain_report(arguments.chains)
    netlist = read_netlist(arguments.netlist)
    if netlist.module != arguments.top:
        raise Failure(f"{arguments.netlist}: module {netlist.module}, not {arguments.top}")
    scan_in = port_bits(settings["scan_in_port"][0], netlist.inputs)
    scan_out = port_bits(settings["scan_out_port"][0], netlist.outputs)
    if sorted(scan_in) != sorted(report) or sorted(scan_out) != sorted(report):
        raise Failure(f"chains {sorted(report)} in the chain report, but scan inputs {sorted(scan_in)} "
                      f"and scan outputs {sorted(scan_out)} in the netlist")
    design = Design(netlist, set(settings["scan_flops"]), set(settings["clock_gate_masters"]))
    orders, spares, errors = follow(design, report, scan_in, scan_out, settings["spare_prefix"][0] + "_")

    # Against the chain report
    for index, chain in sorted(orders.items()):
        expected = report[index]
        flops = chain["flops"]
        print(f"chain {index} on {expected['clock']}: {len(flops)} flops (report {expected['length']}), "
              f"{chain['stages']} buffers, delay cells and inverters, {chain['inversions']} inversions")
        if len(flops) != expected["length"]:
            errors.append(f"chain {index} holds {len(flops)} flops, the chain report {expected['length']}")
        elif flops and (flops[0]["name"], flops[-1]["name"]) != (expected["first"], expected["last"]):
            errors.append(f"chain {index} runs from {flops[0]['name']} to {flops[-1]['name']}, "
                          f"the chain report from {expected['first']} to {expected['last']}")
        clocks = defaultdict(list)
        for flop in flops:
            clocks[design.clock(flop["instance"])].append(flop["name"])
        for clock, names in clocks.items():
            if clock != expected["clock"]:
                errors.append(f"chain {index} on {expected['clock']} holds {len(names)} flops clocked from "
                              f"{clock or 'no input port'}, such as {names[0]}")
        odd = [flop for flop in flops if flop["inversions"] % 2]
        if odd or chain["inversions"] % 2:
            where = f"first at {odd[0]['name']}" if odd else "at its scan output"
            errors.append(f"chain {index} inverts: an odd count of inversions {where}")
    if errors:
        for error in errors[:20]:
            print(f"FAIL  {error}")
        raise Failure(f"{len(errors)} fault{'s' if len(errors) > 1 else ''} in {arguments.netlist}")

    lines = [f"# Generated by make scan-order from {from_project(arguments.netlist)} and {from_project(arguments.chains)}."
             " Do not edit."]
    for index, chain in sorted(orders.items()):
        lines.append(f"chain {index} {scan_in[index]} {scan_out[index]} length {len(chain['flops'])} "
                     f"clock {report[index]['clock']}")
        lines += [f"{position} {flop['name']} {flop['inversions']} {flop['pin']}"
                  for position, flop in enumerate(chain["flops"], 1)]
    partial = arguments.out + ".partial"
    with open(partial, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(partial, arguments.out)
    total = sum(len(chain["flops"]) for chain in orders.values())
    print(f"{total} flops on {len(orders)} chains, {spares} spare flops on none; wrote {arguments.out}")


def from_project(path):
    """A path as seen from the project's root, so that the header is the same in every checkout,
    also when make runs in a tree whose folders link to the project's."""
    root = os.path.dirname(os.path.dirname(os.path.realpath(__file__)))
    return os.path.relpath(os.path.abspath(path), root)


def main():
    parser = argparse.ArgumentParser(description="Writes the shift order of every scan chain of a gate-level netlist.")
    parser.add_argument("--netlist", required=True, help="flat gate-level netlist")
    parser.add_argument("--chains", required=True, help="the layout's chain report")
    parser.add_argument("--settings", required=True, help="the flow's settings.tcl")
    parser.add_argument("--top", default="fringe_tracker")
    parser.add_argument("--out", required=True, help="order file to write")
    arguments = parser.parse_args()
    try:
        write_order(arguments)
    except (OSError, Failure, subprocess.CalledProcessError) as failure:
        sys.exit(f"scan order failed: {failure}")


if __name__ == "__main__":
    main()
