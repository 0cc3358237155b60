#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import mended, run_session  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "boundary_paths.tcl"
VIEWS = {"SS": "slow", "FF": "fast"}
SIDES = {"max": "setup", "min": "hold"}
CLASSES = ["tile-block", "block-tile", "tile-tile"]


def fail(message):
    print(f"boundary paths: FAIL: {message}")
    sys.exit(1)


def fingerprint(path, data):
    stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(Path(path).stat().st_mtime))
    return f"{path} ({stamp}, sha256 {hashlib.sha256(data).hexdigest()[:12]})"


def number(text):
    return math.inf if text in ("INF", "") else float(text)


def read_pins(path):
    with open(path, newline="") as file:
        return {row["tile_pin"]: row for row in csv.DictReader(file, delimiter="\t")}


def matched(flat, block):
    """Rows for every tile pin that either analysis times, with both slacks."""
    rows = []
    for pin in sorted(set(flat) | set(block)):
        either = flat.get(pin) or block[pin]
        row = {"tile_pin": pin, "direction": either["direction"], "class": either["class"],
               "far_end": (flat.get(pin) or {}).get("far_end", ""),
               "block_far_end": (block.get(pin) or {}).get("far_end", "")}
        for side, word in SIDES.items():
            flat_slack = number((flat.get(pin) or {}).get(f"{word}_ps", ""))
            block_slack = number((block.get(pin) or {}).get(f"{word}_ps", ""))
            row[f"{word}_flat_ps"] = flat_slack
            row[f"{word}_block_ps"] = block_slack
            row[f"{word}_difference_ps"] = flat_slack - block_slack if math.isfinite(flat_slack) and math.isfinite(block_slack) else math.nan
        if any(math.isfinite(row[f"{word}_{level}_ps"]) for word in SIDES.values() for level in ("flat", "block")):
            rows.append(row)
    return rows


