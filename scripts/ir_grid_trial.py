#!/usr/bin/env python3
import argparse
import csv
import os
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from ir_reports import SUPPLIES, TILES, load_report, workload_power

HERE = Path(__file__).resolve().parent
GRID_SCRIPT = HERE.parent / "flow" / "guntur_crc" / "grid_trial.tcl"
RAIL_SCRIPT = HERE / "ir_block_rail.tcl"
RAIL_TIMEOUT = 1800


def openroad(script, folder, environment, log_name):
    with open(folder / log_name, "w") as log:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                                cwd=folder, env={**os.environ, **environment}, stdout=log,
                                stderr=subprocess.STDOUT, timeout=RAIL_TIMEOUT)
    text = (folder / log_name).read_text()
    errors = [line for line in text.splitlines() if line.startswith(("[ERROR", "Error"))]
    if result.returncode != 0 or errors:
        raise RuntimeError(f"{folder / log_name}: exit {result.returncode}, {errors[:3]}")
    return text


def main(arguments):
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    rails = Path(arguments.rail_inputs).resolve()
    for name in ("cell_power.csv", "macro_power_counted.csv", "macro_power_own.csv"):
        if not (rails / name).is_file():
            raise FileNotFoundError(f"{rails / name}: run make targets on the layout first")

    # GRID
    openroad(GRID_SCRIPT, out, {"TRIAL_ODB": str(Path(arguments.database).resolve()),
                                "TRIAL_PDN": str(Path(arguments.pdn).resolve()),
                                "TRIAL_BUMPS": str(Path(arguments.bumps).resolve())}, "grid.log")
    with open(out / "bumps.toml", "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    for net in SUPPLIES:
        with open(out / f"{net}.bumps", "w") as handle:
            handle.writelines(f"{layer} {x} {y}\n" for layer, x, y in sources[net])

    # STATIC DROP
    # Sign-off's count gives each tile's whole power to every supply. VDD also runs with each
    # tile's own VDD current.
    runs = [("VDD", "counted"), ("VDD_RX", "counted"), ("VSS", "counted"), ("VDD", "own")]

    def rail(run):
        net, loading = run
        folder = out / f"{net}.{loading}"
        folder.mkdir(exist_ok=True)
        text = openroad(RAIL_SCRIPT, folder, {
            "IR_DATABASE": str(out / "trial.odb"), "IR_NET": net, "IR_BUMPS": str(out / f"{net}.bumps"),
            "IR_SUPPLY_VOLTS": str(arguments.supply_volts), "IR_CELL_POWERS": str(rails / "cell_power.csv"),
            "IR_MACRO_POWERS": str(rails / f"macro_power_{loading}.csv")}, "rail.log")
        if "RAIL DONE" not in text:
            raise RuntimeError(f"{folder}/rail.log has no RAIL DONE")
        with open(folder / "voltages.csv", newline="") as handle:
            rows = list(csv.DictReader(handle))
        if not rows:
            raise RuntimeError(f"{folder}/voltages.csv is empty")

        def drop(row):
            volts = float(row["Voltage"])
            return 100 * (volts if net == "VSS" else arguments.supply_volts - volts) / arguments.supply_volts

        tiles = {row["Instance"]: drop(row) for row in rows if row["Instance"] in TILES}
        if sorted(tiles) != TILES:
            raise RuntimeError(f"{folder}/voltages.csv lacks tiles {sorted(set(TILES) - set(tiles))}")
        worst = max(rows, key=drop)
        return tiles, (drop(worst), worst["Instance"], worst["X location"], worst["Y location"])

    with ThreadPoolExecutor(arguments.threads) as pool:
        results = dict(zip(runs, pool.map(rail, runs)))

    print(f"drop in % of {arguments.supply_volts} V at the measured power, block grid only")
    print(f"{'net':8} {'currents':8} {'worst':>6}  {'at':40} " + " ".join(f"{name[2:]:>6}" for name in TILES))
    for (net, loading), (tiles, (worst, name, x, y)) in results.items():
        print(f"{net:8} {loading:8} {worst:6.2f}  {name[:26] + f' ({float(x):.0f}, {float(y):.0f})':40} "
              + " ".join(f"{tiles[tile]:6.2f}" for tile in TILES))


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Static drop of a trial grid and bump pattern on a placed block")
    parser.add_argument("--database", required=True, help="placed or routed block database")
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--rail-inputs", required=True, help="folder with the per-rail analysis's power tables")
    parser.add_argument("--supply-volts", type=float, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    try:
        main(parser.parse_args())
    except Exception as error:
        print(f"FAIL  grid trial: {type(error).__name__} {error}")
        sys.exit(1)
