#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from check_floorplan import Checker, InputError, read_settings, setting  # noqa: E402

MOVED_PORTS = re.compile(r"pt_out_")


# DEF PINS
# Only the header and the PINS section are read, which stops long before the
# routed nets.
def read_pins(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} not found")
    design = {"pins": {}}
    statement = ""
    in_pins = False
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if not in_pins:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise InputError(f"{path}: DIEAREA is not a rectangle")
                    design["die"] = numbers
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            statement += " " + line
            if line.endswith(";"):
                add_pin(design, statement.strip(), path)
                statement = ""
        else:
            raise InputError(f"{path} has no whole PINS section")
    for key in ("dbu", "die"):
        if key not in design:
            raise InputError(f"{path}: no {key.upper()} line")
    if not design["pins"]:
        raise InputError(f"{path}: no pins")
    return design


def add_pin(design, text, path):
    name = re.match(r"- (\S+) \+ NET", text)
    if not name:
        raise InputError(f"{path}: unreadable pin: {text[:80]}")
    if "+ USE POWER" in text or "+ USE GROUND" in text:
        return
    shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    place = re.findall(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if len(shapes) != 1 or len(place) != 1:
        raise InputError(f"{path}: pin {name.group(1)} has {len(shapes)} shapes and {len(place)} places, not one each")
    layer, *corners = shapes[0]
    x1, y1, x2, y2 = (int(n) for n in corners)
    status, x, y, orient = place[0]
    x, y = int(x), int(y)
    if orient != "N":
        raise InputError(f"{path}: pin {name.group(1)} has orientation {orient}, only N is handled")
    design["pins"][name.group(1)] = {"layer": layer, "box": (x + x1, y + y1, x + x2, y + y2), "status": status}


# CHECKS
def check_pins(check, settings, base, eco):
    scale = eco["dbu"]
    check.expect(base["dbu"] == eco["dbu"], f"the DEFs have {base['dbu']} and {eco['dbu']} units per um")
    check.expect(base["die"] == eco["die"], f"the die moved from {base['die']} to {eco['die']}")
    missing = sorted(set(base["pins"]) - set(eco["pins"]))
    added = sorted(set(eco["pins"]) - set(base["pins"]))
    check.expect(not missing, f"{len(missing)} base pins are gone, first {missing[:3]}")
    check.expect(not added, f"{len(added)} pins are new, first {added[:3]}")

    kept = 0
    for name in sorted(set(base["pins"]) & set(eco["pins"])):
        if MOVED_PORTS.match(name):
            continue
        before, after = base["pins"][name], eco["pins"][name]
        if check.expect(before == after, f"{name} moved from {describe(before, scale)} to {describe(after, scale)}"):
            kept += 1
    print(f"pins: {kept} outside pt_out where the base had them")

    die_x1, die_y1, die_x2, _ = eco["die"]
    middle = (die_x1 + die_x2) / 2
    corner = round(setting(settings, "pin_corner_space", float) * scale)
    layers = set(setting(settings, "pin_ver_layers", list))
    moved = [name for name in eco["pins"] if MOVED_PORTS.match(name) and name in base["pins"]]
    if not check.expect(moved, "no pt_out pins in both DEFs"):
        return
    shifts = Counter()
    for name in moved:
        before, after = base["pins"][name], eco["pins"][name]
        x1, y1, x2, _ = after["box"]
        where = describe(after, scale)
        check.expect(y1 == die_y1, f"{name} at {where} is not on the south edge")
        check.expect(x1 >= middle, f"{name} at {where} is not in the east half of the south edge")
        check.expect(x1 >= die_x1 + corner and x2 <= die_x2 - corner,
                     f"{name} at {where} is within {corner / scale:.3f} um of a corner")
        check.expect(after["layer"] == before["layer"] and after["layer"] in layers,
                     f"{name} is on {after['layer']}, the base had it on {before['layer']}")
        shape_before = (before["box"][2] - before["box"][0], before["box"][3] - before["box"][1])
        shape_after = (x2 - x1, after["box"][3] - y1)
        check.expect(shape_before == shape_after, f"{name} changed its shape from {shape_before} to {shape_after}")
        check.expect(after["box"][1] == before["box"][1], f"{name} moved off the edge's line")
        shifts[x1 - before["box"][0]] += 1

    # One shift for the whole group keeps the order and the spacing.
    shift, count = shifts.most_common(1)[0]
    for other, number in sorted(shifts.items()):
        check.expect(other == shift, f"{number} pt_out pins moved {other / scale:.3f} um east, "
                                     f"the other {count} {shift / scale:.3f} um: the order or spacing changed")
    west = min(eco["pins"][name]["box"][0] for name in moved) / scale
    east = max(eco["pins"][name]["box"][2] for name in moved) / scale
    print(f"pins: {len(moved)} pt_out moved {shift / scale:.3f} um east, now from {west:.3f} to {east:.3f} um "
          f"(east half from {middle / scale:.3f} um)")


def describe(pin, scale):
    x1, y1, x2, y2 = pin["box"]
    return f"({(x1 + x2) / 2 / scale:.3f}, {(y1 + y2) / 2 / scale:.3f}) on {pin['layer']}"


def main():
    parser = argparse.ArgumentParser(description="Holds the ECO's pins to the base's: pt_out moved as one group "
                                     "to the east half of the south edge, every other pin unchanged.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--base", required=True, help="routed DEF of the base")
    parser.add_argument("--eco", required=True, help="routed DEF of the ECO")
    args = parser.parse_args()

    check = Checker()
    try:
        if not os.path.isfile(args.settings):
            raise InputError(f"{args.settings} not found")
        settings = read_settings(args.settings)
        check_pins(check, settings, read_pins(args.base), read_pins(args.eco))
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL: cannot check: {error}")
        return 1

    for failure in check.failures[:40]:
        print(f"FAIL: {failure}")
    if len(check.failures) > 40:
        print(f"FAIL: {len(check.failures) - 40} more")
    print(f"{check.passes} checks passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
