#!/usr/bin/env python3
import argparse
import csv
import gzip
import os
import re
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
COLUMNS = ["mode", "corner", "setup_wns_ns", "hold_wns_ns", "setup_tns_ns", "hold_tns_ns", "unannotated", "unconstrained",
           "stopped", "mismatched", "seconds"]
RESULT = re.compile(r"^flat_timing_result (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\d+) (\d+) (\d+) (\d+)$", re.M)

# OpenSTA drops the rising edge of an ICG whose SE or ENA is held at 1 (shift mode), because
# the falling-only arc's condition then disables the default arc, and every register behind the
# gate goes untimed. The mended copy has that condition removed.
HELD_OPEN = re.compile(r'(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


def fail(message):
    print(f"flat timing: FAIL: {message}")
    sys.exit(1)


def mended(lib, folder):
    opener = gzip.open if lib.suffix == ".gz" else open
    with opener(lib, "rt", errors="replace") as file:
        text = file.read()
    text, count = HELD_OPEN.subn(r"\1", text)
    if not count:
        return lib
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / lib.name.removesuffix(".gz")
    copy.write_text(text)
    return copy


def run_session(command, environment, folder, log, timeout):
    """Runs one sta session into its log; returns the exit code, None on a time-out, and the seconds taken."""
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "standby", "shift"])
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--spef", help="the top's own SPEF, %% for the corner")
    parser.add_argument("--instances", nargs="*", default=[])
    parser.add_argument("--instance-spef", default="")
    parser.add_argument("--instance-constraints", default="", help="the instances' own SDC folder, one file a mode")
    parser.add_argument("--sdc-suffix", default="", help="added to each mode's SDC name (_1g25: func_1g25.sdc)")
    parser.add_argument("--max-unannotated", type=int, default=10)
    parser.add_argument("--threads", type=int, default=4, help="threads for all sessions together")
    parser.add_argument("--jobs", type=int, default=0, help="sessions at once, 0 for as many as the threads allow")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.spef and not args.instances:
        fail("no parasitics named")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    corners = {"SS": args.slow_libs.split(), "FF": args.fast_libs.split()}
    sessions = [(mode, corner) for mode in args.modes for corner in corners]
    jobs = min(args.jobs or args.threads, args.threads, len(sessions))
    threads = max(1, args.threads // jobs)

    # INPUTS
    needed = [Path(name) for name in args.netlists]
    needed += [ROOT / "constraints" / args.top / f"{mode}{args.sdc_suffix}.sdc" for mode in args.modes]
    if args.instance_constraints:
        needed += [Path(args.instance_constraints) / f"{mode}{args.sdc_suffix}.sdc" for mode in args.modes]
    for corner, libs in corners.items():
        if not libs:
            fail(f"no Liberty files for {corner}")
        needed += [Path(lib) for lib in libs]
        if args.spef:
            needed.append(Path(args.spef.replace("%", corner)))
        if args.instances:
            needed.append(Path(args.instance_spef.replace("%", corner)))
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        fail("missing input " + ", ".join(missing))
    if args.sdc_suffix:
        print(f"flat timing: constraints constraints/{args.top}/MODE{args.sdc_suffix}.sdc"
              + (f" and {args.instance_constraints}/MODE{args.sdc_suffix}.sdc" if args.instance_constraints else ""))
    if not args.spef:
        print(f"flat timing: note: no SPEF for {args.top} itself, so its own nets have no parasitics")
    corners = {corner: [str(mended(Path(lib), out / "liberty").resolve()) for lib in libs] for corner, libs in corners.items()}

    # ONE SESSION FOR EACH MODE AND CORNER
    def session(mode, corner):
        name = f"{mode}_{corner}"
        sdc = f"{mode}{args.sdc_suffix}.sdc"
        environment = dict(os.environ,
                           FLAT_TOP=args.top, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_LIBS=" ".join(corners[corner]),
                           FLAT_NETLISTS=" ".join(str(Path(netlist).resolve()) for netlist in args.netlists),
                           FLAT_SPEF=str(Path(args.spef.replace("%", corner)).resolve()) if args.spef else "",
                           FLAT_INSTANCES=" ".join(args.instances),
                           FLAT_INSTANCE_SPEF=str(Path(args.instance_spef.replace("%", corner)).resolve()) if args.instances else "",
                           FLAT_INSTANCE_SDC=str((Path(args.instance_constraints) / sdc).resolve())
                           if args.instance_constraints else "",
                           FLAT_ROOT=str(ROOT), FLAT_SDC=f"constraints/{args.top}/{sdc}",
                           FLAT_PATHS=str((out / f"{name}_paths.rpt").resolve()))
        log = out / f"{name}.log"
        print(f"flat timing: {args.top} {mode} {corner} on {threads} thread(s) (log {log})", flush=True)
        command = ["sta", "-no_splash", "-threads", str(threads), "-exit", str(SCRIPT)]
        code, seconds = run_session(command, environment, out, log, args.timeout)
        print(f"flat timing: {mode} {corner} ended in {seconds:.0f} s", flush=True)
        return name, code, seconds, log

    begin = time.monotonic()
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        finished = list(pool.map(lambda pair: session(*pair), sessions))
    elapsed = time.monotonic() - begin

    # CHECKS
    rows, problems = [], []
    for (mode, corner), (name, code, seconds, log) in zip(sessions, finished):
        text = log.read_text(errors="replace")

        # Link and parasitics problems name the netlist or the SPEF that they were read from.
        errors = re.findall(r"^Error.*$", text, re.M)
        readers = re.findall(r"^Warning \d+: \S+\.(?:v|spef) line .*$", text, re.M)
        for line in errors + readers[:10]:
            print(f"  {name}: {line}")
        if code is None:
            problems.append(f"{name}: sta timed out after {args.timeout} s")
            continue
        if code or errors:
            problems.append(f"{name}: sta stopped with an error (exit {code})")
        if readers:
            problems.append(f"{name}: {len(readers)} warnings from the netlist and SPEF readers")
        found = [match for match in RESULT.finditer(text) if match.group(1, 2) == (mode, corner)]
        if len(found) != 1:
            problems.append(f"{name}: no result line in {log}")
            continue
        row = dict(zip(COLUMNS, [*found[0].groups(), f"{seconds:.0f}"]))
        rows.append(row)
        if int(row["unannotated"]) > args.max_unannotated:
            for line in re.findall(r"^unannotated .*$", text, re.M)[:10]:
                print(f"  {name}: {line}")
            problems.append(f"{name}: {row['unannotated']} loaded nets without parasitics (at most {args.max_unannotated})")
        if int(row["unconstrained"]):
            for line in re.findall(r"^unconstrained .*$", text, re.M)[:10]:
                print(f"  {name}: {line}")
            problems.append(f"{name}: {row['unconstrained']} unconstrained endpoints")
        if int(row["mismatched"]):
            for line in re.findall(r"^mode_mismatch .*$", text, re.M)[:10]:
                print(f"  {name}: {line}")
            problems.append(f"{name}: {row['mismatched']} instance pins without their mode constant")
        for key in ("setup_wns_ns", "hold_wns_ns"):
            if not float(row[key]) >= 0:
                problems.append(f"{name}: {key} {row[key]}")

    # RESULTS
    with open(out / "results.csv", "w", newline="") as file:
        writer = csv.DictWriter(file, COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"\n{'mode':8} {'corner':6} {'setup WNS':>10} {'hold WNS':>10} {'setup TNS':>10} {'hold TNS':>10}"
          f" {'unannot.':>8} {'unconstr.':>9} {'stopped':>8} {'seconds':>8}")
    for row in rows:
        print(f"{row['mode']:8} {row['corner']:6} " + " ".join(f"{float(row[key]):10.4f}" for key in COLUMNS[2:6])
              + f" {row['unannotated']:>8} {row['unconstrained']:>9} {row['stopped']:>8} {row['seconds']:>8}")
    print(f"(ns; {out / 'results.csv'}; {len(sessions)} sessions, {jobs} at once on {threads} thread(s) each,"
          f" {elapsed:.0f} s in all)")
    for problem in problems:
        print(f"flat timing: FAIL: {problem}")
    if problems:
        sys.exit(1)
    print("flat timing: PASS")


if __name__ == "__main__":
    main()
