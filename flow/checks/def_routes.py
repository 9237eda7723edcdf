#!/usr/bin/env python3
# Routed length of every net, the block instances' outlines and the placement blockages of a DEF
import argparse
import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def die_area(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = map(int, match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    sys.exit(f"{path}: no DIEAREA")


# Wire of one routing statement, in database units. A point may repeat a coordinate of
# the one before with '*' and carry an extension; a via or a patch adds no length.
def route_length(tokens, net):
    length = 0
    previous = None
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            previous = None
            position += 2
        elif word == "(":
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            if len(values) not in (2, 3):
                raise ValueError(f"net {net}: point {' '.join(values)}")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None:
                length += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            position = end + 1
        elif word == "RECT":
            position = tokens.index(")", position) + 1
        elif word == "VIRTUAL":
            end = tokens.index(")", position)
            previous = tuple(int(value) for value in tokens[position + 2:end])
            position = end + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            position += 2
        elif word == "TAPER":
            position += 1
        elif previous is not None and re.match(r"^[A-Za-z_][\w\[\]\-\.]*$", word):
            position += 1
        else:
            raise ValueError(f"net {net}: unexpected '{word}' in its routing")
    return length


def net_line(tokens):
    if tokens[0] != "-":
        raise ValueError(f"net statement starts with {tokens[0]}")
    name = unescape(tokens[1])
    pins = []
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        instance, pin = tokens[position + 1], tokens[position + 2]
        pins.append(unescape(pin) if instance == "PIN" else f"{unescape(instance)}/{unescape(pin)}")
        position = tokens.index(")", position) + 1
    length = 0
    while position < len(tokens):
        if tokens[position] == "+" and tokens[position + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            end = position + 1
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            length += route_length(tokens[position + 1:end], name)
            position = end
        else:
            position += 1
    return name, length, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF")
    options = parser.parse_args()

    sizes = {}
    for item in options.block:
        master, path = item.split("=", 1)
        sizes[master] = die_area(path)

    units = None
    section = None
    blocks = []
    blockages = []
    nets = 0
    statement = []
    output = open(options.output, "w")
    with open(options.def_file) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith(("COMPONENTS ", "BLOCKAGES ", "NETS ")):
                    section = line.split()[0]
                continue
            if line.startswith("END "):
                if statement:
                    sys.exit(f"{options.def_file}: {section} ends inside a statement")
                section = None
                continue

            if section == "COMPONENTS":
                words = line.split()
                if len(words) > 2 and words[0] == "-" and words[2] in sizes:
                    match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                    if not match:
                        sys.exit(f"{options.def_file}: block {words[1]} has no place: {line.strip()}")
                    width, height = sizes[words[2]]
                    if match.group(3) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(match.group(1)) / units, int(match.group(2)) / units
                    blocks.append((unescape(words[1]), x, y, x + width, y + height))
            elif section == "BLOCKAGES":
                match = re.match(r"\s*- PLACEMENT .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    blockages.append(tuple(int(value) / units for value in match.groups()))
            elif section == "NETS":
                statement.extend(line.replace("(", " ( ").replace(")", " ) ").split())
                if statement and statement[-1] == ";":
                    try:
                        name, length, pins = net_line(statement[:-1])
                    except (ValueError, IndexError) as error:
                        sys.exit(f"{options.def_file}: {error}")
                    output.write("net %s %.3f %s\n" % (name, length / units, " ".join(pins)))
                    nets += 1
                    statement = []

    if section is not None:
        sys.exit(f"{options.def_file}: ends inside {section}")
    if units is None or nets == 0:
        sys.exit(f"{options.def_file}: no units or no routed nets")
    for box in blockages:
        output.write("keepout %.3f %.3f %.3f %.3f\n" % box)
    for name, *box in blocks:
        output.write("block %s %.3f %.3f %.3f %.3f\n" % (name, *box))
    output.close()
    print(f"{nets} nets, {len(blocks)} blocks, {len(blockages)} placement blockages")


main()
