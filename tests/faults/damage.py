#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

STANDARD_CELL = re.compile(r"^(\s*)(\w+?)_ASAP7_75t_(R|L)(\s+\S+\s*\()", re.M)


class DamageError(Exception):
    pass


# FLOORPLAN
def move_pin(args):
    path = Path(args.file)
    text = path.read_text()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        raise DamageError(f"{path}: no DIEAREA")
    x_low, _, x_high, _ = (int(n) for n in die.groups())
    east = x_low + 3 * (x_high - x_low) // 4
    pin = re.compile(rf"(^\s*- {re.escape(args.pin)} \+ NET [^;]*?\+ PLACED \( )(-?\d+)( -?\d+ \))", re.M)
    text, count = pin.subn(lambda found: f"{found.group(1)}{east}{found.group(3)}", text, count=1)
    if count != 1:
        raise DamageError(f"{path}: no placed pin {args.pin}")
    path.write_text(text)
    print(f"{args.pin} moved to x = {east} in {path}")


# CELL FLAVOURS
def raise_slvt(args):
    path = Path(args.file)
    text = path.read_text()
    cells = STANDARD_CELL.findall(text)
    if not cells:
        raise DamageError(f"{path}: no RVT or LVT cells")
    step = max(1, round(1 / args.share))
    counter = iter(range(len(cells)))

    def swap(found):
        if next(counter) % step:
            return found.group(0)
        return f"{found.group(1)}{found.group(2)}_ASAP7_75t_SL{found.group(4)}"

    path.write_text(STANDARD_CELL.sub(swap, text))
    print(f"{len(range(0, len(cells), step))} of {len(cells)} RVT and LVT cells made SLVT in {path}")


# PORT SLACK
def cut_slack(args):
    path = Path(args.file)
    lines = path.read_text().splitlines(keepends=True)
    for index, line in enumerate(lines):
        if re.match(rf"^slack {re.escape(args.port)} (from|to) -?[\d.]+$", line.strip()):
            words = line.split()
            lines[index] = f"slack {args.port} {words[2]} {args.slack:.1f}\n"
            path.write_text("".join(lines))
            print(f"{args.port} given {args.slack:.1f} ps in {path}")
            return
    raise DamageError(f"{path}: no slack line for {args.port}")


# CLOCK TREE REPORT
def gate_lead(args):
    path = Path(args.file)
    lines = path.read_text().splitlines(keepends=True)
    for index, line in enumerate(lines):
        found = re.fullmatch(r"gate (\S+) arrival (-?[\d.]+) lead (-?[\d.]+)\n?", line)
        if found:
            name, arrival, lead = found.group(1), float(found.group(2)), float(found.group(3))
            lines[index] = f"gate {name} arrival {arrival + lead - args.lead:.1f} lead {args.lead:.1f}\n"
            path.write_text("".join(lines))
            print(f"{name} set {args.lead:.1f} ps ahead of the mean in {path}")
            return
    raise DamageError(f"{path}: no clock gate line")


# SCAN CHAIN LIST
def swap_flops(args):
    path = Path(args.file)
    lines = path.read_text().splitlines(keepends=True)
    header = next((index for index, line in enumerate(lines) if line.startswith(f"chain {args.chain} ")), None)
    if header is None:
        raise DamageError(f"{path}: no chain {args.chain}")
    first = header + 1 + args.place
    if first + 1 >= len(lines) or lines[first + 1].startswith("chain "):
        raise DamageError(f"{path}: chain {args.chain} is shorter than {args.place + 2} flops")
    lines[first], lines[first + 1] = lines[first + 1], lines[first]
    path.write_text("".join(lines))
    print(f"places {args.place} and {args.place + 1} of chain {args.chain} swapped in {path}")


# HAND-OFF SDC
def drop_port(args):
    path = Path(args.file)
    lines = path.read_text().splitlines(keepends=True)
    target = f"[get_ports {{{args.port}}}]"
    kept = [line for line in lines if not line.rstrip().endswith(target)]
    if len(kept) == len(lines):
        raise DamageError(f"{path}: no command on port {args.port}")
    path.write_text("".join(kept))
    print(f"{len(lines) - len(kept)} commands on {args.port} removed from {path}")


def drop_units(args):
    path = Path(args.file)
    lines = path.read_text().splitlines(keepends=True)
    kept = [line for line in lines if not line.startswith("set_units ")]
    if len(kept) == len(lines):
        raise DamageError(f"{path}: no set_units line")
    path.write_text("".join(kept))
    print(f"set_units removed from {path}")


# EXPECTED STREAM
def flip_byte(args):
    path = Path(args.file)
    lines = path.read_text().splitlines(keepends=True)
    if not lines or not re.fullmatch(r"[0-9a-f]+\n?", lines[0]):
        raise DamageError(f"{path}: not a stream file")
    line = lines[0].rstrip("\n")
    lines[0] = line[:-1] + format(int(line[-1], 16) ^ 1, "x") + "\n"
    path.write_text("".join(lines))
    print(f"first data byte of line 1 flipped in {path}")


def main():
    parser = argparse.ArgumentParser(
        description="Damages one built or committed file in place, for a planted fault of the sign-off "
        "configuration. It runs only on the copy of the project that the fault run makes.")
    commands = parser.add_subparsers(dest="damage", required=True)

    command = commands.add_parser("move-pin", help="moves a placed pin of a DEF to three quarters of the die width")
    command.add_argument("file")
    command.add_argument("pin")
    command.set_defaults(run=move_pin)

    command = commands.add_parser("slvt", help="makes a share of the RVT and LVT cells of a netlist SLVT")
    command.add_argument("file")
    command.add_argument("--share", type=float, default=0.3)
    command.set_defaults(run=raise_slvt)

    command = commands.add_parser("slack", help="sets one port's slack in a port slack report")
    command.add_argument("file")
    command.add_argument("port")
    command.add_argument("--slack", type=float, default=60.0)
    command.set_defaults(run=cut_slack)

    command = commands.add_parser("gate-lead", help="moves the first clock gate of a clock tree report ahead of the mean")
    command.add_argument("file")
    command.add_argument("--lead", type=float, default=250.0)
    command.set_defaults(run=gate_lead)

    command = commands.add_parser("swap-flops", help="swaps two neighbouring flops of a chain list")
    command.add_argument("file")
    command.add_argument("--chain", type=int, default=3)
    command.add_argument("--place", type=int, default=100)
    command.set_defaults(run=swap_flops)

    command = commands.add_parser("drop-port", help="removes every command of a written SDC that ends on one port")
    command.add_argument("file")
    command.add_argument("port")
    command.set_defaults(run=drop_port)

    command = commands.add_parser("drop-units", help="removes the set_units line of a written SDC")
    command.add_argument("file")
    command.set_defaults(run=drop_units)

    command = commands.add_parser("flip", help="flips a bit of the first data byte of a stream file")
    command.add_argument("file")
    command.set_defaults(run=flip_byte)

    args = parser.parse_args()
    try:
        args.run(args)
    except (DamageError, OSError) as error:
        print(f"damage: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
