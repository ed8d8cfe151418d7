#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path


class Unsupported(Exception):
    pass


def parameter(cell, name):
    value = cell["parameters"][name]
    return int(value, 2) if isinstance(value, str) else int(value)


# INTEGER MODEL
# Every signal is carried as an integer equal to its bit vector modulo 2^width. Wherever a
# vector is widened, its integer must lie in the vector's own range, and that range is an
# obligation of its own. The outputs are equal when their integers are, as polynomials.
class Cone:
    def __init__(self, netlist, label):
        self.label = label
        self.module = netlist
        self.driver = {}
        self.inputs = {}
        self.cell_cache = {}
        self.definitions = []
        self.conditions = []
        for name, port in netlist["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("input", name, index)
        for name, cell in netlist["cells"].items():
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    kind = "cell" if port == "Y" else "other"
                    for index, bit in enumerate(cell["connections"][port]):
                        self.driver[bit] = (kind, name, index)

    def net_name(self, bit):
        for name, net in self.module["netnames"].items():
            if not net["hide_name"] and bit in net["bits"]:
                return name
        return None

    # SIGNAL SHAPES
    # A signal is read as constant zeros at the bottom, one run of consecutive bits of one
    # source, and then copies of the run's top bit or zeros. Any other shape stops the proof.
    def split(self, bits):
        shift = 0
        while shift < len(bits) and bits[shift] == "0":
            shift += 1
        rest = bits[shift:]
        if not rest:
            return shift, None, 0, None
        if isinstance(rest[0], str):
            raise Unsupported(f"{self.label}: constant bits {bits}")
        source = self.driver.get(rest[0])
        if source is None:
            raise Unsupported(f"{self.label}: undriven bit {self.net_name(rest[0])}")
        length = 1
        while length < len(rest) and not isinstance(rest[length], str):
            following = self.driver.get(rest[length])
            if following is None or following[:2] != source[:2] or following[2] != source[2] + length:
                break
            length += 1
        tail = rest[length:]
        if all(bit == rest[length - 1] for bit in tail):
            extension = "sign"
        elif all(bit == "0" for bit in tail):
            extension = "zero"
        else:
            raise Unsupported(f"{self.label}: mixed signal shape {bits}")
        run = (source[0], source[1], source[2], length)
        return shift, run, len(tail), extension

    def input_variable(self, port, low, length, signed):
        name = f"{self.label}_{port}_{low}_{low + length - 1}".replace(".", "_")
        key = ("input", port, low, length)
        if key not in self.inputs:
            self.inputs[key] = name
        return f"{name}_s" if signed else f"{name}_u"

    def run_value(self, run, signed, exact, where):
        kind, name, low, length = run
        if kind == "input":
            return self.input_variable(name, low, length, signed)
        if kind != "cell":
            raise Unsupported(f"{self.label}: output of {name} other than Y read at {where}")
        if low != 0:
            raise Unsupported(f"{self.label}: upper slice of {name} read at {where}")
        value = self.cell_value(name)
        if exact:
            if signed:
                bottom, top = -(1 << (length - 1)), (1 << (length - 1)) - 1
            else:
                bottom, top = 0, (1 << length) - 1
            self.conditions.append((f"{self.label}: {self.cell_net(name)} fits {length} bits "
                                    f"{'signed' if signed else 'unsigned'} ({where})",
                                    f"(and (<= {bottom} {value}) (<= {value} {top}))"))
        return value

    def cell_net(self, name):
        cell = self.module["cells"][name]
        net = self.net_name(cell["connections"]["Y"][0])
        return net.split(".")[-1] if net else f"unnamed {cell['type'][1:]}"

    # OPERANDS
    # An operand as wide as its cell only needs to agree modulo 2^width, a narrower one is
    # widened by the cell and must be exact in its own signedness.
    def operand(self, bits, signed, width, where):
        shift, run, extended, extension = self.split(bits)
        if run is None:
            return "0"
        scale = 1 << shift
        if extended == 0:
            value = self.run_value(run, signed, len(bits) < width, where)
        elif extension == "zero":
            value = self.run_value(run, False, True, where)
        elif signed or len(bits) >= width:
            value = self.run_value(run, True, True, where)
        else:
            raise Unsupported(f"{self.label}: sign-extended operand read unsigned at {where}")
        return value if scale == 1 else f"(* {scale} {value})"

    def cell_value(self, name):
        if name in self.cell_cache:
            return self.cell_cache[name]
        cell = self.module["cells"][name]
        kind = cell["type"]
        width = parameter(cell, "Y_WIDTH")
        where = f"{kind} {self.cell_net(name)}"
        connections = cell["connections"]
        if kind in ("$add", "$sub", "$mul"):
            signed = parameter(cell, "A_SIGNED")
            if signed != parameter(cell, "B_SIGNED"):
                raise Unsupported(f"{self.label}: mixed signedness at {where}")
            left = self.operand(connections["A"], signed, width, where)
            right = self.operand(connections["B"], signed, width, where)
            operator = {"$add": "+", "$sub": "-", "$mul": "*"}[kind]
            value = f"({operator} {left} {right})"
        elif kind in ("$pos", "$neg"):
            argument = self.operand(connections["A"], parameter(cell, "A_SIGNED"), width, where)
            value = argument if kind == "$pos" else f"(- {argument})"
        elif kind in ("$shl", "$sshl"):
            amount = connections["B"]
            if not all(bit in ("0", "1") for bit in amount):
                raise Unsupported(f"{self.label}: variable shift at {where}")
            distance = int("".join(reversed(amount)), 2)
            argument = self.operand(connections["A"], parameter(cell, "A_SIGNED"), width, where)
            value = f"(* {1 << distance} {argument})"
        else:
            raise Unsupported(f"{self.label}: cell type {kind} at {name}")
        symbol = f"{self.label}_{self.cell_net(name).replace(' ', '_')}_{len(self.cell_cache)}"
        self.definitions.append(f"(define-fun {symbol} () Int {value})")
        self.cell_cache[name] = symbol
        return symbol

    def output(self, port):
        bits = self.module["ports"][port]["bits"]
        return self.operand(bits, False, len(bits), f"output {port}"), len(bits)


# STAGES
# Every path from a cone input to an output must cross the same clocks in the same order in
# both versions, so that the combinational proof speaks for the registered pipeline.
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
    clock_names = {}
    for name, net in netlist["netnames"].items():
        if not net["hide_name"]:
            for bit in net["bits"]:
                clock_names.setdefault(bit, name)
    memo = {}

    def paths(source):
        if source[0] == "input":
            return {source[1]: {()}}
        if source in memo:
            return memo[source]
        cell = netlist["cells"][source[1]]
        found = {}
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "input" or port == "CLK":
                continue
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if bit not in driver:
                    raise Unsupported(f"undriven bit {bit} into {source[1]}")
                for origin, routes in paths(driver[bit]).items():
                    found.setdefault(origin, set()).update(routes)
        if cell["type"] in ("$dff", "$dffe", "$adff", "$sdff"):
            if cell["type"] != "$dff":
                raise Unsupported(f"register {source[1]} of type {cell['type']}")
            clock = clock_names.get(cell["connections"]["CLK"][0], "?")
            found = {origin: {route + (clock,) for route in routes} for origin, routes in found.items()}
        memo[source] = found
        return found

    result = {}
    for port in outputs:
        merged = {}
        for bit in netlist["ports"][port]["bits"]:
            if not isinstance(bit, str):
                for origin, routes in paths(driver[bit]).items():
                    merged.setdefault(origin, set()).update(routes)
        result[port] = {origin: sorted(routes) for origin, routes in merged.items()}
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


# The input fields of a refuting model, unsigned and, where it differs, signed.
def model_fields(output):
    fields = {}
    for port, low, high, kind, value in re.findall(
            r"\(define-fun input_(\w+?)_(\d+)_(\d+)_([us]) \(\) Int\s+(\(- \d+\)|\d+)\)", output):
        number = -int(value[3:-1]) if value.startswith("(") else int(value)
        fields.setdefault((port, int(low), int(high)), {})[kind] = number
    return fields


# REPLAY
# Input values are run through both netlists by the Yosys evaluator, which does not share the
# integer model, so that a refutation shows real outputs and the corners cross-check it.
def replay(cone, ports, outputs, vectors, script):
    commands = ["read_json " + str(cone)]
    for vector in vectors:
        settings = " ".join(f"-set {port} {width}'d{vector.get(port, 0)}" for port, width in ports.items())
        shows = " ".join(f"-show {port}" for port in outputs)
        commands += [f"eval {settings} {shows} {module}" for module in ("released_lane", "derived_lane")]
    script.write_text("\n".join(commands) + "\n")
    finished = subprocess.run(["yosys", "-s", str(script)], capture_output=True, text=True)
    results = re.findall(r"Eval result: \\(\w+) = \d+'([01x]+)", finished.stdout)
    if finished.returncode or len(results) != 2 * len(vectors) * len(outputs):
        raise Unsupported("the evaluator did not answer")
    pairs = []
    for index in range(len(vectors)):
        chunk = results[2 * index * len(outputs):2 * (index + 1) * len(outputs)]
        pairs.append((dict(chunk[:len(outputs)]), dict(chunk[len(outputs):])))
    return pairs


def compose(fields):
    vector = {}
    for (port, low, _), value in fields.items():
        vector[port] = vector.get(port, 0) | (value << low)
    return vector


def corners(fields):
    vectors = [{}]
    for port, low, high in fields:
        length = high - low + 1
        choices = {0, 1, (1 << (length - 1)) - 1, 1 << (length - 1), (1 << length) - 1}
        vectors = [{**vector, (port, low, high): choice} for vector in vectors for choice in sorted(choices)]
    return [compose(vector) for vector in vectors]


def counterexample(output):
    fields = {}
    for port, low, high, kind, value in re.findall(
            r"\(define-fun input_(\w+?)_(\d+)_(\d+)_([us]) \(\) Int\s+(\(- \d+\)|\d+)\)", output):
        number = -int(value[3:-1]) if value.startswith("(") else int(value)
        fields.setdefault(f"{port}[{high}:{low}]", {})[kind] = number
    text = []
    for field, value in sorted(fields.items()):
        shown = f"{field}={value.get('u')}"
        if value.get("s") != value.get("u"):
            shown += f" (signed {value.get('s')})"
        text.append(shown)
    return " ".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cone", required=True)
    parser.add_argument("--registered", required=True)
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    registered = json.loads(Path(arguments.registered).read_text())["modules"]
    try:
        released_stages = stages(registered["released_lane"], arguments.outputs)
        derived_stages = stages(registered["derived_lane"], arguments.outputs)
    except Unsupported as problem:
        print(f"  stages: {problem}")
        failures.append("stages")
    else:
        for port in arguments.outputs:
            for origin, routes in sorted(released_stages[port].items()):
                other = derived_stages[port].get(origin)
                uniform = len(routes) == 1 and routes == other
                print(f"  stages {origin} -> {port}: {' '.join(routes[0]) if routes else '-'}"
                      f"{'' if uniform else f'  MISMATCH derived {other}'}")
                if not uniform:
                    failures.append(f"stages {origin} -> {port}")
            if set(derived_stages[port]) != set(released_stages[port]):
                print(f"  stages {port}: inputs differ {sorted(derived_stages[port])}")
                failures.append(f"inputs of {port}")

    # INTEGER MODELS
    netlist = json.loads(Path(arguments.cone).read_text())["modules"]
    released = Cone(netlist["released_lane"], "released")
    derived = Cone(netlist["derived_lane"], "derived")
    goals = []
    try:
        for port in arguments.outputs:
            released_value, width = released.output(port)
            derived_value, derived_width = derived.output(port)
            if derived_width != width:
                raise Unsupported(f"{port} is {width} bits released and {derived_width} derived")
            goals.append((f"{port} ({width} bits) equal", f"(= {released_value} {derived_value})"))
    except Unsupported as problem:
        print(f"  model: {problem}")
        print(f"FAIL {arguments.name}: netlist outside the integer model")
        return 1

    # SHARED INPUTS
    # Both versions read the same input bits, so an input field gets one variable pair.
    declarations = []
    fields = set(released.inputs) | set(derived.inputs)
    for key in sorted(fields):
        _, port, low, length = key
        name = f"input_{port}_{low}_{low + length - 1}"
        for cone in (released, derived):
            cone_name = cone.inputs.get(key)
            if cone_name:
                declarations.append(f"(define-fun {cone_name}_u () Int {name}_u)")
                declarations.append(f"(define-fun {cone_name}_s () Int {name}_s)")
        half = 1 << (length - 1)
        declarations[:0] = [
            f"(declare-fun {name}_u () Int)",
            f"(declare-fun {name}_s () Int)",
            f"(assert (and (<= 0 {name}_u) (< {name}_u {2 * half})))",
            f"(assert (ite (< {name}_u {half}) (= {name}_s {name}_u) (= {name}_s (- {name}_u {2 * half}))))",
        ]
    for key in sorted(fields):
        for other in sorted(fields):
            if key < other and key[1] == other[1] and other[2] < key[2] + key[3]:
                print(f"  model: overlapping fields of {key[1]}")
                failures.append("fields")

    preamble = "\n".join(["(set-logic QF_NIA)"] + declarations + released.definitions + derived.definitions)
    obligations = [(text, "range", condition) for text, condition in released.conditions + derived.conditions]
    obligations += [(text, "identity", condition) for text, condition in goals]
    seen = set()
    refutations = []
    for index, (text, kind, condition) in enumerate(obligations):
        if (text, condition) in seen:
            continue
        seen.add((text, condition))
        script = f"{preamble}\n(assert (not {condition}))\n(check-sat)\n(get-model)\n"
        answer, seconds, output = solve(script, work / f"obligation_{index:02d}.smt2", arguments.timeout)
        verdict = "proven" if answer == "unsat" else ("refuted" if answer == "sat" else f"undecided ({answer})")
        print(f"  {kind} {text}: {verdict} in {seconds:.1f} s")
        if answer == "sat":
            print(f"    at {counterexample(output)}")
            refutations.append(output)
        if answer != "unsat":
            failures.append(text)

    ports = {name: len(port["bits"]) for name, port in netlist["released_lane"]["ports"].items()
             if port["direction"] == "input"}
    fields = [(key[1], key[2], key[2] + key[3] - 1) for key in sorted(fields)]
    try:
        for output in refutations[:1]:
            vector = compose({key: value["u"] for key, value in model_fields(output).items()})
            released_values, derived_values = replay(Path(arguments.cone), ports, arguments.outputs, [vector],
                                                       work / "replay.ys")[0]
            for port in arguments.outputs:
                state = "same" if released_values[port] == derived_values[port] else "differ"
                width = len(released_values[port])
                print(f"  replay {port}: released {width}'h{int(released_values[port], 2):x} derived "
                      f"{width}'h{int(derived_values[port], 2):x}, {state}")
        vectors = corners(fields)
        mismatches = [vector for vector, (left, right) in zip(vectors, replay(Path(arguments.cone), ports,
                      arguments.outputs, vectors, work / "corners.ys")) if left != right]
        print(f"  corners: {len(vectors) - len(mismatches)} of {len(vectors)} input corners evaluate equal")
        if mismatches:
            print(f"    first differing corner {mismatches[0]}")
            failures.append("corners")
    except Unsupported as problem:
        print(f"  replay: {problem}")
        failures.append("replay")

    if failures:
        print(f"FAIL {arguments.name}: {len(failures)} checks failed, {len(seen)} obligations")
        return 1
    print(f"PASS {arguments.name}: {len(seen)} obligations proven for every input value")
    return 0


if __name__ == "__main__":
    sys.exit(main())
