#!/usr/bin/env python3
"""Write a design file for a patched copy of the RTL from a release's design file."""

import argparse
import json
import sys


def moved(path, tree):
    for folder in ("rtl/", "tb/"):
        if path.startswith(folder):
            return f"{tree}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the release's design file")
    parser.add_argument("--tree", required=True, help="folder of the patched copy of rtl/ and tb/")
    parser.add_argument("--config", required=True, help="the variant's flow configuration")
    parser.add_argument("--seconds", type=int, help="the bench's time-out")
    parser.add_argument("--extra", action="append", default=[], metavar="SEED=ARGS",
                        help="plusargs put in front of +seed=SEED in that run")
    parser.add_argument("--period-ns", type=float,
                        help="clk's period: the design's clock and every bench run (+period_ns)")
    parser.add_argument("--sdc", action="append", help="the flow's SDC files, in place of the release's")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.base) as stream:
        design = json.load(stream)
    design["files"] = [moved(path, args.tree) for path in design["files"]]
    design["flow"]["config"] = args.config

    bench = design["bench"]
    bench["files"] = [moved(path, args.tree) for path in bench["files"]]
    bench["inc"] = [moved(path + "/", args.tree).rstrip("/") for path in bench["inc"]]
    if args.seconds:
        bench["seconds"] = args.seconds

    runs = bench["plusargs"]
    for extra in args.extra:
        seed, _, plusargs = extra.partition("=")
        marker = f"+seed={seed}"
        found = [index for index, run in enumerate(runs) if run.split()[-1] == marker]
        if len(found) != 1:
            sys.exit(f"design_variant: {len(found)} runs end in {marker} in {args.base}")
        index = found[0]
        runs[index] = f"{runs[index][:-len(marker)]}{plusargs} {marker}"

    if args.period_ns:
        clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
        if len(clocks) != 1:
            sys.exit(f"design_variant: {len(clocks)} clocks on port clk in {args.base}")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = args.period_ns
        bench["plusargs"] = [f"{run} +period_ns={args.period_ns:g}" for run in runs]
    if args.sdc:
        design["flow"]["sdc"] = args.sdc

    with open(args.output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
