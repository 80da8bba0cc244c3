#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
PRIMITIVE = re.compile(r"\bprimitive\b.*?\bendprimitive\b", re.S)
RVT_NAME = re.compile(r"_ASAP7_75t_R\b")


def main():
    parser = argparse.ArgumentParser(
        description="Writes the kit's behavioural cell models of every Vt flavour into one file.")
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = sorted(Path(args.kit).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        sys.exit(f"cell_models: no asap7sc7p5t_*_RVT_*.v in {args.kit}")

    # The kit ships RVT models only. The other flavours differ in name
    # alone, so each copy is renamed and the shared primitives stay once.
    parts = []
    for flavour in FLAVOURS:
        for source in sources:
            text = source.read_text()
            if flavour != "R":
                text = PRIMITIVE.sub("", text)
                text = RVT_NAME.sub(f"_ASAP7_75t_{flavour}", text)
            parts.append(f"// {source.name}, {flavour} flavour\n{text}\n")

    modules = sum(len(re.findall(r"^\s*module\s", part, re.M)) for part in parts)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("".join(parts))
    print(f"cell_models: {modules} cell models from {len(sources)} files in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
