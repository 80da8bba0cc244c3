#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import tomllib

NETS = ("VDD", "VSS")
LAYER = "M9"
BUMP_PITCH = 50.0
VSS_OFFSET = 25.0
PAD_SIZE = 16.0
POINTS_PER_STRAP = 8
POINT_SPACING = 2.0


class InputError(Exception):
    pass


# DEF READING
def tokens_of(text):
    return re.sub(r"([()])", r" \1 ", text).split()


def number(token, what):
    try:
        return int(token)
    except ValueError:
        raise InputError(f"{what}: {token!r} is not an integer")


def read_point(tokens, index, previous, what):
    if tokens[index] != "(":
        raise InputError(f"{what}: expected '(' at {tokens[index]!r}")
    end = index + 3 if tokens[index + 3:index + 4] == [")"] else index + 4
    if tokens[end:end + 1] != [")"]:
        raise InputError(f"{what}: malformed point near {' '.join(tokens[index:index + 5])}")
    values = []
    for axis, token in enumerate(tokens[index + 1:index + 3]):
        if token == "*":
            if previous is None:
                raise InputError(f"{what}: '*' without a previous point")
            values.append(previous[axis])
        else:
            values.append(number(token, what))
    return (values[0], values[1]), end + 1


def read_header(text):
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        raise InputError("no UNITS DISTANCE MICRONS statement")
    dbu = int(match.group(1))

    rows = []
    for line in re.finditer(r"^\s*ROW\s+(\S+)\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)(.*?);", text, re.M):
        step = re.search(r"DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?", line.group(5))
        if not step:
            raise InputError(f"row {line.group(1)} has no DO ... BY ... count")
        columns, lines, step_x, _ = (int(value or 0) for value in step.groups())
        if lines != 1 or step_x <= 0:
            raise InputError(f"row {line.group(1)} is not a single horizontal row")
        rows.append((int(line.group(2)), int(line.group(3)), columns * step_x))
    if not rows:
        raise InputError("no ROW statements, so the core is unknown")

    # Row height is not in the DEF. It is taken as the pitch of the rows.
    heights = sorted({y for _, y, _ in rows})
    pitches = [upper - lower for lower, upper in zip(heights, heights[1:])]
    if not pitches:
        raise InputError("a single row line gives no row height")
    row_height = min(pitches)
    core = (min(x for x, _, _ in rows), heights[0],
            max(x + width for x, _, width in rows), heights[-1] + row_height)
    return dbu, core


def special_net_statements(text):
    match = re.search(r"^\s*SPECIALNETS\s+\d+\s*;(.*?)^\s*END\s+SPECIALNETS", text, re.M | re.S)
    if not match:
        raise InputError("no complete SPECIALNETS section")
    statements = {}
    for statement in match.group(1).split(";"):
        tokens = tokens_of(statement)
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise InputError(f"special net statement starts with {' '.join(tokens[:3])!r}")
        statements[tokens[1]] = tokens
    return statements


def net_wires(tokens, layer):
    """Rectangles (xl, yl, xh, yh) of the net's wiring on one layer."""
    net = tokens[1]
    wires = []
    index = 2
    count = len(tokens)
    wiring = False
    current = None
    width = 0
    previous = None

    def start_segment(position):
        if position + 1 >= count:
            raise InputError(f"{net}: wiring ends after its layer name")
        return tokens[position], number(tokens[position + 1], net), position + 2

    while index < count:
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < count else ""
            if wiring and keyword in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            wiring = False
            previous = None
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 3 if keyword == "SHIELD" else 2
                current, width, index = start_segment(index)
                wiring = True
                continue
            if keyword == "RECT":
                name = tokens[index + 2]
                index += 3
                if tokens[index] == "+":
                    index += 3
                low, index = read_point(tokens, index, None, net)
                high, index = read_point(tokens, index, None, net)
                if name == layer:
                    wires.append((min(low[0], high[0]), min(low[1], high[1]),
                                  max(low[0], high[0]), max(low[1], high[1])))
                continue
            if keyword == "POLYGON" and tokens[index + 2] == layer:
                raise InputError(f"{net}: {layer} polygons are not read")
            index += 2
            continue
        if not wiring:
            index += 1
            continue
        if token == "NEW":
            previous = None
            current, width, index = start_segment(index + 1)
            continue
        if token == "MASK":
            index += 2
            continue
        if token == "(":
            point, index = read_point(tokens, index, previous, net)
            if previous is not None and current == layer:
                if point[0] != previous[0] and point[1] != previous[1]:
                    raise InputError(f"{net}: diagonal {layer} wire at {previous} {point}")
                half = width / 2
                if point[0] == previous[0]:
                    wires.append((point[0] - half, min(point[1], previous[1]),
                                  point[0] + half, max(point[1], previous[1])))
                else:
                    wires.append((min(point[0], previous[0]), point[1] - half,
                                  max(point[0], previous[0]), point[1] + half))
            previous = point
            continue
        if token == "DO":
            index += 7
            continue
        index += 1
    return wires


