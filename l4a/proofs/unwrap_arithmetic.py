#!/usr/bin/env python3
import argparse
import json
import random
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


REPLAY_VECTORS = 64


class Unsupported(Exception):
    pass


def parameter(cell, name, default=None):
    if name not in cell["parameters"]:
        return default
    value = cell["parameters"][name]
    return int(value, 2) if isinstance(value, str) else int(value)


def signed_range(length):
    return -(1 << (length - 1)), (1 << (length - 1)) - 1


# INPUT FIELDS
# Every input port is cut into atoms at each boundary of a field read anywhere, and each atom is
# an integer variable with its range. A field is then a sum of atoms, signed through its top atom.
class Inputs:
    def __init__(self, widths):
        self.widths = widths
        self.cuts = {port: {0, width} for port, width in widths.items()}

    def field(self, port, low, length, signed):
        self.cuts[port].update((low, low + length))
        if signed:
            self.cuts[port].add(low + length - 1)
        return f"@field:{port}:{low}:{length}:{int(signed)}@"

    def atoms(self, port):
        cuts = sorted(self.cuts[port])
        return list(zip(cuts, cuts[1:]))

    def declarations(self):
        lines = []
        for port in sorted(self.widths):
            for low, high in self.atoms(port):
                name = f"input_{port}_{low}_{high - 1}"
                lines.append(f"(declare-fun {name} () Int)")
                lines.append(f"(assert (and (<= 0 {name}) (< {name} {1 << (high - low)})))")
        return lines

    def expand(self, text):
        def replace(match):
            port, low, length, signed = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4) == "1"
            terms = []
            for atom_low, atom_high in self.atoms(port):
                if atom_low < low or atom_high > low + length:
                    continue
                name = f"input_{port}_{atom_low}_{atom_high - 1}"
                if signed and atom_high == low + length:
                    # The top atom of a signed field is its sign bit alone.
                    terms.append(f"(* {-(1 << (atom_low - low))} {name})")
                else:
                    terms.append(f"(* {1 << (atom_low - low)} {name})")
            return f"(+ {' '.join(terms)})" if len(terms) > 1 else terms[0]
        return re.sub(r"@field:(\w+):(\d+):(\d+):([01])@", replace, text)


