#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
MACROS = ("fakeram", "fakeregfile")

# Instance names by the step that made the cell, first match wins.
STEPS = (
    ("port buffers", r"^(input|output)\d+$|^port_buffer_"),
    ("hold repair", r"^hold\d+$"),
    ("setup repair", r"^(rebuffer|split|clone|remap|gate_clone)\d+"),
    ("slew, load and long-wire repair", r"^(load_slew|wire|max_cap|max_length|fanout)\d+"),
    ("synthesis", r"^_\d+_$"),
    ("spare cells", r"^spare_c\d+_"),
)


def components(path):
    text = Path(path).read_text()
    body = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not body:
        raise ValueError(f"{path}: no COMPONENTS section")
    count = int(body.group(1))
    found = re.findall(r"^\s*- (\S+) (\S+)", body.group(2), flags=re.M)
    if len(found) != count:
        raise ValueError(f"{path}: COMPONENTS says {count}, read {len(found)}")
    return found


def kind_of(base):
    if base.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "taps and fill"
    if base.startswith(("BUF", "HB")):
        return "buffers"
    if base.startswith("INV"):
        return "inverters"
    if base.startswith("TIE"):
        return "ties"
    if base.startswith("ICG"):
        return "clock gates"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="Counts a layout's cells by kind, and its buffers and inverters by "
                                     "the step that placed them.")
    parser.add_argument("def_file")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        cells = components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    kinds = Counter()
    origins = Counter()
    unknown = []
    for name, master in cells:
        if master.startswith(MACROS):
            kinds["macros"] += 1
            continue
        found = STANDARD_CELL.match(master)
        if not found:
            unknown.append(master)
            continue
        kind = kind_of(found.group(1))
        if name.startswith("clkbuf_") or name.startswith("macro_clock"):
            kind = "clock tree"
        kinds[kind] += 1
        if kind not in ("buffers", "inverters"):
            continue
        step = next((label for label, pattern in STEPS if re.match(pattern, name)), None)
        if step is None:
            unknown.append(name)
            continue
        origins[(step, kind)] += 1
    if unknown:
        print(f"FAIL: {len(unknown)} cells of no known kind or step, first {unknown[:5]}")
        return 1

    placed = sum(count for kind, count in kinds.items() if kind not in ("taps and fill", "macros"))
    lines = [f"layout {args.def_file}", f"{'kind':36} {'cells':>8}"]
    for kind in ("logic", "buffers", "inverters", "ties", "clock gates", "clock tree"):
        lines.append(f"{kind:36} {kinds[kind]:8d}")
    lines.append(f"{'placed standard cells':36} {placed:8d}")
    lines.append(f"{'taps and fill, apart':36} {kinds['taps and fill']:8d}")
    lines.append(f"{'macros':36} {kinds['macros']:8d}")
    lines.append("")
    lines.append(f"{'buffers and inverters by step':36} {'buffers':>8} {'inverters':>9}")
    for step, _ in STEPS:
        lines.append(f"{step:36} {origins[(step, 'buffers')]:8d} {origins[(step, 'inverters')]:9d}")
    text = "\n".join(lines)
    print(text)
    if args.out:
        Path(args.out).write_text(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
