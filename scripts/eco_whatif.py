#!/usr/bin/env python3
import argparse
import csv
import os
import re
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "guntur_crc" / "eco_whatif.tcl"
COLUMNS = ["mode", "corner", "figure", "before_ps", "after_ps", "change_ps", "before_at", "after_at"]
FIGURE = re.compile(r"^whatif_figure (\{[^}]*\}|\S+) (\S+) (\S+)$", re.M)
SWAP = re.compile(r"^whatif_swap (\S+) (\S+) (\S+)$", re.M)


def fail(message):
    print(f"swap what-if: FAIL: {message}")
    sys.exit(1)


def tcl_list(text, name):
    """The quoted words of 'set ::so::NAME [list ...]' in one of sign-off's session scripts."""
    match = re.search(rf"^set ::so::{name} \[list ?(.*)\]$", text, re.M)
    if not match:
        fail(f"no ::so::{name} in sign-off's session script")
    return re.findall(r'"([^"]*)"', match.group(1))


def tcl_value(text, name):
    match = re.search(rf'^set ::so::{name} "([^"]*)"$', text, re.M)
    if not match:
        fail(f"no ::so::{name} in sign-off's session script")
    return match.group(1)


def session_inputs(signoff, mode, corner, build):
    """Libraries, SDC and variables of sign-off's timing session for one mode and corner.

    Sign-off's script names the files of the checkout that ran it. Those under that checkout's
    build folder are read from the given build folder, where the build has moved since."""
    script = signoff / "timing" / mode / corner / "sta.tcl"
    if not script.is_file():
        fail(f"missing sign-off session script {script}")
    text = script.read_text()
    old_root = tcl_value(text, "root")
    libs = []
    for lib in tcl_list(text, "libs"):
        if build and lib.startswith(old_root + "/build/"):
            lib = str(build / lib[len(old_root) + len("/build/"):])
        libs.append(lib)
    sdc = []
    for file in tcl_list(text, "sdc"):
        if not file.startswith(old_root + "/"):
            fail(f"the SDC {file} lies outside sign-off's root {old_root}")
        sdc.append(file[len(old_root) + 1:])
    variables = tcl_list(text, "vars")
    return libs, sdc, variables


