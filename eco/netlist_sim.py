import gzip
import re
from pathlib import Path

WIDTH = 512
MASK = (1 << WIDTH) - 1
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bB][01]+|\S")


# LIBERTY FUNCTIONS
def read_liberty(paths):
    """Cell name -> {"inputs": [...], "outputs": {pin: function}, "kind": ...}."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = cell_match.group(1)
            body = group_body(text, cell_match.end())
            entry = {"inputs": [], "outputs": {}, "kind": "logic", "clock": []}
            if re.search(r"\bff\s*\(", body):
                entry["kind"] = "flop"
            if re.search(r"\blatch\s*\(", body) or re.search(r"clock_gating_integrated_cell", body):
                entry["kind"] = "clock_gate" if "clock_gating_integrated_cell" in body else "latch"
            if re.search(r"\bmemory\s*\(", body) or re.search(r"is_macro_cell\s*:\s*true", body):
                entry["kind"] = "macro"
            for bus_match in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = group_body(body, bus_match.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                if direction:
                    entry.setdefault("buses", {})[bus_match.group(1)] = direction.group(1)
            for pin_match in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin = pin_match.group(1)
                pin_body = group_body(body, pin_match.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    entry["inputs"].append(pin)
                    if re.search(r"clock\s*:\s*true", pin_body):
                        entry["clock"].append(pin)
                elif direction.group(1) == "output":
                    function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                    entry["outputs"][pin] = function.group(1) if function else None
            cells.setdefault(name, entry)
    return cells


def group_body(text, start):
    depth = 1
    position = start
    while depth:
        brace = re.compile(r"[{}]").search(text, position)
        if brace is None:
            raise ValueError("unbalanced Liberty group")
        depth += 1 if brace.group() == "{" else -1
        position = brace.end()
    return text[start:position - 1]


def python_function(function):
    """A Liberty function as a Python expression over a dict v of pin values."""
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"v['{match.group(1)}']", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"(?<![\w'])0(?![\w'])", "0", expression)
    return compile(expression.strip(), function, "eval")


def verilog_function(function, pins):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: pins[match.group(1)], expression)
    return expression.replace("1'b", "1'b").strip() or "1'b0"


# NETLIST
def read_netlist(path):
    """The top module's ports and instances: {name: (cell, {pin: net})}."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.split(r"\bmodule\b", text)[1:]
    if len(modules) != 1:
        raise ValueError(f"{path}: {len(modules)} modules, a flat netlist has one")
    body = modules[0]
    statements = body.split(";")
    inputs, outputs, instances, aliases = [], [], {}, []
    for statement in statements[1:]:
        tokens = TOKEN.findall(statement)
        if not tokens or tokens[0] == "endmodule":
            continue
        head = tokens[0]
        if head in ("input", "output", "wire", "inout"):
            width = re.search(r"\[(\d+):(\d+)\]", statement)
            names = [name.strip() for name in re.sub(r"^\s*\w+\s*(\[\d+:\d+\])?", "", statement).split(",")]
            for name in names:
                if not name:
                    continue
                bits = [name] if not width else [f"{name}[{k}]" for k in
                                                  range(min(map(int, width.groups())), max(map(int, width.groups())) + 1)]
                if head == "input":
                    inputs += bits
                elif head == "output":
                    outputs += bits
            continue
        if head == "assign":
            left, right = statement.split("assign", 1)[1].split("=")
            aliases.append((normal(left.strip()), normal(right.strip())))
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"{path}: unparsed statement {statement.strip()[:80]}")
        cell, name, pins_text = match.groups()
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins_text):
            value = pin_match.group(2).strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = [normal(bit) for bit in value.strip("{} \n").split(",")]
                for k, bit in enumerate(reversed(bits)):
                    pins[f"{pin_match.group(1)}[{k}]"] = bit
            else:
                pins[pin_match.group(1)] = normal(value)
        instances[normal(name)] = (cell, pins)
    return {"inputs": inputs, "outputs": outputs, "instances": instances, "aliases": aliases}


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def constant(net):
    match = re.fullmatch(r"\d+'[bB]([01])", net)
    if match:
        return MASK if match.group(1) == "1" else 0
    return None


