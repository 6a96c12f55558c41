#!/usr/bin/env python3
"""Flush a random pattern through every scan chain of a gate-level netlist in shift mode."""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 8
MIN_MATCH = 64
ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "scan_shift_tb.sv"
REPORT_LINE = re.compile(r"chain (\d+) flops (\d+) cfg (\d+) lockups (\d+) first (\S+) last (\S+)$")
INSTANCE_LINE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class ScanError(Exception):
    pass


def tcl_unescape(name):
    """The chain report writes names as Tcl words: a backslash escapes the next character.
    An instance name can hold a backslash of its own (constant flops from flow/constant_flops.tcl)."""
    return re.sub(r"\\(.)", r"\1", name)


def read_report(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = REPORT_LINE.match(line.strip())
        if not match:
            raise ScanError(f"{path}:{number}: cannot read '{line.strip()}'")
        chain, flops, cfg, lockups = (int(field) for field in match.groups()[:4])
        if chain in chains or not 0 <= chain < CHAINS or flops < 1:
            raise ScanError(f"{path}:{number}: bad or repeated chain {chain}")
        chains[chain] = {
            "flops": flops,
            "cfg": cfg,
            "lockups": lockups,
            "first": tcl_unescape(match.group(5)),
            "last": tcl_unescape(match.group(6)),
        }
    if sorted(chains) != list(range(CHAINS)):
        raise ScanError(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def read_instances(path):
    text = path.read_text()
    if not re.search(r"^\s*module\s+gsic\b", text, re.MULTILINE):
        raise ScanError(f"{path} has no module gsic")
    return {name.lstrip("\\"): cell for cell, name in INSTANCE_LINE.findall(text)}


def reference(name):
    if PLAIN_NAME.match(name):
        return f"dut.{name}.Q"
    return f"dut.\\{name} .Q"


def run(command, log, timeout, cwd):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise ScanError(f"{command[0]} timed out after {timeout:.0f} s, see {log}")
        except OSError as error:
            raise ScanError(f"cannot run {command[0]}: {error}")
    text = Path(log).read_text()
    if result.returncode != 0 or re.search(r"\b(error|fatal)\b", text, re.IGNORECASE):
        tail = "\n".join(text.splitlines()[-10:])
        raise ScanError(f"{command[0]} failed with status {result.returncode}, see {log}\n{tail}")


def shows(seen, sent, delay):
    return seen[delay:] == sent[:len(sent) - delay]


def delays(seen, sent):
    length = len(sent)
    return [delay for delay in range(length - MIN_MATCH + 1) if shows(seen, sent, delay)]


def judge(chain, info, columns):
    expected = info["flops"]
    sent = columns["in"][chain]
    seen = columns["out"][chain]
    if shows(seen, sent, expected):
        if not shows(columns["first"][chain], sent, 1):
            return False, f"scan_out after {expected} cycles, but {info['first']} is not the first flop"
        if not shows(columns["last"][chain], sent, expected):
            return False, f"scan_out after {expected} cycles, but {info['last']} is not the last flop"
        latches = f"{info['lockups']} lock-up latch" + ("" if info["lockups"] == 1 else "es")
        return True, f"scan_out after {expected} cycles ({expected} flops, {latches})"

    found = []
    for source in range(CHAINS):
        found += [f"scan_in[{source}] after {delay}" for delay in delays(seen, columns["in"][source])]
    unknown = seen[expected:].count("x") + seen[expected:].count("z")
    if found:
        shown = ", ".join(found)
    elif unknown:
        shown = f"x or z in {unknown} of {len(seen) - expected} samples"
    else:
        shown = "no pattern that was shifted in"
    return False, f"expected scan_in[{chain}] after {expected} cycles, scan_out shows {shown}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="gate-level netlist of gsic")
    parser.add_argument("chains", type=Path, help="chain report of the stitch stage")
    parser.add_argument("--work", type=Path, default=Path("build/scan_sim"), help="folder for generated files")
    parser.add_argument("--margin", type=int, default=256, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for compile and run each")
    arguments = parser.parse_args()

    start = time.monotonic()
    try:
        for path in (arguments.netlist, arguments.chains, BENCH):
            if not path.is_file():
                raise ScanError(f"missing {path}")
        models = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
        for name in ("primitives.v", "sky130_fd_sc_hd.v"):
            if not (models / name).is_file():
                raise ScanError(f"missing {models / name}")
        if arguments.margin < MIN_MATCH:
            raise ScanError(f"margin must be at least {MIN_MATCH}")

        chains = read_report(arguments.chains)
        instances = read_instances(arguments.netlist)
        work = arguments.work.resolve()
        work.mkdir(parents=True, exist_ok=True)

        # probes on the end flops of each chain
        probes = []
        missing = {}
        for chain, info in sorted(chains.items()):
            for end in ("first", "last"):
                if instances.get(info[end], "").startswith("sky130_fd_sc_hd__sdf"):
                    probes.append(f"assign {end}_q[{chain}] = {reference(info[end])};")
                else:
                    probes.append(f"assign {end}_q[{chain}] = 1'bx;")
                    missing.setdefault(chain, info[end])
        (work / "scan_probes.svh").write_text("\n".join(probes) + "\n")

        # one random stream per chain, so that crossed chains show up
        cycles = max(info["flops"] for info in chains.values()) + arguments.margin
        generator = random.Random(arguments.seed)
        with open(work / "pattern.mem", "w") as handle:
            for _ in range(cycles):
                handle.write(f"{generator.getrandbits(CHAINS):0{CHAINS}b}\n")

        # gate-level simulation
        trace = work / "trace.txt"
        trace.unlink(missing_ok=True)
        run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-I", str(work), "-s", "scan_shift_tb",
             "-o", str(work / "scan_shift.vvp"), str(models / "primitives.v"), str(models / "sky130_fd_sc_hd.v"),
             str(BENCH), str(arguments.netlist.resolve())],
            work / "compile.log", arguments.timeout, work)
        run(["vvp", "-n", str(work / "scan_shift.vvp"), f"+pattern={work / 'pattern.mem'}", f"+trace={trace}",
             f"+cycles={cycles}"],
            work / "run.log", arguments.timeout, work)

        rows = [line.split() for line in trace.read_text().splitlines()] if trace.is_file() else []
        if len(rows) != cycles or any(len(row) != 4 or any(len(field) != CHAINS for field in row) for row in rows):
            raise ScanError(f"{trace} holds {len(rows)} good lines, not {cycles}")
    except ScanError as error:
        print(f"scan shift: ERROR {error}")
        return 2

    # bit CHAINS-1 is printed first
    columns = {
        key: ["".join(row[index][CHAINS - 1 - chain] for row in rows).lower() for chain in range(CHAINS)]
        for index, key in enumerate(("in", "out", "first", "last"))
    }
    failures = 0
    for chain, info in sorted(chains.items()):
        if chain in missing:
            passed, detail = False, f"{missing[chain]} is not a scan flop of the netlist"
        else:
            passed, detail = judge(chain, info, columns)
        failures += not passed
        print(f"chain {chain} {'PASS' if passed else 'FAIL'} {detail}")

    print(f"scan shift: {CHAINS - failures} of {CHAINS} chains pass, {cycles} cycles in "
          f"{time.monotonic() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