def run_session(command, environment, folder, log, timeout):
    """Runs one openroad session into its log; returns the exit code, None on a time-out, and the seconds taken."""
    start = time.monotonic()
    with open(log, "w") as file:
        process = subprocess.Popen(command, cwd=folder, env=environment, stdout=file, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    return code, time.monotonic() - start


def number(text):
    return None if text == "-" else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="routed block database")
    parser.add_argument("--signoff", required=True, help="sign-off's folder of that layout (parasitics, timing)")
    parser.add_argument("--build", default="", help="where the build folder of sign-off's checkout now lies")
    parser.add_argument("--constraints-root", default=str(ROOT), help="checkout whose constraints are read")
    parser.add_argument("--swaps", nargs="*", default=[], help="candidate files")
    parser.add_argument("--swap-procs", default=str(ROOT / "flow" / "guntur_crc" / "eco_swap.tcl"))
    parser.add_argument("--modes", nargs="+", default=["func", "standby", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--groups", nargs="*", default=[])
    parser.add_argument("--endpoints", nargs="*", default=[])
    parser.add_argument("--clock-groups", nargs="*", default=[])
    parser.add_argument("--max-unannotated", type=int, default=0)
    parser.add_argument("--threads", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    signoff = Path(args.signoff).resolve()
    build = Path(args.build).resolve() if args.build else None
    constraints_root = Path(args.constraints_root).resolve()
    odb = Path(args.odb).resolve()
    swaps = [Path(file).resolve() for file in args.swaps]

    # INPUTS
    inputs = {(mode, corner): session_inputs(signoff, mode, corner, build)
              for mode in args.modes for corner in args.corners}
    needed = [odb, Path(args.swap_procs), *swaps]
    for (mode, corner), (libs, sdc, _) in inputs.items():
        needed += [Path(lib) for lib in libs] + [constraints_root / file for file in sdc]
        needed.append(signoff / "parasitics" / f"{corner}.spef")
    missing = sorted({str(path) for path in needed if not path.is_file()})
    if missing:
        fail("missing input " + ", ".join(missing))

    def environment(mode, corner, task, database):
        libs, sdc, variables = inputs[(mode, corner)]
        return dict(os.environ,
                    WHATIF_TASK=task, WHATIF_MODE=mode, WHATIF_CORNER=corner, WHATIF_ODB=str(database),
                    WHATIF_LIBS=" ".join(libs), WHATIF_SPEF=str(signoff / "parasitics" / f"{corner}.spef"),
                    WHATIF_ROOT=str(constraints_root), WHATIF_SDC=" ".join(sdc), WHATIF_VARS=" ".join(variables),
                    WHATIF_SWAP_PROCS=str(Path(args.swap_procs).resolve()),
                    WHATIF_SWAPS=" ".join(str(file) for file in swaps), WHATIF_SWAPPED=str(out / "swapped.odb"),
                    WHATIF_GROUPS=" ".join(args.groups), WHATIF_ENDPOINTS=" ".join(args.endpoints),
                    WHATIF_CLOCK_GROUPS=" ".join(args.clock_groups))

    def openroad(name, env):
        log = out / f"{name}.log"
        command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(SCRIPT)]
        code, seconds = run_session(command, env, out, log, args.timeout)
        print(f"swap what-if: {name} ended in {seconds:.0f} s (log {log})", flush=True)
        text = log.read_text(errors="replace")
        problems = []
        if code is None:
            problems.append(f"{name}: openroad timed out after {args.timeout} s")
        elif code:
            problems.append(f"{name}: openroad stopped with exit {code}")
        for line in re.findall(r"^(?:Error|\[ERROR).*$", text, re.M):
            problems.append(f"{name}: {line}")
        if not re.search(r"^whatif_done ", text, re.M):
            problems.append(f"{name}: the session did not end")
        return text, problems

    # SWAPS
    # Applied once, in the main mode at the slow corner, and written as a database of their own.
    begin = time.monotonic()
    swapped = []
    if swaps:
        text, problems = openroad("swap", environment(args.modes[0], "SS" if "SS" in args.corners else args.corners[0],
                                                      "swap", odb))
        if problems:
            fail("; ".join(problems))
        swapped = SWAP.findall(text)
        with open(out / "swaps.csv", "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["instance", "before", "after"])
            writer.writerows(swapped)
        print(f"swap what-if: {len(swapped)} cells change master ({out / 'swaps.csv'})")

    # TIMING
    # The layout before and after, each constrained afresh, one session for each mode and corner.
    states = {"before": odb, "after": out / "swapped.odb"} if swaps else {"before": odb}
    sessions = [(state, mode, corner) for state in states for mode in args.modes for corner in args.corners]
    with ThreadPoolExecutor(max_workers=max(1, min(args.threads, len(sessions)))) as pool:
        finished = list(pool.map(lambda item: openroad(f"{item[0]}_{item[1]}_{item[2]}",
                                                       environment(item[1], item[2], "time", states[item[0]])),
                                 sessions))

    figures, problems = {}, []
    for (state, mode, corner), (text, session_problems) in zip(sessions, finished):
        problems += session_problems
        found = re.search(r"^whatif_unannotated (\d+)$", text, re.M)
        if found and int(found.group(1)) > args.max_unannotated:
            for line in re.findall(r"^unannotated .*$", text, re.M):
                print(f"  {state} {mode} {corner}: {line}")
            problems.append(f"{state} {mode} {corner}: {found.group(1)} loaded nets without parasitics"
                            f" (at most {args.max_unannotated})")
        for name, slack, where in FIGURE.findall(text):
            figures[(mode, corner, name.strip("{}"), state)] = (slack, where)

    # TABLE
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            names = [key[2] for key in figures if key[:2] == (mode, corner) and key[3] == "before"]
            for name in names:
                before, before_at = figures[(mode, corner, name, "before")]
                after, after_at = figures.get((mode, corner, name, "after"), (before, before_at))
                change = "-" if number(before) is None or number(after) is None else f"{number(after) - number(before):+.4f}"
                rows.append(dict(zip(COLUMNS, [mode, corner, name, before, after, change, before_at, after_at])))
    with open(out / "whatif.csv", "w", newline="") as file:
        writer = csv.DictWriter(file, COLUMNS)
        writer.writeheader()
        writer.writerows(rows)

    print(f"\n{'mode':8} {'corner':6} {'worst':6} {'before':>10} {'after':>10} {'change':>9}  endpoint after")
    for row in rows:
        if row["figure"] in ("setup", "hold"):
            print(f"{row['mode']:8} {row['corner']:6} {row['figure']:6} {row['before_ps']:>10} {row['after_ps']:>10}"
                  f" {row['change_ps']:>9}  {row['after_at']}")
    others = [row for row in rows if row["figure"] not in ("setup", "hold")]
    if others:
        print(f"\n{'mode':8} {'corner':6} {'before':>10} {'after':>10} {'change':>9}  figure")
        for row in others:
            print(f"{row['mode']:8} {row['corner']:6} {row['before_ps']:>10} {row['after_ps']:>10}"
                  f" {row['change_ps']:>9}  {row['figure']}")
    print(f"(ps; {out / 'whatif.csv'}; {len(sessions)} timing sessions, {min(args.threads, len(sessions))} at once,"
          f" {time.monotonic() - begin:.0f} s in all)")
    if not swaps:
        print("swap what-if: no candidates given, so only the layout as it stands was timed")

    expected = len(sessions) * 2
    timed = sum(1 for key in figures if key[2] in ("setup", "hold"))
    if timed != expected:
        problems.append(f"{timed} worst slacks read of {expected}")
    for problem in problems:
        print(f"swap what-if: FAIL: {problem}")
    if problems:
        sys.exit(1)
    print("swap what-if: done")


if __name__ == "__main__":
    main()
