import argparse
import fnmatch
import subprocess
import sys
from collections import defaultdict


# SETTINGS
def read_settings(path):
    script = f"""
        source {{{path}}}
        foreach name [lsort [info vars]] {{
            if {{[array exists $name] || $name in {{argv argv0 argc env tcl_interactive tcl_patchLevel tcl_version tcl_library tcl_pkgPath auto_path errorCode errorInfo}}}} continue
            puts "$name\\t[join [set $name] \\x1f]"
        }}
    """
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in text.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.split("\x1f") if value else []
    return settings


def number(settings, name):
    return float(settings[name][0])


# LEF
def read_lef(paths):
    masters = {}
    layers = []
    for path in paths:
        tokens = open(path).read().replace(";", " ; ").split()
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "PROPERTYDEFINITIONS":
                index = tokens.index("PROPERTYDEFINITIONS", index + 1)
            elif token == "LAYER" and tokens[index + 2] == "TYPE":
                layers.append((tokens[index + 1], tokens[index + 3]))
            elif token == "MACRO":
                name = tokens[index + 1]
                master = {"pins": {}, "class": "", "size": (0.0, 0.0)}
                masters[name] = master
                pin = None
                index += 2
                while not (tokens[index] == "END" and tokens[index + 1] == name):
                    if tokens[index] == "CLASS":
                        master["class"] = tokens[index + 1]
                    elif tokens[index] == "SIZE":
                        master["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
                    elif tokens[index] == "PIN":
                        pin = tokens[index + 1]
                        master["pins"][pin] = "INOUT"
                    elif tokens[index] == "DIRECTION" and pin:
                        master["pins"][pin] = tokens[index + 1]
                    elif tokens[index] == "OBS":
                        pin = None
                    index += 1
            index += 1
    return masters, layers


# DEF
def statements(tokens, start):
    """Statements of a section, from the token after its header to its END."""
    index = start
    while tokens[index] != "END":
        end = tokens.index(";", index)
        yield tokens[index:end]
        index = end + 1


def read_def(path):
    tokens = open(path).read().replace(";", " ; ").split()
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": defaultdict(list),
              "blockages": [], "wire_layers": set(), "units": 1000}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "UNITS":
            design["units"] = int(tokens[index + 3])
        elif token == "DIEAREA":
            design["die"] = [int(tokens[index + 2]), int(tokens[index + 3]), int(tokens[index + 6]), int(tokens[index + 7])]
        elif token in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and tokens[index - 1] != "END":
            start = tokens.index(";", index) + 1
            for statement in statements(tokens, start):
                read_statement(design, token, statement)
            index = start
            while not (tokens[index] == "END" and tokens[index + 1] == token):
                index += 1
        index += 1
    return design


