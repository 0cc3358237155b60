import csv
import hashlib
import json
import math
import os
import re

SUPPLIES = ("VDD", "VDD_RX", "VSS")
GROUND = "VSS"
TILES = [f"u_tile{index}" for index in range(8)]
TOP = "top cells"
IR_MAX = 3.0           # percent of the supply
IR_LOAD = 1.25         # times the peak workload's power
AGREE = 0.001          # percentage points between a voltage file and its report's figure
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def load_report(path, database):
    with open(path) as handle:
        report = json.load(handle)
    made_from = [digest for name, digest in report["inputs"].items() if name.endswith(".odb")]
    if sha256(database) not in made_from:
        raise ValueError(f"{path} was not made from {database}")
    return report


def item(report, check, name):
    for entry in report["checks"][check]["items"]:
        if entry["name"] == name:
            return entry["text"]
    raise KeyError(f"no item {check} {name}")


def level_drops(report):
    """Sign-off's worst drop per supply: percent, instance and the item's text."""
    drops = {}
    for net in SUPPLIES:
        text = item(report, "ir", f"drop/{net}")
        match = re.match(r"\s*(\d+(?:\.\d+)?) % .* at (\S+) \(", text)
        if match is None:
            raise ValueError(f"item ir drop/{net} is unreadable: {text}")
        drops[net] = (float(match.group(1)), match.group(2), text)
    return drops


def workload_power(report):
    """Total power in mW of the run that sign-off measured, which must be the peak workload."""
    text = item(report, "power", "total")
    if "test=workload" not in text:
        raise ValueError(f"power is not of the peak workload: {text}")
    return report["checks"]["power"]["figures"]["power_mw"]["value"]


def read_voltages(path, net, volts):
    """Worst drop in percent of the supply at each instance on net, from an analyze_power_grid voltage file."""
    drops = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != VOLTAGE_HEADER:
            raise ValueError(f"{path}: header {header}")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != 6:
                    raise ValueError
                voltage = float(row[5])
            except ValueError:
                raise ValueError(f"{path} line {number} unreadable: {row}") from None
            drop = 100.0 * (voltage if net == GROUND else volts - voltage) / volts
            # The voltage file escapes brackets in instance names, the report does not.
            name = row[0].replace("\\", "")
            drops[name] = max(drops.get(name, -math.inf), drop)
    if not drops:
        raise ValueError(f"{path}: no instances")
    return drops


def by_tile(drops, path):
    """Each tile's drop, and the worst of the other instances under TOP."""
    missing = [name for name in TILES if name not in drops]
    if missing:
        raise ValueError(f"{path}: no figure for {' '.join(missing)}")
    figures = {name: drops[name] for name in TILES}
    others = [drop for name, drop in drops.items() if name not in figures]
    if others:
        figures[TOP] = max(others)
    return figures


def block_figures(report, folder, volts):
    """Sign-off's block drop at each tile's supply pins and at the top's own cells, from its voltage files."""
    worst = level_drops(report)
    figures = {}
    for net in SUPPLIES:
        path = os.path.join(folder, f"{net}.voltage.csv")
        drops = read_voltages(path, net, volts)
        percent, name, text = worst[net]
        if abs(max(drops.values()) - percent) > AGREE or abs(drops.get(name, -1.0) - percent) > AGREE:
            raise ValueError(f"{path} does not give the report's ir drop/{net}: {text}")
        figures[net] = by_tile(drops, path)
    return figures


# TABLE OF BOTH LEVELS

def combine(tile, block):
    """Rows of instance, supply, tile drop, block drop and their sum at IR_LOAD, in percent."""
    rows = []
    for name in [*TILES, TOP]:
        for net in SUPPLIES:
            if name in block[net]:
                own = tile[net] if name != TOP else 0.0
                rows.append((name, net, own, block[net][name], IR_LOAD * (own + block[net][name])))
    return rows


def missed(row, share=None):
    return row[4] > IR_MAX or (share is not None and row[3] > share)


def print_table(rows, share=None):
    found = {(row[0], row[1]): row for row in rows}
    print("info  " + f"{'instance':10}" + "".join(f" | {net + ' tile':>11} {'block':>6} {'total':>6}" for net in SUPPLIES))
    for name in [*TILES, TOP]:
        line = f"info  {name:10}"
        for net in SUPPLIES:
            row = found.get((name, net))
            if row is None:
                line += f" | {'-':>11} {'-':>6} {'-':>6} "
                continue
            tile = f"{row[2]:.3f}" if name != TOP else "-"
            line += f" | {tile:>11} {row[3]:6.3f} {row[4]:6.3f}" + ("*" if missed(row, share) else " ")
        print(line)


def write_table(rows, path, share=None):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "net", "tile_pct", "block_pct", f"total_pct_at_{IR_LOAD}x", "block_limit_pct",
                         "limit_pct", "status"])
        for row in rows:
            writer.writerow([row[0], row[1], f"{row[2]:.4f}", f"{row[3]:.4f}", f"{row[4]:.4f}",
                             "" if share is None else share, IR_MAX, "fail" if missed(row, share) else "pass"])
