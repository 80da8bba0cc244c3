#!/usr/bin/env python3
import argparse
import fnmatch
import random
import re
import subprocess
import sys
import time
from pathlib import Path

CHAIN_HEADER = re.compile(r"^chain (\d+) (\S+) (\S+) flops (\d+) inversions (\d+) parity (odd|even)$")
CHAIN_FLOP = re.compile(r"^  (\S+)$")
SCAN_CELL = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
OUT_LINE = re.compile(r"^SCAN OUT (\d+) ([01xzXZ]{16})$")
PROBE_LINE = re.compile(r"^SCAN PROBE (\d+) (\d+) ([01xzXZ]+)$")
END_LINE = re.compile(r"^SCAN END (\d+) cycles$")
SHOWN = 5
PROBE_COUNT = 16


class ScanError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_chains(path, chain_count):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        header = CHAIN_HEADER.match(line)
        flop = CHAIN_FLOP.match(line)
        if header:
            index, scan_in, scan_out, length, inversions, parity = header.groups()
            chains.append({
                "index": int(index),
                "scan_in": scan_in,
                "scan_out": scan_out,
                "length": int(length),
                "inversions": int(inversions),
                "odd": parity == "odd",
                "flops": [],
            })
        elif flop and chains:
            chains[-1]["flops"].append(unescape(flop.group(1)))
        elif line.strip():
            raise ScanError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")

    if len(chains) != chain_count:
        raise ScanError(f"{path} lists {len(chains)} chains, the design has {chain_count}")
    for position, chain in enumerate(chains):
        k = chain["index"]
        if k != position:
            raise ScanError(f"chain {k} is listed in place {position}")
        if (chain["scan_in"], chain["scan_out"]) != (f"scan_in[{k}]", f"scan_out[{k}]"):
            raise ScanError(f"chain {k} runs from {chain['scan_in']} to {chain['scan_out']}")
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            raise ScanError(f"chain {k} states {chain['length']} flops and lists {len(chain['flops'])}")
        if (chain["inversions"] % 2 == 1) != chain["odd"]:
            raise ScanError(f"chain {k}: {chain['inversions']} inversions against parity "
                            f"{'odd' if chain['odd'] else 'even'}")
    return chains


def check_membership(chains, netlist):
    text = Path(netlist).read_text()
    cells = {}
    for cell, name in SCAN_CELL.findall(text):
        name = unescape(name[1:] if name.startswith("\\") else name)
        # Spare flops are tied off and join no chain.
        if fnmatch.fnmatchcase(name, "spare_*"):
            continue
        cells[name] = cell
    if not cells:
        raise ScanError(f"{netlist} holds no scan flops")

    seen = {}
    faults = []
    for chain in chains:
        for flop in chain["flops"]:
            if flop in seen:
                faults.append(f"{flop} is in chains {seen[flop]} and {chain['index']}")
            seen[flop] = chain["index"]
            if flop not in cells:
                faults.append(f"chain {chain['index']}: {flop} is no scan flop of the netlist")
    for name in sorted(set(cells) - set(seen)):
        faults.append(f"scan flop {name} is in no chain")
    if faults:
        raise ScanError("chain list against netlist:\n  " + "\n  ".join(faults[:20])
                        + (f"\n  and {len(faults) - 20} more" if len(faults) > 20 else ""))
    return len(cells)