def read_statement(design, section, words):
    if not words or words[0] != "-":
        return
    name = words[1]
    if section == "COMPONENTS":
        component = {"master": words[2], "place": None, "orient": None}
        for position, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["place"] = (int(words[position + 2]), int(words[position + 3]))
                component["orient"] = words[position + 5]
                component["status"] = word
        design["components"][name] = component
    elif section == "PINS":
        pin = {"net": None, "ports": []}
        layer = None
        for position, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[position + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[position + 1]
            elif word == "LAYER":
                layer = words[position + 1]
                box = [int(words[position + value]) for value in (3, 4, 7, 8)]
            elif word in ("PLACED", "FIXED") and layer:
                x, y = int(words[position + 2]), int(words[position + 3])
                pin["ports"].append((layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
        design["pins"][name] = pin
    elif section in ("NETS", "SPECIALNETS"):
        connections = []
        position = 2
        while position < len(words) and words[position] == "(":
            connections.append((words[position + 1], words[position + 2]))
            position += 4
        layers = set()
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and position + 1 < len(words):
                layers.add(words[position + 1])
                if section == "SPECIALNETS":
                    design["special_layers"][name].append(words[position:position + 12])
        design["wire_layers"].update(layers)
        if section == "NETS":
            design["nets"][name] = connections
    elif section == "BLOCKAGES":
        kind = words[1]
        layer = words[2] if kind == "LAYER" else None
        rect = words.index("RECT")
        box = [int(words[rect + value]) for value in (2, 3, 6, 7)]
        design["blockages"].append((kind, layer, box))


def component_box(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["place"]
    return (x, y, x + round(width * units), y + round(height * units))


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def special_wire_boxes(segments, units):
    """Boxes of straight special wires: '+ ROUTED layer width ... ( x y ) ( x y )'."""
    boxes = []
    for words in segments:
        try:
            half = int(words[2]) // 2
            x0, y0 = int(words[words.index("(") + 1]), int(words[words.index("(") + 2])
        except (ValueError, IndexError):
            continue
        rest = words[words.index("(") + 4:]
        if len(rest) >= 3 and rest[0] == "(":
            x1 = x0 if rest[1] == "*" else int(rest[1])
            y1 = y0 if rest[2] == "*" else int(rest[2])
        else:
            x1, y1 = x0, y0
        boxes.append((words[1], (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)))
    return boxes


# CHECKS
class Checks:
    def __init__(self):
        self.failed = []

    def check(self, name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failed.append(name)


def check_floorplan(checks, settings, design, masters):
    units = design["units"]
    die = design["die"]
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    aspect = number(settings, "aspect_ratio")
    checks.check("outline", abs(width / height - aspect) < 0.01,
                 f"die {width:.2f} x {height:.2f} um, aspect {width / height:.3f} (target {aspect})")

    site_height = masters_site_height(masters)
    margin = number(settings, "core_margin")
    core_area = (width - 2 * margin) * (height - 2 * site_height)
    halo = number(settings, "macro_halo")
    keepout = number(settings, "keepout_size")
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        w, h = master["size"]
        if master["class"] == "BLOCK":
            macro_area += (w + 2 * halo) * (h + 2 * halo)
        else:
            cell_area += w * h
    free = core_area - macro_area - keepout * keepout
    utilization = cell_area / free
    target = number(settings, "core_utilization")
    checks.check("utilization", abs(utilization - target) < 0.015,
                 f"{100 * utilization:.1f}% of the core left by macros, halos and keep-out (target {100 * target:.0f}%)")


def masters_site_height(masters):
    for master in masters.values():
        if master["class"] == "CORE" and master["size"][1] > 0:
            return master["size"][1]
    raise SystemExit("no core cell in the LEF")


def check_placed(checks, settings, design, masters, layers):
    units = design["units"]
    die = design["die"]
    keepout_size = round(number(settings, "keepout_size") * units)
    keepout = (die[2] - keepout_size, die[3] - keepout_size, die[2], die[3])

    # KEEP-OUT
    inside = [name for name, component in design["components"].items()
              if component["place"] and overlaps(component_box(component, masters, units), keepout)]
    checks.check("keep-out cells", not inside,
                 f"{len(inside)} cells or macros in the keep-out" + (f", such as {inside[0]}" if inside else ""))
    wires = [net for net, segments in design["special_layers"].items()
             for _, box in special_wire_boxes(segments, units) if overlaps(box, keepout)]
    pins = [name for name, pin in design["pins"].items() for _, box in pin["ports"] if overlaps(box, keepout)]
    checks.check("keep-out wires", not wires and not pins,
                 f"{len(wires)} supply wires and {len(pins)} pins in the keep-out")
    routing = [name for name, kind in layers if kind == "ROUTING"]
    blocked = {layer for kind, layer, box in design["blockages"]
               if kind == "LAYER" and box[0] <= keepout[0] and box[1] <= keepout[1] and box[2] >= keepout[2] and box[3] >= keepout[3]}
    placement = any(kind == "PLACEMENT" and overlaps(box, keepout) for kind, _, box in design["blockages"])
    missing = [layer for layer in routing if layer not in blocked]
    checks.check("keep-out blockages", placement and not missing,
                 "placement and every routing layer blocked" if placement and not missing
                 else f"placement blockage {'present' if placement else 'missing'}, unblocked layers {missing}")

    # MACROS
    wrong = [f"{name} {component['orient']}" for name, component in design["components"].items()
             if masters[component["master"]]["class"] == "BLOCK" and component["orient"] not in ("N", "FN", "S", "FS")]
    checks.check("macro orientation", not wrong, "all N, FN, S or FS" if not wrong else ", ".join(wrong))

    # PINS
    sides = {"west": settings["west_pins"], "east": settings["east_pins"], "south": settings["south_pins"]}
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["net"] in ("VDD", "VSS"):
            continue
        port = name.replace("\\", "")
        expected = [side for side, patterns in sides.items()
                    if any(fnmatch.fnmatchcase(port.split("[")[0], pattern) or fnmatch.fnmatchcase(port, pattern)
                           for pattern in patterns)]
        actual = edge_of(pin, die)
        if len(expected) != 1 or actual != expected[0]:
            misplaced.append(f"{port} on {actual}, expected {expected or 'no side'}")
    checks.check("pin sides", not misplaced,
                 f"{len(design['pins'])} pins" + (f"; {len(misplaced)} misplaced, such as {misplaced[0]}" if misplaced else ""))

    # LAYERS
    names = [name for name, kind in layers if kind in ("ROUTING", "CUT")]
    top = settings["top_signal_layer"][0]
    above = set(names[names.index(top) + 1:])
    used = {layer for pin in design["pins"].values() for layer, _ in pin["ports"]} | design["wire_layers"]
    checks.check("routing layers", not (used & above),
                 f"nothing above {top}" if not (used & above) else f"shapes on {sorted(used & above)}")

    check_supply_pins(checks, settings, design)
    check_scan(checks, settings, design, masters)


def edge_of(pin, die):
    layer, box = pin["ports"][0]
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def check_supply_pins(checks, settings, design):
    units = design["units"]
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    faults = []
    for net, side in (("VDD", -1), ("VSS", 1)):
        ports = [box for pin in design["pins"].values() if pin["net"] == net for _, box in pin["ports"]]
        for row in settings["supply_rows"]:
            for column in settings["supply_columns"]:
                x = float(column) * width
                y = float(row) * height + side * number(settings, "supply_row_gap") / 2 * units
                if not any(abs((box[1] + box[3]) / 2 - y) < units and abs((box[0] + box[2]) / 2 - x) < 10 * units
                           for box in ports):
                    faults.append(f"{net} at {x / units:.1f} {y / units:.1f}")
        if len(ports) != len(settings["supply_rows"]) * len(settings["supply_columns"]):
            faults.append(f"{net} has {len(ports)} pins")
    checks.check("supply pins", not faults, "six a rail on the TopMetal2 crossings" if not faults else "; ".join(faults))


def check_scan(checks, settings, design, masters):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    for net, connections in nets.items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net
    for name, pin in design["pins"].items():
        if pin["net"]:
            pin_net[("PIN", name)] = pin["net"]

    def driver(net):
        for owner, pin in nets.get(net, []):
            if owner == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return owner, pin
            elif masters[components[owner]["master"]]["pins"].get(pin) == "OUTPUT":
                return owner, pin
        return None

    gates = set(settings["clock_gate_masters"])

    def clock_of(instance):
        net = pin_net.get((instance, "CLK"))
        for _ in range(64):
            source = driver(net) if net else None
            if source is None:
                return None
            owner, pin = source
            if owner == "PIN":
                return pin
            master = components[owner]["master"]
            if master in gates:
                net = pin_net.get((owner, "CLK"))
            elif master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
                net = pin_net.get((owner, "A"))
            else:
                return None
        return None

    scan_masters = set(settings["scan_flops"])
    plain_masters = set(settings["scan_twins"][0::2])
    unscanned = set(settings["unscanned_clocks"])
    flops = {name: clock_of(name) for name, component in components.items()
             if component["master"] in scan_masters | plain_masters}

    chain_clocks = []
    pairs = settings["scan_chains"]
    for clock, count in zip(pairs[0::2], pairs[1::2]):
        chain_clocks += [clock] * int(count)

    # Repairs may have put buffers, inverters or hold delay cells between a flop and the next
    # scan input.
    def scan_sinks(net, port, depth=0):
        flops_found, reaches_port = [], False
        for owner, pin in nets.get(net, []):
            if owner == "PIN":
                reaches_port |= pin == port
            elif pin == "SCD":
                flops_found.append(owner)
            elif pin == "A" and components[owner]["master"].startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")) and depth < 16:
                output = "Y" if components[owner]["master"].startswith("sg13g2_inv_") else "X"
                more, reached = scan_sinks(pin_net.get((owner, output)), port, depth + 1)
                flops_found += more
                reaches_port |= reached
        return flops_found, reaches_port

    scan_in, scan_out = settings["scan_in_port"][0], settings["scan_out_port"][0]
    first_stages = settings["synchronizer_first_stages"]
    on_chain = set()
    lengths = defaultdict(list)
    faults = []
    for index, expected_clock in enumerate(chain_clocks):
        port = f"{scan_out}[{index}]"
        net = pin_net.get(("PIN", f"{scan_in}[{index}]"))
        chain = []
        while net is not None:
            following, reached = scan_sinks(net, port)
            if reached and not following:
                break
            if len(following) != 1 or reached:
                faults.append(f"chain {index} breaks after {len(chain)} flops ({len(following)} scan inputs after {net})")
                net = None
                break
            flop = following[0]
            if flop in on_chain:
                faults.append(f"chain {index} meets {flop} twice")
                net = None
                break
            chain.append(flop)
            on_chain.add(flop)
            net = pin_net.get((flop, "Q"))
        if net is None:
            continue
        clocks = {flops.get(flop) for flop in chain}
        if clocks != {expected_clock}:
            faults.append(f"chain {index} runs on {sorted(str(clock) for clock in clocks)}, expected {expected_clock}")
        if chain and any(fnmatch.fnmatchcase(chain[-1], pattern) for pattern in first_stages):
            faults.append(f"chain {index} ends on the synchronizer stage {chain[-1]}")
        lengths[expected_clock].append(len(chain))

    # Spare flops are kept off the chains.
    spare = settings["spare_prefix"][0] + "_" if settings.get("spare_prefix") else None
    left_out = [name for name, clock in flops.items()
                if clock not in unscanned and name not in on_chain and not (spare and name.startswith(spare))]
    tap = [name for name, clock in flops.items() if clock in unscanned and name in on_chain]
    if left_out:
        faults.append(f"{len(left_out)} flops on no chain, such as {left_out[0]}")
    if tap:
        faults.append(f"{len(tap)} flops of {sorted(unscanned)} on a chain")
    imbalance = int(number(settings, "scan_max_imbalance"))
    for clock, counts in lengths.items():
        if max(counts) - min(counts) > imbalance:
            faults.append(f"{clock} chains unbalanced: {counts}")
    summary = ", ".join(f"{clock} {counts}" for clock, counts in lengths.items())
    checks.check("scan chains", not faults and len(sum(lengths.values(), [])) == len(chain_clocks),
                 summary + ("" if not faults else "; " + "; ".join(faults)))


def main():
    parser = argparse.ArgumentParser(description="Holds the floorplan and placed DEFs to the floorplan and scan targets.")
    parser.add_argument("--floorplan", required=True, help="DEF written after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    parser.add_argument("--settings", required=True, help="the flow's settings.tcl")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    masters, layers = read_lef(arguments.lef)

    checks = Checks()
    check_floorplan(checks, settings, read_def(arguments.floorplan), masters)
    check_placed(checks, settings, read_def(arguments.placed), masters, layers)
    if checks.failed:
        print(f"floorplan check failed: {', '.join(checks.failed)}")
        sys.exit(1)
    print("floorplan check passed")


if __name__ == "__main__":
    main()
