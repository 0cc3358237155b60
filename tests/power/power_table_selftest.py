#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "power_table.py")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import power_table  # noqa: E402


def replaced(arguments, option, value):
    position = arguments.index(option)
    return arguments[:position + 1] + [value] + arguments[position + 2:]


def run_static(arguments, out):
    result = subprocess.run([sys.executable, SCRIPT, *arguments, "--static-only", "--out", out],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    known, rest = parser.parse_known_args()
    out = known.out
    os.makedirs(out, exist_ok=True)
    options = dict(zip(rest[::2], rest[1::2]))

    # One openroad at a time, so that the self-test can run beside a measurement
    if "--threads" in rest:
        rest = replaced(rest, "--threads", "1")

    # BAD INPUTS
    report = json.load(open(options["--tile-report"]))
    del report["figures"]["clock_power_mw"]
    bad_report = os.path.join(out, "report_without_clock.json")
    json.dump(report, open(bad_report, "w"))

    lines = open(options["--tile-instances"]).read().splitlines(True)
    short_list = os.path.join(out, "instances_short.tsv")
    with open(short_list, "w") as handle:
        handle.writelines(lines[:1] + lines[201:])
    broken_list = os.path.join(out, "instances_broken.tsv")
    with open(broken_list, "w") as handle:
        handle.writelines(lines[:50] + [lines[50].replace("\t", " ", 2)] + lines[51:])

    cases = [
        ("report without a figure", replaced(rest, "--tile-report", bad_report), r"lacks the figures clock_power_mw"),
        ("instance list short of 200 cells", replaced(rest, "--tile-instances", short_list),
         r"does not cover the layout database \(200 cells not listed"),
        ("instance list with a line not parsed", replaced(rest, "--tile-instances", broken_list),
         r"line 51 not parsed"),
        ("missing parasitics", replaced(rest, "--tile-spef", os.path.join(out, "none.spef")), r"does not exist"),
        ("bench period unlike the layout's", rest + ["--period-ns", "0.5"],
         r"has clk at [0-9.]+ ns, the bench was given 0.5 ns"),
    ]
    failures = 0
    for name, arguments, expected in cases:
        code, text = run_static(arguments, os.path.join(out, re.sub(r"\W+", "_", name)))
        message = [line for line in text.splitlines() if line.startswith("POWER TABLE FAIL")]
        seen = code != 0 and bool(message) and re.search(expected, message[0]) is not None
        failures += not seen
        print(f"{'PASS' if seen else 'FAIL'}  {name}: exit {code}, {message[0] if message else 'no failure message'}")

    # A window in which only the clock has activity leaves nearly every pin of the tile unannotated.
    vcd = os.path.join(out, "clock_only.vcd")
    with open(vcd, "w") as handle:
        handle.write("$timescale 1ps $end\n$scope module power_tb $end\n$scope module dut $end\n"
                     "$scope module u_tile0 $end\n$var wire 1 ! clk $end\n$upscope $end\n$upscope $end\n"
                     "$upscope $end\n$enddefinitions $end\n")
        handle.writelines(f"#{500 * step}\n{step % 2}!\n" for step in range(2001))
    args = argparse.Namespace(libraries=options["--libraries"].split(), tile_odb=options["--tile-odb"],
                              tile_spef=options["--tile-spef"], tile_sdc=options["--tile-sdc"],
                              tile_liberty=options["--tile-liberty"], timeout=int(options.get("--timeout", 3600)),
                              max_unannotated=float(options.get("--max-unannotated", 5)), window_ns=1000)
    try:
        power_table.window_power(args, out, "clock_only", vcd, "power_tb/dut/u_tile0", "tile")
        seen, message = False, "the window was accepted"
    except power_table.Stop as problem:
        message = str(problem)
        seen = "have no activity" in message
    failures += not seen
    print(f"{'PASS' if seen else 'FAIL'}  VCD with activity on the clock only: {message}")

    print(f"POWER TABLE SELFTEST {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
