#!/usr/bin/env python3
"""SLVT share of the standard cells in a DEF or a Verilog netlist."""

import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 28.0
CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
# Taps, fillers and decaps carry no logic and would dilute the share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DEF_HEADER = re.compile(r"^COMPONENTS\s+(\d+)\s*;")
DEF_ENTRY = re.compile(r"^-\s+(\S+)\s+(\S+)")
MODULE = re.compile(r"\bmodule\s+([\w$]+)(.*?)\bendmodule\b", re.S)
VERILOG_INSTANCE = re.compile(r"^([\w$]+)\s+(\\\S+|[\w$]+)\s*\(", re.S)
VERILOG_KEYWORDS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign", "reg"}


class Unreadable(Exception):
    pass


def read_def(path):
    masters = Counter()
    expected = None
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            header = DEF_HEADER.match(line.strip())
            if header:
                expected = int(header.group(1))
                break
        if expected is None:
            raise Unreadable(f"{path}: no COMPONENTS section")

        # An entry may run over several lines, each entry ends with a semicolon.
        text = ""
        for line in lines:
            if line.strip().startswith("END COMPONENTS"):
                break
            text += line
        else:
            raise Unreadable(f"{path}: COMPONENTS section has no end")
    entries = [entry.strip() for entry in text.split(";") if entry.strip()]
    for entry in entries:
        found = DEF_ENTRY.match(entry)
        if not found:
            raise Unreadable(f"{path}: unparsed component entry: {entry[:80]}")
        masters[found.group(2)] += 1
    if len(entries) != expected:
        raise Unreadable(f"{path}: COMPONENTS gives {expected} entries, {len(entries)} read")
    return masters


# Only the module named top is counted, since a netlist file may also hold the
# hardened blocks it instantiates. Every statement must be a declaration or an instance.
def read_verilog(path, top):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", handle.read(), flags=re.S)
    modules = {}
    for found in MODULE.finditer(text):
        modules[found.group(1)] = found.group(2)
    if top not in modules:
        raise Unreadable(f"{path}: no module {top}")

    masters = Counter()
    header, _, body = modules[top].partition(";")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in VERILOG_KEYWORDS:
            continue
        found = VERILOG_INSTANCE.match(statement)
        if not found:
            raise Unreadable(f"{path}: unparsed statement: {statement[:80]}")
        masters[found.group(1)] += 1
    return masters


def read_layout(path, top):
    try:
        if path.endswith(".def"):
            return read_def(path)
        if path.endswith(".v"):
            return read_verilog(path, top)
    except OSError as error:
        raise Unreadable(str(error))
    raise Unreadable(f"{path}: neither .def nor .v")


# A hardened block's cells count once for each of its instances.
def count(masters, blocks):
    counts = Counter()
    for master, number in masters.items():
        if master in blocks:
            counts.update({key: value * number for key, value in blocks[master].items()})
            continue
        flavour = CELL.match(master)
        if flavour is None:
            counts["macros"] += number
        elif PHYSICAL.match(master):
            counts["physical"] += number
        else:
            counts[flavour.group(1)] += number
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="DEF or Verilog netlist of one level")
    parser.add_argument("--top", help="module to count in a netlist")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=FILE",
                        help="hardened block whose cells count at each instance")
    args = parser.parse_args()

    try:
        blocks = {}
        for item in args.block:
            name, _, path = item.partition("=")
            if not path:
                raise Unreadable(f"--block {item}: expected NAME=FILE")
            blocks[name] = count(read_layout(path, name), {})
        masters = read_layout(args.layout, args.top)
    except Unreadable as error:
        print(f"SLVT share: unreadable input, {error}")
        return 1

    counts = count(masters, blocks)
    cells = counts["SL"] + counts["L"] + counts["R"]
    if cells == 0:
        print(f"SLVT share: no standard cells in {args.layout}")
        return 1
    share = 100.0 * counts["SL"] / cells
    print(f"{args.layout}: cells {cells} slvt {counts['SL']} lvt {counts['L']} rvt {counts['R']} "
          f"physical {counts['physical']} macros {counts['macros']} slvt_pct {share:.2f}")
    if share > LIMIT_PCT:
        print(f"SLVT share {share:.2f}% is over {LIMIT_PCT:g}%: FAIL")
        return 1
    print(f"SLVT share {share:.2f}% is within {LIMIT_PCT:g}%: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
