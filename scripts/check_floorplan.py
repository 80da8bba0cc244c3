#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys

DEF_ORIENT = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY",
              "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
CHANNEL_RANGE = (10.0, 12.0)
UTILIZATION_TOLERANCE = 0.5
# The outline is frozen, so RTL mends after the freeze move the utilization
# up; the read stage and rotator window mends took it to about 52.6 %.
UTILIZATION_GROWTH = 1.0
ASPECT_TOLERANCE = 0.01
OUTLINE_TOLERANCE = 0.001          # um: one database unit
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
POWER_LAYERS = {"M8", "M9"}
RAIL_LAYERS = {"M1", "M2"}
STACK_PATCH = 2.0
LINK_BUFFERS = ("BUF", "HB")


class InputError(Exception):
    pass


# SETTINGS
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            line = line.split(";#")[0].strip()
            match = re.match(r"set\s+(\w+)\s+(.+)$", line)
            if not match:
                continue
            value = match.group(2).strip()
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            settings[match.group(1)] = value
    return settings


def setting(settings, name, kind=str):
    if name not in settings:
        raise InputError(f"setting {name} missing from the flow settings")
    try:
        return kind(settings[name])
    except (TypeError, ValueError):
        raise InputError(f"setting {name} = {settings[name]!r} is not a {kind.__name__}")


def layer_range(text):
    match = re.fullmatch(r"M(\d+)-M(\d+)", text)
    if not match:
        raise InputError(f"layer range {text!r} is not of the form Ma-Mb")
    low, high = int(match.group(1)), int(match.group(2))
    return {f"M{n}" for n in range(low, high + 1)}


# LEF
def read_lef_masters(platform):
    masters = {}
    files = glob.glob(os.path.join(platform, "lef", "*.lef"))
    if not files:
        raise InputError(f"no LEF files under {platform}/lef")
    for path in files:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None, "pins": {}}
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "RECT" and pin not in masters[name]["pins"]:
                    masters[name]["pins"][pin] = tuple(float(n) for n in words[1:5])
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


