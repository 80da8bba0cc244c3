#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

RTL_PORT = re.compile(r"^(input|output|inout)\s+(?:(?:logic|wire|reg)\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)$")
NETLIST_PORT = re.compile(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)$")
PIN_COLUMNS = ["port", "direction", "edge", "layer", "x_um", "y_um"]
EDGES = {"north", "south", "east", "west"}
CORNER_ORDER = ("ss", "tt", "ff")


class ViewError(Exception):
    pass


def bits(direction, msb, lsb, name):
    if msb is None:
        return {name: direction}
    low, high = sorted((int(msb), int(lsb)))
    return {f"{name}[{index}]": direction for index in range(low, high + 1)}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def port_list(text, start, source):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:position], position + 1
    raise ViewError(f"{source}: port list without an end")


# REFERENCE PORTS
def rtl_ports(path, top):
    text = strip_comments(Path(path).read_text())
    found = re.search(rf"\bmodule\s+{top}\b\s*", text)
    if not found:
        raise ViewError(f"{path}: no module {top}")
    position = found.end()
    if text[position] == "#":
        _, position = port_list(text, text.index("(", position), path)
    header, _ = port_list(text, text.index("(", position), path)
    ports = {}
    for entry in header.split(","):
        entry = " ".join(entry.split())
        match = RTL_PORT.match(entry)
        if not match:
            raise ViewError(f"{path}: unparsed port declaration: {entry[:60]}")
        ports.update(bits(*match.groups()))
    return ports


# VIEWS
def lef_ports(path, top):
    pins, supplies = {}, {}
    macro, pin, direction, use = None, None, None, None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro == top and words[0] == "PIN":
            pin, direction, use = words[1], None, "SIGNAL"
        elif pin and words[0] == "DIRECTION":
            direction = words[1].lower()
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[:2] == ["END", pin]:
            if use in ("POWER", "GROUND"):
                supplies[pin] = use
            else:
                pins[pin] = direction
            pin = None
        elif macro and words[:2] == ["END", macro]:
            macro = None
    if not pins:
        raise ViewError(f"{path}: no pins of macro {top}")
    return pins, supplies


def lef_size(path, top):
    text = Path(path).read_text()
    match = re.search(rf"MACRO {top}\b.*?\bSIZE ([\d.]+) BY ([\d.]+) ;", text, flags=re.S)
    if not match:
        raise ViewError(f"{path}: no SIZE for {top}")
    return float(match.group(1)), float(match.group(2))


def lef_shapes(path, top):
    shapes = {}
    pin, layer = None, None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            shapes.setdefault(pin, []).append((layer, *map(float, words[1:5])))
        elif pin and words[:2] == ["END", pin]:
            pin = None
    return shapes


def netlist_ports(path, top):
    text = strip_comments(Path(path).read_text())
    found = re.search(rf"\bmodule\s+{top}\s*\(", text)
    if not found:
        raise ViewError(f"{path}: no module {top}")
    header, position = port_list(text, found.end() - 1, path)
    names = {name.strip() for name in header.split(",")}
    ports = {}
    for statement in text[position:].split(";")[1:]:
        statement = " ".join(statement.split())
        if not statement.startswith(("input", "output", "inout")):
            break
        match = NETLIST_PORT.match(statement)
        if not match:
            raise ViewError(f"{path}: unparsed port declaration: {statement[:60]}")
        ports.update(bits(*match.groups()))
        names.discard(match.group(4))
    if names:
        raise ViewError(f"{path}: ports without a declaration: {' '.join(sorted(names)[:5])}")
    return ports


