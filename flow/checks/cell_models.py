#!/usr/bin/env python3
"""Gate-level models of the kit's LVT and SLVT cells, made from its RVT models.

usage: cell_models.py KIT_VERILOG_DIR OUTPUT.v
"""

import pathlib
import re
import sys

FLAVOURS = ("L", "SL")
PHYSICAL = ("TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5",
            "DECAPx1", "DECAPx2", "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10")
ITEM = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.S | re.M)
SEQUENTIAL_OUTPUT = re.compile(r"^(\s*)buf \((QN?),", re.M)


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-1])
        return 1
    sources = sorted(pathlib.Path(sys.argv[1]).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        print(f"no RVT models in {sys.argv[1]}")
        return 1

    primitives = {}
    modules = {}
    for source in sources:
        for found in ITEM.finditer(source.read_text()):
            kind, name, text = found.group(1), found.group(2), found.group(0)
            if kind == "primitive":
                primitives.setdefault(name, text)
            else:
                if not name.endswith("_ASAP7_75t_R"):
                    print(f"{source}: unexpected module {name}")
                    return 1
                # The kit ships Verilog for its RVT cells only, and the other flavours
                # have the same function. Flop and latch outputs get a 10 ps delay, so
                # that a flop behind a clock gate, whose edge comes a few delta cycles
                # late in a zero-delay run, still takes its neighbour's old value.
                if "_SEQ_" in source.name:
                    text = SEQUENTIAL_OUTPUT.sub(r"\1buf #(0.01) (\2,", text)
                modules[name] = text

    lines = [f"// Made by flow/checks/cell_models.py from {', '.join(s.name for s in sources)}",
             "`timescale 1ns/10ps", ""]
    lines += [text + "\n" for text in primitives.values()]
    for flavour in FLAVOURS:
        for name, text in modules.items():
            renamed = name[: -len("_R")] + "_" + flavour
            lines.append("`celldefine")
            lines.append(text.replace(name, renamed, 1))
            lines.append("`endcelldefine\n")

    # Taps, fillers and decaps have no function and no model in the kit.
    for cell in PHYSICAL:
        if f"{cell}_ASAP7_75t_R" in modules:
            continue
        for flavour in FLAVOURS:
            lines.append(f"module {cell}_ASAP7_75t_{flavour} ();\nendmodule\n")
    pathlib.Path(sys.argv[2]).write_text("\n".join(lines))
    print(f"{len(modules)} cells in {len(FLAVOURS)} flavours, {len(primitives)} primitives")
    return 0


if __name__ == "__main__":
    sys.exit(main())
