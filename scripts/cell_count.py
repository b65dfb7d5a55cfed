#!/usr/bin/env python3
"""Cell count of a gate netlist"""

import argparse
import collections
import re
import sys

DECLARATIONS = ("module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")

KINDS = [
    ("macro", re.compile(r"^RM_IHPSG13_|^sky130_sram_")),
    ("clock gate", re.compile(r"gcp_|dlclkp_")),
    ("register", re.compile(r"^sg13g2_s?df|^sky130_fd_sc_hd__s?df|^sky130_fd_sc_hd__s?edf")),
    ("buffer", re.compile(r"^sg13g2_buf_|^sky130_fd_sc_hd__(clk)?buf_")),
    ("tie", re.compile(r"^sg13g2_tie|^sky130_fd_sc_hd__conb_")),
    ("logic", re.compile(r"^sg13g2_|^sky130_fd_sc_hd__")),
]


def kind_of(master, blocks):
    if master in blocks:
        return "block"
    for kind, pattern in KINDS:
        if pattern.search(master):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append", default=[], help="module of a hardened block")
    args = parser.parse_args()

    print(f"cell count: reading {args.netlist}", file=sys.stderr)
    with open(args.netlist) as handle:
        text = handle.read()

    # Strip comments and attributes, then take one statement at a time
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";", text)

    counts = collections.Counter()
    masters = collections.Counter()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"cell count: unparsed statement: {statement[:80]}")
        kind = kind_of(match.group(1), args.block)
        if kind is None:
            sys.exit(f"cell count: unknown cell {match.group(1)}")
        counts[kind] += 1
        masters[match.group(1)] += 1

    if not counts:
        sys.exit("cell count: no cells found")

    counted = sum(number for kind, number in counts.items() if kind not in ("buffer", "tie"))
    for kind in ("register", "clock gate", "logic", "macro", "block", "buffer", "tie"):
        print(f"{kind:12} {counts[kind]:8}")
    print(f"{'all':12} {sum(counts.values()):8}")
    print(f"cells {counted} (buffers and ties apart)")


if __name__ == "__main__":
    main()
