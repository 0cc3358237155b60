#!/usr/bin/env python3
import argparse
import csv
import glob
import json
import os
import random
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import fourstate  # noqa: E402
from model.guntur_model.crc import FCS16, FCS32  # noqa: E402
from model.guntur_model.tile import CHANNELS  # noqa: E402
from model.guntur_model.traffic import frame_lanes, interleave, pack  # noqa: E402

TCL = os.path.join(ROOT, "scripts", "power_table.tcl")
BENCH = os.path.join(ROOT, "tests", "power", "power_tb.sv")
TILES = [f"u_tile{index}" for index in range(8)]
RAILS = ("VDD_RX", "VDD")
MODES = ("peak", "idle", "standby")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|FILLERxp5)")
SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDF|ASYNC_DFF|ICG)")
CLOCK_GATE = re.compile(r"^ICG")
ANNOTATED = ("vcd", "user", "saif")
WORDS = 4096  # traffic entries per port, as in the bench


class Stop(Exception):
    pass


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise Stop(f"{what} {path} does not exist")
    return path


def mw(watts):
    return f"{watts * 1e3:.4f}"


def write_csv(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)


# SIGN-OFF REPORTS

def read_figures(path):
    try:
        report = json.load(open(need_file(path, "sign-off report")))
    except json.JSONDecodeError as problem:
        raise Stop(f"{path} is not JSON: {problem}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Stop(f"{path} has no figures section")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Stop(f"{path} lacks the figures {', '.join(missing)}")
    if report.get("checks", {}).get("power", {}).get("status") != "pass":
        raise Stop(f"{path}: the power check did not pass")
    return {name: float(figures[name]) for name in FIGURES}


def read_instances(path):
    rows = {}
    with open(need_file(path, "instance power list")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Stop(f"{path}: header {header} is not {HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Stop(f"{path} line {number} not parsed: {line.strip()[:120]}")
            if fields[0] in rows:
                raise Stop(f"{path} line {number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise Stop(f"{path} lists no instances")
    return rows


# LAYOUT DATABASES

def openroad(environment, log, timeout):
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", TCL],
                                    env={**os.environ, **environment}, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Stop(f"openroad passed its limit of {timeout} s, see {log}")
    text = open(log).read()
    if result.returncode or "Error" in text or "POWER TABLE TCL DONE" not in text and \
            environment["POWER_TASK"] != "layout":
        lines = [line for line in text.splitlines() if "Error" in line or "ERROR" in line]
        raise Stop(f"openroad failed ({lines[:1] or 'exit ' + str(result.returncode)}), see {log}")
    return time.time() - started


def read_layout(odb, work, label, timeout):
    listing = os.path.join(work, f"{label}_layout.tsv")
    openroad({"POWER_TASK": "layout", "POWER_ODB": need_file(odb, "layout database"), "POWER_LISTING": listing},
             os.path.join(work, f"{label}_layout.log"), timeout)
    ports = {}
    cells = {}
    with open(need_file(listing, "layout listing")) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "PORT" and len(fields) == 3:
                ports[fields[1]] = fields[2]
            elif fields[0] == "INST" and len(fields) == 5:
                pins = []
                for pin in fields[4].split():
                    name, direction, net = pin.split(":", 2)
                    pins.append((name, direction, net))
                cells[fields[1].replace("\\", "")] = {"master": fields[2], "power": fields[3], "pins": pins}
            else:
                raise Stop(f"{listing} line {number} not parsed")
    return ports, cells


def clock_ports(sdc):
    names = []
    for line in open(need_file(sdc, "SDC")):
        if line.startswith("create_clock"):
            match = re.search(r"get_ports\s+\{?([^}\]]+)\}?\]", line)
            if not match:
                raise Stop(f"{sdc}: clock source not parsed in {line.strip()}")
            names += match.group(1).split()
    if not names:
        raise Stop(f"{sdc} creates no clock")
    return names


def clock_period_ns(sdc):
    """clk's period in a final SDC, which write_sdc gives in the kit's time unit (ps)."""
    periods = []
    for line in open(need_file(sdc, "SDC")):
        if line.startswith("create_clock") and re.search(r"get_ports\s+\{?clk\}?\]", line):
            match = re.search(r"-period\s+([0-9.]+)", line)
            if not match:
                raise Stop(f"{sdc}: clk period not parsed in {line.strip()}")
            periods.append(float(match.group(1)) / 1000)
    if len(periods) != 1:
        raise Stop(f"{sdc} creates {len(periods)} clocks on port clk")
    return periods[0]


def clock_tree(ports, cells, sources):
    """Cells from the clock ports to the flops' clock pins, clock gates included."""
    sinks = {}
    for name, cell in cells.items():
        for pin, direction, net in cell["pins"]:
            if direction == "INPUT":
                sinks.setdefault(net, []).append(name)
    pending = [ports[port] for port in sources if ports.get(port, "-") != "-"]
    if len(pending) != len(sources):
        raise Stop(f"clock ports {sources} not all found in the layout database")
    seen_nets = set(pending)
    tree = set()
    while pending:
        net = pending.pop()
        for name in sinks.get(net, []):
            master = cells[name]["master"]
            if name in tree or (SEQUENTIAL.match(master) and not CLOCK_GATE.match(master)):
                continue
            if master == "crc_tile":
                continue
            tree.add(name)
            for _, direction, output in cells[name]["pins"]:
                if direction == "OUTPUT" and output not in seen_nets:
                    seen_nets.add(output)
                    pending.append(output)
    return tree


def check_cover(instances, cells, label):
    listed = set(instances)
    placed = set(cells)
    missing = sorted(placed - listed)
    extra = sorted(listed - placed)
    if missing or extra:
        raise Stop(f"{label}: the instance list does not cover the layout database ({len(missing)} cells "
                   f"not listed, such as {missing[:1]}, {len(extra)} listed and not placed, such as {extra[:1]})")


# UNITS

def unit_of(name, master, clock_cells):
    if "/" in name:
        return name.split("/")[0]
    if PHYSICAL.match(master):
        return "physical cells"
    if name in clock_cells:
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    return "top-level logic"


def kind_of(name, master, clock_cells):
    if name in clock_cells:
        return "clock_tree"
    if SEQUENTIAL.match(master):
        return "flops"
    return "other"


def unit_rows(level, instances, cells, clock_cells, skip):
    units = {}
    for name, (master, internal, switching, leakage, total) in instances.items():
        if master in skip:
            continue
        unit = unit_of(name, master, clock_cells)
        entry = units.setdefault(unit, {"flops": 0.0, "clock_tree": 0.0, "other": 0.0, "cells": 0})
        entry[kind_of(name, master, clock_cells)] += total
        entry["cells"] += 1
    rows = []
    for unit, entry in sorted(units.items(), key=lambda item: -sum(item[1][k] for k in ("flops", "clock_tree", "other"))):
        total = entry["flops"] + entry["clock_tree"] + entry["other"]
        rows.append([level, unit, entry["cells"], mw(entry["flops"]), mw(entry["clock_tree"]), mw(entry["other"]),
                     mw(total)])
    return rows


def rail_sums(instances, cells, skip, label):
    sums = {}
    for name, (master, internal, switching, leakage, total) in instances.items():
        if master in skip:
            continue
        rail = cells[name]["power"]
        if rail not in RAILS:
            if PHYSICAL.match(master) and total == 0:
                continue
            raise Stop(f"{label} cell {name} ({master}) has its power pin on {rail}")
        entry = sums.setdefault(rail, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), 1):
            entry[index] += value
    return sums


# STATIC TABLES FROM SIGN-OFF'S OWN RUN

def static_tables(args, layouts):
    out = args.out
    tile_figures = read_figures(args.tile_report)
    block_figures = read_figures(args.block_report)
    tile_instances = read_instances(args.tile_instances)
    block_instances = read_instances(args.block_instances)
    (tile_ports, tile_cells), (block_ports, block_cells) = layouts
    check_cover(tile_instances, tile_cells, "tile")
    check_cover(block_instances, block_cells, "block")
    tile_clock = clock_tree(tile_ports, tile_cells, clock_ports(args.tile_sdc))
    block_clock = clock_tree(block_ports, block_cells, clock_ports(args.block_sdc))

    # The instance lists must add up to sign-off's own totals.
    tile_sum = sum(row[4] for row in tile_instances.values()) * 1e3
    block_sum = sum(row[4] for row in block_instances.values() if row[0] != "crc_tile") * 1e3
    block_own = block_figures["power_mw"] - block_figures["macro_power_mw"]
    for label, listed, reported in (("tile", tile_sum, tile_figures["power_mw"]), ("block own", block_sum, block_own)):
        if abs(listed - reported) > 0.002 * reported:
            raise Stop(f"{label}: instance list adds up to {listed:.4f} mW, report gives {reported:.4f} mW")

    # GROUPS
    rows = [["crc_tile", name, f"{value:.4f}"] for name, value in tile_figures.items()]
    rows += [["guntur_crc", name, f"{value:.4f}"] for name, value in block_figures.items()]
    rows.append(["guntur_crc", "own_power_mw (power_mw - macro_power_mw)", f"{block_own:.4f}"])
    rows.append(["guntur_crc", "8 x crc_tile power_mw", f"{8 * tile_figures['power_mw']:.4f}"])
    rows.append(["guntur_crc", "own + 8 x crc_tile", f"{block_own + 8 * tile_figures['power_mw']:.4f}"])
    write_csv(os.path.join(out, "group.csv"), ["level", "figure", "mW"], rows)
    groups = rows

    # UNITS
    rows = unit_rows("crc_tile", tile_instances, tile_cells, tile_clock, set())
    rows += unit_rows("guntur_crc own", block_instances, block_cells, block_clock, {"crc_tile"})
    write_csv(os.path.join(out, "unit.csv"),
              ["level", "unit", "cells", "flops_mW", "clock_tree_mW", "other_mW", "total_mW"], rows)
    units = rows

    # RAILS
    tile_rails = rail_sums(tile_instances, tile_cells, set(), "tile")
    block_rails = rail_sums(block_instances, block_cells, {"crc_tile"}, "block")
    if set(block_rails) != {"VDD"}:
        raise Stop(f"block's own cells on {sorted(block_rails)}, expected VDD only")
    rows = []
    for rail in RAILS:
        if rail in tile_rails:
            count, *values = tile_rails[rail]
            rows.append(["crc_tile", rail, count, *[mw(value) for value in values]])
    count, *values = block_rails["VDD"]
    rows.append(["guntur_crc own", "VDD", count, *[mw(value) for value in values]])
    for rail in RAILS:
        own = block_rails.get(rail, [0, 0.0, 0.0, 0.0, 0.0])
        tile = tile_rails.get(rail, [0, 0.0, 0.0, 0.0, 0.0])
        rows.append(["guntur_crc own + 8 x crc_tile", rail, own[0] + 8 * tile[0],
                     *[mw(own[index] + 8 * tile[index]) for index in range(1, 5)]])
    write_csv(os.path.join(out, "rail.csv"),
              ["level", "rail", "cells", "internal_mW", "switching_mW", "leakage_mW", "total_mW"], rows)
    return {"groups": groups, "units": units, "rails": rows, "tile_figures": tile_figures,
            "block_figures": block_figures, "block_own": block_own}


# MODE SIMULATIONS

def traffic(work, seed):
    """Back-to-back frames of the minimum length (5 bytes) on every channel of every port."""
    rng = random.Random(f"power-{seed}")
    masks = [rng.getrandbits(16) for _ in range(8)]
    ports = []
    for port in range(8):
        streams = []
        for chan in range(CHANNELS):
            fcs = FCS32 if (masks[port] >> chan) & 1 else FCS16
            lanes = []
            for _ in range(250):
                lanes += frame_lanes(rng, fcs, 5)
            streams.append(pack(chan, lanes))
        ports.append(interleave(rng, streams, idle_rate=0.0))
    length = len(ports[0])
    if any(len(words) != length for words in ports) or length > WORDS:
        raise Stop(f"traffic of {[len(words) for words in ports]} words per port, the bench holds {WORDS}")
    lines = []
    for words in ports:
        for index in range(WORDS):
            word = words[index] if index < length else None
            if word is None:
                lines.append("0" * 24)
            else:
                lines.append(f"{1 << 92 | word.lane_valid << 84 | word.sof << 76 | word.eof << 68 | word.chan << 64 | word.data:024x}")
    with open(os.path.join(work, "traffic.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(work, "traffic_words.hex"), "w") as handle:
        handle.write(f"{length:08x}\n")
    with open(os.path.join(work, "fcs32_mask.hex"), "w") as handle:
        handle.write("\n".join(f"{mask:08x}" for mask in masks) + "\n")
    return length


def build_bench(args, work):
    os.makedirs(work, exist_ok=True)
    model_files, models = fourstate.read_models(args.models)
    flops = {name for name, cell in models.items() if cell["flop"]}
    block_text = open(need_file(args.block_netlist, "block netlist")).read()
    tile_text = open(need_file(args.tile_netlist, "tile netlist")).read()
    block = fourstate.parse_netlist(block_text)
    tile = fourstate.parse_netlist(tile_text)
    for name in set(block) & set(tile):
        if block[name]:
            raise Stop(f"module {name} is defined in both netlists")
        del block[name]
    fourstate.walk({**block, **tile}, models, "guntur_crc")
    with open(os.path.join(work, "block.v"), "w") as handle:
        handle.write(fourstate.rewrite(block_text, block, flops))
    with open(os.path.join(work, "tile.v"), "w") as handle:
        handle.write(fourstate.rewrite(tile_text, tile, flops))
    with open(os.path.join(work, "power_cells.v"), "w") as handle:
        handle.write(fourstate.flop_wrappers(models, flops, "0.01"))
    with open(os.path.join(work, "power_scopes.vh"), "w") as handle:
        handle.write("$dumpvars(1, dut);\n")
        handle.writelines(f"$dumpvars(1, dut.{tile_name});\n" for tile_name in args.mode_tiles)
    words = traffic(work, args.seed)

    command = ["iverilog", "-g2012", "-o", os.path.join(work, "power.vvp"), "-I", work, "-s", "power_tb", BENCH,
               os.path.join(work, "power_cells.v"), os.path.join(work, "block.v"), os.path.join(work, "tile.v"),
               *model_files]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(work, "compile.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if "error" in line.lower() and "sorry" not in line]
    if result.returncode or errors:
        raise Stop(f"iverilog failed ({errors[:1]}), see {work}/compile.log")
    return words


def window_of(args, mode):
    return args.peak_window_ns if mode == "peak" else args.window_ns


def simulate(args, work, mode):
    started = time.time()
    log_path = os.path.join(work, f"{mode}.log")
    vcd = os.path.join(work, f"{mode}.vcd")
    with open(log_path, "w") as log:
        job = subprocess.Popen(["vvp", "-n", "power.vvp", f"+mode={mode}", f"+settle={args.settle_cycles}",
                                f"+window_ns={window_of(args, mode)}", f"+period_ns={args.period_ns:g}",
                                f"+dump={mode}.vcd"],
                               cwd=work, stdout=log, stderr=subprocess.STDOUT)
        try:
            job.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            job.kill()
            job.wait()
            raise Stop(f"{mode} simulation passed its limit of {args.timeout} s, see {log_path}")
    text = open(log_path).read()
    if job.returncode or "FAIL" in text or f"DONE {mode}" not in text:
        failed = [line for line in text.splitlines() if line.startswith("FAIL")]
        raise Stop(f"{mode} simulation failed ({failed[:1]}), see {log_path}")
    check_period(args, text, log_path)
    notes = [line for line in text.splitlines() if line.startswith("NOTE")]
    return vcd, notes, time.time() - started


def check_period(args, text, log_path):
    # Logs of the bench from before the period became a plusarg state none, and were run at 1 ns.
    stated = re.search(r"^NOTE clk period ([0-9.]+) ns$", text, re.M)
    period = float(stated.group(1)) if stated else 1.0
    if abs(period - args.period_ns) > 1e-6:
        raise Stop(f"{log_path}: the bench ran clk at {period:g} ns, not at {args.period_ns:g} ns")


# ACTIVITY OF A VCD WINDOW

def vcd_activity(path, scope, window_ns):
    """Transition density (per second) and duty of every net bit dumped in one scope."""
    target = scope.split("/")
    stack = []
    bits = {}
    names = []
    with open(need_file(path, "VCD")) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var" and stack == target:
                width, code, name = int(words[2]), words[3], words[4].lstrip("\\")
                if width == 1:
                    entries = [len(names)]
                    names.append(name)
                else:
                    high, low = (int(value) for value in words[5].strip("[]").split(":"))
                    step = -1 if high >= low else 1
                    entries = []
                    for index in range(high, low + step, step):
                        entries.append(len(names))
                        names.append(f"{name}[{index}]")
                bits.setdefault(code, []).extend(entries)
            elif words[0] == "$enddefinitions":
                break
        if not names:
            raise Stop(f"{path} has no nets in scope {scope}")

        count = len(names)
        value = ["x"] * count
        since = [0] * count
        high = [0] * count
        toggles = [0] * count
        start = None
        now = 0
        for line in handle:
            head = line[0]
            if head == "#":
                time_ps = int(line[1:])
                if start is None:
                    start = time_ps
                    since = [time_ps] * count
                elif time_ps > start + window_ns * 1000:
                    break
                now = time_ps
                continue
            if head in "01xzXZ":
                code = line[1:].strip()
                changes = [(index, head.lower()) for index in bits.get(code, ())]
            elif head == "b":
                digits, code = line[1:].split()
                entries = bits.get(code)
                if entries is None:
                    continue
                digits = digits.lower()
                pad = digits[0] if digits[0] in "xz" else "0"
                digits = digits.rjust(len(entries), pad)
                changes = zip(entries, digits)
            else:
                continue
            for index, new in changes:
                old = value[index]
                if new == old:
                    continue
                if old == "1":
                    high[index] += now - since[index]
                if old in "01" and new in "01":
                    toggles[index] += 1
                value[index] = new
                since[index] = now
    if start is None:
        raise Stop(f"{path} holds no value changes")

    # Times are in picoseconds. The dump must reach the window's end.
    end = start + window_ns * 1000
    if now < end - 1000:
        raise Stop(f"{path} ends at {now} ps, the window runs from {start} ps to {end} ps")
    seconds = window_ns * 1e-9
    activity = {}
    for index, name in enumerate(names):
        if value[index] == "1":
            high[index] += end - since[index]
        activity[name] = (toggles[index] / seconds, high[index] / (end - start))
    return activity


def write_activity(activity, path):
    with open(path, "w") as handle:
        for name, (density, duty) in activity.items():
            handle.write(f"set {{::activity({name})}} {{{density:.6g} {duty:.6g}}}\n")


def reused(args, work, mode):
    vcd = need_file(os.path.join(work, f"{mode}.vcd"), "VCD of the last run")
    text = open(need_file(os.path.join(work, f"{mode}.log"), "log of the last run")).read()
    if "FAIL" in text or f"{mode} mode reached" not in text:
        raise Stop(f"the last {mode} run did not reach its mode")
    check_period(args, text, os.path.join(work, f"{mode}.log"))
    return vcd, [line for line in text.splitlines() if line.startswith("NOTE")], 0.0


# POWER OF A WINDOW

def window_power(args, work, mode, vcd, scope, level):
    label = f"{mode}_{scope.split('/')[-1] if level == 'tile' else 'block'}"
    output = os.path.join(work, f"{label}.tsv")
    activity = vcd_activity(vcd, scope, window_of(args, mode))
    write_activity(activity, output + ".activity.tcl")
    environment = {
        "POWER_TASK": "power",
        "POWER_LIBS": " ".join(args.libraries + ([args.tile_liberty] if level == "block" else [])),
        "POWER_ODB": args.tile_odb if level == "tile" else args.block_odb,
        "POWER_SPEF": args.tile_spef if level == "tile" else args.block_spef,
        "POWER_SDC": args.tile_sdc if level == "tile" else args.block_sdc,
        "POWER_ACTIVITY": output + ".activity.tcl",
        "POWER_SKIP_CELLS": "crc_tile",
        "POWER_OUTPUT": output,
    }
    seconds = openroad(environment, os.path.join(work, f"{label}.log"), args.timeout)
    origins = {}
    active = 0
    for line in open(need_file(output + ".pins", "pin summary")):
        fields = line.split()
        if fields[0] == "origin" and len(fields) == 3:
            origins[fields[1]] = int(fields[2])
        elif fields[0] == "active" and len(fields) == 2:
            active = int(fields[1])
        else:
            raise Stop(f"{output}.pins: line not parsed: {line.strip()}")
    pins = sum(origins.values())
    annotated = sum(count for origin, count in origins.items() if origin in ANNOTATED)
    share = 100.0 * (pins - annotated) / pins if pins else 100.0
    if share > args.max_unannotated:
        raise Stop(f"{label}: {pins - annotated} of {pins} pins ({share:.1f} %) have no activity from {vcd} "
                   f"(origins {origins}), more than {args.max_unannotated} %")
    return label, read_instances(output), share, active, pins, seconds


def mode_tables(args, layouts):
    work = os.path.join(args.out, "modes")
    started = time.time()
    if args.reuse_simulations:
        simulations = {mode: reused(args, work, mode) for mode in args.modes}
        words = None
    else:
        words = build_bench(args, work)
        print(f"bench built in {time.time() - started:.0f} s, {words} traffic words per port", flush=True)
        with ThreadPoolExecutor(max_workers=max(1, min(args.threads, len(args.modes)))) as pool:
            runs = {mode: pool.submit(simulate, args, work, mode) for mode in args.modes}
            simulations = {mode: future.result() for mode, future in runs.items()}
    for mode, (vcd, notes, seconds) in simulations.items():
        for note in notes:
            print(f"{mode}: {note}")
        print(f"{mode}: simulated in {seconds:.0f} s, VCD {os.path.getsize(vcd) / 1e6:.0f} MB", flush=True)

    jobs = []
    for mode in args.modes:
        vcd = simulations[mode][0]
        jobs += [(mode, vcd, f"power_tb/dut/{tile_name}", "tile") for tile_name in args.mode_tiles]
        jobs.append((mode, vcd, "power_tb/dut", "block"))
    with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        futures = [(job, pool.submit(window_power, args, work, *job)) for job in jobs]
        results = [(job, future.result()) for job, future in futures]

    (tile_ports, tile_cells), (block_ports, block_cells) = layouts
    rows = []
    annotation = []
    for mode in args.modes:
        tile_rails = {rail: 0.0 for rail in RAILS}
        own = {rail: 0.0 for rail in RAILS}
        for (job_mode, _, scope, level), (label, instances, share, active, pins, seconds) in results:
            if job_mode != mode:
                continue
            annotation.append([label, pins, f"{share:.2f}", active, f"{seconds:.0f}"])
            cells = tile_cells if level == "tile" else block_cells
            sums = rail_sums(instances, cells, {"crc_tile"}, label)
            for rail, entry in sums.items():
                if level == "tile":
                    tile_rails[rail] += entry[4] / len(args.mode_tiles)
                else:
                    own[rail] += entry[4]
        for rail in RAILS:
            counted = not (mode == "standby" and rail == "VDD_RX")
            block_total = own[rail] + 8 * tile_rails[rail]
            rows.append([mode, rail, "yes" if counted else "no, rail off", mw(tile_rails[rail]), mw(own[rail]),
                         mw(block_total) if counted else "0 (off)", mw(block_total)])
    write_csv(os.path.join(args.out, "mode_rail.csv"),
              ["mode", "rail", "counted", "tile_mW", "block_own_mW", "block_mW", "block_as_simulated_mW"], rows)
    write_csv(os.path.join(args.out, "annotation.csv"),
              ["run", "pins", "unannotated_percent", "pins_toggling", "seconds"], annotation)
    return {"rows": rows, "annotation": annotation, "words": words,
            "notes": {mode: simulations[mode][1] for mode in args.modes},
            "sim_seconds": {mode: simulations[mode][2] for mode in args.modes}}


# SUMMARY

def summary(args, static, modes):
    lines = [f"Power of {args.block_odb}", ""]
    lines.append("Sign-off's figures, as read (mW)")
    lines += [f"  {level:<12} {figure:<44} {value}" for level, figure, value in static["groups"]]
    lines.append("")
    lines.append("Units, from sign-off's instance lists (mW: flops, clock tree, other, total)")
    lines += [f"  {level:<15} {unit:<22} {cells:>7} {flops:>9} {clock:>9} {other:>9} {total:>9}"
              for level, unit, cells, flops, clock, other, total in static["units"]]
    lines.append("")
    lines.append("Rails, from sign-off's instance lists and the power pins in the layout databases (mW: internal, "
                 "switching, leakage, total)")
    lines += [f"  {level:<30} {rail:<7} {cells:>8} {internal:>9} {switching:>9} {leakage:>9} {total:>9}"
              for level, rail, cells, internal, switching, leakage, total in static["rails"]]
    if modes:
        lines.append("")
        lines.append(f"Modes, from Icarus runs of the final netlists with clk at {args.period_ns:g} ns, a window of "
                     f"{args.peak_window_ns} ns (peak) or {args.window_ns} ns (idle, standby) starting "
                     f"{args.settle_cycles} cycles after the mode was reached, typical corner (mW)")
        lines.append(f"  Tile figures are the mean of {', '.join(args.mode_tiles)}, and the block counts eight tiles "
                     "at that mean.")
        lines.append("  In standby VDD_RX is off, so its cells draw nothing and only VDD cells are counted.")
        lines += [f"  {mode:<8} {rail:<7} {counted:<13} tile {tile:>9}  own {own:>9}  block {block:>9}"
                  for mode, rail, counted, tile, own, block, _ in modes["rows"]]
        peak = sum(float(row[6]) for row in modes["rows"] if row[0] == "peak")
        signoff = static["block_figures"]["power_mw"]
        if "peak" in args.modes:
            lines.append(f"  Peak window {peak:.2f} mW against sign-off's {signoff:.2f} mW "
                         f"({100 * (peak - signoff) / signoff:+.1f} %). Sign-off averages its whole bench run, bring-up "
                         "and the final reset included, and its pass-through bus is valid in 87 % of cycles. This "
                         "window holds traffic only, with the bus valid in every cycle.")
        lines.append("  Unannotated pins: " + ", ".join(f"{run} {share} %" for run, _, share, _, _ in modes["annotation"]))
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(text)
    print(text)


def layouts_of(args):
    work = os.path.join(args.out, "layout")
    os.makedirs(work, exist_ok=True)
    with ThreadPoolExecutor(max_workers=min(2, args.threads)) as pool:
        tile = pool.submit(read_layout, args.tile_odb, work, "tile", args.timeout)
        block = pool.submit(read_layout, args.block_odb, work, "block", args.timeout)
        return tile.result(), block.result()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--block-report", required=True)
    parser.add_argument("--tile-instances", required=True)
    parser.add_argument("--block-instances", required=True)
    parser.add_argument("--tile-odb", required=True)
    parser.add_argument("--block-odb", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--tile-sdc", required=True)
    parser.add_argument("--block-sdc", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--block-spef", required=True)
    parser.add_argument("--tile-liberty", required=True, help="the tile's typical timing model, for the block")
    parser.add_argument("--libraries", required=True, help="kit Liberty files of the typical corner")
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("--modes", default="peak idle standby")
    parser.add_argument("--mode-tiles", default="u_tile0")
    parser.add_argument("--window-ns", type=int, default=2000)
    parser.add_argument("--peak-window-ns", type=int, default=250)
    parser.add_argument("--reuse-simulations", action="store_true", help="read the VCDs of the last run")
    parser.add_argument("--settle-cycles", type=int, default=200)
    parser.add_argument("--period-ns", type=float, default=1.0, help="clk's period in the bench, as in the final SDC")
    parser.add_argument("--max-unannotated", type=float, default=5.0, help="percent of pins")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--static-only", action="store_true")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.modes = args.modes.split()
    args.mode_tiles = args.mode_tiles.split()
    args.libraries = args.libraries.split()

    started = time.time()
    try:
        unknown = [mode for mode in args.modes if mode not in MODES]
        if unknown or not args.modes:
            raise Stop(f"unknown modes {unknown}, known are {MODES}")
        if not args.libraries:
            raise Stop("no Liberty files given")
        for path in args.libraries + [args.tile_liberty, args.tile_spef, args.block_spef, args.tile_sdc,
                                      args.block_sdc, args.tile_netlist, args.block_netlist]:
            need_file(path, "input")
        bad_tiles = [name for name in args.mode_tiles if name not in TILES]
        if bad_tiles or not args.mode_tiles:
            raise Stop(f"tiles {args.mode_tiles} are not among {TILES}")

        # The bench must run clk at the layout's period, and each window must hold whole cycles.
        for sdc in (args.tile_sdc, args.block_sdc):
            period = clock_period_ns(sdc)
            if abs(period - args.period_ns) > 1e-6:
                raise Stop(f"{sdc} has clk at {period:g} ns, the bench was given {args.period_ns:g} ns")
        for window in (args.window_ns, args.peak_window_ns):
            cycles = window / args.period_ns
            if abs(cycles - round(cycles)) > 1e-6:
                raise Stop(f"a window of {window} ns holds {cycles:g} clk cycles of {args.period_ns:g} ns, "
                           "not a whole number")
        os.makedirs(args.out, exist_ok=True)
        layouts = layouts_of(args)
        static = static_tables(args, layouts)
        print(f"static tables in {time.time() - started:.0f} s", flush=True)
        modes = None if args.static_only else mode_tables(args, layouts)
        summary(args, static, modes)
    except Stop as problem:
        print(f"POWER TABLE FAIL: {problem}")
        sys.exit(1)
    print(f"POWER TABLE DONE in {time.time() - started:.0f} s, tables in {args.out}")


if __name__ == "__main__":
    main()
