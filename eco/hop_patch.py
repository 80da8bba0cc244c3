import argparse
import gzip
import json
import random
import re
import sys
import zlib
from collections import defaultdict
from pathlib import Path

from netlist_sim import MASK, Prover, Simulator, read_liberty, read_netlist, verilog_function

# Only the scan enable is held, as in the functional mode of the equivalence
# comparison. test_mode stays free: it takes the reset past its synchronizer,
# so a net that equals the reset only while test_mode is low is no cut for it.
# Holding test_mode too gave a patch whose hop limit registers the comparison
# found different (runs/2026-12-24_hop_limit_signoff.rst).
HELD = {"scan_en": 0}
SPARE_PATTERN = re.compile(r"^spare_c\d+_")
BUFFER_FUNCTIONS = {"A"}


def signature(kind, key):
    generator = random.Random(zlib.crc32(f"{kind}:{key}".encode()))
    return generator.getrandbits(MASK.bit_length())


def is_buffer(simulator, name):
    cell = simulator.netlist["instances"][name][0]
    entry = simulator.cells[cell]
    return entry["kind"] == "logic" and list(entry["outputs"].values()) == ["A"]


def function_of(simulator, name):
    cell = simulator.netlist["instances"][name][0]
    entry = simulator.cells[cell]
    return entry["kind"], tuple(sorted(entry["outputs"].items())), tuple(entry["inputs"])


# TARGETS
# Every point whose function the two netlists must share: register data
# pins, clock gate enables, macro inputs and output ports.
def targets(simulator):
    found = {}
    for name, (cell, pins) in simulator.netlist["instances"].items():
        entry = simulator.cells[cell]
        if SPARE_PATTERN.match(name):
            continue
        if entry["kind"] == "flop":
            found[("D", name)] = pins.get("D")
        elif entry["kind"] == "clock_gate":
            found[("ENA", name)] = pins.get("ENA")
        elif entry["kind"] == "macro":
            for pin, net in pins.items():
                base_pin = pin.split("[")[0]
                if base_pin in entry["clock"]:
                    continue
                if pin in entry["inputs"] or entry.get("buses", {}).get(base_pin) == "input":
                    found[(pin, name)] = net
    # The scan outputs are tied low in the RTL and stitched in the layout.
    for port in simulator.netlist["outputs"]:
        if not port.startswith("scan_out"):
            found[("port", port)] = port
    return found


def load_pair(simulator, key, net):
    pin, name = key
    if pin == "port":
        return None
    return (name, pin)


def fanout(simulator, net):
    return len(simulator.loads.get(net, [])) + (1 if net in simulator.netlist["outputs"] else 0)


