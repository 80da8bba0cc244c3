#!/usr/bin/env python3

import argparse
import sys


def load(path):
    columns = rows = None
    usage = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "x":
                columns = [int(value) for value in words[1:]]
            elif words[0] == "y":
                rows = [int(value) for value in words[1:]]
            else:
                values = [float(value) for value in words[2:]]
                usage[(words[0], int(words[1]))] = list(zip(values[0::2], values[1::2]))
    if columns is None or rows is None:
        raise ValueError(f"{path}: no gcell grid lines")
    return columns, rows, usage


def main():
    parser = argparse.ArgumentParser(
        description="Finds the fullest gcell column of a band in a global route's gcell usage file "
        "(write_gcell_usage), summed over the band's rows and the given layers.")
    parser.add_argument("gcells")
    parser.add_argument("--x", nargs=2, type=float, default=[105.0, 137.0], help="um")
    parser.add_argument("--y", nargs=2, type=float, default=[55.0, 74.0], help="um")
    parser.add_argument("--layers", nargs="+", default=["M2", "M4", "M6"])
    parser.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()

    try:
        columns, rows, usage = load(args.gcells)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    fullest = None
    for column, x in enumerate(columns):
        if not args.x[0] * args.dbu <= x < args.x[1] * args.dbu:
            continue
        supply = demand = 0.0
        for layer in args.layers:
            if (layer, column) not in usage:
                print(f"FAIL: no usage of {layer} in column {column}")
                return 1
            for row, (capacity, used) in enumerate(usage[(layer, column)]):
                if args.y[0] * args.dbu <= rows[row] < args.y[1] * args.dbu:
                    supply += capacity
                    demand += used
        if supply and (fullest is None or demand / supply > fullest[0]):
            fullest = (demand / supply, x / args.dbu, supply, demand)
    if fullest is None:
        print("FAIL: no gcell column in the band")
        return 1
    share, x, supply, demand = fullest
    print(f"fullest column x {x:.2f} um: {demand:.0f} of {supply:.0f} tracks of {' '.join(args.layers)} ({100 * share:.0f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
