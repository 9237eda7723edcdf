"""Worst drop and a map of the drop in 40 um squares, from the voltage file of a grid trial.

Usage: grid_map.py VOLTAGE_CSV SUPPLY_VOLTS
Prints the worst pin with its drop in mV and percent, then the worst drop (mV) in each
square, north at the top. Exits 1 on a missing, empty or unreadable file.
"""
import csv
import sys

BIN = 40.0


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path, supply = sys.argv[1], float(sys.argv[2])
    worst = {}
    lowest = None
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or header[-1].strip() != "Voltage":
            sys.exit(f"{path}: no header ending in Voltage")
        for number, row in enumerate(rows, 2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"{path}:{number}: line not understood: {row}")
            key = (int(x // BIN), int(y // BIN))
            worst[key] = min(worst.get(key, supply), volts)
            if lowest is None or volts < lowest[0]:
                lowest = (volts, row[0], x, y)
    if lowest is None:
        sys.exit(f"{path}: no pins")
    volts, name, x, y = lowest
    drop = supply - volts
    print(f"worst {drop * 1000:.1f} mV ({100 * drop / supply:.2f}%) at {name} ({x:.1f}, {y:.1f}) um")
    columns = sorted({key[0] for key in worst})
    lines = sorted({key[1] for key in worst}, reverse=True)
    for line in lines:
        cells = [f"{round(1000 * (supply - worst[(col, line)])):3d}" if (col, line) in worst else "  ." for col in columns]
        print(f"{int(line * BIN):4d} " + " ".join(cells))
    print("     " + " ".join(f"{int(col * BIN / 10):3d}" for col in columns) + "   (x in tens of um)")


if __name__ == "__main__":
    main()