# SIMULATION
class Simulator:
    """Random-pattern signatures of every net, with flops, macro outputs and
    inputs as sources."""

    def __init__(self, netlist, cells, sources, held):
        self.netlist = netlist
        self.cells = cells
        self.sources = sources          # callable(kind, key) -> signature
        self.held = held                # input port -> constant
        self.drivers = {}
        self.loads = {}
        self.value = {}
        for name, (cell, pins) in netlist["instances"].items():
            entry = cells.get(cell)
            if entry is None:
                raise ValueError(f"no Liberty view of {cell} ({name})")
            for pin, net in pins.items():
                bus = entry.get("buses", {}).get(pin.split("[")[0])
                if pin in entry["outputs"] or bus == "output":
                    self.drivers[net] = (name, pin)
                elif pin in entry["inputs"] or bus == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        self.alias = {left: right for left, right in netlist["aliases"]}

    def kind(self, name):
        return self.cells[self.netlist["instances"][name][0]]["kind"]

    def evaluate(self, net, override=None):
        override = override or {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in override:
                self.value[current] = override[current]
                stack.pop()
                continue
            if current in self.value:
                stack.pop()
                continue
            fixed = constant(current)
            if fixed is not None:
                self.value[current] = fixed
                stack.pop()
                continue
            if current in self.alias:
                source = self.alias[current]
                if source not in self.value and source not in override:
                    stack.append(source)
                    continue
                self.value[current] = override.get(source, self.value.get(source))
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                if current in self.held:
                    self.value[current] = self.held[current]
                elif current in self.netlist["inputs"]:
                    self.value[current] = self.sources("input", current)
                else:
                    self.value[current] = 0
                stack.pop()
                continue
            name, pin = driver
            cell, pins = self.netlist["instances"][name]
            entry = self.cells[cell]
            if entry["kind"] in ("flop", "latch"):
                state = self.sources("state", name)
                function = (entry["outputs"][pin] or "IQ").replace(" ", "")
                inverted = ("IQN" in function) != function.lstrip("(").startswith("!")
                self.value[current] = (~state & MASK) if inverted else state
                stack.pop()
                continue
            if entry["kind"] in ("macro", "clock_gate") or entry["outputs"].get(pin) is None:
                self.value[current] = self.sources("pin", f"{name}/{pin}")
                stack.pop()
                continue
            missing = [pins[input_pin] for input_pin in entry["inputs"]
                       if input_pin in pins and pins[input_pin] not in self.value and pins[input_pin] not in override]
            if missing:
                stack.extend(missing)
                continue
            values = {input_pin: self.value.get(pins[input_pin], 0) if pins.get(input_pin) not in override
                      else override[pins[input_pin]] for input_pin in entry["inputs"] if input_pin in pins}
            for input_pin in entry["inputs"]:
                values.setdefault(input_pin, 0)
            code = entry.setdefault("code", {}).get(pin)
            if code is None:
                code = entry["code"][pin] = python_function(entry["outputs"][pin])
            self.value[current] = eval(code, {"MASK": MASK}, {"v": values}) & MASK
            stack.pop()
        return self.value[net]


# SAT CHECKS
# Random signatures miss functions that differ on a rare input, such as a
# decoded target code, so every match that the patch relies on is proved.
class Prover:
    def __init__(self):
        from pysat.solvers import Solver
        self.solver = Solver(name="cadical153")
        self.count = 0
        self.sources = {}
        self.nets = {}
        self.tables = {}
        self.inverted = set()           # (tag, register) whose flop holds the complement

    def variable(self):
        self.count += 1
        return self.count

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = self.variable()
        return self.sources[key]

    def table(self, function, inputs):
        key = (function, tuple(inputs))
        if key not in self.tables:
            size = len(inputs)
            values = {}
            for k, pin in enumerate(inputs):
                pattern = 0
                for minterm in range(1 << size):
                    if minterm >> k & 1:
                        pattern |= 1 << minterm
                values[pin] = pattern
            full = (1 << (1 << size)) - 1
            result = eval(python_function(function), {"MASK": full}, {"v": values}) & full
            self.tables[key] = result
        return self.tables[key]

    def literal(self, simulator, tag, net):
        """The literal of net in simulator, its cone encoded on first use."""
        stack = [net]
        while stack:
            current = stack[-1]
            key = (tag, current)
            if key in self.nets:
                stack.pop()
                continue
            fixed = constant(current)
            if fixed is not None:
                variable = self.variable()
                self.solver.add_clause([variable if fixed else -variable])
                self.nets[key] = variable
                stack.pop()
                continue
            if current in simulator.alias:
                source = simulator.alias[current]
                if (tag, source) not in self.nets:
                    stack.append(source)
                    continue
                self.nets[key] = self.nets[(tag, source)]
                stack.pop()
                continue
            driver = simulator.drivers.get(current)
            if driver is None:
                if current in simulator.held:
                    variable = self.variable()
                    self.solver.add_clause([variable if simulator.held[current] else -variable])
                    self.nets[key] = variable
                else:
                    self.nets[key] = self.source(("input", current))
                stack.pop()
                continue
            name, pin = driver
            cell, pins = simulator.netlist["instances"][name]
            entry = simulator.cells[cell]
            if entry["kind"] in ("flop", "latch"):
                function = (entry["outputs"][pin] or "IQ").replace(" ", "")
                inverted = ("IQN" in function) != function.lstrip("(").startswith("!")
                state = self.source(("state", name))
                if (tag, name) in self.inverted:
                    state = -state
                self.nets[key] = -state if inverted else state
                stack.pop()
                continue
            if entry["kind"] in ("macro", "clock_gate") or entry["outputs"].get(pin) is None:
                self.nets[key] = self.source(("pin", f"{name}/{pin}"))
                stack.pop()
                continue
            inputs = [input_pin for input_pin in entry["inputs"] if input_pin in pins]
            missing = [pins[input_pin] for input_pin in inputs if (tag, pins[input_pin]) not in self.nets]
            if missing:
                stack.extend(missing)
                continue
            unconnected = [input_pin for input_pin in entry["inputs"] if input_pin not in pins]
            literals = [self.nets[(tag, pins[input_pin])] for input_pin in inputs]
            function = entry["outputs"][pin]
            for input_pin in unconnected:
                function = re.sub(rf"\b{input_pin}\b", "0", function)
            truth = self.table(function, inputs)
            output = self.variable()
            for minterm in range(1 << len(inputs)):
                clause = [-literal if minterm >> k & 1 else literal for k, literal in enumerate(literals)]
                clause.append(output if truth >> minterm & 1 else -output)
                self.solver.add_clause(clause)
            self.nets[key] = output
            stack.pop()
        return self.nets[(tag, net)]

    def equal(self, first, second, inverted=False):
        """True when the two literals are equal (or complements) for all inputs."""
        if first == (-second if inverted else second):
            return True
        if inverted:
            second = -second
        miter = self.variable()
        self.solver.add_clause([-miter, first, second])
        self.solver.add_clause([-miter, -first, -second])
        return not self.solver.solve(assumptions=[miter])

    def constant_value(self, literal, value):
        return not self.solver.solve(assumptions=[-literal if value else literal])