# INTEGER MODEL
# A cell output is an integer congruent to its bit vector modulo 2^width. Where a cell reads a
# signal whose exact value matters (an operand narrower than the cell, a compare, the top of a
# sign-extended slice), the signal's integer must lie in its own range, and that range is an
# obligation of its own. A slice of bits low upwards is the floor of the integer by 2^low.
class Module:
    def __init__(self, label, netlist, inputs):
        self.label = label
        self.module = netlist
        self.inputs = inputs
        self.driver = {}
        self.cache = {}
        self.flags = set()
        self.cuts = {}
        self.definitions = []
        self.obligations = []
        for name, port in netlist["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("input", name, index)
        for name, cell in netlist["cells"].items():
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][port]):
                        self.driver[bit] = ("cell" if port == "Y" else "other", name, index)

    def net_name(self, bit):
        names = [name for name, net in self.module["netnames"].items() if not net["hide_name"] and bit in net["bits"]]
        return min(names, key=len) if names else None

    def runs(self, bits):
        runs = []
        for bit in bits:
            if isinstance(bit, str):
                if bit not in ("0", "1"):
                    raise Unsupported(f"{self.label}: undefined constant bit {bit}")
                source = ("const", bit, 0)
            elif bit in self.cuts:
                source = ("cut",) + self.cuts[bit]
            else:
                source = self.driver.get(bit)
                if source is None:
                    raise Unsupported(f"{self.label}: undriven net {self.net_name(bit)}")
                if source[0] == "other":
                    raise Unsupported(f"{self.label}: output of {source[1]} other than Y")
            last = runs[-1] if runs else None
            if (last and last[0] != "const" and source[0] == last[0] and source[1] == last[1]
                    and source[2] == last[2] + last[3]):
                runs[-1] = (last[0], last[1], last[2], last[3] + 1)
            elif last and last[0] == "const" and source[0] == "const":
                runs[-1] = ("const", last[1] + bit, 0, last[3] + 1)
            else:
                runs.append((source[0], source[1] if source[0] != "const" else bit, source[2], 1))
        return runs

    def run_text(self, run):
        kind, name, low, length = run
        if kind == "input":
            return f"{name}[{low + length - 1}:{low}]"
        if kind == "const":
            return f"{length}'b{name[::-1]}"
        if kind == "cut":
            return f"{name}[{low + length - 1}:{low}]"
        return f"{self.cell_net(name)}[{low + length - 1}:{low}]"

    # SIGNALS
    # signal() gives the integer of a bit vector read as signed or unsigned, exact or only
    # modulo 2^len(bits). Copies of a net at the top are a sign extension and zeros a zero
    # extension, and either needs the exact value of the run below it.
    def signal(self, bits, signed, exact, where):
        top = len(bits)
        while top > 1 and not isinstance(bits[top - 1], str) and bits[top - 1] == bits[top - 2]:
            top -= 1
        sign_extended = top < len(bits)
        zero_extended = False
        if not sign_extended:
            while top > 1 and bits[top - 1] == "0":
                top -= 1
            zero_extended = top < len(bits)
        if sign_extended and exact and not signed:
            raise Unsupported(f"{self.label}: sign-extended signal read unsigned at {where}")
        top_signed = sign_extended or (signed and not zero_extended)
        top_exact = exact or sign_extended or zero_extended
        core = self.runs(bits[:top])
        terms = []
        offset = 0
        for index, run in enumerate(core):
            last = index == len(core) - 1
            value = self.run_value(run, top_signed and last, top_exact or not last, last, where)
            terms.append(value if offset == 0 else f"(* {1 << offset} {value})")
            offset += run[3]
        return f"(+ {' '.join(terms)})" if len(terms) > 1 else terms[0]

    def run_value(self, run, signed, exact, last, where):
        kind, name, low, length = run
        if kind == "const":
            number = int(name[::-1], 2)
            if signed and name[-1] == "1":
                number -= 1 << length
            return str(number) if number >= 0 else f"(- {-number})"
        if kind == "input":
            return self.inputs.field(name, low, length, signed)
        value = name if kind == "cut" else self.cell_value(name)
        if low:
            value = f"(div {value} {1 << low})"
        if not last:
            return f"(mod {value} {1 << length})"
        if exact and not (name in self.flags and low == 0):
            bottom, top = signed_range(length) if signed else (0, (1 << length) - 1)
            self.obligations.append((f"{self.label}: {self.run_text(run)} fits {length} bits "
                                     f"{'signed' if signed else 'unsigned'} ({where})",
                                     f"(and (<= {bottom} {value}) (<= {value} {top}))"))
        return value

    def cell_net(self, name):
        cell = self.module["cells"][name]
        output = cell["connections"].get("Y") or next(
            bits for port, bits in cell["connections"].items() if cell["port_directions"][port] == "output")
        names = [name for name, net in self.module["netnames"].items()
                 if not net["hide_name"] and net["bits"][:len(output)] == output]
        net = min(names, key=len) if names else self.net_name(output[0])
        return net if net else f"{cell['type'][1:]}{name.split('$')[-1]}"

    def cell_value(self, name):
        if name in self.cache:
            return self.cache[name]
        cell = self.module["cells"][name]
        kind = cell["type"]
        width = parameter(cell, "Y_WIDTH", parameter(cell, "WIDTH"))
        where = f"{kind} {self.cell_net(name)}"
        connections = cell["connections"]
        if kind in ("$add", "$sub", "$mul"):
            signed = parameter(cell, "A_SIGNED")
            if signed != parameter(cell, "B_SIGNED"):
                raise Unsupported(f"{self.label}: mixed signedness at {where}")
            left = self.signal(connections["A"], signed, len(connections["A"]) < width, where)
            right = self.signal(connections["B"], signed, len(connections["B"]) < width, where)
            value = f"({ {'$add': '+', '$sub': '-', '$mul': '*'}[kind]} {left} {right})"
        elif kind in ("$neg", "$pos"):
            argument = self.signal(connections["A"], parameter(cell, "A_SIGNED"), len(connections["A"]) < width, where)
            value = argument if kind == "$pos" else f"(- {argument})"
        elif kind in ("$lt", "$le", "$gt", "$ge", "$eq", "$ne"):
            signed = parameter(cell, "A_SIGNED") and parameter(cell, "B_SIGNED")
            left = self.signal(connections["A"], signed, True, where)
            right = self.signal(connections["B"], signed, True, where)
            operator = {"$lt": "<", "$le": "<=", "$gt": ">", "$ge": ">=", "$eq": "=", "$ne": "distinct"}[kind]
            value = f"(ite ({operator} {left} {right}) 1 0)"
            self.flags.add(name)
        elif kind == "$mux":
            select = self.signal(connections["S"], False, True, where)
            one = self.signal(connections["B"], False, False, where)
            zero = self.signal(connections["A"], False, False, where)
            value = f"(ite (= {select} 1) {one} {zero})"
        else:
            raise Unsupported(f"{self.label}: cell type {kind} at {where}")
        symbol = f"{self.label}_{len(self.cache)}_{re.sub(r'[^A-Za-z0-9_]', '_', self.cell_net(name))}"
        self.definitions.append(f"(define-fun {symbol} () Int {value})")
        self.cache[name] = symbol
        return symbol

    # CUT POINTS
    # Once a point is proven equal in both versions and within its range, the logic behind it
    # reads a variable of that range instead of the cone in front of it.
    def bits(self, name):
        match = re.fullmatch(r"(\w+)(?:\[(\d+):(\d+)\])?", name)
        net = self.module["netnames"].get(match.group(1)) if match else None
        if net is None:
            raise Unsupported(f"{self.label}: no net {name}")
        bits = net["bits"]
        if match.group(2):
            bits = bits[int(match.group(3)):int(match.group(2)) + 1]
        return bits

    def cut(self, bits, symbol):
        for index, bit in enumerate(bits):
            self.cuts[bit] = (symbol, index)

    def output(self, port):
        bits = self.module["ports"][port]["bits"]
        return self.signal(bits, False, False, f"output {port}"), len(bits)