def pin_rows(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != PIN_COLUMNS:
            raise ViewError(f"{path}: columns {reader.fieldnames}, not {PIN_COLUMNS}")
        rows = {}
        for row in reader:
            if row["port"] in rows:
                raise ViewError(f"{path}: port {row['port']} listed twice")
            rows[row["port"]] = row
    return rows


def liberty_ports(path):
    libraries = {}
    current = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["library"] and len(words) == 3:
            current = libraries.setdefault(words[2], {"name": words[1], "ports": {}})
        elif words[:1] == ["port"] and len(words) == 3 and current is not None:
            if words[1] in current["ports"]:
                raise ViewError(f"{path}: port {words[1]} of {current['name']} listed twice")
            current["ports"][words[1]] = words[2]
        else:
            raise ViewError(f"{path}: unparsed line: {line[:60]}")
    return libraries


def mean_clock_to_output(path):
    text = Path(path).read_text()
    values = [float(found) for found in re.findall(
        r"timing_type : rising_edge;.*?cell_rise\(\w+\) \{\s*values\(\"([-\d.]+)", text, flags=re.S)]
    if not values:
        raise ViewError(f"{path}: no clock-to-output arc")
    return sum(values) / len(values)


def gds_top(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ViewError(f"{path}: {len(tops)} top cells")
    box = tops[0].dbbox()
    return tops[0].name, (box.left, box.bottom, box.right, box.top)


# COMPARISON
def compare(label, reference, view, failures):
    missing = sorted(set(reference) - set(view))
    extra = sorted(set(view) - set(reference))
    turned = sorted(name for name in set(reference) & set(view) if reference[name] != view[name])
    for kind, names in (("missing", missing), ("not in the RTL", extra), ("of the wrong direction", turned)):
        if names:
            failures.append(f"{label}: {len(names)} ports {kind}: {' '.join(names[:5])}")
    return not (missing or extra or turned)


def main():
    parser = argparse.ArgumentParser(
        description="Holds the hand-off views to the top module's ports, and the timing views' corners in order.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True, help="file with the top module")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pins", required=True, help="pin list, CSV")
    parser.add_argument("--liberty-ports", required=True, help="ports as the timer read them")
    parser.add_argument("--liberty", nargs="+", required=True, help="NAME=FILE for each corner")
    parser.add_argument("--gds")
    args = parser.parse_args()

    failures = []
    try:
        reference = rtl_ports(args.rtl, args.top)
        print(f"rtl: {len(reference)} port bits of {args.top}")

        pins, supplies = lef_ports(args.lef, args.top)
        if compare("lef", reference, pins, failures):
            print(f"lef: {len(pins)} signal pins equal the ports")
        if sorted(supplies.items()) != [("VDD", "POWER"), ("VSS", "GROUND")]:
            failures.append(f"lef: supply pins {sorted(supplies.items())}, not VDD and VSS")

        if compare("netlist", reference, netlist_ports(args.netlist, args.top), failures):
            print("netlist: ports equal")

        rows = pin_rows(args.pins)
        if compare("pin list", reference, {name: row["direction"] for name, row in rows.items()}, failures):
            print(f"pin list: {len(rows)} rows equal the ports")
        shapes = lef_shapes(args.lef, args.top)
        width, height = lef_size(args.lef, args.top)
        for name, row in sorted(rows.items()):
            x, y = float(row["x_um"]), float(row["y_um"])
            if row["edge"] not in EDGES:
                failures.append(f"pin list: {name} on edge {row['edge']!r}")
            if not any(layer == row["layer"] and x0 <= x <= x1 and y0 <= y <= y1
                       for layer, x0, y0, x1, y1 in shapes.get(name, [])):
                failures.append(f"pin list: {name} at ({x}, {y}) on {row['layer']} is not on its LEF pin")
            gaps = {"west": x, "east": width - x, "south": y, "north": height - y}
            if min(gaps, key=gaps.get) != row["edge"]:
                failures.append(f"pin list: {name} at ({x}, {y}) is not on the {row['edge']} edge")

        libraries = liberty_ports(args.liberty_ports)
        corners = {}
        for entry in args.liberty:
            corner, _, path = entry.partition("=")
            if path not in libraries:
                failures.append(f"liberty: {path} was not read by the timer")
                continue
            library = libraries[path]
            if library["name"] != f"{args.top}_{corner}":
                failures.append(f"liberty: {path} holds library {library['name']}, not {args.top}_{corner}")
            if compare(f"liberty {library['name']}", reference, library["ports"], failures):
                print(f"liberty {library['name']}: {len(library['ports'])} ports equal")
            corners[corner] = mean_clock_to_output(path)
        ordered = [corner for corner in CORNER_ORDER if corner in corners]
        print("clock to output, mean of first entries: " +
              ", ".join(f"{corner} {corners[corner]:.1f} ps" for corner in ordered))
        for slower, faster in zip(ordered, ordered[1:]):
            if not corners[slower] > corners[faster]:
                failures.append(f"liberty: clock to output at {faster} ({corners[faster]:.1f} ps) "
                                f"is not below {slower} ({corners[slower]:.1f} ps)")

        if args.gds:
            name, box = gds_top(args.gds)
            if name != args.top:
                failures.append(f"gds: top cell {name}, not {args.top}")
            if any(abs(a - b) > 0.001 for a, b in zip(box, (0.0, 0.0, width, height))):
                failures.append(f"gds: extent {box} differs from the LEF's {width} x {height} um")
            else:
                print(f"gds: top cell {name}, {width} x {height} um as the LEF")
    except (ViewError, OSError, ValueError, KeyError) as error:
        print(f"FAIL: cannot check: {error}")
        return 1

    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if len(failures) > 20:
        print(f"FAIL: {len(failures) - 20} more")
    if failures:
        return 1
    print("PASS: hand-off views agree with the top's ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
