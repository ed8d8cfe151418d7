import argparse
import bisect
import fnmatch
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

from check_floorplan import Checks, read_settings

# Port groups of the summary, by name pattern
GROUPS = (
    ("west stream", ("s_axis_*",)),
    ("east corrections", ("m_axis_*",)),
    ("south AHB", ("ahb_*",)),
    ("TAP", ("tck", "tms", "tdi", "trst_n", "tdo", "tdo_oe", "bsr_*")),
    ("test", ("scan_*", "test_mode")),
    ("clocks and resets", ("clk_*", "rst_*")),
)

# Ports with each kind of arc, in the summary
WORDS = {"rising_edge": "output from rising", "falling_edge": "output from falling", "clock": "clock tree",
         "min_pulse_width": "pulse width", "minimum_period": "period"}

SETUP = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}

# Delays are compared at this clock transition and output load, the interface's 10 fF.
REFERENCE = {"input_net_transition": 0.1, "related_pin_transition": 0.1,
             "constrained_pin_transition": 0.1, "total_output_net_capacitance": 0.010}


# DOCUMENTS
def list_table(lines, start):
    """Rows of the first list-table at or after line start, as lists of cell texts."""
    while not lines[start].startswith(".. list-table::"):
        start += 1
    rows = []
    for line in lines[start + 1:]:
        if line.startswith("   :") or not line.strip():
            continue
        if line.startswith("   * -"):
            rows.append([line[6:].strip()])
        elif line.startswith("     -") and rows:
            rows[-1].append(line[6:].strip())
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
        else:
            break
    return rows


def section_start(lines, title):
    for index, line in enumerate(lines[:-1]):
        if line == title and re.fullmatch(r"-+", lines[index + 1]):
            return index
    raise ValueError(f"no section '{title}'")