# STAGES
# The number of registers on every path from each input to each output of the registered cone.
# An input that the sequence reads once must cross the same number on all its paths, so that
# the transparent cone reads it at one cycle as the pipeline does.
def stages(netlist, outputs):
    driver = {}
    for name, port in netlist["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                driver[bit] = ("input", name)
    for name, cell in netlist["cells"].items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    driver[bit] = ("cell", name)
    memo = {}

    def depths(source):
        if source[0] == "input":
            return {source[1]: {0}}
        if source in memo:
            return memo[source]
        memo[source] = None
        cell = netlist["cells"][source[1]]
        register = cell["type"] in ("$dff", "$dffe")
        if cell["type"].startswith("$") and not register and "ff" in cell["type"]:
            raise Unsupported(f"register {source[1]} of type {cell['type']}")
        found = {}
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "input" or (register and port != "D"):
                continue
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if bit not in driver:
                    raise Unsupported(f"undriven bit {bit} into {source[1]}")
                reached = depths(driver[bit])
                if reached is None:
                    raise Unsupported(f"loop through {source[1]}")
                for origin, counts in reached.items():
                    found.setdefault(origin, set()).update(count + register for count in counts)
        memo[source] = found
        return found

    result = {}
    for port in outputs:
        merged = {}
        for bit in netlist["ports"][port]["bits"]:
            if not isinstance(bit, str):
                for origin, counts in depths(driver[bit]).items():
                    merged.setdefault(origin, set()).update(counts)
        result[port] = merged
    return result


def solve(script, path, timeout):
    path.write_text(script)
    started = time.monotonic()
    try:
        finished = subprocess.run(["z3", f"-T:{timeout}", "-smt2", str(path)],
                                  capture_output=True, text=True, timeout=timeout + 30)
        output = finished.stdout
    except subprocess.TimeoutExpired:
        output = "timeout"
    answer = (output.strip().splitlines() or ["no answer"])[0]
    return answer, time.monotonic() - started, output


# The input ports of a refuting model, put together from their atoms.
def model_inputs(output, widths):
    values = {port: 0 for port in widths}
    for port, low, value in re.findall(r"\(define-fun input_(\w+?)_(\d+)_\d+ \(\) Int\s+(\d+)\)", output):
        if port in values:
            values[port] |= int(value) << int(low)
    return values


# REPLAY
# Input vectors are run through both netlists by the Yosys evaluator, which shares nothing with
# the integer model, so that a refutation shows real outputs that differ. A refutation behind a
# cut point gives values of the point that the inputs of its model need not reach, so seeded
# random vectors follow the refuting one, each field of a random length so that not every
# estimate saturates.
def replay(netlist, modules, widths, outputs, vectors, script):
    shows = " ".join(f"-show {port}" for port in outputs)
    commands = [f"read_json {netlist}"]
    for vector in vectors:
        settings = " ".join(f"-set {port} {width}'d{vector[port]}" for port, width in widths.items())
        commands += [f"eval {settings} {shows} {module}" for module in modules]
    script.write_text("\n".join(commands) + "\n")
    finished = subprocess.run(["yosys", "-s", str(script)], capture_output=True, text=True)
    results = re.findall(r"Eval result: \\(\w+) = \d+'([01x]+)", finished.stdout)
    if finished.returncode or len(results) != len(vectors) * len(modules) * len(outputs):
        raise Unsupported("the evaluator did not answer")
    size = len(outputs)
    for index, vector in enumerate(vectors):
        chunk = results[index * 2 * size:(index + 1) * 2 * size]
        golden, candidate = dict(chunk[:size]), dict(chunk[size:])
        if golden != candidate:
            return index, vector, golden, candidate
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("--registered", required=True)
    parser.add_argument("--held", nargs="*", default=[])
    parser.add_argument("--points", nargs="*", default=[],
                        help="GOLDEN=CANDIDATE[:LOW:HIGH], nets or slices, in the order of the data")
    parser.add_argument("--work", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    modules = json.loads(Path(arguments.netlist).read_text())["modules"]
    golden, candidate = modules[arguments.golden], modules[arguments.candidate]
    widths = {name: len(port["bits"]) for name, port in golden["ports"].items() if port["direction"] == "input"}
    other = {name: len(port["bits"]) for name, port in candidate["ports"].items() if port["direction"] == "input"}
    if widths != other:
        print(f"FAIL {arguments.name}: the inputs differ ({sorted(widths.items())} against {sorted(other.items())})")
        return 1

    failures = []
    try:
        found = stages(json.loads(Path(arguments.registered).read_text())["modules"][arguments.golden],
                       arguments.outputs)
    except Unsupported as problem:
        print(f"  stages: {problem}")
        failures.append("stages")
    else:
        for port in arguments.outputs:
            for origin, counts in sorted(found[port].items()):
                uneven = origin in arguments.held and len(counts) != 1
                print(f"  stages {origin} -> {port}: {', '.join(map(str, sorted(counts)))} registers"
                      f"{'  UNEVEN' if uneven else ''}")
                if uneven:
                    failures.append(f"stages {origin} -> {port}")

    inputs = Inputs(widths)
    models = [Module("golden", golden, inputs), Module("candidate", candidate, inputs)]
    obligations = []
    declarations = []

    def collect():
        for model in models:
            for text, condition in model.obligations:
                if (text, condition) not in [(seen, kept) for _, seen, kept in obligations]:
                    obligations.append(("range", text, condition))
            model.obligations = []

    try:
        for index, point in enumerate(arguments.points):
            match = re.fullmatch(r"([\w\[\]:]+?)=([\w\[\]:]+?)(?::(-?\d+):(-?\d+))?", point)
            if not match:
                raise Unsupported(f"point {point} is not GOLDEN=CANDIDATE[:LOW:HIGH]")
            golden_bits, candidate_bits = models[0].bits(match.group(1)), models[1].bits(match.group(2))
            left = models[0].signal(golden_bits, True, True, f"point {match.group(1)}")
            right = models[1].signal(candidate_bits, True, True, f"point {match.group(2)}")
            collect()
            obligations.append(("point", f"{match.group(1)} equals {match.group(2)}", f"(= {left} {right})"))
            low, high = signed_range(len(candidate_bits))
            if match.group(3):
                low, high = int(match.group(3)), int(match.group(4))
                obligations.append(("point", f"{match.group(1)} within {low} to {high}",
                                    f"(and (<= {low} {left}) (<= {left} {high}))"))
            symbol = f"point_{index}"
            declarations += [f"(declare-fun {symbol} () Int)", f"(assert (and (<= {low} {symbol}) (<= {symbol} {high})))"]
            models[0].cut(golden_bits, symbol)
            models[1].cut(candidate_bits, symbol)
        goals = []
        for port in arguments.outputs:
            (left, width), (right, other_width) = (model.output(port) for model in models)
            if width != other_width:
                raise Unsupported(f"{port} is {width} bits in one and {other_width} in the other")
            goals.append((f"{port} ({width} bits) equal", f"(= (mod {left} {1 << width}) (mod {right} {1 << width}))"))
        collect()
    except Unsupported as problem:
        print(f"  model: {problem}")
        print(f"FAIL {arguments.name}: netlist outside the integer model")
        return 1

    preamble = "\n".join(["(set-logic QF_NIA)"] + inputs.declarations() + declarations
                         + [inputs.expand(line) for model in models for line in model.definitions])
    obligations += [("identity", text, condition) for text, condition in goals]

    def run(entry):
        index, (kind, text, condition) = entry
        script = f"{preamble}\n(assert (not {inputs.expand(condition)}))\n(check-sat)\n(get-model)\n"
        return solve(script, work / f"obligation_{index:02d}.smt2", arguments.timeout)

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        answers = list(pool.map(run, enumerate(obligations)))

    refutation = None
    for (kind, text, _), (answer, seconds, output) in zip(obligations, answers):
        verdict = "proven" if answer == "unsat" else ("refuted" if answer == "sat" else f"undecided ({answer})")
        print(f"  {kind} {text}: {verdict} in {seconds:.1f} s")
        if answer == "sat":
            vector = model_inputs(output, widths)
            points = re.findall(r"\(define-fun (point_\d+) \(\) Int\s+(\(- \d+\)|\d+)\)", output)
            print("    at " + " ".join(f"{port}={value}" for port, value in sorted(vector.items()))
                  + "".join(f" {name}={value.replace('(- ', '-').rstrip(')')}" for name, value in points))
            refutation = refutation or vector
        if answer != "unsat":
            failures.append(text)

    # Without a refutation the random vectors cross-check the model, and must all agree.
    draw = random.Random(1)
    vectors = [{port: draw.getrandbits(draw.randint(0, width)) for port, width in widths.items()}
               for _ in range(REPLAY_VECTORS)]
    if refutation is not None:
        vectors.insert(0, refutation)
    try:
        found = replay(arguments.netlist, [arguments.golden, arguments.candidate], widths, arguments.outputs,
                       vectors, work / "replay.ys")
    except Unsupported as problem:
        print(f"  replay: {problem}")
        failures.append("replay")
    else:
        if found is None:
            print(f"  replay: the outputs agree on all {len(vectors)} vectors")
        else:
            index, vector, golden_values, candidate_values = found
            kind = "refuting" if refutation is not None and index == 0 else "random"
            print(f"  replay vector {index} ({kind}): "
                  + " ".join(f"{port}={value}" for port, value in sorted(vector.items())))
            for port in arguments.outputs:
                if golden_values[port] != candidate_values[port]:
                    print(f"  replay {port}: golden {int(golden_values[port], 2)}, "
                          f"candidate {int(candidate_values[port], 2)}, differ")
            failures.append("replay")

    if failures:
        print(f"FAIL {arguments.name}: {len(failures)} checks failed, {len(obligations)} obligations")
        return 1
    print(f"PASS {arguments.name}: {len(obligations)} obligations proven")
    return 0


if __name__ == "__main__":
    sys.exit(main())
