#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

END_LINE = re.compile(r"^XCHECK END (\d+) edges, (\d+) faults$")
FAULT_LINE = re.compile(r"XCHECK FAIL")
PASS_LINE = re.compile(r"^XCHECK PASS$")


def main():
    parser = argparse.ArgumentParser(
        description="Runs the four-state testbench and fails on any unknown control output, "
        "any fault it reports, or a run that did not reach its end.",
        usage="%(prog)s [options] -- SIMULATOR COMMAND")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=300, help="seconds")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no simulator command after --")

    log = Path(args.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    log.unlink(missing_ok=True)
    (log.parent / "sim.cmd").write_text(" ".join(command) + "\n")

    started = time.monotonic()
    try:
        with log.open("w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL: the four-state run went past {args.timeout} s, see {log}")
        return 1
    except OSError as error:
        print(f"FAIL: the simulator did not start: {error}")
        return 1
    seconds = time.monotonic() - started

    lines = log.read_text(errors="replace").splitlines()
    report = [line.strip() for line in lines if line.strip().startswith("XCHECK")]
    ended = [END_LINE.match(line) for line in report if END_LINE.match(line)]
    faults = [line for line in report if FAULT_LINE.search(line)]
    passed = any(PASS_LINE.match(line) for line in report)

    for line in report:
        print(line)
    problems = []
    if status != 0:
        problems.append(f"the simulator exited with {status}, see {log}")
    if not ended:
        problems.append(f"the run did not reach its end, see {log}")
    if faults or (ended and int(ended[0].group(2)) != 0):
        problems.append("the testbench found unknown or wrong outputs")
    if not passed:
        problems.append("no pass line")
    if problems:
        if status != 0 and not report:
            print("\n".join(lines[-20:]))
        for problem in problems:
            print(f"FAIL: {problem}")
        return 1
    print(f"PASS: four-state run, {ended[0].group(1)} edges in {seconds:.0f} s, no control output unknown after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
