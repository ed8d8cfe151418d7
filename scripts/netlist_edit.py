import argparse
import re
import sys


def find_instance(text, name):
    escaped = re.escape("\\" + name) + r"\s"
    plain = r"(?<![\w\\$.])" + re.escape(name) + r"\s"
    for pattern in (escaped, plain):
        match = re.search(r"^\s*\w+\s+" + pattern + r"*\(", text, re.MULTILINE)
        if match:
            end = text.index(");", match.end())
            return match.end(), end
    sys.exit(f"netlist_edit: instance {name} not found")


def find_pin(text, instance, pin):
    start, end = find_instance(text, instance)
    match = re.search(r"\." + re.escape(pin) + r"\s*\(", text[start:end])
    if not match:
        sys.exit(f"netlist_edit: {instance} has no pin {pin}")
    open_at = start + match.end()
    depth = 1
    position = open_at
    while depth:
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
        position += 1
    return open_at, position - 1


def split_pin(spec):
    match = re.fullmatch(r"(.+)\.(\w+)(?:\[(\d+)\])?", spec)
    if not match:
        sys.exit(f"netlist_edit: cannot read {spec}, expected INSTANCE.PIN or INSTANCE.PIN[BIT]")
    return match.group(1), match.group(2), None if match.group(3) is None else int(match.group(3))


def connection_span(text, spec):
    instance, pin, bit = split_pin(spec)
    start, end = find_pin(text, instance, pin)
    if bit is None:
        return start, end
    inner = text[start:end].strip()
    if not (inner.startswith("{") and inner.endswith("}")):
        sys.exit(f"netlist_edit: {spec} is not a concatenation")
    body_start = text.index("{", start) + 1
    elements = []
    position = body_start
    for item in text[body_start:text.rindex("}", start, end)].split(","):
        lead = len(item) - len(item.lstrip())
        elements.append((position + lead, position + len(item.rstrip())))
        position += len(item) + 1
    for first, last in elements:
        value = text[first:last].strip()
        if re.match(r"\d+'", value) and not re.match(r"1'", value):
            sys.exit(f"netlist_edit: {spec} holds a constant wider than one bit ({value})")
    if bit >= len(elements):
        sys.exit(f"netlist_edit: {spec} has only {len(elements)} bits")
    return elements[len(elements) - 1 - bit]


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with pins tied or swapped, to make faulty inputs.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--tie", nargs=2, action="append", default=[], metavar=("PIN", "VALUE"),
                        help="connect PIN to VALUE, such as 1'b0; PIN is INSTANCE.PIN, or INSTANCE.PIN[BIT] counted "
                             "from the LSB of a concatenation, with no backslash before an escaped name")
    parser.add_argument("--swap", nargs=2, action="append", default=[], metavar=("PIN", "PIN"),
                        help="exchange the nets of two pins")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Edits are collected first and applied from the end, so earlier spans stay valid.
    edits = []
    for spec, value in args.tie:
        first, last = connection_span(text, spec)
        edits.append((first, last, value))
        print(f"tie {spec}: {text[first:last].strip()} -> {value}")
    for spec_a, spec_b in args.swap:
        a_first, a_last = connection_span(text, spec_a)
        b_first, b_last = connection_span(text, spec_b)
        net_a = text[a_first:a_last].strip()
        net_b = text[b_first:b_last].strip()
        edits.append((a_first, a_last, net_b))
        edits.append((b_first, b_last, net_a))
        print(f"swap {spec_a} ({net_a}) and {spec_b} ({net_b})")
    if not edits:
        sys.exit("netlist_edit: nothing to change")

    edits.sort(reverse=True)
    for (first, last, _), (next_first, next_last, _) in zip(edits[1:], edits):
        if last > next_first:
            sys.exit("netlist_edit: two edits overlap")
    # An escaped name ends at white space, so it keeps one before the closing bracket.
    for first, last, value in edits:
        if value.startswith("\\"):
            value += " "
        text = text[:first] + value + text[last:]

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
