#!/usr/bin/env python3
import argparse
import csv
import os
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# Plain python3 hands over to OpenROAD's interpreter, which has odb.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", __file__, *sys.argv[1:]])

from ir_reports import (IR_LOAD, IR_MAX, SUPPLIES, block_figures, by_tile, combine, item, level_drops, load_report,
                        missed, print_table, read_voltages, workload_power, write_table)

RAIL_SCRIPT = Path(__file__).resolve().with_name("ir_block_rail.tcl")
RAIL_TIMEOUT = 1800    # seconds for one net
POWER_AGREE = 1e-4     # relative, between a power report's instances and its total

failures = []


def check(ok, text):
    print(("PASS  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


# TILE POWER PER SUPPLY PORT

def read_instance_power(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        raise ValueError(f"{path}: no instance power table")
    return {row["instance"]: (row["cell"], float(row["total_w"])) for row in rows}


def tile_port_power(database, power_path, total_mw):
    """Watts drawn through each supply port of the tile, from its own power report."""
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    master = block.getName()

    supplies = {}
    for inst in block.getInsts():
        nets = {iterm.getNet().getName() for iterm in inst.getITerms()
                if iterm.getNet() is not None and iterm.getNet().getSigType() in ("POWER", "GROUND")}
        supplies[inst.getName().replace("\\", "")] = nets

    ports = {}
    for bterm in block.getBTerms():
        if bterm.getNet().getSigType() in ("POWER", "GROUND"):
            ports[bterm.getName()] = bterm.getNet().getName()
    watts = dict.fromkeys(ports, 0.0)

    powers = read_instance_power(power_path)
    unlisted = [name for name in supplies if name not in powers]
    if unlisted:
        raise ValueError(f"{power_path} leaves out {len(unlisted)} instances of {database}, such as {unlisted[0]}")
    for name, (cell, power) in powers.items():
        if name not in supplies:
            raise ValueError(f"{power_path}: {name} is not in {database}")
        if power > 0 and not supplies[name]:
            raise ValueError(f"{name} draws {power} W but has no supply")
        for port, net in ports.items():
            if net in supplies[name]:
                watts[port] += power

    listed = sum(power for cell, power in powers.values())
    if abs(listed * 1e3 - total_mw) > POWER_AGREE * total_mw:
        raise ValueError(f"{power_path} adds up to {listed * 1e3:.4f} mW, its report to {total_mw:.4f} mW")
    return master, watts


# ONE NET OF THE BLOCK

def run_rail(net, loading, folder, environment):
    folder.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    with open(folder / "rail.log", "w") as log:
        try:
            result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(RAIL_SCRIPT)],
                                    cwd=folder, env={**os.environ, **environment, "IR_NET": net},
                                    stdout=log, stderr=subprocess.STDOUT, timeout=RAIL_TIMEOUT)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    seconds = time.monotonic() - started
    text = (folder / "rail.log").read_text()
    problems = [line for line in text.splitlines() if line.startswith(("[ERROR", "[WARNING PSM", "Error"))]
    if f"All shapes on net {net} are connected" not in text:
        problems.append("no report that the net is connected")
    if code != 0 or "RAIL DONE" not in text or problems:
        raise RuntimeError(f"{net} {loading}: exit {code}, {problems[:3] or 'no RAIL DONE'}, see {folder}/rail.log")
    return seconds


def main(arguments):
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    volts = arguments.supply_volts
    with open(arguments.limits, "rb") as handle:
        share = tomllib.load(handle)["limits"]["ir_drop_pct"]

    # SIGN-OFF INPUTS
    tile_report = load_report(arguments.tile_report, arguments.tile_database)
    block_report = load_report(arguments.block_report, arguments.block_database)
    tile_mw = workload_power(tile_report)
    block_mw = workload_power(block_report)
    macro_mw = block_report["checks"]["power"]["figures"]["macro_power_mw"]["value"]
    print(f"info  tile power/total: {item(tile_report, 'power', 'total')}")
    print(f"info  block power/total: {item(block_report, 'power', 'total')}")

    master, port_watts = tile_port_power(arguments.tile_database,
                                         Path(arguments.tile_report).parent / "power" / "instances.tsv", tile_mw)
    print(f"info  {master} power per supply port: "
          + ", ".join(f"{port} {watts * 1e3:.3f} mW" for port, watts in port_watts.items()))

    # Sign-off gives every supply port of a tile the tile's whole power.
    loadings = {"own": port_watts, "counted": dict.fromkeys(port_watts, tile_mw * 1e-3)}
    for loading, watts in loadings.items():
        with open(out / f"macro_power_{loading}.csv", "w") as handle:
            handle.writelines(f"{master},{port},{power!r}\n" for port, power in watts.items())

    cells = read_instance_power(Path(arguments.block_report).parent / "power" / "instances.tsv")
    cell_watts = {name: power for name, (cell, power) in cells.items() if cell != master and power > 0}
    cell_mw = sum(cell_watts.values()) * 1e3
    if abs(cell_mw - (block_mw - macro_mw)) > POWER_AGREE * block_mw:
        raise ValueError(f"the block's own cells add up to {cell_mw:.4f} mW, its report to {block_mw - macro_mw:.4f} mW")
    with open(out / "cell_power.csv", "w") as handle:
        handle.writelines(f"{name},{power!r}\n" for name, power in cell_watts.items())
    print(f"info  block's own cells: {len(cell_watts)} with power, {cell_mw:.3f} mW")

    with open(arguments.bumps, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    for net in SUPPLIES:
        if not sources.get(net):
            raise ValueError(f"{arguments.bumps}: no power.sources.{net}")
        with open(out / f"{net}.bumps", "w") as handle:
            handle.writelines(f"{layer} {x} {y}\n" for layer, x, y in sources[net])

    # ANALYSIS
    # VSS carries every current, so sign-off's count is already right for it.
    runs = [("VDD", "own"), ("VDD_RX", "own"), ("VSS", "own"), ("VDD", "counted"), ("VDD_RX", "counted")]
    common = {"IR_DATABASE": str(Path(arguments.block_database).resolve()), "IR_SUPPLY_VOLTS": str(volts),
              "IR_CELL_POWERS": str(out / "cell_power.csv")}

    def start(run):
        net, loading = run
        environment = {**common, "IR_BUMPS": str(out / f"{net}.bumps"),
                       "IR_MACRO_POWERS": str(out / f"macro_power_{loading}.csv")}
        return run_rail(net, loading, out / f"{net}.{loading}", environment)

    with ThreadPoolExecutor(arguments.threads) as pool:
        seconds = dict(zip(runs, pool.map(start, runs)))
    for (net, loading), time_taken in seconds.items():
        print(f"info  {net} with {loading} currents: {time_taken:.0f} s")

    figures = {}
    for net, loading in runs:
        path = out / f"{net}.{loading}" / "voltages.csv"
        figures[net, loading] = by_tile(read_voltages(path, net, volts), path)
    figures["VSS", "counted"] = figures["VSS", "own"]

    # AGREEMENT WITH SIGN-OFF ON THE SAME CURRENTS
    signoff = block_figures(block_report, Path(arguments.block_report).parent / "ir", volts)
    worst = level_drops(block_report)
    print(f"info  block drop in % of {volts} V with sign-off's currents, own against sign-off, "
          f"to agree within {arguments.tolerance} points")
    for net in SUPPLIES:
        own = figures[net, "counted"]
        deviation = max(abs(own[name] - signoff[net][name]) for name in signoff[net])
        print(f"info  {net:7}" + " ".join(f"{name.replace('u_tile', 't')} {own[name]:.3f}/{signoff[net][name]:.3f}"
                                          for name in signoff[net]))
        check(deviation <= arguments.tolerance and abs(max(own.values()) - worst[net][0]) <= arguments.tolerance,
              f"{net} own analysis with sign-off's currents: worst {max(own.values()):.3f}% against sign-off's "
              f"{worst[net][0]:.3f}%, largest difference at a tile or the top cells {deviation:.4f} points, "
              f"at most {arguments.tolerance}")

    # OWN FIGURES
    tile = {net: figure[0] for net, figure in level_drops(tile_report).items()}
    rows = combine(tile, {net: figures[net, "own"] for net in SUPPLIES})
    print(f"info  drop in % of {volts} V with each supply's own currents: tile sign-off and own block analysis at "
          f"the measured power, total at {IR_LOAD} x peak power; block at most {share}%, total at most "
          f"{IR_MAX:.0f}% (* a miss)")
    print_table(rows, share)
    write_table(rows, out / "ir_block_rails.csv", share)
    print(f"info  table written to {out / 'ir_block_rails.csv'}")

    for net in SUPPLIES:
        net_rows = [row for row in rows if row[1] == net]
        block_worst = max(net_rows, key=lambda row: row[3])
        total_worst = max(net_rows, key=lambda row: row[4])
        over = [row[0] for row in net_rows if missed(row, share)]
        check(not over, f"{net} with its own currents: block {block_worst[3]:.3f}% at {block_worst[0]} (at most "
                        f"{share}%), {IR_LOAD} x ({total_worst[2]:.3f} + {total_worst[3]:.3f}) = {total_worst[4]:.3f}% "
                        f"at {total_worst[0]} (at most {IR_MAX:.0f}%)" + (f", missed at {' '.join(over)}" if over else ""))


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--block-database", required=True)
    parser.add_argument("--tile-database", required=True)
    parser.add_argument("--block-report", required=True, help="with the ir and power folders beside it")
    parser.add_argument("--tile-report", required=True, help="with the power folder beside it")
    parser.add_argument("--bumps", required=True, help="TOML with power.sources per supply")
    parser.add_argument("--limits", required=True, help="TOML with the block's limits.ir_drop_pct")
    parser.add_argument("--supply-volts", type=float, required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="percentage points")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", required=True)
    try:
        main(parser.parse_args())
    except Exception as error:
        check(False, f"own block IR analysis: {type(error).__name__} {error}")
    print(f"{len(failures)} failed")
    sys.exit(1 if failures else 0)
