#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

TOKEN = re.compile(r"""\\\S+|[A-Za-z_][\w$]*|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d[\d_]*|"[^"]*"|\S""")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1", "logic"}
IGNORED = {"timeunit", "timeprecision"}
SPARE_PATTERN = "spare_*"
SPARES = Counter()
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


class NetlistError(Exception):
    pass


def statements(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", lambda found: "\n" * found.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"^\s*`[^\n]*", "", text, flags=re.M)
    line = 1
    position = 0
    start = 1
    tokens = []
    for found in TOKEN.finditer(text):
        line += text.count("\n", position, found.start())
        position = found.start()
        token = found.group(0)
        if not tokens:
            start = line
        if token == "endmodule" and not tokens:
            yield start, ["endmodule"]
            continue
        tokens.append(token)
        if token == ";":
            yield start, tokens
            tokens = []
    if tokens:
        raise NetlistError(f"{path}:{start}: statement without an end: {' '.join(tokens[:6])}")


def read_netlist(path):
    modules = {}
    current = None
    for line, tokens in statements(path):
        head = tokens[0]
        if head == "module":
            name = tokens[1].lstrip("\\")
            if name in modules:
                raise NetlistError(f"{path}:{line}: module {name} is defined twice")
            current = modules[name] = Counter()
        elif head == "endmodule":
            current = None
        elif current is None:
            raise NetlistError(f"{path}:{line}: statement outside a module: {' '.join(tokens[:6])}")
        elif head in DECLARATIONS or head == "assign" or head in IGNORED:
            continue
        elif len(tokens) >= 4 and re.match(r"^[A-Za-z_]", head) and tokens[1] == "#" and tokens[2] == "(":
            current[head] += 1
        elif len(tokens) >= 3 and re.match(r"^[A-Za-z_]", head) and re.match(r"^(\\\S+|[A-Za-z_])", tokens[1]) \
                and tokens[2] == "(":
            current[head] += 1
            if fnmatch.fnmatchcase(tokens[1].lstrip("\\"), SPARE_PATTERN):
                SPARES[head] += 1
        else:
            raise NetlistError(f"{path}:{line}: unparsed statement: {' '.join(tokens[:8])}")
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return modules


def flatten(modules, top):
    leaves = Counter()

    def walk(name, count, trail):
        if name in trail:
            raise NetlistError(f"module {name} instantiates itself")
        for cell, number in modules[name].items():
            if cell in modules:
                walk(cell, count * number, trail | {name})
            else:
                leaves[cell] += count * number

    walk(top, 1, frozenset())
    return leaves


def main():
    parser = argparse.ArgumentParser(
        description="Counts the cells of a gate netlist by Vt flavour and kind, and holds the SLVT share "
        "and, for a synthesized netlist, the logic cell count to the specification's limits.")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="default: the one module that no other instantiates")
    parser.add_argument("--macro", action="append", default=[], help="cell pattern of a macro")
    parser.add_argument("--max-slvt-share", type=float, default=0.25)
    parser.add_argument("--planned-cells", type=int, help="planned size; holds the logic cells to it")
    parser.add_argument("--size-ratio", type=float, default=1.5)
    parser.add_argument("--out", help="also write the report here")
    args = parser.parse_args()
    macros = args.macro or ["fakeram*", "fakeregfile*"]

    try:
        modules = read_netlist(args.netlist)
        if args.top:
            if args.top not in modules:
                raise NetlistError(f"no module {args.top} in {args.netlist}")
            top = args.top
        else:
            used = {cell for counts in modules.values() for cell in counts}
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                raise NetlistError(f"{len(tops)} top modules in {args.netlist}: {' '.join(tops[:5])}")
            top = tops[0]
        leaves = flatten(modules, top)
        leaves.subtract(SPARES)
        if any(count < 0 for count in leaves.values()):
            raise NetlistError("spare cells outside the top module")
        leaves = +leaves
    except (NetlistError, OSError) as error:
        print(f"FAIL: {error}")
        return 1

    # CLASSIFY
    figures = Counter()
    unknown = []
    for cell, count in leaves.items():
        found = STANDARD_CELL.match(cell)
        if found:
            base, flavour = found.groups()
            if base.startswith(PHYSICAL_ONLY):
                figures["physical"] += count
                continue
            figures["cells"] += count
            figures[FLAVOURS[flavour]] += count
            if base.startswith(("BUF", "HB")):
                figures["buffers"] += count
            elif base.startswith("TIE"):
                figures["ties"] += count
            elif base.startswith(("DFF", "SDF")):
                figures["flops"] += count
            elif base.startswith(("DHL", "DLL")):
                figures["latches"] += count
            elif base.startswith("ICG"):
                figures["clock_gates"] += count
            elif base.startswith(("INV", "CKINV")):
                figures["inverters"] += count
        elif any(fnmatch.fnmatchcase(cell, pattern) for pattern in macros):
            figures["macros"] += count
        else:
            unknown.append(cell)
    figures["logic"] = figures["cells"] - figures["buffers"] - figures["ties"]

    total = figures["cells"]
    lines = [f"netlist {args.netlist} (top {top})", f"{'kind':34} {'cells':>8} {'share':>7}"]
    lines.append(f"{'standard cells':34} {total:8d}")
    for flavour, label in (("LVT", "LVT (_L)"), ("RVT", "RVT (_R)"), ("SLVT", "SLVT (_SL)"), ("SRAM", "SRAM (_SRAM)")):
        share = 100 * figures[flavour] / total if total else 0.0
        lines.append(f"{'  ' + label:34} {figures[flavour]:8d} {share:6.1f}%")
    for key, label in (("buffers", "buffers"), ("ties", "ties"), ("logic", "logic cells (buffers and ties aside)"),
                       ("flops", "flops"), ("latches", "latches"), ("clock_gates", "clock gates"),
                       ("inverters", "inverters"), ("macros", "macros"), ("physical", "tap, fill and decap, left out")):
        lines.append(f"{label:34} {figures[key]:8d}")

    # SPARE CELLS
    # Counted apart from every row above, by kind.
    lines.append(f"{'spare cells (' + SPARE_PATTERN + '), apart':34} {sum(SPARES.values()):8d}")
    for cell, count in sorted(SPARES.items()):
        lines.append(f"{'  ' + cell:34} {count:8d}")

    # LIMITS
    faults = []
    if unknown:
        faults.append(f"cells of no known kind: {', '.join(sorted(unknown)[:10])}")
    if total == 0:
        faults.append("no standard cells")
    else:
        share = figures["SLVT"] / total
        verdict = "PASS" if share <= args.max_slvt_share else "FAIL"
        lines.append(f"{verdict}: SLVT is {100 * share:.1f}% of cells, "
                     f"the specification's limit is {100 * args.max_slvt_share:.0f}%")
        if verdict == "FAIL":
            faults.append("SLVT share")
    if args.planned_cells:
        limit = int(args.size_ratio * args.planned_cells)
        verdict = "PASS" if figures["logic"] <= limit else "FAIL"
        lines.append(f"{verdict}: {figures['logic']} logic cells, the specification's limit is {limit} "
                     f"({args.size_ratio:g} x {args.planned_cells} planned)")
        if verdict == "FAIL":
            faults.append("logic cell count")
    lines += [f"FAIL: {fault}" for fault in faults if fault not in ("SLVT share", "logic cell count")]

    text = "\n".join(lines)
    print(text)
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
