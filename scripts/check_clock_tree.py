#!/usr/bin/env python3

import argparse
import re
import sys

NUMBER = r"(-?\d+(?:\.\d+)?)"
REGISTERS = re.compile(rf"^registers (\S+) (\d+) mean {NUMBER} early {NUMBER} late {NUMBER}$")
GATE = re.compile(rf"^gate (\S+) arrival {NUMBER} lead {NUMBER}$")


def main():
    parser = argparse.ArgumentParser(
        description="Checks the routed clock tree report against the tree targets: "
        "mean register arrival, first to last register, and clock gate lead on the mean."
    )
    parser.add_argument("report")
    parser.add_argument("--mean-max", type=float, required=True, help="ps")
    parser.add_argument("--spread-max", type=float, required=True, help="ps")
    parser.add_argument("--gate-lead-max", type=float, required=True, help="ps ahead of the mean")
    parser.add_argument("--gates-min", type=int, default=1, help="clock gates the design holds at least")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL: {error}")
        return 1

    faults = []
    registers = None
    gates = []
    for line in lines:
        if not line.strip():
            continue
        found = REGISTERS.match(line)
        if found:
            if registers is not None:
                faults.append(f"second register line: {line}")
            corner, count, mean, early, late = found.groups()
            registers = (corner, int(count), float(mean), float(early), float(late))
            continue
        found = GATE.match(line)
        if found:
            gates.append((found.group(1), float(found.group(2)), float(found.group(3))))
            continue
        faults.append(f"unparsed line: {line}")

    if registers is None:
        faults.append("the report has no register line")
    else:
        corner, count, mean, early, late = registers
        if count == 0:
            faults.append("no register clock pins")
        if mean > args.mean_max:
            faults.append(f"mean register arrival {mean:.1f} ps, at most {args.mean_max:.0f}")
        if late - early > args.spread_max:
            faults.append(f"registers spread over {late - early:.1f} ps, at most {args.spread_max:.0f}")
    if len(gates) < args.gates_min:
        faults.append(f"{len(gates)} clock gates listed, at least {args.gates_min} expected")
    for name, _, lead in gates:
        if lead > args.gate_lead_max:
            faults.append(f"{name}: {lead:.1f} ps ahead of the mean, at most {args.gate_lead_max:.0f}")

    if registers is not None and gates:
        corner, count, mean, early, late = registers
        lead_name, _, lead = max(gates, key=lambda gate: gate[2])
        print(f"{corner}: {count} registers, mean {mean:.1f} ps, spread {late - early:.1f} ps; "
              f"{len(gates)} clock gates, most ahead {lead:.1f} ps ({lead_name})")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        return 1
    print("PASS: clock tree within its targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
