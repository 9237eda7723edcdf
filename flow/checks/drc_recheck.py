"""Applies a deck rule again around each of its markers, to the project's own GDS.

Usage: python drc_recheck.py DRC_FOLDER GDS RULE [RULE ...] [--per-rule N] [--window-gds]

DRC_FOLDER holds the sign-off command's window reports (window*.lyrdb, and window*.gds
when --window-gds is given). For the first N markers of each RULE (default 15) the rule's
own geometry test runs on the merged shapes within 0.5 um of the marker, in GDS (the
design), and with --window-gds also in the window file that the marker came from. A
marker counts as seen where the test finds a fault that touches it.

The script knows the rules below and stops on any other, on a report or value it cannot
read, and on a rule with no marker. It exits 1 if any marker is seen in GDS, and prints a
line for each rule: markers read, markers tested, seen in the design, seen in the window.
"""

import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as kdb

# GDS layer numbers of the flow's deck (ASAP7)
LAYERS = {"gate": 7, "gcut": 10, "m2": 20, "m3": 30, "m4": 40, "m5": 50, "m6": 60, "m7": 70}
MIN_WIDTH_UM = 0.044
M4_MIN_SPACE_UM = 0.040
MIN_AREA_UM2 = 0.000504
HALF_BOX_UM = 0.5


def region(layout, layer, box):
    top = layout.top_cell()
    shapes = top.begin_shapes_rec_touching(layout.layer(LAYERS[layer], 0), box)
    return kdb.Region(shapes).merged()


def narrow_edges(layout, layer, box, angle):
    """Edges of shapes narrower than 44 nm in projection, along the rule's direction."""
    found = region(layout, layer, box).width_check(
        round(MIN_WIDTH_UM / layout.dbu), False, kdb.Metrics.Projection).edges()
    return found.with_angle(angle, False).extended(2, 2, 2, 2, False)


def close_edges(layout, layer, box, angle, space_um):
    """Edges of shapes closer than the rule's spacing in projection, along its direction."""
    found = region(layout, layer, box).space_check(
        round(space_um / layout.dbu), False, kdb.Metrics.Projection).edges()
    return found.with_angle(angle, False).extended(2, 2, 2, 2, False)


def small_shapes(layout, layer, box):
    return region(layout, layer, box).with_area(0, round(MIN_AREA_UM2 / layout.dbu ** 2), False)


# Each rule: a function of (layout, box) that returns the faults as a Region
RULES = {
    "GCUT.AUX.1": lambda ly, box: region(ly, "gcut", box).not_interacting(region(ly, "gate", box)),
    "M4.W.5": lambda ly, box: narrow_edges(ly, "m4", box, 90),
    "M4.S.2": lambda ly, box: close_edges(ly, "m4", box, 90, M4_MIN_SPACE_UM),
    "M5.W.5": lambda ly, box: narrow_edges(ly, "m5", box, 0),
    "M6.W.5": lambda ly, box: narrow_edges(ly, "m6", box, 90),
    "M7.W.5": lambda ly, box: narrow_edges(ly, "m7", box, 0),
    "M2.A.1": lambda ly, box: small_shapes(ly, "m2", box),
    "M3.A.1": lambda ly, box: small_shapes(ly, "m3", box),
}


def markers(folder, rules):
    """Marker centres by rule, each with its report's file name."""
    found = collections.defaultdict(list)
    reports = sorted(glob.glob(os.path.join(folder, "window*.lyrdb")))
    if not reports:
        sys.exit(f"no window reports in {folder}")
    for report in reports:
        with open(report) as handle:
            text = handle.read()
        for item in re.findall(r"<item>(.*?)</item>", text, re.S):
            category = re.search(r"<category>'?([^<']*)'?</category>", item)
            if category is None:
                sys.exit(f"{report}: an item without a category")
            if category.group(1) not in rules:
                continue
            value = re.search(r"<value>(?:polygon|edge|box): \(([^)]*)\)</value>", item)
            if value is None:
                sys.exit(f"{report}: a {category.group(1)} marker whose place is not read")
            numbers = [float(n) for n in re.split(r"[,;]", value.group(1))]
            xs, ys = numbers[0::2], numbers[1::2]
            found[category.group(1)].append((report, sum(xs) / len(xs), sum(ys) / len(ys)))
    return found


def seen(layout, rule, x, y):
    box = kdb.DBox(x - HALF_BOX_UM, y - HALF_BOX_UM, x + HALF_BOX_UM, y + HALF_BOX_UM).to_itype(layout.dbu)
    probe = kdb.Region(kdb.DBox(x - 0.015, y - 0.015, x + 0.015, y + 0.015).to_itype(layout.dbu))
    faults = RULES[rule](layout, box)
    return not faults.interacting(probe).is_empty()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("gds")
    parser.add_argument("rules", nargs="+")
    parser.add_argument("--per-rule", type=int, default=15)
    parser.add_argument("--window-gds", action="store_true")
    args = parser.parse_args()
    unknown = [rule for rule in args.rules if rule not in RULES]
    if unknown:
        sys.exit(f"rules this script does not know: {', '.join(unknown)}")
    design = kdb.Layout()
    design.read(args.gds)
    found = markers(args.folder, set(args.rules))
    windows = {}
    in_design_total = 0
    print("rule markers tested seen_in_design seen_in_window")
    for rule in args.rules:
        if not found[rule]:
            sys.exit(f"no {rule} marker in {args.folder}")
        tested = found[rule][:args.per_rule]
        in_design = sum(seen(design, rule, x, y) for _, x, y in tested)
        in_window = "-"
        if args.window_gds:
            count = 0
            for report, x, y in tested:
                if report not in windows:
                    windows[report] = kdb.Layout()
                    windows[report].read(report.replace(".lyrdb", ".gds"))
                count += seen(windows[report], rule, x, y)
            in_window = str(count)
        in_design_total += in_design
        print(f"{rule} {len(found[rule])} {len(tested)} {in_design} {in_window}")
    sys.exit(1 if in_design_total else 0)


if __name__ == "__main__":
    main()