def find(args):
    cells = read_liberty(Path(args.liberty_list).read_text().split())
    base = Simulator(read_netlist(args.base), cells, signature, HELD)
    new = Simulator(read_netlist(args.new), cells, signature, HELD)
    base_targets = targets(base)
    new_targets = targets(new)

    # BASE SIGNATURES
    # Clock, scan and spare tie nets are no candidates for a cut.
    excluded = set()
    for name, (cell, pins) in base.netlist["instances"].items():
        entry = cells[cell]
        for pin, net in pins.items():
            if pin in entry["clock"]:
                excluded.add(net)
        if SPARE_PATTERN.match(name):
            excluded.update(pins.values())
    by_signature = {}
    for net in sorted(set(base.drivers) | set(base.netlist["inputs"])):
        if net in excluded:
            continue
        value = base.evaluate(net)
        driver = base.drivers.get(net)
        rank = 1 if driver and is_buffer(base, driver[0]) else 0
        by_signature.setdefault(value, []).append((rank, net))
    for value in by_signature:
        by_signature[value] = [net for rank, net in sorted(by_signature[value])[:4]]
    prover = Prover()

    # CHANGED POINTS
    changed = []
    added = []
    for key, new_net in sorted(new_targets.items()):
        if key not in base_targets:
            if key[0] == "D":
                added.append(key[1])
                continue
            sys.exit(f"patch: {key[1]}/{key[0]} has no counterpart in the base")
        if base.evaluate(base_targets[key]) != new.evaluate(new_net):
            changed.append(key)
        elif not prover.equal(prover.literal(base, "base", base_targets[key]), prover.literal(new, "new", new_net)):
            changed.append(key)
    removed = [key for key in base_targets if key not in new_targets and key[0] == "D"]
    if removed:
        sys.exit(f"patch: base registers missing from the new netlist: {' '.join(k[1] for k in removed[:10])}")

    # RECTIFICATION POINTS
    # From each changed point the two cones are walked down together while
    # their gates agree and exactly one input differs; the base pin found
    # there is rewired to the new netlist's net.
    rewires = []
    for key in changed:
        pin, name = key
        base_net = base_targets[key]
        new_net = new_targets[key]
        point = None if pin == "port" else (name, pin)
        while True:
            driver = base.drivers.get(base_net)
            if driver and is_buffer(base, driver[0]) and fanout(base, base_net) == 1:
                point = (driver[0], "A")
                base_net = base.netlist["instances"][driver[0]][1]["A"]
                continue
            new_driver = new.drivers.get(new_net)
            if new_driver and is_buffer(new, new_driver[0]):
                new_net = new.netlist["instances"][new_driver[0]][1]["A"]
                continue
            if point is None or fanout(base, base_net) != 1 or not driver or not new_driver:
                break
            if function_of(base, driver[0]) != function_of(new, new_driver[0]) \
                    or base.kind(driver[0]) != "logic":
                break
            base_pins = base.netlist["instances"][driver[0]][1]
            new_pins = new.netlist["instances"][new_driver[0]][1]
            differing = [input_pin for input_pin in cells[base.netlist["instances"][driver[0]][0]]["inputs"]
                         if base.evaluate(base_pins[input_pin]) != new.evaluate(new_pins[input_pin])]
            if len(differing) != 1:
                break
            point = (driver[0], differing[0])
            base_net = base_pins[differing[0]]
            new_net = new_pins[differing[0]]
        rewires.append({"point": point, "port": name if pin == "port" else None, "base_net": base_net,
                        "new_net": new_net, "target": list(key)})

    # NET REPLACEMENTS
    # Where the rewired pins hang on one shared base net, that net's driver
    # may be replaced as a whole, which also keeps its buffer tree. It is
    # taken when every point that the net reaches then has the new function.
    target_of = {}
    for key, net in base_targets.items():
        if key in new_targets:
            target_of.setdefault(net, []).append(key)

    def root(net):
        while True:
            driver = base.drivers.get(net)
            if not driver or not is_buffer(base, driver[0]):
                return net
            net = base.netlist["instances"][driver[0]][1]["A"]

    def reached(net):
        points = set()
        nets = [net]
        seen = set()
        while nets:
            current = nets.pop()
            if current in seen:
                continue
            seen.add(current)
            points.update(target_of.get(current, []))
            for name, pin in base.loads.get(current, []):
                cell = base.netlist["instances"][name][0]
                entry = cells[cell]
                if entry["kind"] == "logic":
                    nets.extend(net for output, net in base.netlist["instances"][name][1].items()
                                if output in entry["outputs"])
        return points, seen

    def resimulate(net, value, nets):
        local = {net: value}

        def get(current):
            if current in local:
                return local[current]
            if current not in nets:
                return base.evaluate(current)
            name, pin = base.drivers[current]
            cell, pins = base.netlist["instances"][name]
            entry = cells[cell]
            values = {input_pin: get(pins[input_pin]) if input_pin in pins else 0 for input_pin in entry["inputs"]}
            code = entry.setdefault("code", {}).get(pin)
            if code is None:
                from netlist_sim import python_function
                code = entry["code"][pin] = python_function(entry["outputs"][pin])
            local[current] = eval(code, {"MASK": MASK}, {"v": values}) & MASK
            return local[current]
        return get

    wanted = defaultdict(list)
    for rewire in rewires:
        if rewire.get("point"):
            wanted[(root(rewire["base_net"]), rewire["new_net"])].append(rewire)
    replacements = []
    fixed = set()
    for (net, new_net), group in sorted(wanted.items(), key=lambda item: -len(item[1])):
        if len(group) < 2 or net in base.netlist["inputs"] or net in excluded:
            continue
        points, nets = reached(net)
        get = resimulate(net, new.evaluate(new_net), nets)
        if all(get(base_targets[key]) == new.evaluate(new_targets[key]) for key in points):
            replacements.append({"net": net, "new_net": new_net, "points": len(points)})
            fixed.update(points)
    rewires = [rewire for rewire in rewires if tuple(rewire.get("target", ())) not in fixed]

    # NEW REGISTERS
    for name in added:
        rewires.append({"point": None, "register": name, "new_net": new_targets[("D", name)],
                        "inverted": args.complement})

    # PATCH CONES
    # A cone stops at every net whose signature a base net has, directly or
    # inverted, and at the new registers' outputs. With --complement a spare
    # flop holds the complement of its new register, so that its inverting
    # output gives the register's true value to the gates that it joins. The
    # equivalence check then finds no partner for it, so the delivered change
    # keeps the register's own polarity.
    new_register_nets = {}
    for name in added:
        for pin, net in new.netlist["instances"][name][1].items():
            if pin in cells[new.netlist["instances"][name][0]]["outputs"]:
                new_register_nets[net] = (name, pin)
    cuts = {}
    gates = {}
    order = []

    def expand(net):
        if net in cuts or net in gates:
            return
        value = new.evaluate(net)
        if net in new_register_nets:
            cuts[net] = {"register": new_register_nets[net][0], "pin": new_register_nets[net][1],
                         "inverted": args.complement}
            return
        literal = prover.literal(new, "new", net)
        if value in (0, MASK) and prover.constant_value(literal, 1 if value else 0):
            cuts[net] = {"constant": 1 if value else 0}
            return
        for candidate in by_signature.get(value, []):
            if prover.equal(literal, prover.literal(base, "base", candidate)):
                cuts[net] = {"base": candidate, "inverted": False}
                return
        for candidate in by_signature.get(~value & MASK, []):
            if prover.equal(literal, prover.literal(base, "base", candidate), inverted=True):
                cuts[net] = {"base": candidate, "inverted": True}
                return
        driver = new.drivers.get(net)
        if driver is None or new.kind(driver[0]) != "logic":
            sys.exit(f"patch: new net {net} matches no base net and has no logic driver")
        gates[net] = driver
        for input_pin in cells[new.netlist["instances"][driver[0]][0]]["inputs"]:
            expand(new.netlist["instances"][driver[0]][1][input_pin])
        order.append(net)

    outputs = sorted({(rewire["new_net"], bool(rewire.get("inverted"))) for rewire in rewires}
                     | {(item["new_net"], False) for item in replacements})
    for net, inverted in outputs:
        expand(net)

    # PATCH MODULE
    def port(net):
        return "p_" + re.sub(r"[^A-Za-z0-9_]", "_", net)

    inputs = sorted(net for net in cuts if "constant" not in cuts[net])
    names = {}
    for net in inputs:
        names[net] = ("~" if cuts[net].get("inverted") else "") + port(net)
    for net, cut in cuts.items():
        if "constant" in cut:
            names[net] = f"1'b{cut['constant']}"
    for net in order:
        names[net] = "w_" + port(net)[2:]
    lines = ["module hop_patch ("]
    declarations = [f"  input {port(net)}" for net in inputs] + [f"  output o{k}" for k in range(len(outputs))]
    lines.append(",\n".join(declarations))
    lines.append(");")
    for net in order:
        lines.append(f"  wire {names[net]};")
    for net in order:
        name, pin = gates[net]
        cell, pins = new.netlist["instances"][name]
        function = cells[cell]["outputs"][pin]
        expression = verilog_function(function, {input_pin: names[pins[input_pin]]
                                                  for input_pin in cells[cell]["inputs"]})
        lines.append(f"  assign {names[net]} = {expression};")
    for k, (net, inverted) in enumerate(outputs):
        lines.append(f"  assign o{k} = {'~' if inverted else ''}{names[net]};")
    lines.append("endmodule")
    Path(args.out_dir).mkdir(parents=True, exist_ok=True)
    Path(args.out_dir, "hop_patch.v").write_text("\n".join(lines) + "\n")

    state = {
        "changed": [list(key) for key in changed],
        "added": added,
        "rewires": rewires,
        "replacements": replacements,
        "outputs": outputs,
        "inputs": {port(net): cuts[net] for net in inputs},
        "patch_gates": len(order),
        "complement": args.complement,
    }
    Path(args.out_dir, "patch.json").write_text(json.dumps(state, indent=1) + "\n")
    print(f"patch: {len(changed)} changed points, {len(added)} new registers, {len(replacements)} nets replaced, "
          f"{len(rewires)} pins rewired, {len(order)} gates in the cones, "
          f"{len(inputs)} base nets cut, {len(outputs)} patch outputs")


