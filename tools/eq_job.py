#!/usr/bin/env python3

import argparse
import re
import shutil
import sys
from pathlib import Path

# Findings of gatesyn ref after which an x of the reference may take any value.
DONT_CARE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def strip_ports(text, top, ports):
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"eq_job: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"eq_job: the netlist has no port {port}")
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda found: found.group(1) + "wire" + found.group(2) + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"eq_job: no output declaration of {port}")
        names.remove(port)
    kept = ",\n    ".join(names)
    start, end = header.span(1)
    return text[:start] + kept + text[end:]


def rename_instances(text, path):
    """Gives instances the names that a list of 'OLD NEW' lines holds."""
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            sys.exit(f"eq_job: {path}:{number}: not 'OLD NEW': {line}")
        old, new = words
        escaped = "\\" + new + " "
        if re.search(r"^\s*\S+\s+" + re.escape(escaped), text, re.M):
            sys.exit(f"eq_job: {path}:{number}: the netlist already has an instance {new}")
        pattern = re.compile(r"^(\s*\S+\s+)" + re.escape(old) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda found: found.group(1) + escaped + found.group(2), text)
        if count != 1:
            sys.exit(f"eq_job: {path}:{number}: {count} instances named {old}, not one")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(
        description="Lays out an eqcheck job beside the reference that gatesyn ref wrote into DIR/in: a copy of the netlist without the ports that scan adds, the synthesis stages as hints, and DIR/job.yaml."
    )
    parser.add_argument("--dir", required=True, help="the job folder, a real path")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="the --stages folder of the synthesis run")
    parser.add_argument("--liberty-list", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--rename-list", help="lines 'OLD NEW': instances of the netlist's copy that take the names of the registers that they stand for")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--mode", default="replace", choices=["replace", "reset"],
                        help="replace: each power-up of the netlist acts as one of the RTL; reset: both from a reset")
    parser.add_argument("--reset", action="append", default=[], help="NAME=VALUE held during the reset (mode reset)")
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    job_dir = Path(args.dir)
    if job_dir.resolve() != job_dir.absolute():
        sys.exit(f"eq_job: {job_dir} passes through a symbolic link")
    inputs = job_dir / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    netlist = Path(args.netlist).read_text()
    netlist = strip_ports(netlist, args.top, args.remove_port)
    if args.rename_list:
        netlist = rename_instances(netlist, args.rename_list)
    (inputs / "net.v").write_text(netlist)

    for name in ("ref.v", "ref.v.boxes", "ref.findings"):
        if not (inputs / name).is_file():
            sys.exit(f"eq_job: {inputs / name} is missing; gatesyn ref writes it")
    shutil.rmtree(inputs / "stages", ignore_errors=True)
    shutil.copytree(args.stages, inputs / "stages")

    kinds = set()
    for line in (inputs / "ref.findings").read_text().splitlines():
        if line.strip():
            kinds.add(line.split()[0])
    golden_x = "dont_care" if kinds & DONT_CARE_KINDS else "free"
    if kinds & DONT_CARE_KINDS:
        print(f"eq_job: the reference holds {', '.join(sorted(kinds & DONT_CARE_KINDS))}, so golden_x is dont_care")
    if "z" in kinds or "stop" in kinds:
        sys.exit(f"eq_job: the reference findings name {', '.join(sorted(kinds & {'z', 'stop'}))}")

    libraries = [line.strip() for line in Path(args.liberty_list).read_text().splitlines() if line.strip()]
    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libraries)}",
        f"mode: {args.mode}",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if args.mode == "reset":
        if not args.reset:
            sys.exit("eq_job: mode reset needs --reset")
        resets = ", ".join(item.replace("=", ": ") for item in args.reset)
        job.append(f"reset: {{{resets}}}")
        job.append(f"reset_cycles: {args.reset_cycles}")
    if constants:
        job.append(f"constants: {{{constants}}}")
    (job_dir / "job.yaml").write_text("\n".join(job) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
