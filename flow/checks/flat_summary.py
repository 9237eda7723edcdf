#!/usr/bin/env python3
# One page from the flat timing sessions' reports; fails when a report or a figure is missing
import sys

FIGURES = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "clk_skew_ps",
           "stall_worst_ps", "weight_worst_ps", "bank_hold_worst_ps"]
TILE_FIELDS = ["tile", "keepout", "gap", "stall", "stall_net", "stall_length", "stall_path",
               "weight", "weight_net", "weight_length", "weight_path", "sram_hold"]


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"flat summary: {error}")
    figures = {}
    tiles = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["figure"] and len(words) == 3:
            figures[words[1]] = float(words[2])
        elif words[:1] and words[0].startswith("u_tile_") and len(words) == len(TILE_FIELDS):
            tiles[words[0]] = dict(zip(TILE_FIELDS, words))
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"flat summary: {path} lacks {', '.join(missing)}")
    if len(tiles) != 16:
        sys.exit(f"flat summary: {path} has {len(tiles)} tile rows, not 16")
    return figures, tiles


def verdict(value):
    return "met" if value >= 0 else "VIOLATED"


def main():
    output, *reports = sys.argv[1:]
    sessions = {}
    for path in reports:
        name = path.rsplit("flat_", 1)[-1].removesuffix(".txt")
        sessions[name] = read_report(path)
    for needed in ("func_slow", "func_fast", "shift_slow", "shift_fast"):
        if needed not in sessions:
            sys.exit(f"flat summary: no report of {needed}")

    page = ["Flat timing of seaspray_top, every tile by its own netlist and parasitics",
            "Setup counts at the slow corner and hold at the fast one; the other two are for reference.",
            "Every path through an SRAM rests on its typical-only view, so those figures are estimates.",
            "",
            "%-11s %10s %12s %10s %12s %9s" % ("session", "setup_wns", "setup_tns", "hold_wns", "hold_tns", "clk_skew")]
    for name, (figures, _) in sessions.items():
        page.append("%-11s %10.1f %12.1f %10.1f %12.1f %9.1f" % (
            name, figures["setup_wns_ps"], figures["setup_tns_ps"], figures["hold_wns_ps"],
            figures["hold_tns_ps"], figures["clk_skew_ps"]))
    page.append("")
    for mode in ("func", "shift"):
        setup = sessions[f"{mode}_slow"][0]
        hold = sessions[f"{mode}_fast"][0]
        page.append(f"{mode}: setup {setup['setup_wns_ps']:.1f} ps ({verdict(setup['setup_wns_ps'])}), "
                    f"hold {hold['hold_wns_ps']:.1f} ps ({verdict(hold['hold_wns_ps'])})")
    page.append("")

    slow = sessions["func_slow"][1]
    fast = sessions["func_fast"][1]
    page.append("Functional mode at each tile: setup slack (ps, slow) of the stall and the weight broadcast with")
    page.append("the routed length (um) of the top net at the tile's pin, and hold slack (ps, fast) from the tile")
    page.append("into its own bank's SRAM")
    page.append("%-10s %-7s %7s %8s %7s %8s %7s %9s" % ("tile", "keepout", "gap_um", "stall", "length",
                                                        "weight", "length", "sram_hold"))
    for tile in sorted(slow):
        row = slow[tile]
        page.append("%-10s %-7s %7s %8s %7s %8s %7s %9s" % (
            tile, row["keepout"], row["gap"], row["stall"], row["stall_length"], row["weight"],
            row["weight_length"], fast[tile]["sram_hold"]))
    beside = [slow[tile] for tile in sorted(slow) if slow[tile]["keepout"] == "beside"]
    if beside:
        worst = min(beside, key=lambda row: float(row["stall"]))
        page.append(f"Beside the keep-out the stall's worst slack is {worst['stall']} ps ({worst['tile']}).")

    with open(output, "w") as handle:
        handle.write("\n".join(page) + "\n")
    print("\n".join(page))


main()