def write_probe(path, chains, top):
    lines = ["module ahlen_gw_scan_probe;", "", "  task automatic unload(input int cycle);"]
    for chain in chains:
        refs = [f"      {top}.dut.\\{flop} .QN" for flop in chain["flops"]]
        lines.append(f'    $display("SCAN PROBE %0d {chain["index"]} %b", cycle, {{')
        lines.append(",\n".join(refs))
        lines.append("    });")
    lines += ["  endtask", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def read_log(path):
    outputs = {}
    probes = {}
    ended = None
    for line in Path(path).read_text(errors="replace").splitlines():
        line = line.strip()
        if found := OUT_LINE.match(line):
            outputs[int(found.group(1))] = found.group(2).lower()
        elif found := PROBE_LINE.match(line):
            probes[(int(found.group(1)), int(found.group(2)))] = found.group(3).lower()
        elif found := END_LINE.match(line):
            ended = int(found.group(1))
    return outputs, probes, ended


def as_int(bits):
    value = 0
    for t, bit in enumerate(bits):
        value |= bit << t
    return value


def diagnose(observed, known, patterns, max_delay):
    # Looks for the chain input, delay and polarity that explain what came out.
    window = (1 << len(observed)) - 1
    seen = as_int(observed)
    sources = [as_int(pattern) for pattern in patterns]
    for delay in range(1, max_delay + 1):
        span = window & ~((1 << delay) - 1) & known
        if span.bit_count() < 64:
            break
        for source, pattern in enumerate(sources):
            shifted = (pattern << delay) & span
            if (seen & span) == shifted:
                return f"scan_in[{source}] after {delay} edges, not inverted"
            if (seen & span) == (~pattern << delay) & span:
                return f"scan_in[{source}] after {delay} edges, inverted"
    return f"no chain input at any delay up to {max_delay} edges with 64 known bits"


def main():
    parser = argparse.ArgumentParser(
        description="Shifts a pseudo-random pattern through every scan chain of a gate netlist in "
        "simulation and compares scan_out and every flop with the chain list.",
        usage="%(prog)s [options] -- SIMULATOR COMMAND")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the layout")
    parser.add_argument("--chain-count", type=int, default=16)
    parser.add_argument("--cells", required=True, help="cell models")
    parser.add_argument("--models", nargs="+", default=[], help="macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", default="ahlen_gw_scan_tb")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no simulator command after --")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("sim.log", "scan.rpt"):
        (work / stale).unlink(missing_ok=True)

    try:
        for name in [args.netlist, args.chains, args.cells, args.bench, *args.models]:
            if not Path(name).is_file():
                raise ScanError(f"missing input {name}")
        chains = read_chains(args.chains, args.chain_count)
        flop_count = check_membership(chains, args.netlist)
    except ScanError as error:
        print(f"FAIL: {error}")
        return 1

    # STIMULUS
    # Every chain gets its own pattern. The probe comes once all chains hold
    # pattern bits, and the run goes on until those bits have left.
    longest = max(chain["length"] for chain in chains)
    probe_cycle = longest + 32
    cycles = probe_cycle + PROBE_COUNT + longest
    patterns = []
    for chain in chains:
        draw = random.Random(f"{args.seed}:{chain['index']}")
        patterns.append([draw.getrandbits(1) for _ in range(cycles)])
    stimulus = work / "stimulus.hex"
    with stimulus.open("w") as handle:
        for t in range(cycles):
            word = sum(patterns[k][t] << k for k in range(len(chains)))
            handle.write(f"{word:04x}\n")

    probe = work / "probe.sv"
    write_probe(probe, chains, args.top)
    file_list = work / "files.f"
    file_list.write_text("\n".join([args.netlist, args.cells, *args.models, args.bench, str(probe)]) + "\n")

    # SIMULATION
    log = work / "sim.log"
    run = command + ["-f", str(file_list), f"+stimulus={stimulus}", f"+cycles={cycles}",
                     f"+probe_cycle={probe_cycle}", f"+probe_count={PROBE_COUNT}"]
    (work / "sim.cmd").write_text(" ".join(run) + "\n")
    started = time.monotonic()
    try:
        with log.open("w") as handle:
            result = subprocess.run(run, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL: the simulation ran past {args.timeout} s, see {log}")
        return 1
    except OSError as error:
        print(f"FAIL: the simulator did not start: {error}")
        return 1
    seconds = time.monotonic() - started

    outputs, probes, ended = read_log(log)
    faults = []
    if status != 0:
        faults.append(f"the simulator exited with {status}, see {log}")
    if ended != cycles:
        faults.append(f"the run did not reach its end ({cycles} cycles), see {log}")
    missing = [t for t in range(cycles + 1) if t not in outputs]
    if missing and ended == cycles:
        faults.append(f"{len(missing)} cycles without a scan_out line, first {missing[0]}")

    # COMPARE
    rows = [f"{'chain':>5} {'flops':>6} {'parity':>6} {'unload':>14} {'flops wrong':>12}  result"]
    for chain in chains:
        k = chain["index"]
        length = chain["length"]
        parity = 1 if chain["odd"] else 0
        pattern = patterns[k]

        observed = []
        known = 0
        wrong = 0
        unknown = 0
        for t in range(cycles + 1):
            bit = outputs.get(t, "x" * 16)[15 - k]
            observed.append(1 if bit == "1" else 0)
            if bit in "01":
                known |= 1 << t
            if t < length:
                continue
            if bit not in "01":
                unknown += 1
            elif int(bit) != pattern[t - length] ^ parity:
                wrong += 1
        compared = cycles + 1 - length

        # A flop out of place matches by chance in one snapshot of two, so
        # it is compared in several consecutive ones.
        misplaced = {}
        flop_faults = []
        for cycle in range(probe_cycle, probe_cycle + PROBE_COUNT):
            probe_text = probes.get((cycle, k), "")
            if len(probe_text) != length:
                flop_faults.append(f"probe of cycle {cycle} holds {len(probe_text)} bits")
                continue
            for i, bit in enumerate(probe_text):
                expected = pattern[cycle - 1 - i] ^ ((i + 1) & 1)
                if (bit not in "01" or int(bit) != expected) and i not in misplaced:
                    misplaced[i] = f"{chain['flops'][i]} (place {i}) shows {bit} at cycle {cycle}, expected {expected}"
        flop_faults += [misplaced[i] for i in sorted(misplaced)]

        verdict = "ok"
        if wrong or unknown or flop_faults:
            verdict = "FAIL"
            if wrong or unknown:
                source = diagnose(observed, known, patterns, cycles - 64)
                faults.append(f"chain {k}: scan_out[{k}] wrong in {wrong} and unknown in {unknown} of "
                              f"{compared} cycles; it follows {source}")
            for text in flop_faults[:SHOWN]:
                faults.append(f"chain {k}: {text}")
            if len(flop_faults) > SHOWN:
                faults.append(f"chain {k}: and {len(flop_faults) - SHOWN} more flops wrong")
        unload = f"{wrong + unknown}/{compared}"
        rows.append(f"{k:5d} {length:6d} {'odd' if parity else 'even':>6} {unload:>14} "
                    f"{len(flop_faults):12d}  {verdict}")

    lines = rows + [""]
    lines += [f"FAIL: {fault}" for fault in faults]
    if faults:
        lines.append(f"FAIL: scan shift on {args.netlist}")
    else:
        lines.append(f"PASS: {len(chains)} chains, {flop_count} flops, {cycles} shift cycles in "
                     f"{seconds:.0f} s; every scan_out and every flop as the chain list says")
    text = "\n".join(lines)
    print(text)
    (work / "scan.rpt").write_text(text + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