# STRAPS
def vertical_straps(wires):
    """Vertical wires merged into (x_centre, half_width, y_low, y_high) pieces."""
    columns = {}
    for xl, yl, xh, yh in wires:
        if yh - yl > xh - xl:
            columns.setdefault((xl, xh), []).append((yl, yh))
    straps = []
    for (xl, xh), spans in sorted(columns.items()):
        spans.sort()
        low, high = spans[0]
        for start, end in spans[1:]:
            if start <= high:
                high = max(high, end)
            else:
                straps.append(((xl + xh) / 2, (xh - xl) / 2, low, high))
                low, high = start, end
        straps.append(((xl + xh) / 2, (xh - xl) / 2, low, high))
    return straps


# BUMP ARRAY
def bump_centres(core, dbu):
    """VDD array centred on the core, VSS offset by half a pitch in x and y."""
    width, height = core[2] - core[0], core[3] - core[1]
    pitch = BUMP_PITCH * dbu
    columns = math.floor(width / pitch) + 1
    lines = math.floor(height / pitch) + 1
    x0 = core[0] + (width - pitch * (columns - 1)) / 2
    y0 = core[1] + (height - pitch * (lines - 1)) / 2
    offsets = {"VDD": 0.0, "VSS": VSS_OFFSET * dbu}
    centres = {}
    for net, offset in offsets.items():
        centres[net] = [(x0 + offset + pitch * i, y0 + offset + pitch * j)
                        for j in range(-1, lines + 1) for i in range(-1, columns + 1)
                        if core[0] <= x0 + offset + pitch * i <= core[2]
                        and core[1] <= y0 + offset + pitch * j <= core[3]]
    return centres


def pad_points(centre, straps, dbu):
    half_pad = PAD_SIZE * dbu / 2
    span = (POINTS_PER_STRAP - 1) * POINT_SPACING * dbu
    columns = []
    for x, half_width, y_low, y_high in straps:
        if abs(x - centre[0]) + half_width > half_pad:
            continue
        # Where the pad overhangs the strap's end, the column slides along
        # the strap and stops half a strap width short of the end, so that
        # no point sits on the wire's edge.
        low = max(y_low + half_width, centre[1] - half_pad)
        high = min(y_high - half_width, centre[1] + half_pad)
        if high < low:
            continue
        length = min(span, high - low)
        start = min(max(centre[1] - length / 2, low), high - length)
        step = length / (POINTS_PER_STRAP - 1)
        columns.append([(x, start + step * k) for k in range(POINTS_PER_STRAP)])
    return columns


# OUTPUT
def microns(value, dbu):
    return f"{round(value) / dbu:.3f}".rstrip("0").rstrip(".")


def render(sources, dbu, def_name):
    lines = [
        f"# Generated by scripts/bump_sources.py from {def_name}.",
        "# VDD bumps stand on a 50 um grid centred on the core and VSS bumps on the same grid",
        "# offset by 25 um in x and y. Every bump whose centre lies over the core is fed at",
        "# eight points 2 um apart, centred on its 16 um pad, along each M9 strap of its own",
        "# net whose full width lies under the pad. Where the pad overhangs a strap's end,",
        "# the points slide along the strap to stay half a strap width clear of the end.",
        "",
        "[power]",
    ]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        for columns in sources[net]:
            for column in columns:
                points = ", ".join(f'["{LAYER}", {microns(x, dbu)}, {microns(y, dbu)}]' for x, y in column)
                lines.append(f"  {points},")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write sign-off feed points under the supply bumps.")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.def_file) as handle:
            text = handle.read()
        dbu, core = read_header(text)
        statements = special_net_statements(text)

        straps = {}
        for net in NETS:
            if net not in statements:
                raise InputError(f"{net} is not among the special nets")
            straps[net] = vertical_straps(net_wires(statements[net], LAYER))
            if not straps[net]:
                raise InputError(f"{net} has no {LAYER} straps")

        sources = {}
        for net, centres in bump_centres(core, dbu).items():
            sources[net] = []
            for centre in centres:
                columns = pad_points(centre, straps[net], dbu)
                if not columns:
                    raise InputError(f"{net} bump at ({microns(centre[0] - core[0], dbu)}, "
                                     f"{microns(centre[1] - core[1], dbu)}) um from the core origin "
                                     f"covers no {LAYER} strap of its net")
                sources[net].append(columns)
    except (OSError, UnicodeDecodeError, InputError) as error:
        print(f"FAIL: {args.def_file}: {error}", file=sys.stderr)
        return 1
    except IndexError:
        print(f"FAIL: {args.def_file}: a special net statement ends early", file=sys.stderr)
        return 1

    # The file is parsed back before it replaces the old one.
    text = render(sources, dbu, os.path.normpath(args.def_file))
    parsed = tomllib.loads(text)["power"]["sources"]
    for net in NETS:
        expected = sum(len(column) for columns in sources[net] for column in columns)
        if len(parsed[net]) != expected:
            print(f"FAIL: {net}: {len(parsed[net])} points written, {expected} meant", file=sys.stderr)
            return 1
    temporary = args.out + ".tmp"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, args.out)

    for net in NETS:
        pads = sources[net]
        straps_used = sum(len(columns) for columns in pads)
        points = sum(len(column) for columns in pads for column in columns)
        print(f"{net}: {len(pads)} bumps, {straps_used} strap columns, {points} points")
    print(f"core {microns(core[2] - core[0], dbu)} x {microns(core[3] - core[1], dbu)} um, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
