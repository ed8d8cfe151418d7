import argparse
import os
import re
import shutil
import sys

ATTRIBUTE = "(* keep_hierarchy *) "


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def module_body(text, name):
    match = re.search(rf"\bmodule\s+{name}\b(.*?)\bendmodule\b", text, re.S)
    return match.group(1) if match else None


def unit_instances(body):
    # Named connections only, which the top uses throughout. The parameter list may hold
    # one level of parentheses.
    pattern = re.compile(r"\b([A-Za-z_]\w*)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?([A-Za-z_]\w*)\s*\(\s*\.")
    return [(match.group(1), match.group(2)) for match in pattern.finditer(body)]


def main():
    parser = argparse.ArgumentParser(description="Copy an RTL folder with the top's units marked keep_hierarchy.")
    parser.add_argument("source", help="folder of RTL files")
    parser.add_argument("target", help="folder to write the copy into")
    parser.add_argument("--top", default="fringe_tracker")
    args = parser.parse_args()

    if os.path.realpath(args.source) == os.path.realpath(args.target):
        sys.exit("keep_units: the copy must go to another folder")

    # SOURCES
    files = {}
    for folder, _, names in os.walk(args.source):
        for name in names:
            path = os.path.join(folder, name)
            files[os.path.relpath(path, args.source)] = path
    declarations = {}
    for relative, path in sorted(files.items()):
        if not relative.endswith((".sv", ".v")):
            continue
        text = open(path).read()
        for match in re.finditer(r"^\s*module\s+([A-Za-z_]\w*)", strip_comments(text), re.M):
            declarations.setdefault(match.group(1), []).append(relative)

    # UNITS
    if args.top not in declarations:
        sys.exit(f"keep_units: top module {args.top} is not declared in {args.source}")
    top_file = declarations[args.top][0]
    body = module_body(strip_comments(open(files[top_file]).read()), args.top)
    if body is None:
        sys.exit(f"keep_units: no endmodule for {args.top} in {top_file}")
    instances = unit_instances(body)
    if not instances:
        sys.exit(f"keep_units: {args.top} in {top_file} instantiates no module")
    units = sorted({module for module, _ in instances})
    missing = [unit for unit in units if unit not in declarations]
    if missing:
        sys.exit(f"keep_units: {args.top} instantiates {', '.join(missing)}, declared nowhere in {args.source}")
    twice = [unit for unit in units if len(declarations[unit]) > 1]
    if twice:
        sys.exit(f"keep_units: {', '.join(twice)} declared more than once in {args.source}")

    # COPY
    # The attribute goes on the line of the declaration, so that every line number in the
    # copy matches the source and messages of the synthesis point at rtl/ as they stand.
    marked = {}
    for unit in units:
        marked.setdefault(declarations[unit][0], []).append(unit)
    for relative, path in sorted(files.items()):
        target = os.path.join(args.target, relative)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if relative not in marked:
            shutil.copyfile(path, target)
            continue
        text = open(path).read()
        for unit in marked[relative]:
            declaration = re.compile(rf"^(\s*)(module\s+{unit}\b)", re.M)
            found = list(declaration.finditer(text))
            if len(found) != 1:
                sys.exit(f"keep_units: no single declaration of {unit} in {relative}")
            start = found[0].start(2)
            text = text[:start] + ATTRIBUTE + text[start:]
        with open(target, "w") as out:
            out.write(text)
        if text.replace(ATTRIBUTE, "") != open(path).read():
            sys.exit(f"keep_units: the copy of {relative} differs in more than the attribute")

    for module in units:
        names = [name for unit, name in instances if unit == module]
        print(f"kept {module:16s} {', '.join(names)}")
    print(f"{len(units)} unit modules of {args.top} marked in {args.target}")


if __name__ == "__main__":
    main()