# DEF
def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "supply_wires": []}
    section = None
    statement = ""
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if not line:
                continue
            words = line.split()
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise InputError(f"{path}: DIEAREA is not a rectangle")
                    design["die"] = numbers
                elif words[0] == "ROW":
                    if len(words) < 12 or words[6] != "DO":
                        raise InputError(f"{path}: unreadable row: {line[:80]}")
                    design["rows"].append((float(words[3]), float(words[4]), words[5],
                                           int(words[7]), float(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                elif words[:2] == ["END", "DESIGN"]:
                    statement = line
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + line
            if not line.endswith(";"):
                continue
            parse_statement(design, section, statement.strip(), path)
            statement = ""
    if section is not None or not statement.strip().startswith("END DESIGN"):
        raise InputError(f"{path} ends before END DESIGN")
    for key in ("dbu", "die"):
        if key not in design:
            raise InputError(f"{path}: no {key.upper()} line")
    if not design["components"]:
        raise InputError(f"{path}: no COMPONENTS")
    scale = design["dbu"]
    design["die"] = [n / scale for n in design["die"]]
    design["rows"] = [(x / scale, y / scale, orient, count, step / scale)
                      for x, y, orient, count, step in design["rows"]]
    return design


def parse_statement(design, section, text, path):
    scale = design.get("dbu", 1000.0)
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+)(.*);$", text)
        if not match:
            raise InputError(f"{path}: unreadable component: {text[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "origin": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": DEF_ORIENT.get(place.group(4), place.group(4)) if place else None,
            "halo": tuple(int(n) / scale for n in halo.groups()) if halo else None,
        }
    elif section == "PINS":
        match = re.match(r"- (\S+) \+ NET", text)
        if not match:
            raise InputError(f"{path}: unreadable pin: {text[:80]}")
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        layer = re.search(r"\+ LAYER (\S+)", text)
        design["pins"][match.group(1)] = {
            "location": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "layer": layer.group(1) if layer else None,
        }
    elif section == "NETS":
        match = re.match(r"- (\S+)(.*);$", text)
        if not match:
            raise InputError(f"{path}: unreadable net: {text[:80]}")
        design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    elif section == "SPECIALNETS":
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
            match = re.match(r"\s*(\S+) (\d+)(?: \+ SHAPE (\S+))?((?: \( [-\d*]+ [-\d*]+(?: \d+)? \))+)", segment)
            if not match:
                raise InputError(f"{path}: unreadable supply wire: {segment[:80]}")
            points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", match.group(4))
            if len(points) < 2:
                continue
            (x0, y0), (x1, y1) = points[0], points[1]
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            length = (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / scale
            design["supply_wires"].append((match.group(1), match.group(3) or "", length))


# CHAIN LIST
def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("chain "):
                words = line.split()
                if len(words) != 10 or words[4] != "flops" or words[6] != "inversions" or words[8] != "parity":
                    raise InputError(f"{path}: unreadable chain line: {line.strip()}")
                chains.append({"index": int(words[1]), "in": words[2], "out": words[3],
                               "length": int(words[5]), "inversions": int(words[7]),
                               "parity": words[9], "flops": []})
            elif line.strip():
                if not chains:
                    raise InputError(f"{path}: flop before the first chain line")
                chains[-1]["flops"].append(line.strip())
    if not chains:
        raise InputError(f"{path}: no chains")
    return chains


# CHECKS
class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
        return condition


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


# Centre of a pin's first shape in the layout, for a macro placed with its
# lower left corner at the component's origin.
def placed_pin(component, master, pin):
    width, height = master["size"]
    x1, y1, x2, y2 = master["pins"][pin]
    x, y = (x1 + x2) / 2, (y1 + y2) / 2
    orient = component["orient"]
    if orient in ("MY", "R180"):
        x = width - x
    if orient in ("MX", "R180"):
        y = height - y
    if orient not in ("R0", "MY", "MX", "R180"):
        raise InputError(f"orientation {orient} is not handled for the pins of {component['master']}")
    return component["origin"][0] + x, component["origin"][1] + y


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def die_and_core(design, label):
    rows = design["rows"]
    if not rows:
        raise InputError(f"the {label} DEF has no rows")
    row_height = masters_row_height(rows)
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[3] * r[4] for r in rows), max(r[1] for r in rows) + row_height)
    return design["die"], core


def check_frozen_outline(check, settings, design, label):
    """The die and the core of DESIGN equal the frozen outline of the settings."""
    die, core = die_and_core(design, label)
    for name, box in (("die_area", die), ("core_area", core)):
        frozen = [float(v) for v in setting(settings, name, list)]
        if len(frozen) != 4:
            raise InputError(f"setting {name} has {len(frozen)} numbers, not 4")
        same = all(abs(a - b) <= OUTLINE_TOLERANCE for a, b in zip(box, frozen))
        check.expect(same, f"{label} {name.split('_')[0]} is ({' '.join(f'{v:.3f}' for v in box)}), "
                           f"the frozen outline is ({' '.join(f'{v:.3f}' for v in frozen)})")


def check_outline(check, settings, floorplan, masters):
    die, core = die_and_core(floorplan, "floorplan")
    margin = setting(settings, "core_margin", float)
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    check.expect(all(margin - 1e-3 <= m <= margin + 0.5 for m in margins),
                 f"core margins {margins} do not match the setting of {margin} um")

    die_aspect = (die[2] - die[0]) / (die[3] - die[1])
    core_aspect = (core[2] - core[0]) / (core[3] - core[1])
    target = 1 / setting(settings, "core_aspect", float)
    check.expect(abs(target - 2.0) < 1e-9, f"the settings ask for an aspect of {target:.3f}, not 2:1")
    check.expect(abs(die_aspect / 2.0 - 1) <= ASPECT_TOLERANCE,
                 f"die is {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, aspect {die_aspect:.4f}, not 2:1")
    check.expect(abs(core_aspect / 2.0 - 1) <= ASPECT_TOLERANCE,
                 f"core aspect {core_aspect:.4f} is not 2:1")

    area = 0.0
    for name, component in floorplan["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise InputError(f"no LEF size for {component['master']} of {name}")
        if "WELLTAP" in master["class"] or "ENDCAP" in master["class"]:
            continue
        area += master["size"][0] * master["size"][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * area / core_area
    goal = setting(settings, "core_utilization", float)
    check.expect(-UTILIZATION_TOLERANCE <= utilization - goal <= UTILIZATION_TOLERANCE + UTILIZATION_GROWTH,
                 f"utilization after scan replacement is {utilization:.2f} %, not {goal:g} % "
                 f"(-{UTILIZATION_TOLERANCE:g} to +{UTILIZATION_TOLERANCE + UTILIZATION_GROWTH:g})")
    print(f"outline: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
          f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, utilization {utilization:.2f} %")
    return core


def masters_row_height(rows):
    ys = sorted({r[1] for r in rows})
    steps = [b - a for a, b in zip(ys, ys[1:]) if b - a > 1e-6]
    return min(steps) if steps else 0.27


def pair_up(macros, west, east, channel_range, label, check):
    ordered = sorted(macros, key=lambda item: item[1][0])
    check.expect(len(ordered) % 2 == 0, f"{label}: odd number of macros")
    for index in range(0, len(ordered) - 1, 2):
        (name_w, box_w, orient_w), (name_e, box_e, orient_e) = ordered[index], ordered[index + 1]
        check.expect(orient_w == west and orient_e == east,
                     f"{label}: pair {name_w} {orient_w}, {name_e} {orient_e} is not {west} and {east}")
        channel = box_e[0] - box_w[2]
        if channel_range:
            check.expect(channel_range[0] <= channel <= channel_range[1],
                         f"{label}: channel between {name_w} and {name_e} is {channel:.3f} um")
    return ordered


def check_macros(check, settings, placed, masters, core):
    table_master = setting(settings, "table_macro")
    fifo_master = setting(settings, "fifo_macro")
    halo = setting(settings, "macro_halo", float)
    table, fifo = [], []
    for name, component in placed["components"].items():
        if component["master"] not in (table_master, fifo_master):
            continue
        check.expect(component["status"] == "FIXED", f"{name} is {component['status']}, not FIXED")
        if component["origin"] is None:
            continue
        box = box_of(component, masters)
        entry = (name, box, component["orient"])
        (table if component["master"] == table_master else fifo).append(entry)
        check.expect(core[0] - 1e-3 <= box[0] and box[2] <= core[2] + 1e-3 and
                     core[1] - 1e-3 <= box[1] and box[3] <= core[3] + 1e-3, f"{name} leaves the core")
        check.expect(component["halo"] is not None and all(abs(h - halo) < 1e-3 for h in component["halo"]),
                     f"{name} has halo {component['halo']}, not {halo} um")
    check.expect(len(table) == 14, f"{len(table)} {table_master} macros placed, not 14")
    check.expect(len(fifo) == 8, f"{len(fifo)} {fifo_master} macros placed, not 8")
    macros = table + fifo
    for index, (name_a, box_a, _) in enumerate(macros):
        for name_b, box_b, _ in macros[index + 1:]:
            check.expect(not overlaps(box_a, box_b), f"{name_a} overlaps {name_b}")
    if not table or not fifo:
        return None

    # TABLE ROW
    channel = setting(settings, "table_channel", float)
    check.expect(CHANNEL_RANGE[0] <= channel <= CHANNEL_RANGE[1],
                 f"table channel setting {channel} um is outside {CHANNEL_RANGE}")
    check.expect(len({round(box[1], 3) for _, box, _ in table}) == 1, "table macros are not in one row")
    top = max(box[3] for _, box, _ in table)
    check.expect(core[3] - top <= 0.5, f"table row ends {core[3] - top:.3f} um below the core's north edge")
    ordered = pair_up(table, setting(settings, "table_orient_west"), setting(settings, "table_orient_east"),
                      CHANNEL_RANGE, "table row", check)
    check_table_pins(check, placed, masters[table_master], ordered)
    sid_pattern = setting(settings, "sid_banks")
    vni_pattern = setting(settings, "vni_banks")
    lookup = [name for name, _, _ in ordered if not fnmatch.fnmatchcase(name, sid_pattern)]
    vni = [index for index, name in enumerate(lookup) if fnmatch.fnmatchcase(name, vni_pattern)]
    check.expect(len(vni) == 2 and abs(vni[0] - (len(lookup) - 2 - vni[0])) <= 2,
                 f"VNI banks at places {vni} of {len(lookup)} lookup banks, not in the middle")
    prefix = [name for name in lookup if fnmatch.fnmatchcase(name, setting(settings, "prefix_banks"))]
    check.expect(len(prefix) + len(vni) == len(lookup), "a table macro is neither a VNI, prefix nor SID bank")
    sid = [index for index, (name, _, _) in enumerate(ordered) if fnmatch.fnmatchcase(name, sid_pattern)]
    check.expect(sid == list(range(len(ordered) - 4, len(ordered))), "SID banks do not close the row in the east")
    row_west = min(box[0] for _, box, _ in table)
    row_east = max(box[2] for _, box, _ in table)
    row_bottom = min(box[1] for _, box, _ in table)
    strip = setting(settings, "pin_row_margin", float) + setting(settings, "pin_corner_space", float)
    check.expect(core[2] - row_east >= strip,
                 f"table row leaves {core[2] - row_east:.2f} um in the east, under the {strip:g} um the control pins need")
    print(f"table row: {row_east - row_west:.2f} um of a {core[2] - core[0]:.2f} um core, "
          f"{core[2] - row_east:.2f} um left in the east")

    # FIFO ROW
    check.expect(len({round(box[1], 3) for _, box, _ in fifo}) == 1, "FIFO macros are not in one row")
    pair_up(fifo, setting(settings, "fifo_orient_west"), setting(settings, "fifo_orient_east"),
            None, "FIFO row", check)
    fifo_top = max(box[3] for _, box, _ in fifo)
    fifo_bottom = min(box[1] for _, box, _ in fifo)
    fifo_middle = (min(box[0] for _, box, _ in fifo) + max(box[2] for _, box, _ in fifo)) / 2
    width = core[2] - core[0]
    check.expect(fifo_top <= row_bottom - 2 * halo, "FIFO row reaches the table row")
    check.expect(fifo_bottom - core[1] >= 0.25 * (row_bottom - core[1]),
                 "FIFO row stands in the south strip of the band")
    check.expect(core[0] + 0.25 * width <= fifo_middle <= core[0] + 0.75 * width,
                 "FIFO row is not in the middle of the band")

    # KEEP-OUTS
    keepouts = [(name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)) for name, box, _ in macros]
    intruders = 0
    for name, component in placed["components"].items():
        if component["master"] in (table_master, fifo_master) or component["origin"] is None:
            continue
        box = box_of(component, masters)
        for macro, keepout in keepouts:
            if overlaps(box, keepout):
                intruders += 1
                if intruders <= 10:
                    check.expect(False, f"{name} lies in the keep-out of {macro}")
    check.expect(intruders == 0, f"{intruders} cells in macro keep-outs")
    row_height = masters_row_height(placed["rows"])
    for x, y, _, count, step in placed["rows"]:
        row = (x, y, x + count * step, y + row_height)
        for macro, keepout in keepouts:
            if overlaps(row, keepout):
                check.expect(False, f"row at ({x:.3f}, {y:.3f}) enters the keep-out of {macro}")
    return row_west, row_east, row_bottom


# Each pair faces its channel. Each table macro keeps its read data in the
# south, toward the datapath band, and its address and clock pins above it.
def check_table_pins(check, placed, master, ordered):
    read_pins = [pin for pin in master["pins"] if pin.startswith("rd_out[")]
    upper_pins = [pin for pin in master["pins"] if pin.startswith("addr_in[") or pin == "clk"]
    if not read_pins or not upper_pins:
        raise InputError("the table macro's LEF has no read data, address or clock pins")
    for index, (name, box, _) in enumerate(ordered):
        component = placed["components"][name]
        reads = [placed_pin(component, master, pin) for pin in read_pins]
        uppers = [placed_pin(component, master, pin) for pin in upper_pins]
        read_top = max(y for _, y in reads)
        check.expect(read_top < (box[1] + box[3]) / 2 and read_top < min(y for _, y in uppers),
                     f"{name}: read data pins reach {read_top - box[1]:.1f} um above its south edge, "
                     f"so they do not face the datapath band")
        channel_edge = box[2] if index % 2 == 0 else box[0]
        check.expect(all(abs(x - channel_edge) < 0.5 for x, _ in reads + uppers),
                     f"{name}: pins do not face its pair's channel")


def check_pins(check, placed, row):
    die = placed["die"]
    width = die[2] - die[0]
    row_west, row_east, row_bottom = row

    def side(location):
        x, y = location
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    rules = [
        (r"s_axis_", "west", lambda x, y: y < row_bottom, "below the table row"),
        (r"m_axis_", "east", lambda x, y: y < row_bottom, "below the table row"),
        (r"pt_in_", "north", lambda x, y: die[0] + width / 4 <= x <= die[0] + 3 * width / 4, "in the middle half"),
        (r"pt_out_", "south", lambda x, y: x <= die[0] + width / 2, "in the west half"),
        (r"(clk|rst_n|scan_en|test_mode|scan_in|scan_out)\b", "north", lambda x, y: x > row_east,
         "east of the table row"),
    ]
    counts = {}
    for name, pin in placed["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        rule = next((r for r in rules if re.match(r[0], name)), None)
        if not check.expect(rule is not None, f"port {name} belongs to no interface"):
            continue
        pattern, edge, inside, where = rule
        if not check.expect(pin["location"] is not None, f"port {name} is not placed"):
            continue
        found = side(pin["location"])
        key = (pattern, edge)
        counts[key] = counts.get(key, 0) + 1
        if not check.expect(found == edge, f"port {name} is on the {found} edge, not {edge}"):
            continue
        check.expect(inside(*pin["location"]), f"port {name} at {pin['location']} is not {where}")
    for (pattern, edge), count in counts.items():
        print(f"pins: {count:4d} {pattern.split('(')[0] or 'clock and test'} on the {edge} edge")


def check_chains(check, settings, placed, chains):
    count = setting(settings, "scan_chain_count", int)
    check.expect(len(chains) == count, f"{len(chains)} chains, not {count}")
    lengths = [chain["length"] for chain in chains]
    check.expect(max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")
    # Spare flops are tied off and join no chain.
    scan_flops = {name for name, component in placed["components"].items()
                  if component["master"].startswith("SDF") and not fnmatch.fnmatchcase(name, "spare_*")}
    listed = [flop for chain in chains for flop in chain["flops"]]
    check.expect(len(listed) == len(set(listed)), "a flop is listed twice")
    check.expect(set(listed) == scan_flops,
                 f"the chains hold {len(set(listed))} flops, the layout {len(scan_flops)} scan flops")

    net_of = {}
    for net, terms in placed["nets"].items():
        for term in terms:
            net_of[term] = net

    # Port buffers and hold cells may stand in a link, so a net reaches
    # every net that buffers on it drive, and so on.
    def reach(net):
        nets = {net}
        todo = [net]
        while todo:
            for name, pin in placed["nets"].get(todo.pop(), []):
                master = placed["components"].get(name, {}).get("master", "")
                if pin == "A" and master.startswith(LINK_BUFFERS):
                    driven = net_of.get((name, "Y"))
                    if driven is not None and driven not in nets:
                        nets.add(driven)
                        todo.append(driven)
        return nets

    for chain in chains:
        k = chain["index"]
        check.expect(chain["in"] == f"scan_in[{k}]" and chain["out"] == f"scan_out[{k}]",
                     f"chain {k} runs from {chain['in']} to {chain['out']}")
        check.expect(chain["length"] == len(chain["flops"]), f"chain {k} lists {len(chain['flops'])} flops, not {chain['length']}")
        check.expect(chain["inversions"] == chain["length"] and chain["parity"] == ("odd" if chain["length"] % 2 else "even"),
                     f"chain {k} states the wrong inversion parity")
        previous = net_of.get(("PIN", chain["in"]))
        broken = None
        for flop in chain["flops"]:
            if previous is None or net_of.get((flop, "SI")) not in reach(previous):
                broken = flop
                break
            previous = net_of.get((flop, "QN"))
        if broken is None and (previous is None or net_of.get(("PIN", chain["out"])) not in reach(previous)):
            broken = chain["out"]
        check.expect(broken is None, f"chain {k} is not wired as listed at {broken}")
    print(f"scan: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops")


def check_layers(check, settings, placed):
    signal = layer_range(setting(settings, "signal_layers"))
    clock = layer_range(setting(settings, "clock_layers"))
    check.expect(signal <= SIGNAL_LAYERS, f"signal layers {sorted(signal)} reach beyond M1 to M7")
    check.expect(clock <= SIGNAL_LAYERS, f"clock layers {sorted(clock)} reach beyond M1 to M7")
    power = set(setting(settings, "power_layers", list))
    straps = {setting(settings, "strap_layer_hor"), setting(settings, "strap_layer_ver")}
    check.expect(power == POWER_LAYERS and straps == POWER_LAYERS,
                 f"power straps on {sorted(straps)}, power layers {sorted(power)}, not M8 and M9")
    wires = placed["supply_wires"]
    check.expect(any(layer in POWER_LAYERS for layer, _, _ in wires), "the placed layout has no supply straps")
    straps = [(layer, shape, length) for layer, shape, length in wires
              if layer not in POWER_LAYERS | RAIL_LAYERS and (shape != "DRCFILL" or length > STACK_PATCH)]
    for layer, shape, length in straps[:10]:
        check.expect(False, f"supply wire of {length:.2f} um ({shape}) on {layer}")
    check.expect(not straps, f"{len(straps)} supply wires on M3 to M7 beyond the via stacks")


def main():
    parser = argparse.ArgumentParser(description="Holds the placed layout and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--settings", required=True, action="append",
                        help="flow settings; a later file overrides an earlier one, as a grade's overlay does")
    parser.add_argument("--floorplan", required=True, help="DEF after scan replacement")
    parser.add_argument("--placed", required=True, help="DEF after global placement and stitching")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--platform", required=True)
    args = parser.parse_args()

    check = Checker()
    try:
        for path in (*args.settings, args.floorplan, args.placed, args.chains):
            if not os.path.isfile(path):
                raise InputError(f"{path} not found")
        settings = {}
        for path in args.settings:
            settings.update(read_settings(path))
        masters = read_lef_masters(args.platform)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        chains = read_chains(args.chains)
        core = check_outline(check, settings, floorplan, masters)
        check_frozen_outline(check, settings, floorplan, "floorplan")
        check_frozen_outline(check, settings, placed, "placed")
        row = check_macros(check, settings, placed, masters, core)
        if row is not None:
            check_pins(check, placed, row)
        check_chains(check, settings, placed, chains)
        check_layers(check, settings, placed)
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL: cannot check: {error}")
        return 1

    for failure in check.failures:
        print(f"FAIL: {failure}")
    print(f"{check.passes} checks passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
