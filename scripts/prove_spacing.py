#!/usr/bin/env python3
"""Proves the bank spacing property of formal/spacing.sv on the RTL.

Writes a SymbiYosys job into --work and runs it: k-induction with the clock
gates as latches, the macros' read data free, and the units outside the
lookup path cut at their outputs (which can only widen what the proof
covers). With --patch the RTL is copied and patched first, and the job must
then fail: that is the check's own test on a bad input.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Units whose outputs the proof takes as free inputs: nothing of the table
# requests depends on them beyond the ingress credits, which may then take
# any value.
CUT_UNITS = [
    "ahlen_passthru", "ahlen_hash", "ahlen_resolver", "ahlen_result_queue",
    "ahlen_delay_fifo", "ahlen_encap", "ahlen_rotator", "ahlen_egress",
]
DEPTH = 16  # solver steps: two per clock cycle
FORMAL_FILES = ["formal/models.v", "formal/spacing.sv", "formal/harness.sv"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True, help="folder for the job; emptied first")
    parser.add_argument("--patch", help="a patch of the RTL (-p1, from the project root)")
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    if shutil.which("sby") is None:
        sys.exit("prove_spacing: FAIL: sby is not on PATH")

    work = Path(args.work).absolute()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    design = json.loads((ROOT / "design.json").read_text())
    rtl = [ROOT / name for name in design["files"]]
    if args.patch:
        copy = work / "rtl"
        for path in rtl:
            target = copy / path.relative_to(ROOT)
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(path, target)
        patched = subprocess.run(["patch", "-p1", "-s", "-d", str(copy), "-i", str(Path(args.patch).absolute())],
                                 capture_output=True, text=True)
        if patched.returncode != 0:
            sys.exit(f"prove_spacing: FAIL: {args.patch} does not apply: {patched.stdout}{patched.stderr}")
        rtl = [copy / path.relative_to(ROOT) for path in rtl]
    for path in rtl + [ROOT / name for name in FORMAL_FILES]:
        if not path.is_file():
            sys.exit(f"prove_spacing: FAIL: {path} is missing")

    names = [path.name for path in rtl]
    if len(set(names)) != len(names):
        sys.exit("prove_spacing: FAIL: two RTL files share a name")
    cuts = " ".join(f"--blackboxed-module {unit}" for unit in CUT_UNITS)
    job = "\n".join([
        "[options]",
        "mode prove",
        f"depth {DEPTH}",
        "multiclock on",
        "",
        "[engines]",
        "smtbmc yices",
        "",
        "[script]",
        "read_verilog -formal models.v",
        f"read_slang --top ahlen_gw {cuts} {' '.join(names)} spacing.sv",
        "read_verilog -formal -sv harness.sv",
        "prep -top formal_top",
        "cutpoint -blackbox",
        "async2sync",
        "",
        "[files]",
        *[str(path) for path in rtl],
        *[str(ROOT / name) for name in FORMAL_FILES],
        "",
    ])
    (work / "spacing.sby").write_text(job)

    try:
        run = subprocess.run(["sby", "-f", "spacing.sby"], cwd=work, capture_output=True, text=True,
                             timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"prove_spacing: FAIL: no answer within {args.timeout} s")
    (work / "sby.log").write_text(run.stdout + run.stderr)

    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", run.stdout)
    if not done:
        sys.exit(f"prove_spacing: FAIL: no result line in {work / 'sby.log'}")
    status = done[-1][0]
    failed = re.findall(r"failed assertion (\S+) at (\S+)", run.stdout)
    where = "; ".join(f"{name} at {place}" for name, place in failed)

    if args.expect == "pass":
        if status == "PASS" and "successful proof by k-induction" in run.stdout:
            print(f"prove_spacing: PASS: bank spacing proved by {DEPTH}-step induction ({work / 'sby.log'})")
            return 0
        sys.exit(f"prove_spacing: FAIL: status {status} {where} ({work / 'sby.log'})")
    if status == "FAIL" and failed:
        print(f"prove_spacing: PASS: the patched RTL fails as it must: {where}")
        return 0
    sys.exit(f"prove_spacing: FAIL: the patched RTL gave {status}, not a failed assertion ({work / 'sby.log'})")


if __name__ == "__main__":
    sys.exit(main())