def expand(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if match:
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        return [f"{base}[{bit}]" for bit in range(high, low - 1, -1)]
    if re.fullmatch(r"\w+", name):
        return [name]
    raise ValueError(f"port name '{name}' not understood")


def read_ports(path):
    """Ports of the interface's port table: name to edge, direction and clock."""
    lines = Path(path).read_text().splitlines()
    rows = list_table(lines, section_start(lines, "Ports"))
    if not rows or rows[0] != ["edge", "port", "dir", "clock", "description"]:
        raise ValueError(f"{path}: the port table's header is {rows[:1]}")
    ports = {}
    for row in rows[1:]:
        if len(row) != 5:
            raise ValueError(f"{path}: port row {row} has {len(row)} cells")
        edge, cell, direction, clock, _ = row
        quoted = re.findall(r"``([^`]+)``", cell)
        directions = [word.strip() for word in direction.split("/")]
        if len(directions) == 1:
            directions *= len(quoted)
        if not quoted or len(directions) != len(quoted):
            raise ValueError(f"{path}: ports '{cell}' do not pair with directions '{direction}'")
        pairs = [(name, way) for each, way in zip(quoted, directions) for name in expand(each)]
        clock = clock.replace("``", "")
        if not re.fullmatch(r"|async|\w+|\w+ falling|static / shift|shift clocks", clock):
            raise ValueError(f"{path}: clock '{clock}' of {quoted} not understood")
        for name, way in pairs:
            if edge not in ("west", "east", "south", "north") or way not in ("in", "out"):
                raise ValueError(f"{path}: port {name} has edge '{edge}' and direction '{way}'")
            if name in ports:
                raise ValueError(f"{path}: port {name} is listed twice")
            ports[name] = {"edge": edge, "direction": way, "clock": clock}
    return ports


def microns(text):
    return float(text.replace(",", ""))


def section_text(lines, title):
    """The lines of the section with the given title, up to the next section of its level."""
    start = section_start(lines, title)
    end = next((index for index in range(start + 2, len(lines) - 1)
                if lines[index] and re.fullmatch(r"-+", lines[index + 1])), len(lines))
    return "\n".join(lines[start:end])


def read_integration(path, section=None, pins=None):
    """Die, keep-out, the block's layers and its supply pins from the integration notes (or one
    section of them) and their generated pin table."""
    text = Path(path).read_text()
    if section:
        text = section_text(text.splitlines(), section)
    patterns = {
        "die": r"the die is ([\d,.]+) x ([\d,.]+) um",
        "keepout": r"holds a ([\d,.]+) x ([\d,.]+) um keep-out",
        "layers": r"The block (?:uses|draws on) (\w+) to (\w+)\.",
        "supply": r"supply pins are ([\d,.]+) x ([\d,.]+) um (\w+) rectangles",
    }
    found = {}
    for name, pattern in patterns.items():
        match = re.search(pattern, re.sub(r"\s+", " ", text), re.I)
        if not match:
            raise ValueError(f"{path}: no match for '{pattern}'")
        found[name] = match.groups()
    notes = {
        "die": tuple(map(microns, found["die"])),
        "keepout": tuple(map(microns, found["keepout"])),
        "layers": found["layers"],
        "supply_size": tuple(map(microns, found["supply"][:2])),
        "supply_layer": found["supply"][2],
        "supply_pins": {},
    }
    table = Path(pins) if pins else Path(path).parent / "tables" / "pins.rst"
    row = re.compile(r"^\s*``(VDD|VSS)``\s+\w+\s+\w+\s+(\w+)\s+([\d,.]+)\s+([\d,.]+)\s+([\d.]+) x ([\d.]+)\s*$")
    for line in table.read_text().splitlines():
        match = row.match(line)
        if match:
            net, layer, x, y = match.group(1), match.group(2), microns(match.group(3)), microns(match.group(4))
            notes["supply_pins"].setdefault(net, []).append((x, y))
    if sorted(notes["supply_pins"]) != ["VDD", "VSS"]:
        raise ValueError(f"{table}: no VDD and VSS rows")
    for net in notes["supply_pins"]:
        notes["supply_pins"][net].sort()
    return notes


# LIBERTY
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'[ \t\r\n]+|\\[ \t]*\n|/\*.*?\*/|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def liberty_tokens(path):
    text = Path(path).read_text()
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        token = match.group()
        if not (token[0].isspace() or token[0] == "\\" or token.startswith("/*")):
            tokens.append((token.strip('"') if token.startswith('"') else token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(path)
    root = Group("file", [])
    stack = [root]
    index = 0

    def fail(message):
        raise ValueError(f"{path}:{tokens[min(index, len(tokens) - 1)][1]}: {message}")

    def find(token, start):
        for position in range(start, len(tokens)):
            if tokens[position][0] == token:
                return position
        fail(f"no '{token}' to close the statement")

    while index < len(tokens):
        word, line = tokens[index]
        group = stack[-1]
        following = tokens[index + 1][0] if index + 1 < len(tokens) else ""
        if word == "}":
            if len(stack) == 1:
                fail("'}' closes no group")
            stack.pop()
            index += 1
        elif following == ":":
            end = find(";", index + 2)
            if end == index + 2 or tokens[end - 1][1] != line:
                fail(f"attribute {word} is not one line")
            group.attributes[word] = " ".join(token for token, _ in tokens[index + 2:end])
            index = end + 1
        elif following == "(":
            close = find(")", index + 2)
            arguments = [token for token, _ in tokens[index + 2:close] if token != ","]
            after = tokens[close + 1][0] if close + 1 < len(tokens) else ""
            if after == "{":
                child = Group(word, arguments)
                group.groups.append(child)
                stack.append(child)
            elif after == ";":
                group.attributes[word] = arguments
            else:
                fail(f"'{after}' after {word}(...)")
            index = close + 2
        else:
            fail(f"unexpected '{word}'")
    if len(stack) != 1:
        fail(f"group {stack[-1].kind} is not closed")
    return root


def numbers(text):
    return [float(value) for value in text.split(",")]


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_right(index, point) - 1, 0), len(index) - 2)
    low, high = index[position], index[position + 1]
    return values[position] + (point - low) / (high - low) * (values[position + 1] - values[position])


def lookup(table, templates):
    """A table's value at the reference transition and load, interpolated between its indexes."""
    rows = [numbers(row) for row in table.attributes["values"]]
    template = templates.get(table.arguments[0])
    if template is None:
        if table.arguments[0] != "scalar":
            raise ValueError(f"table template {table.arguments[0]} is not defined")
        return rows[0][0]
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable:
            if variable not in REFERENCE:
                raise ValueError(f"table variable {variable} has no reference value")
            index = table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
            axes.append((numbers(index[0]), REFERENCE[variable]))
    if len(axes) == 1:
        return interpolate(axes[0][0], rows[0] if len(rows) == 1 else [row[0] for row in rows], axes[0][1])
    (first, first_point), (second, second_point) = axes
    return interpolate(first, [interpolate(second, row, second_point) for row in rows], first_point)


def liberty_cell(path, top):
    """Library attributes and the cell's pins: direction, clock flag and timing groups."""
    root = read_liberty(path)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} libraries")
    library = libraries[0]
    units = (library.attributes.get("time_unit"), library.attributes.get("capacitive_load_unit"))
    if units != ("1ns", ["1", "pF"]):
        raise ValueError(f"{path}: time and load units {units}, not 1ns and 1 pF")
    cells = [cell for cell in library.children("cell") if cell.arguments == [top]]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells named {top}")
    templates = {template.arguments[0]: template for template in library.children("lu_table_template")}
    pins = {}
    for pin, inherited in [(pin, {}) for pin in cells[0].children("pin")] + [
            (pin, bus.attributes) for bus in cells[0].children("bus") for pin in bus.children("pin")]:
        arcs = []
        for timing in pin.children("timing"):
            arc = {"type": timing.attributes.get("timing_type", "combinational"),
                   "related": timing.attributes.get("related_pin", ""),
                   "early": "sdf_cond" in timing.attributes,
                   "delay": None}
            tables = [table for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
            if tables:
                arc["delay"] = max(lookup(table, templates) for table in tables)
            arcs.append(arc)
        pins[pin.arguments[0]] = {
            "direction": pin.attributes.get("direction", inherited.get("direction")),
            "clock": pin.attributes.get("clock") == "true",
            "arcs": arcs,
        }
    return {
        "voltage": float(library.attributes["nom_voltage"]),
        "temperature": float(library.attributes["nom_temperature"]),
        "area": float(cells[0].attributes.get("area", 0)),
        "pins": pins,
    }


# LEF
def read_block_lef(path, top):
    """The block's size, pins (direction, use, shapes) and obstructions."""
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    tokens = text.replace(";", " ; ").split()
    block = {"class": None, "size": None, "pins": {}, "obstructions": []}
    stack = []
    shapes = None
    layer = None
    index = 0

    def statement():
        nonlocal index
        end = tokens.index(";", index)
        words = tokens[index:end]
        index = end + 1
        return words

    while index < len(tokens):
        word = tokens[index]
        context = stack[-1][0] if stack else "file"
        if word == "END":
            if not stack:
                if tokens[index + 1:index + 2] != ["LIBRARY"]:
                    raise ValueError(f"{path}: END {tokens[index + 1]} outside any block")
                index += 2
                continue
            kind, name = stack.pop()
            if kind in ("PORT", "OBS"):
                index += 1
            elif tokens[index + 1] == name:
                index += 2
            else:
                raise ValueError(f"{path}: END {tokens[index + 1]} closes {kind} {name}")
        elif context == "file" and word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement()
        elif context == "file" and word == "UNITS":
            stack.append(("UNITS", "UNITS"))
            index += 1
        elif context == "UNITS":
            statement()
        elif context == "file" and word == "MACRO":
            if tokens[index + 1] != top:
                raise ValueError(f"{path}: macro {tokens[index + 1]}, not {top}")
            stack.append(("MACRO", top))
            index += 2
        elif context == "MACRO" and word == "PIN":
            name = tokens[index + 1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            block["pins"][name] = pin
            stack.append(("PIN", name))
            index += 2
        elif context == "MACRO" and word == "OBS":
            stack.append(("OBS", ""))
            shapes = block["obstructions"]
            layer = None
            index += 1
        elif context == "MACRO" and word in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
            words = statement()
            if word == "CLASS":
                block["class"] = words[1]
            elif word == "SIZE":
                block["size"] = (float(words[1]), float(words[3]))
        elif context == "PIN" and word == "PORT":
            stack.append(("PORT", ""))
            shapes = pin["shapes"]
            layer = None
            index += 1
        elif context == "PIN" and (word in ("DIRECTION", "USE", "SHAPE") or word.startswith("ANTENNA")):
            words = statement()
            if word in ("DIRECTION", "USE"):
                pin[word.lower()] = words[1]
        elif context in ("PORT", "OBS") and word in ("LAYER", "RECT"):
            words = statement()
            if word == "LAYER":
                layer = words[1]
            else:
                values = words[3:] if words[1] == "MASK" else words[1:]
                if layer is None or len(values) != 4:
                    raise ValueError(f"{path}: shape {words} has no layer or four coordinates")
                shapes.append((layer, tuple(map(float, values))))
        else:
            raise ValueError(f"{path}: statement '{' '.join(tokens[index:index + 4])}' not read in {context}")
    if stack:
        raise ValueError(f"{path}: {stack[-1][0]} {stack[-1][1]} is not closed")
    return block


def read_layers(path):
    """Routing layers of the technology LEF, bottom up, with their direction."""
    layers = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", Path(path).read_text(), re.M | re.S):
        name, body = match.groups()
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if kind and kind.group(1) == "ROUTING":
            direction = re.search(r"\bDIRECTION\s+(\w+)", body)
            if not direction:
                raise ValueError(f"{path}: routing layer {name} has no direction")
            layers.append((name, direction.group(1)))
    return layers


def edge_of(box, size):
    width, height = size
    edges = [edge for edge, touches in (("west", box[0] <= 0.0005), ("east", box[2] >= width - 0.0005),
                                        ("south", box[1] <= 0.0005), ("north", box[3] >= height - 0.0005)) if touches]
    return edges[0] if len(edges) == 1 else None


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


# CHECKS
def chain_clocks(settings):
    """Scan ports to their shift clock, in chain order over the scanned clocks."""
    pairs = settings["scan_chains"]
    clocks = [clock for clock, count in zip(pairs[::2], pairs[1::2]) for _ in range(int(count))]
    found = {}
    for chain, clock in enumerate(clocks):
        found[f"{settings['scan_in_port'][0]}[{chain}]"] = clock
        found[f"{settings['scan_out_port'][0]}[{chain}]"] = clock
    return found, sorted(set(clocks))


def expected_arcs(name, port, chains, shift_clocks):
    """Sets of (kind, clock) of which the Liberty pin must have one each."""
    clock = port["clock"]
    if port["direction"] == "out":
        if clock.endswith(" falling"):
            return [{("falling_edge", clock.split()[0])}]
        if clock == "shift clocks":
            return [{("rising_edge", chains[name])}]
        return [{("rising_edge", clock)}]
    if clock in ("", name):
        return [{("clock", name)}]
    if clock == "async":
        return [{("setup", other) for other in shift_clocks + ["tck"]}]
    if clock == "static / shift":
        return [{(kind, other)} for other in shift_clocks for kind in ("setup", "hold")]
    if clock == "shift clocks":
        return [{("setup", chains[name])}, {("hold", chains[name])}]
    return [{("setup", clock)}, {("hold", clock)}]


def found_arcs(name, pin):
    found = set()
    for arc in pin["arcs"]:
        kind = arc["type"]
        if kind in SETUP:
            found.add(("setup", arc["related"]))
        elif kind in HOLD:
            found.add(("hold", arc["related"]))
        elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
            found.add(("clock", name))
        else:
            found.add((kind, arc["related"]))
    return found


def group_of(name):
    for group, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return group
    return None


# Port groups and ports that a model of one mode holds still, and so must give no setup or hold
# arc: the functional model has scan_en, test_mode and scan_in held as outside shift, and the
# shift model test_mode, which stays at 1 through a test. The shift model leaves scan_en free, so
# that its arcs time the switch between shift and capture. Since release 1.0.1-L4 the shift model
# holds no functional input by a constant, which could reach a clock gate's enable, so the stream,
# correction and AHB inputs have their arcs there too.
HELD = {"func": ("test",), "shift": ("test_mode",)}


def check_liberty(checks, corner, view, ports, allowed, chains, shift_clocks, model=None):
    pins = view["pins"]
    label = f"{model} {corner}" if model else corner
    held = HELD[model] if model else ()
    print(f"Liberty {label}: {view['voltage']:g} V, {view['temperature']:g} C, "
          f"area {view['area']:.0f} um2, {len(pins)} pins")
    corner = label

    names = set(ports)
    checks.check(f"{corner} pins", set(pins) == names,
                 f"{len(pins)} pins, as the port table" if set(pins) == names else
                 f"missing {sorted(names - set(pins))[:8]}, not in the port table {sorted(set(pins) - names)[:8]}")
    wrong = [name for name in names & set(pins)
             if pins[name]["direction"] != {"in": "input", "out": "output"}[ports[name]["direction"]]]
    checks.check(f"{corner} directions", not wrong, f"wrong on {sorted(wrong)}" if wrong else "as the port table")

    clocks = sorted(name for name in names if ports[name]["clock"] in ("", name))
    flagged = sorted(name for name in pins if pins[name]["clock"])
    tree = []
    for name in clocks:
        delays = defaultdict(list)
        for arc in pins.get(name, {"arcs": []})["arcs"]:
            if arc["type"] in ("min_clock_tree_path", "max_clock_tree_path") and arc["delay"] is not None:
                delays[arc["type"]].append(arc["delay"])
        if len(delays) == 2:
            tree.append(f"{name} {min(delays['min_clock_tree_path']):.3f} to {max(delays['max_clock_tree_path']):.3f} ns")
    checks.check(f"{corner} clock pins", flagged == clocks and len(tree) == len(clocks),
                 f"clock pins {flagged} (the port table's {clocks}); insertion delay {', '.join(tree)}")

    missing = []
    summary = defaultdict(Counter)
    unarced = defaultdict(list)
    for name, port in sorted(ports.items()):
        found = found_arcs(name, pins[name]) if name in pins else set()
        group = group_of(name)
        for kind, related in found:
            summary[group][(kind, related)] += 1
        if group in held or name in held:
            if port["direction"] == "in" and any(kind in ("setup", "hold") for kind, _ in found):
                missing.append(f"{name} is held in {model} but has {' and '.join(sorted(f'{kind} {clock}' for kind, clock in found))}")
            continue
        if name in allowed:
            if not found:
                unarced[group].append(name)
            continue
        for choices in expected_arcs(name, port, chains, shift_clocks):
            if not choices & found:
                missing.append(f"{name} {' or '.join(sorted(f'{kind} {clock}' for kind, clock in choices))}")
        if port["clock"].endswith(" falling") and ("rising_edge", port["clock"].split()[0]) in found:
            missing.append(f"{name} launched on the rising edge too")
    for group, _ in GROUPS:
        arcs = ", ".join(f"{WORDS.get(kind, kind)} {related} {count}"
                         for (kind, related), count in sorted(summary[group].items(), key=lambda item: (item[0][1], item[0][0])))
        members = sum(1 for name in ports if group_of(name) == group)
        extra = f"; no arc, as allowed: {', '.join(unarced[group])}" if unarced[group] else ""
        extra += f"; held in {model}, no setup or hold arc required" if group in held else ""
        extra += "".join(f"; {name} held in {model}" for name in held if group_of(name) == group)
        print(f"  {group} ({members} ports): {arcs}{extra}")
    checks.check(f"{corner} arcs", not missing,
                 ("every port has its arcs" + (f", and no input of {', '.join(held)} has one" if held else ""))
                 if not missing else f"{len(missing)} missing: {'; '.join(missing[:6])}")

    for name in sorted(name for name in ports if ports[name]["clock"].endswith(" falling")):
        late = [arc["delay"] for arc in pins.get(name, {"arcs": []})["arcs"]
                if arc["type"] == "falling_edge" and not arc["early"] and arc["delay"] is not None]
        if late:
            print(f"  {name}: {max(late):.3f} ns after the falling edge of {ports[name]['clock'].split()[0]}")


def delay_arcs(view):
    """Late delay of every clock-to-output arc and clock tree path, by pin, type and clock."""
    found = {}
    for name, pin in view["pins"].items():
        for arc in pin["arcs"]:
            if arc["delay"] is not None and not arc["early"] and arc["type"] != "min_clock_tree_path":
                found[(name, arc["type"], arc["related"])] = arc["delay"]
    return found


def check_corners(checks, corners, views, model=None):
    """Each corner's delays lie between its neighbours', so that no view holds another's."""
    delays = [delay_arcs(views[corner]) for corner in corners]
    common = set(delays[0]).intersection(*delays[1:])
    unordered = [key for key in sorted(common)
                 if not all(slower[key] > faster[key] for slower, faster in zip(delays, delays[1:]))]
    voltages = [views[corner]["voltage"] for corner in corners]
    ordered = voltages == sorted(set(voltages))
    key = ("tdo", "falling_edge", "tck")
    example = " > ".join(f"{delay[key]:.3f}" for delay in delays) if key in common else "none"
    checks.check(f"{model} corners" if model else "corners", common and not unordered and ordered,
                 f"{len(common)} clock-to-output and clock tree delays, each {' > '.join(corners)}"
                 f" (tdo {example} ns), supply {' < '.join(f'{voltage:g}' for voltage in voltages)} V"
                 + (f"; out of order: {', '.join(' '.join(key) for key in unordered[:6])}" if unordered else ""))


def check_lef(checks, block, ports, layers, notes):
    width, height = block["size"] or (0.0, 0.0)
    die = notes["die"]
    checks.check("LEF outline", block["class"] == "BLOCK" and abs(width - die[0]) < 0.001 and abs(height - die[1]) < 0.001,
                 f"CLASS {block['class']}, {width:.2f} x {height:.2f} um (die {die[0]:.2f} x {die[1]:.2f})")

    names = [name for name, _ in layers]
    lowest, highest = notes["layers"]
    if lowest not in names or highest not in names:
        raise ValueError(f"layers {lowest} and {highest} are not routing layers of the technology LEF")
    usable = names[names.index(lowest):names.index(highest) + 1]
    direction = dict(layers)
    across = {"west": "HORIZONTAL", "east": "HORIZONTAL", "south": "VERTICAL", "north": "VERTICAL"}

    supply = set(notes["supply_pins"])
    signals = {name: pin for name, pin in block["pins"].items() if name not in supply}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    checks.check("LEF pins", not missing and not extra,
                 f"{len(signals)} signal pins, as the port table" if not missing and not extra else
                 f"missing {missing[:8]}, not in the port table {extra[:8]}")

    faults = []
    placement = Counter()
    for name, pin in sorted(signals.items()):
        if name not in ports:
            continue
        port = ports[name]
        if pin["direction"] != {"in": "INPUT", "out": "OUTPUT"}[port["direction"]]:
            faults.append(f"{name} is {pin['direction']}")
        if not pin["shapes"]:
            faults.append(f"{name} has no shape")
        for layer, box in pin["shapes"]:
            edge = edge_of(box, block["size"])
            placement[(port["edge"], layer)] += 1
            if edge != port["edge"]:
                faults.append(f"{name} on {edge or 'no'} edge, not {port['edge']}")
            if layer not in usable or direction[layer] != across[port["edge"]]:
                faults.append(f"{name} on {layer}")
    layout = ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(placement.items()))
    checks.check("LEF pin edges and layers", not faults,
                 f"shapes by edge and layer: {layout}" if not faults else f"{len(faults)} faults: {'; '.join(faults[:6])}")

    faults = []
    for net, centres in notes["supply_pins"].items():
        pin = block["pins"].get(net)
        if pin is None:
            faults.append(f"no {net} pin")
            continue
        if pin["use"] != ("GROUND" if net == "VSS" else "POWER"):
            faults.append(f"{net} has USE {pin['use']}")
        found = sorted(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for _, box in pin["shapes"])
        if len(found) != len(centres) or any(abs(x - cx) > 0.005 or abs(y - cy) > 0.005
                                              for (x, y), (cx, cy) in zip(found, centres)):
            faults.append(f"{net} centres {found}, not {centres}")
        for layer, box in pin["shapes"]:
            size = (round(box[2] - box[0], 3), round(box[3] - box[1], 3))
            if layer != notes["supply_layer"] or size != notes["supply_size"]:
                faults.append(f"{net} shape {size[0]} x {size[1]} on {layer}")
    count = sum(len(centres) for centres in notes["supply_pins"].values())
    checks.check("LEF supply pins", not faults,
                 f"{count} pins of {notes['supply_size'][0]:g} x {notes['supply_size'][1]:g} um on {notes['supply_layer']}"
                 f" at the integration notes' centres" if not faults else "; ".join(faults[:6]))

    keepout = (width - notes["keepout"][0], height - notes["keepout"][1], width, height)
    inside = [f"{layer} {box}" for layer, box in block["obstructions"] if overlaps(box, keepout)]
    inside += [f"pin {name} {layer}" for name, pin in block["pins"].items()
               for layer, box in pin["shapes"] if overlaps(box, keepout)]
    above = sorted({layer for layer, _ in block["obstructions"] if layer in names and names.index(layer) > names.index(highest)})
    obstructed = sorted({layer for layer, _ in block["obstructions"]}, key=lambda layer: names.index(layer) if layer in names else -1)
    checks.check("LEF keep-out", not inside and not above,
                 f"{len(inside)} shapes in the {notes['keepout'][0]:g} x {notes['keepout'][1]:g} um north-east corner"
                 + (f" ({'; '.join(inside[:4])})" if inside else "")
                 + f", obstructions on {', '.join(obstructed)}"
                 + (f", above {highest} on {', '.join(above)}" if above else ""))


def check_headers(checks, files):
    # The views of one release come from one commit, and those that a constraint revision wrote
    # again ("make revision-views") from one commit of their own.
    commits = {}
    for path in files:
        first = Path(path).read_text().split("\n", 1)[0]
        match = re.search(r"Generated by make (\w+-)?views from commit ([0-9a-f]{40}( with local changes)?)", first)
        commits[Path(path).name] = (match.group(1) == "revision-", match.group(2)) if match else None
    groups = {}
    for name, found in commits.items():
        if found is not None:
            groups.setdefault(found[0], set()).add(found[1])
    good = None not in commits.values() and all(len(found) == 1 for found in groups.values())
    text = "; ".join(f"every {'revised view' if revised else 'other view'} from commit {next(iter(found))}"
                     for revised, found in sorted(groups.items()))
    checks.check("headers", good, text if good else
                 "; ".join(f"{name}: {found[1] if found else 'no header'}" for name, found in sorted(commits.items())))


def main():
    parser = argparse.ArgumentParser(description="Reads the block's LEF and Liberty views as the top reads them.")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--top", required=True, help="the block's name")
    parser.add_argument("--corners", nargs="+", required=True, help="Liberty corners, slowest first")
    parser.add_argument("--modes", nargs="+", required=True, help="modes of the SDC views")
    parser.add_argument("--models", nargs="+", choices=sorted(HELD),
                        help="Liberty models by mode, TOP_MODEL_CORNER.lib, each read in its own mode;"
                             " without it one model a corner, TOP_CORNER.lib, with every arc")
    parser.add_argument("--section", help="the section of the integration notes that gives this block's outline")
    parser.add_argument("--pins", help="the generated pin table (default: tables/pins.rst beside the notes)")
    parser.add_argument("--tech-lef", required=True, help="the technology LEF")
    parser.add_argument("--interface", required=True, help="the interface document with the port table")
    parser.add_argument("--integration", required=True, help="the integration notes")
    parser.add_argument("--settings", required=True, help="the flow's settings.tcl")
    parser.add_argument("--config", required=True, help="the sign-off configuration, for the allowed unread and constant ports")
    arguments = parser.parse_args()

    views = Path(arguments.views)
    top = arguments.top
    models = arguments.models or [None]
    liberty_files = {(model, corner): views / (f"{top}_{model}_{corner}.lib" if model else f"{top}_{corner}.lib")
                     for model in models for corner in arguments.corners}
    files = [views / f"{top}.lef"] + list(liberty_files.values()) + \
            [views / f"{top}_{mode}.sdc" for mode in arguments.modes]
    checks = Checks()
    try:
        missing = [str(path) for path in files if not path.is_file()]
        if missing:
            raise ValueError(f"no view {', '.join(missing)}")
        ports = read_ports(arguments.interface)
        notes = read_integration(arguments.integration, arguments.section, arguments.pins)
        settings = read_settings(arguments.settings)
        chains, shift_clocks = chain_clocks(settings)
        config = tomllib.loads(Path(arguments.config).read_text())
        allowed = {name for entry in config.get("allow", []) if entry.get("what") in ("unread_input", "constant_output")
                   for name in entry.get("names", [])}
        ungrouped = sorted(name for name in ports if group_of(name) is None)
        if ungrouped:
            raise ValueError(f"ports in no group: {ungrouped}")

        check_headers(checks, files)
        for model in models:
            liberty = {}
            for corner in arguments.corners:
                liberty[corner] = liberty_cell(liberty_files[(model, corner)], top)
                check_liberty(checks, corner, liberty[corner], ports, allowed, chains, shift_clocks, model)
            check_corners(checks, arguments.corners, liberty, model)
        check_lef(checks, read_block_lef(views / f"{top}.lef", top), ports, read_layers(arguments.tech_lef), notes)
    except (OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  views not read: {error}")
        checks.failed.append("read")

    if checks.failed:
        print(f"view check failed: {', '.join(checks.failed)}")
        sys.exit(1)
    print("view check passed")


if __name__ == "__main__":
    main()