# SPARE CELL LIBRARY
# The mapping may use only the kinds that the spare clusters hold.
def library(args):
    kinds = set(args.cell)
    found = {}
    header = None
    for path in args.liberty:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        first = re.search(r"\n\s*cell\s*\(", text)
        if header is None and first:
            header = text[:first.start()]
        for match in re.finditer(r"\n(\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{)", text):
            if match.group(2) in kinds and match.group(2) not in found:
                depth = 1
                position = match.end()
                while depth:
                    brace = re.compile(r"[{}]").search(text, position)
                    depth += 1 if brace.group() == "{" else -1
                    position = brace.end()
                found[match.group(2)] = text[match.start():position]
    missing = kinds - set(found)
    if missing or header is None:
        sys.exit(f"patch library: no Liberty for {' '.join(sorted(missing))}")
    Path(args.out).write_text(header + "".join(found[name] for name in sorted(found)) + "\n}\n")


# SPARE ASSIGNMENT
def def_locations(path):
    locations = {}
    text = Path(path).read_text()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\w+)?\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
        name = match.group(1).replace("\\", "")
        locations[name] = (int(match.group(3)), int(match.group(4)), match.group(2))
    return locations


def apply(args):
    cells = read_liberty(Path(args.liberty_list).read_text().split())
    state = json.loads(Path(args.state).read_text())
    base_netlist = read_netlist(args.base)
    new = Simulator(read_netlist(args.new), cells, signature, HELD)
    mapped = read_netlist(args.mapped)
    locations = def_locations(args.def_file)
    instances = base_netlist["instances"]

    # SPARES BY KIND
    spares = defaultdict(list)
    tie_nets = []
    for name, (cell, pins) in instances.items():
        if not SPARE_PATTERN.match(name):
            continue
        if cell.startswith("TIELO"):
            tie_nets.append((name, pins["L"]))
        else:
            spares[cell].append(name)
    used = set()

    created = []

    def place(name):
        x, y, _ = locations[name]
        return x, y

    # With new cells, every gate and buffer is a cell of its own at its place
    # (the all-layer change), and the registers still take spare flops, which
    # hang on the tree already.
    def nearest(cell, point):
        if args.new_cells and cells[cell]["kind"] != "flop":
            name = f"hop_cell_{len(created)}"
            created.append((name, cell, point))
            locations[name] = (point[0], point[1], cell)
            return name
        free = [name for name in spares.get(cell, []) if name not in used]
        if not free:
            sys.exit(f"patch: no spare {cell} left")
        best = min(free, key=lambda name: abs(place(name)[0] - point[0]) + abs(place(name)[1] - point[1]))
        used.add(best)
        return best

    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        entry = cells.get(cell)
        if entry is None:
            continue
        for pin, net in pins.items():
            if pin in entry["outputs"]:
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    # ANCHORS
    # Each patch output goes where its rewired pins or replaced net's loads
    # are, each cut input where its base driver is.
    outputs = state["outputs"]
    output_anchor = defaultdict(list)
    for rewire in state["rewires"]:
        key = outputs.index([rewire["new_net"], bool(rewire.get("inverted"))])
        if rewire.get("point"):
            output_anchor[key].append(place(rewire["point"][0]))
    for item in state["replacements"]:
        key = outputs.index([item["new_net"], False])
        output_anchor[key] += [place(name) for name, pin in loads[item["net"]] if name in locations]
    all_points = [point for points in output_anchor.values() for point in points]
    center = (sum(p[0] for p in all_points) // len(all_points), sum(p[1] for p in all_points) // len(all_points))

    # PLACES
    # A gate that drives a register's data pin in the base goes next to that
    # pin and takes its spare first, since it sits at the end of a base path
    # that may be late. A new register goes to the mean of the gates that its
    # output and data pin join, and every other gate to the mean of what it
    # joins. The places are settled over a few rounds, and the spares are then
    # given out in that order: pinned gates, registers, the rest.
    flop_cells = sorted(cell for cell in spares if cells[cell]["kind"] == "flop")
    if not flop_cells:
        sys.exit("patch: no spare flops")
    registers = [rewire["register"] for rewire in state["rewires"] if rewire.get("register")]
    register_output = {rewire["register"]: f"o{outputs.index([rewire['new_net'], state['complement']])}"
                       for rewire in state["rewires"] if rewire.get("register")}
    register_input = {cut["register"]: port_name for port_name, cut in state["inputs"].items() if "register" in cut}
    base_anchor = {}
    for port_name, cut in state["inputs"].items():
        if "base" in cut:
            driver = drivers.get(cut["base"])
            base_anchor[port_name] = place(driver) if driver in locations else center
    mapped_cells = {name: (cell, pins) for name, (cell, pins) in mapped["instances"].items()}
    aliases_back = defaultdict(list)
    for left, right in mapped["aliases"]:
        aliases_back[right].append(left)
    output_pins = {name: next(net for pin, net in pins.items() if pin in cells[cell]["outputs"])
                   for name, (cell, pins) in mapped_cells.items()}
    pinned = {}
    for name, net in output_pins.items():
        for port in [net] + aliases_back.get(net, []):
            if port.startswith("o") and port[1:].isdigit() and output_anchor.get(int(port[1:])):
                points = output_anchor[int(port[1:])]
                pinned[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    on_net = defaultdict(list)
    for name, (cell, pins) in mapped_cells.items():
        for net in pins.values():
            on_net[net].append(name)
            for alias in aliases_back.get(net, []):
                on_net[alias].append(name)

    def mean(points):
        return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))

    target = {name: pinned.get(name, center) for name in mapped_cells}
    register_target = {register: center for register in registers}
    register_place = {}

    def settle():
        for _ in range(10):
            for register in registers:
                points = [target[name] for name in on_net[register_input.get(register, "")]]
                points += [target[name] for name in on_net[register_output[register]]]
                if points:
                    register_target[register] = mean(points)
            for name, (cell, pins) in mapped_cells.items():
                if name in pinned:
                    continue
                points = []
                for pin, net in pins.items():
                    points += [base_anchor[net]] if net in base_anchor else []
                    points += output_anchor.get(int(net[1:]), []) if net.startswith("o") and net[1:].isdigit() else []
                    points += [register_place.get(register, register_target[register])
                               for register, port_name in register_input.items() if port_name == net]
                    points += [register_place.get(register, register_target[register])
                               for register, port_name in register_output.items() if port_name == net]
                    points += [target[other] for other in on_net[net] if other != name]
                if points:
                    target[name] = mean(points)

    settle()
    assignment = {}
    constants = {}

    def give(name):
        cell, pins = mapped_cells[name]
        if cell.startswith("TIELO"):
            tie = min(tie_nets, key=lambda tie: abs(place(tie[0])[0] - target[name][0]) + abs(place(tie[0])[1] - target[name][1]))
            constants[pins["L"]] = tie[1]
        else:
            assignment[name] = nearest(cell, target[name])

    for name in sorted(pinned):
        give(name)
    register_spare = {}
    for register in registers:
        register_spare[register] = nearest(flop_cells[0], register_target[register])
        register_place[register] = place(register_spare[register])
    settle()
    for name in sorted(set(mapped_cells) - set(pinned), key=lambda name: (-len(mapped_cells[name][1]), name)):
        give(name)

    # EDITS
    net_names = {}
    edits = []
    made = []

    def patch_net(net):
        if net in constants:
            return constants[net]
        if net.startswith("p_"):
            cut = state["inputs"][net]
            if "base" in cut:
                return cut["base"]
            return f"hop_q_{register_spare[cut['register']]}"
        if net not in net_names:
            net_names[net] = f"hop_net_{len(net_names)}"
            made.append(net_names[net])
        return net_names[net]

    # Where repair cloned a driver, several replaced nets share one patch
    # output. The output then drives a buffer for each of them, at the middle
    # of that net's loads, so that no clone's loads pile onto one gate.
    aliases = {left: right for left, right in mapped["aliases"]}
    output_net = {}
    sharing = defaultdict(list)
    for item in state["replacements"]:
        sharing[outputs.index([item["new_net"], False])].append(item)
    fanout_buffers = []
    for key, items in sorted(sharing.items()):
        if len(items) > 1:
            output_net[f"o{key}"] = f"hop_fanout_{key}"
            made.append(f"hop_fanout_{key}")
        else:
            output_net[f"o{key}"] = items[0]["net"]
        for item in items:
            driver = drivers[item["net"]]
            driver_cell, driver_pins = instances[driver]
            driver_pin = next(pin for pin, net in driver_pins.items() if net == item["net"])
            edits.append(("disconnect", driver, driver_pin))
            if len(items) > 1:
                middle = mean([place(name) for name, pin in loads[item["net"]] if name in locations])
                buffer = nearest("BUFx4_ASAP7_75t_L", middle)
                fanout_buffers.append(buffer)
                edits += [("disconnect", buffer, "A"), ("connect", buffer, "A", f"hop_fanout_{key}"),
                          ("connect", buffer, "Y", item["net"])]
    for register, spare in register_spare.items():
        edits.append(("net", f"hop_q_{spare}"))
        edits.append(("connect", spare, "QN", f"hop_q_{spare}"))

    def resolve(net):
        while net in aliases:
            net = aliases[net]
        if net in output_net:
            return output_net[net]
        return patch_net(net)

    for name, spare in sorted(assignment.items()):
        cell, pins = mapped_cells[name]
        for pin, net in sorted(pins.items()):
            edits.append(("disconnect", spare, pin))
            edits.append(("connect", spare, pin, resolve(net)))
    for rewire in state["rewires"]:
        key = outputs.index([rewire["new_net"], bool(rewire.get("inverted"))])
        net = resolve(f"o{key}")
        if rewire.get("register"):
            spare = register_spare[rewire["register"]]
            edits.append(("disconnect", spare, "D"))
            edits.append(("connect", spare, "D", net))
        else:
            instance, pin = rewire["point"]
            edits.append(("disconnect", instance, pin))
            edits.append(("connect", instance, pin, net))
    edits = [("net", name) for name in made] + edits

    # BUFFERS
    # An x1 spare or a base gate that fed many spare pins spread over the
    # block drove 45 fF and slewed past 500 ps. A net with more than three
    # spare loads gets a spare buffer for each group of up to four of them,
    # at the group's middle.
    spare_kind = {name: instances[name][0] for name in instances if SPARE_PATTERN.match(name)}
    load_edits = defaultdict(list)
    for index, edit in enumerate(edits):
        if edit[0] == "connect" and edit[1] in spare_kind and edit[2] in cells[spare_kind[edit[1]]]["inputs"]:
            load_edits[edit[3]].append(index)
    buffers = []
    for net, indices in sorted(load_edits.items()):
        if len(indices) <= 3:
            continue
        indices.sort(key=lambda index: place(edits[index][1]))
        for start in range(0, len(indices), 4):
            group = indices[start:start + 4]
            middle = mean([place(edits[index][1]) for index in group])
            kind = "BUFx4_ASAP7_75t_L" if args.new_cells or any(name not in used for name in spares["BUFx4_ASAP7_75t_L"]) \
                else "BUFx2_ASAP7_75t_L"
            buffer = nearest(kind, middle)
            buffered = f"hop_buffered_{len(buffers)}"
            buffers.append(buffer)
            for index in group:
                edits[index] = ("connect", edits[index][1], edits[index][2], buffered)
            edits += [("net", buffered), ("disconnect", buffer, "A"), ("connect", buffer, "A", net),
                      ("connect", buffer, "Y", buffered)]
    edits = [edit for edit in edits if edit[0] == "net"] + [edit for edit in edits if edit[0] != "net"]
    edits = [("cell", name, cell, str(point[0]), str(point[1])) for name, cell, point in created] + edits
    # A spare flop keeps its own name: a new name counts as one cell removed
    # and one added, and the equivalence check pairs registers by function
    # where names differ. The report gives each spare's register.

    # CHECK BY SIMULATION AND PROOF
    # The edited base must give every register, clock gate, macro pin and
    # output the new netlist's function.
    edited = {name: (cell, dict(pins)) for name, (cell, pins) in instances.items()}
    edited.update({name: (cell, {}) for name, cell, point in created})
    for edit in edits:
        if edit[0] == "disconnect":
            edited[edit[1]][1].pop(edit[2], None)
        elif edit[0] == "connect":
            edited[edit[1]][1][edit[2]] = edit[3]
    # For the check alone, each spare flop is taken under its register's name,
    # and with --complement it holds the complement of that register.
    renamed = {spare: register for register, spare in register_spare.items()}
    edited = {renamed.get(name, name): value for name, value in edited.items()}
    netlist = dict(base_netlist)
    netlist["instances"] = edited
    complemented = set(register_spare) if state["complement"] else set()

    def patched_signature(kind, key):
        value = signature(kind, key)
        return ~value & MASK if kind == "state" and key in complemented else value

    patched = Simulator(netlist, cells, patched_signature, HELD)
    patched_targets = targets(patched)
    new_targets = targets(new)
    prover = Prover()
    prover.inverted = {("patched", register) for register in complemented}
    faults = []
    for key, new_net in sorted(new_targets.items()):
        if key not in patched_targets:
            faults.append(f"{key[1]}/{key[0]} is missing")
            continue
        value = new.evaluate(new_net)
        if key[0] == "D" and key[1] in complemented:
            value = ~value & MASK
        if patched.evaluate(patched_targets[key]) != value:
            faults.append(f"{key[1]}/{key[0]} differs")
    touched = {tuple(key) for key in state["changed"]} | {("D", register) for register in register_spare}
    for key in sorted(touched):
        if key in patched_targets and not prover.equal(prover.literal(patched, "patched", patched_targets[key]),
                                                        prover.literal(new, "new", new_targets[key]),
                                                        inverted=key[0] == "D" and key[1] in complemented):
            faults.append(f"{key[1]}/{key[0]} is not proved")
    if faults:
        sys.exit("patch: the edited base fails:\n  " + "\n  ".join(faults[:20]))

    with open(args.edits, "w") as out:
        for edit in edits:
            out.write(" ".join(edit) + "\n")
    lines = [f"{'spare':32} {'kind':22} {'x um':>8} {'y um':>8} {'moved from':>10}"]
    for register, spare in sorted(register_spare.items()):
        x, y = place(spare)
        lines.append(f"{spare:32} {'register ' + register:22} {x / 1000:8.2f} {y / 1000:8.2f}")
    for name, spare in sorted(assignment.items(), key=lambda item: item[1]):
        x, y = place(spare)
        tx, ty = target[name]
        lines.append(f"{spare:32} {mapped_cells[name][0]:22} {x / 1000:8.2f} {y / 1000:8.2f} "
                     f"{(abs(x - tx) + abs(y - ty)) / 1000:10.1f}")
    summary = (f"patch: {len(state['changed'])} changed points, {len(register_spare)} spare flops, "
               f"{len(assignment)} {'new' if args.new_cells else 'spare'} gates, {len(buffers)} spare buffers, {len(constants)} ties, {len(state['replacements'])} nets replaced, "
               f"{len(fanout_buffers)} buffers for shared outputs, "
               f"{sum(1 for r in state['rewires'] if r.get('point'))} pins rewired, {len(made)} new nets; "
               f"{len(touched)} points proved equal to the new netlist, {len(new_targets)} compared by simulation")
    Path(args.report).write_text(summary + "\n\n" + "\n".join(lines) + "\n")
    # Each spare flop and the register that it stands for, for equivalence
    # jobs that pair registers by name.
    Path(args.registers).write_text("".join(f"{spare} {register}\n"
                                            for register, spare in sorted(register_spare.items())))
    print(summary)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    finder = commands.add_parser("find")
    finder.add_argument("--base", required=True)
    finder.add_argument("--new", required=True)
    finder.add_argument("--liberty-list", required=True)
    finder.add_argument("--out-dir", required=True)
    finder.add_argument("--complement", action="store_true", help="spare flops hold their registers' complement")
    maker = commands.add_parser("library")
    maker.add_argument("--liberty", action="append", required=True)
    maker.add_argument("--cell", action="append", required=True)
    maker.add_argument("--out", required=True)
    applier = commands.add_parser("apply")
    applier.add_argument("--base", required=True)
    applier.add_argument("--new", required=True)
    applier.add_argument("--def", dest="def_file", required=True)
    applier.add_argument("--state", required=True)
    applier.add_argument("--mapped", required=True)
    applier.add_argument("--liberty-list", required=True)
    applier.add_argument("--edits", required=True)
    applier.add_argument("--report", required=True)
    applier.add_argument("--registers", required=True, help="lines 'SPARE REGISTER' for the new registers")
    applier.add_argument("--new-cells", action="store_true", help="new cells in place of spare gates")
    args = parser.parse_args()
    {"find": find, "library": library, "apply": apply}[args.command](args)


if __name__ == "__main__":
    main()