def ranked(rows, word, kind, count):
    """The worst pins of one class by either analysis, then those where the block is most optimistic."""
    members = [row for row in rows if row["class"] == kind and (kind != "tile-tile" or row["direction"] == "input")]
    timed = [row for row in members if math.isfinite(min(row[f"{word}_flat_ps"], row[f"{word}_block_ps"]))]
    worst = sorted(timed, key=lambda row: (min(row[f"{word}_flat_ps"], row[f"{word}_block_ps"]), row["tile_pin"]))[:count]
    apart = [row for row in timed if row[f"{word}_difference_ps"] < 0 and row not in worst]
    apart = sorted(apart, key=lambda row: (row[f"{word}_difference_ps"], row["tile_pin"]))[:max(1, count // 2)]
    return worst, apart


def choose(arguments):
    rows = matched(read_pins(arguments.flat), read_pins(arguments.block))
    chosen = []
    for side, word in SIDES.items():
        for kind in CLASSES:
            worst, apart = ranked(rows, word, kind, arguments.worst)
            chosen += [(row["tile_pin"], side) for row in worst + apart]
    with open(arguments.out, "w") as file:
        file.write("tile_pin\tside\n")
        for pin, side in dict.fromkeys(chosen):
            file.write(f"{pin}\t{side}\n")
    print(f"boundary paths: {len(chosen)} pins chosen")


# PATH DETAILS
def tile_of(name, tiles):
    return next((tile for tile in tiles if name.startswith(tile + "/")), "")


def picoseconds(seconds):
    return seconds * 1e12


def details(check, tiles):
    """Launch and capture times at the tile pins of one path, in ps."""
    source = check.get("source_path", [])
    launch_clock = check.get("source_clock_path", [])
    capture_clock = check.get("target_clock_path", [])
    found = {"start": check["startpoint"], "end": check["endpoint"], "launch": check.get("source_clock", ""),
             "capture": check.get("target_clock", ""), "slack": picoseconds(check["slack"]),
             "arrival": picoseconds(check["data_arrival_time"]), "required": picoseconds(check["required_time"]),
             "margin": picoseconds(check.get("margin", 0.0)), "crpr": picoseconds(check.get("crpr", 0.0))}
    found["capture_at_end"] = picoseconds(capture_clock[-1]["arrival"]) if capture_clock else math.nan

    # A path launched inside a tile: its clock at the tile, and its arrival just outside.
    launch_tile = tile_of(source[0]["pin"], tiles) if source else ""
    found["launch_tile"] = launch_tile
    if launch_tile:
        clock = [entry for entry in launch_clock if tile_of(entry["pin"], tiles) == launch_tile]
        found["launch_at_tile"] = picoseconds(clock[0]["arrival"]) if clock else math.nan
        after = next((entry for entry in source if tile_of(entry["pin"], tiles) != launch_tile), None)
        found["left_tile"] = after["pin"] if after else ""
        found["after_tile"] = picoseconds(after["arrival"]) if after else math.nan
        found["tile_out"] = found["after_tile"] - found["launch_at_tile"]

    # A path captured inside a tile: its arrival at the tile, and the capture clock there.
    capture_tile = tile_of(source[-1]["pin"], tiles) if source else ""
    found["capture_tile"] = capture_tile
    if capture_tile:
        at = len(source) - 1
        while at > 0 and tile_of(source[at - 1]["pin"], tiles) == capture_tile:
            at -= 1
        found["entered_tile"] = source[at]["pin"]
        found["at_tile"] = picoseconds(source[at]["arrival"])
        clock = [entry for entry in capture_clock if tile_of(entry["pin"], tiles) == capture_tile]
        found["capture_at_tile"] = picoseconds(clock[0]["arrival"]) if clock else math.nan
        found["required_at_tile"] = found["required"] - (found["arrival"] - found["at_tile"])
    return found


def read_paths(path, tiles):
    # OpenSTA writes escaped names (\[, \/) into its JSON as they are.
    text = path.read_text().replace("\\", "\\\\")
    found = {}
    for item in json.loads(text):
        checks = item["report"].get("checks", [])
        if checks:
            worst = min(checks, key=lambda check: check["slack"])
            found[(item["tile_pin"], item["side"])] = details(worst, tiles)
    return found


def describe(path):
    if not path:
        return "no path"
    parts = [f"{path['start']} -> {path['end']}"]
    if path.get("launch_tile"):
        parts.append(f"clock at tile {path['launch_at_tile']:.1f}, tile to {path['left_tile']} +{path['tile_out']:.1f}")
    if path.get("capture_tile"):
        parts.append(f"at tile {path['at_tile']:.1f}, required there {path['required_at_tile']:.1f}"
                     f" (capture clock at tile {path['capture_at_tile']:.1f}, at the endpoint {path['capture_at_end']:.1f})")
    else:
        parts.append(f"arrival {path['arrival']:.1f}, required {path['required']:.1f}"
                     f" (capture clock {path['capture_at_end']:.1f}, check {path['margin']:.1f})")
    parts.append(f"crpr {path['crpr']:.1f}, slack {path['slack']:.1f}")
    return "; ".join(parts)


def shown(value):
    return "-" if not math.isfinite(value) else f"{value:+.1f}"


# ONE MODE AND CORNER
def analyse(arguments, mode, corner, kit_libs, threads):
    folder = Path(arguments.out) / f"{mode}_{corner}"
    levels = {"block": folder / "block", "flat": folder / "flat"}
    sdc = f"{mode}{arguments.sdc_suffix}.sdc"
    for path in levels.values():
        path.mkdir(parents=True, exist_ok=True)
    selection = folder / "selection.tsv"
    common = dict(os.environ, FLAT_TOP=arguments.top, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_ROOT=str(ROOT),
                  FLAT_SDC=f"constraints/{arguments.top}/{sdc}", FLAT_PATHS="", BOUNDARY_TILES=" ".join(arguments.instances),
                  BOUNDARY_SELECTION=str(selection.resolve()))
    block = dict(common, FLAT_LIBS=" ".join(kit_libs + [str(Path(arguments.tile_liberty.replace("%", VIEWS[corner])).resolve())]),
                 FLAT_NETLISTS=str(Path(arguments.block_netlist).resolve()),
                 FLAT_SPEF=str(Path(arguments.block_spef.replace("%", corner)).resolve()),
                 FLAT_INSTANCES="", FLAT_INSTANCE_SPEF="", FLAT_INSTANCE_SDC="", BOUNDARY_CHOOSE="",
                 BOUNDARY_OUT=str(levels["block"].resolve()))
    choose_command = [sys.executable, str(Path(__file__).resolve()), "choose", "--worst", str(arguments.worst),
                      "--flat", str((levels["flat"] / "pins.tsv").resolve()), "--block", str((levels["block"] / "pins.tsv").resolve()),
                      "--out", str(selection.resolve())]
    flat = dict(common, FLAT_LIBS=" ".join(kit_libs),
                FLAT_NETLISTS=" ".join(str(Path(name).resolve()) for name in (arguments.tile_netlist, arguments.block_netlist)),
                FLAT_SPEF=str(Path(arguments.block_spef.replace("%", corner)).resolve()),
                FLAT_INSTANCES=" ".join(arguments.instances),
                FLAT_INSTANCE_SPEF=str(Path(arguments.tile_spef.replace("%", corner)).resolve()),
                FLAT_INSTANCE_SDC=str((Path(arguments.instance_constraints) / sdc).resolve()),
                BOUNDARY_CHOOSE=" ".join(choose_command), BOUNDARY_OUT=str(levels["flat"].resolve()))

    # The block's pin slacks first, since the choice of paths needs both analyses.
    command = ["sta", "-no_splash", "-threads", str(threads), "-exit", str(SCRIPT)]
    steps = [("block", "pins", block), ("flat", "pins paths", flat), ("block", "paths", block)]
    problems, seconds = [], 0.0
    for level, chosen_steps, environment in steps:
        log = folder / f"{level}_{chosen_steps.replace(' ', '_')}.log"
        print(f"boundary paths: {mode} {corner} {level} {chosen_steps} (log {log})", flush=True)
        code, taken = run_session(command, dict(environment, BOUNDARY_STEPS=chosen_steps), levels[level], log, arguments.timeout)
        seconds += taken
        text = log.read_text(errors="replace")
        errors = re.findall(r"^Error.*$", text, re.M)
        if code is None:
            problems.append(f"{mode} {corner} {level} {chosen_steps}: sta timed out after {arguments.timeout} s")
        elif code or errors or f"boundary_paths_done {chosen_steps}" not in text:
            problems += [f"{mode} {corner} {level}: {line}" for line in errors[:5]]
            problems.append(f"{mode} {corner} {level} {chosen_steps}: sta stopped (exit {code}), see {log}")
        if problems:
            break
    print(f"boundary paths: {mode} {corner} ended in {seconds:.0f} s", flush=True)
    return folder, problems, seconds


def summarize(arguments, sessions, folders):
    tiles = arguments.instances
    everything, worst_rows, lines = [], [], []
    for (mode, corner), folder in zip(sessions, folders):
        rows = matched(read_pins(folder / "flat" / "pins.tsv"), read_pins(folder / "block" / "pins.tsv"))
        paths = {level: read_paths(folder / level / "paths.json", tiles) for level in ("flat", "block")}
        references = {level: (folder / level / "references.tsv").read_text().split() for level in ("flat", "block")}
        for row in rows:
            everything.append({"mode": mode, "corner": corner, **row})
        lines.append(f"{mode} {corner}")
        lines.append(f"  port budget references, flat: {' '.join(references['flat'])}")
        lines.append(f"  port budget references, block: {' '.join(references['block'])}")
        for side, word in SIDES.items():
            for kind in CLASSES:
                worst, apart = ranked(rows, word, kind, arguments.worst)
                if not worst:
                    continue
                lines.append(f"  {word}, {kind}: {'tile pin':34} {'flat':>8} {'block':>8} {'flat-block':>10}")
                for number_, row in enumerate(worst + apart):
                    if number_ == len(worst):
                        lines.append("    most optimistic in the block:")
                    key = (row["tile_pin"], side)
                    lines.append(f"    {row['tile_pin']:45} {shown(row[f'{word}_flat_ps']):>8} {shown(row[f'{word}_block_ps']):>8}"
                                 f" {shown(row[f'{word}_difference_ps']):>10}")
                    if number_ < arguments.explain or number_ >= len(worst):
                        for level in ("flat", "block"):
                            lines.append(f"      {level:5}: {describe(paths[level].get(key))}")
                    record = {"mode": mode, "corner": corner, "side": word, "class": kind, "tile_pin": row["tile_pin"],
                              "flat_ps": row[f"{word}_flat_ps"], "block_ps": row[f"{word}_block_ps"],
                              "difference_ps": row[f"{word}_difference_ps"]}
                    for level in ("flat", "block"):
                        path = paths[level].get(key) or {}
                        for field in ("start", "end", "launch_at_tile", "tile_out", "at_tile", "required_at_tile", "capture_at_tile",
                                      "arrival", "required", "capture_at_end", "margin", "crpr"):
                            value = path.get(field, "")
                            record[f"{level}_{field}"] = f"{value:.1f}" if isinstance(value, float) else value
                    worst_rows.append(record)
        lines.append("")

    out = Path(arguments.out)
    if (out / "views.txt").is_file():
        lines = [f"tile view {line}" for line in (out / "views.txt").read_text().splitlines()] + [""] + lines
    with open(out / "boundary.csv", "w", newline="") as file:
        writer = csv.DictWriter(file, list(everything[0]))
        writer.writeheader()
        for row in everything:
            writer.writerow({key: (f"{value:.1f}" if isinstance(value, float) and math.isfinite(value) else
                                   "" if isinstance(value, float) else value) for key, value in row.items()})
    with open(out / "worst.csv", "w", newline="") as file:
        writer = csv.DictWriter(file, list(worst_rows[0]))
        writer.writeheader()
        for row in worst_rows:
            writer.writerow({key: (f"{value:.1f}" if isinstance(value, float) and math.isfinite(value) else
                                   "" if isinstance(value, float) else value) for key, value in row.items()})
    (out / "table.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"(ps, slack; {out / 'boundary.csv'} has every tile pin, {out / 'worst.csv'} the rows above)")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "choose":
        parser = argparse.ArgumentParser()
        parser.add_argument("--flat", required=True)
        parser.add_argument("--block", required=True)
        parser.add_argument("--worst", type=int, default=5)
        parser.add_argument("--out", required=True)
        choose(parser.parse_args(sys.argv[2:]))
        return

    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="guntur_crc")
    parser.add_argument("--modes", nargs="+", default=["func", "standby", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True, help="%% for the corner")
    parser.add_argument("--tile-liberty", required=True, help="%% for the view (slow, fast)")
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-spef", required=True, help="%% for the corner")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--instance-constraints", required=True)
    parser.add_argument("--sdc-suffix", default="", help="added to each mode's SDC name (_1g25: func_1g25.sdc)")
    parser.add_argument("--worst", type=int, default=5, help="pins a class and side")
    parser.add_argument("--explain", type=int, default=3, help="of those, how many get their path times")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table-only", action="store_true", help="print the table of an earlier run")
    arguments = parser.parse_args()
    sessions = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    if arguments.table_only:
        folders = [Path(arguments.out) / f"{mode}_{corner}" for mode, corner in sessions]
        missing = [str(folder / level / name) for folder in folders for level in ("flat", "block")
                   for name in ("pins.tsv", "paths.json", "references.tsv") if not (folder / level / name).is_file()]
        if missing:
            fail("no earlier results in " + ", ".join(missing))
        summarize(arguments, sessions, folders)
        return

    # INPUTS
    libs = {"SS": arguments.slow_libs.split(), "FF": arguments.fast_libs.split()}
    needed = [Path(arguments.tile_netlist), Path(arguments.block_netlist)]
    for mode, corner in sessions:
        needed += [Path(lib) for lib in libs[corner]]
        sdc = f"{mode}{arguments.sdc_suffix}.sdc"
        needed += [Path(arguments.tile_spef.replace("%", corner)), Path(arguments.block_spef.replace("%", corner)),
                   Path(arguments.tile_liberty.replace("%", VIEWS[corner])), ROOT / "constraints" / arguments.top / sdc,
                   Path(arguments.instance_constraints) / sdc]
    missing = sorted({str(path) for path in needed if not path.is_file()})
    if missing:
        fail("missing input " + ", ".join(missing))
    if not all(libs[corner] for corner in arguments.corners):
        fail("no Liberty files for a corner")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    libs = {corner: [str(mended(Path(lib), out / "liberty").resolve()) for lib in names] for corner, names in libs.items()}

    # The tile's views can be rewritten while a run is on, so every session reads one copy.
    views = {}
    for corner in arguments.corners:
        view = Path(arguments.tile_liberty.replace("%", VIEWS[corner]))
        data = view.read_bytes()
        (out / "liberty").mkdir(exist_ok=True)
        (out / "liberty" / view.name).write_bytes(data)
        views[corner] = fingerprint(view, data)
        print(f"boundary paths: tile view {views[corner]}")
    arguments.tile_liberty = str(out / "liberty" / Path(arguments.tile_liberty).name)
    (out / "views.txt").write_text("".join(f"{view}\n" for view in views.values()))

    # SESSIONS
    jobs = min(arguments.threads, len(sessions))
    threads = max(1, arguments.threads // jobs)
    begin = time.monotonic()
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        finished = list(pool.map(lambda pair: analyse(arguments, *pair, libs[pair[1]], threads), sessions))
    problems = [problem for _, found, _ in finished for problem in found]
    print(f"boundary paths: {len(sessions)} modes and corners, {jobs} at once, {time.monotonic() - begin:.0f} s in all")
    for problem in problems:
        print(f"boundary paths: FAIL: {problem}")
    if problems:
        sys.exit(1)
    summarize(arguments, sessions, [folder for folder, _, _ in finished])


if __name__ == "__main__":
    main()
