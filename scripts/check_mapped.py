#!/usr/bin/env python3
"""Check that a gate netlist holds nothing but library cells"""

import argparse
import collections
import re
import sys

LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z_][\w$]*)\"?\s*\)", re.M)
DECLARATIONS = ("input", "output", "inout", "wire", "supply0", "supply1", "tri")
BEHAVIOUR = ("always", "always_ff", "always_comb", "always_latch", "initial", "reg", "logic", "generate")
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.S)
MODULE = re.compile(r"^module\s+(\\\S+|[A-Za-z_][\w$]*)")

# Right-hand side of a plain connection: names, bit selects, constants and concatenations
SIGNAL = r"(\\\S+(?:\s|$)|[A-Za-z_][\w$.]*)(\s*\[\s*\d+\s*(:\s*\d+\s*)?\])?|\d*'[bhdo][0-9a-fA-FxXzZ_]+|\d+"
CONNECTION = re.compile(r"^\{?\s*(" + SIGNAL + r")(\s*,\s*(" + SIGNAL + r"))*\s*\}?$")


def fail(message):
    print(f"check mapped: FAIL: {message}")
    sys.exit(1)


def read_libraries(files):
    cells = {}
    for name in files:
        try:
            with open(name) as handle:
                found = LIBERTY_CELL.findall(handle.read())
        except OSError as error:
            fail(f"cannot read {name}: {error}")
        if not found:
            fail(f"no cells in {name}")
        print(f"check mapped: {len(found)} cells in {name}")
        for cell in found:
            cells.setdefault(cell, name)
    return cells


def statements(text):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", "endmodule;", text)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file of the kit or a macro")
    parser.add_argument("--top", help="module that must be the netlist's only one")
    args = parser.parse_args()

    cells = read_libraries(args.liberty)

    print(f"check mapped: reading {args.netlist}")
    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error}")

    # Sort every statement into module, declaration, connection or instance
    modules = []
    masters = collections.Counter()
    unknown = collections.Counter()
    logic = []
    for statement in statements(text):
        word = statement.split()[0]
        if word == "endmodule":
            continue
        module = MODULE.match(statement)
        if module:
            modules.append(module.group(1))
            continue
        if word in DECLARATIONS:
            continue
        if word in BEHAVIOUR:
            fail(f"behavioural statement left: {statement[:100]}")
        if word == "assign":
            right = statement.split("=", 1)[1].strip() if "=" in statement else ""
            if not CONNECTION.match(right):
                logic.append(statement)
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            fail(f"unparsed statement: {statement[:100]}")
        master = instance.group(1)
        if master in cells:
            masters[master] += 1
        else:
            unknown[master] += 1

    # Judge the hierarchy, the logic and the cells
    if not modules:
        fail("no module in the netlist")
    if args.top and modules != [args.top]:
        fail(f"expected the flat module {args.top} alone, found {', '.join(modules)}")
    if not masters and not unknown:
        fail("no instances in the netlist")

    by_library = collections.Counter()
    for master, number in masters.items():
        by_library[cells[master]] += number
    for library, number in sorted(by_library.items()):
        print(f"check mapped: {number:8} instances of {library}")

    problems = []
    for master, number in unknown.most_common():
        problems.append(f"{number} instances of {master}, which no library holds")
    for statement in logic[:10]:
        problems.append(f"logic in an assignment: {statement[:100]}")
    if len(logic) > 10:
        problems.append(f"and {len(logic) - 10} more assignments with logic")
    if problems:
        for problem in problems:
            print(f"check mapped: {problem}")
        fail(f"{sum(unknown.values())} unmapped instances, {len(logic)} assignments with logic")

    print(f"check mapped: PASS: {sum(masters.values())} instances of {len(masters)} library cells, "
          f"none unmapped")


if __name__ == "__main__":
    main()
