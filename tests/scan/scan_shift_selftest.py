#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
SIMULATION = ROOT / "scripts/scan_shift_sim.py"
CASES = ["missing", "chain-line", "build", "timeout", "tie", "swap"]
FLOP = re.compile(r"^\s*SDFHx1_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", re.S | re.M)


def top_module(text, top):
    match = re.search(rf"^module\s+{re.escape(top)}\b.*?^endmodule\b", text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL: module {top} is not in the first netlist")
    return match.span()


def scan_inputs(text, top):
    """Scan flops of the top module in file order: name, SI net, and the spans of pin and net."""
    start, end = top_module(text, top)
    flops = []
    for match in FLOP.finditer(text, start, end):
        pin = re.search(r"\.SI\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", match.group(2), re.S)
        if pin:
            offset = match.start(2)
            flops.append((match.group(1), pin.group(1), offset + pin.start(), offset + pin.start(1),
                          offset + pin.end(1)))
    if len(flops) < 2:
        sys.exit(f"FAIL: fewer than two scan flops in {top}")
    return flops


def net(name):
    # An escaped identifier ends at white space, so it keeps one before the closing parenthesis.
    return f"{name} " if name.startswith("\\") else name


def replace(text, edits):
    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    return text


# BAD INPUTS

def tie(text, top):
    flops = scan_inputs(text, top)
    name, source, _, start, end = flops[len(flops) // 2]
    print(f"tie: SI of {name} moved from {source} to 1'b0")
    return replace(text, [(start, end, "1'b0")])


def swap(text, top):
    flops = scan_inputs(text, top)
    first, last = flops[0], flops[-1]
    print(f"swap: SI nets of {first[0]} ({first[1]}) and {last[0]} ({last[1]}) exchanged")
    return replace(text, [(first[3], first[4], net(last[1])), (last[3], last[4], net(first[1]))])


def unknown_pin(text, top):
    name, _, pin, start, _ = scan_inputs(text, top)[0]
    print(f"build: pin SI of {name} renamed to SIX, which the cell does not have")
    return replace(text, [(pin, start, ".SIX(")])


def main():
    parser = argparse.ArgumentParser(description="Runs the scan shift simulation on bad inputs and expects each to fail.")
    parser.add_argument("netlists", nargs="+", help="gate-level Verilog; the first holds the top and gets the faults")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--cases", default=",".join(CASES))
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    text = Path(args.netlists[0]).read_text()
    missed = []
    for case in args.cases.split(","):
        if case not in CASES:
            sys.exit(f"FAIL: no case {case}; cases are {', '.join(CASES)}")
        netlists = list(args.netlists)
        chains = args.chains
        options = []

        # bad copy
        if case == "missing":
            netlists[0] = str(work / "absent.v")
            expected = r"input file .* is missing"
        elif case == "chain-line":
            chains = str(work / "bad_chains.csv")
            lines = Path(args.chains).read_text().splitlines()
            lines.insert(2, lines[1].replace(",", ";", 1))
            Path(chains).write_text("\n".join(lines) + "\n")
            expected = r"cannot read chain line"
        elif case == "timeout":
            options = ["--timeout", "10"]
            expected = r"time-out"
        else:
            change = {"tie": tie, "swap": swap, "build": unknown_pin}[case]
            netlists[0] = str(work / f"{case}.v")
            Path(netlists[0]).write_text(change(text, args.top))
            expected = r"the build stopped" if case == "build" else r"\d+ of \d+ chains are broken"

        # run and judge
        command = [sys.executable, str(SIMULATION), *netlists, "--top", args.top, "--chains", chains,
                   "--work", str(work / case), "--threads", str(args.threads), *options]
        result = subprocess.run(command, capture_output=True, text=True)
        (work / f"{case}.log").write_text(result.stdout + result.stderr)
        verdict = [line for line in result.stdout.splitlines() if line.startswith(("FAIL", "PASS"))]
        broken = [line for line in result.stdout.splitlines() if re.match(r"\s*\d+\s+\S+\s+\d+.*FAIL", line)]
        for line in broken:
            print(f"  {line.strip()}")
        seen = result.returncode != 0 and any(re.search(expected, line) for line in verdict)
        print(f"{case:<11} exit {result.returncode}: {verdict[-1] if verdict else 'no verdict'}"
              f"  [{'failed as expected' if seen else 'MISSED'}]")
        if not seen:
            missed.append(case)
    if missed:
        sys.exit(f"FAIL: the simulation did not fail as expected on {', '.join(missed)}")
    print("PASS: every bad input failed")


if __name__ == "__main__":
    main()
