#!/usr/bin/env python3
import hashlib
import json
import os
import re
import sys

# Plain python3 hands over to OpenROAD's interpreter, which has odb.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", __file__, *sys.argv[1:]])

from check_block_floorplan import CHANNEL_MAX_UM, SUPPLIES, SUPPLY_LAYERS, TILES
from check_floorplan import ASPECT, BAND_MAX, SWITCHED_MAX, UTILIZATION

SLVT_MAX = 28.0        # percent of logic cells, at each level
IR_MAX = 3.0           # percent of the supply
IR_LOAD = 1.25         # times the peak workload's power
LOGIC = "class CORE: no fill, decap, tap, tie cell or macro"

failures = []


def check(ok, text):
    print(("PASS  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def load(path):
    if not os.path.isfile(path):
        check(False, f"read {path}: no such file")
        return None

    # A damaged database aborts the whole process inside read_db, so a child reads it first.
    child = os.fork()
    if child == 0:
        os.dup2(os.open(os.devnull, os.O_WRONLY), 2)
        odb.read_db(odb.dbDatabase.create(), path)
        os._exit(0)
    if os.waitpid(child, 0)[1] != 0:
        check(False, f"read {path}: not a readable database")
        return None

    try:
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        return db.getChip().getBlock()
    except Exception as error:
        check(False, f"read {path}: {error}")
        return None


def run(label, item, *blocks):
    if any(block is None for block in blocks):
        check(False, f"{label}: no database to measure")
        return
    try:
        item(label, *blocks)
    except Exception as error:
        check(False, f"{label}: {type(error).__name__} {error}")


def area(insts, skip=()):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in insts if inst.getMaster().getType() not in skip)


# CELL FLAVOURS

def slvt_share(label, block):
    cells = [inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
    slvt = sum(name.endswith("_ASAP7_75t_SL") for name in cells)
    percent = 100.0 * slvt / len(cells)
    check(percent <= SLVT_MAX, f"{label} {percent:.1f}% ({slvt} of {len(cells)} cells of {LOGIC}), at most {SLVT_MAX:.0f}%")


# TILE SIZE AND REGIONS

def placed_utilization(label, block):
    core = block.getCoreArea()
    percent = 100.0 * area(block.getInsts()) / (core.dx() * core.dy())
    check(UTILIZATION[0] <= percent <= UTILIZATION[1],
          f"{label} {percent:.1f}% of the core (cells and taps), {UTILIZATION[0]:.0f} to {UTILIZATION[1]:.0f}%")


def shape(label, block):
    die = block.getDieArea()
    units = block.getDbUnitsPerMicron()
    aspect = die.dx() / die.dy()
    check(ASPECT[0] <= aspect <= ASPECT[1],
          f"{label} die {die.dx() / units:.3f} x {die.dy() / units:.3f} um, aspect {aspect:.3f}, {ASPECT[0]} to {ASPECT[1]}")
    core = block.getCoreArea()
    percent = 100.0 * area(block.getInsts(), skip=("CORE_SPACER",)) / (core.dx() * core.dy())
    print(f"info  final tile utilization {percent:.1f}% of the core (cells, taps and tie cells, no fill or decap)")


def regions(label, block):
    limits = {"VDD_RX": SWITCHED_MAX, "ALWAYS_ON": BAND_MAX}
    for region in block.getRegions():
        if region.getName() not in limits:
            continue
        limit = limits.pop(region.getName())
        size = sum((box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) for box in region.getBoundaries())
        members = [inst for group in region.getGroups() for inst in group.getInsts()]
        percent = 100.0 * area(members) / size
        check(percent <= limit, f"{label} {region.getName()} {percent:.1f}% ({len(members)} cells), at most {limit:.0f}%")
    for name in limits:
        check(False, f"{label} {name}: no such region")


# BLOCK ROW AND GRID

def channels(label, block):
    units = block.getDbUnitsPerMicron()
    tiles = {inst.getName(): inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()}
    names = [f"u_tile{index}" for index in range(TILES)]
    missing = [name for name in names if name not in tiles]
    if missing:
        check(False, f"{label}: tiles {missing} not found among {sorted(tiles)}")
        return
    boxes = [tiles[name] for name in names]
    widths = [(east.xMin() - west.xMax()) / units for west, east in zip(boxes, boxes[1:])]
    one_row = len({box.yMin() for box in boxes}) == 1
    check(one_row and all(0 < width <= CHANNEL_MAX_UM for width in widths),
          f"{label} u_tile0 to u_tile{TILES - 1} {'in one row' if one_row else 'NOT in one row'}, "
          f"channels {' '.join(f'{width:.3f}' for width in widths)} um, at most {CHANNEL_MAX_UM:.0f} um")


def straps(label, block):
    counts = {}
    for name in SUPPLIES:
        net = block.findNet(name)
        boxes = [box for swire in (net.getSWires() if net else []) for box in swire.getWires() if not box.isVia()]
        for layer in sorted(SUPPLY_LAYERS):
            counts[name, layer] = sum(box.getTechLayer().getName() == layer for box in boxes)
    text = ", ".join(f"{name} {layer} {count}" for (name, layer), count in counts.items())
    check(all(counts.values()), f"{label}, wires per net and layer: {text}")


# IR DROP OF BOTH LEVELS

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def drops(level, path, database):
    try:
        with open(path) as handle:
            report = json.load(handle)
        made_from = [digest for name, digest in report["inputs"].items() if name.endswith(".odb")]
        if sha256(database) not in made_from:
            raise ValueError(f"its database is not {database}")
        items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
        figures = {}
        for net in SUPPLIES:
            text = items.get(f"drop/{net}")
            match = re.match(r"\s*(\d+(?:\.\d+)?) %", text or "")
            if match is None:
                raise ValueError(f"item ir drop/{net} is {'missing' if text is None else 'unreadable: ' + text}")
            figures[net] = float(match.group(1))
            print(f"info  {level} {path} ir drop/{net}: {text}")
        power = [item["text"] for item in report["checks"].get("power", {}).get("items", []) if item["name"] == "total"]
        print(f"info  {level} {path} power/total: {power[0] if power else 'missing'}")
        return figures
    except Exception as error:
        check(False, f"{level} drop from {path}: {type(error).__name__} {error}")
        return None


def ir_drop(tile_report, tile_database, block_report, block_database):
    tile = drops("tile", tile_report, tile_database)
    block = drops("block", block_report, block_database)
    for net in SUPPLIES:
        if tile is None or block is None:
            check(False, f"{net} drop at {IR_LOAD} x peak power: a level's figure is missing")
            continue
        total = IR_LOAD * (tile[net] + block[net])
        check(total <= IR_MAX, f"{net} drop at {IR_LOAD} x peak power: {IR_LOAD} x ({tile[net]:.3f} tile + "
                               f"{block[net]:.3f} block) = {total:.3f}%, at most {IR_MAX:.0f}%")


def main(tile_final, tile_placed, block_final, tile_report, block_report):
    tile = load(tile_final)
    placed = load(tile_placed)
    block = load(block_final)

    run("tile SLVT share", slvt_share, tile)
    run("block SLVT share, own cells", slvt_share, block)
    run("tile utilization at placement", placed_utilization, placed)
    run("tile shape", shape, tile)
    run("tile region utilization at placement", regions, placed)
    run("block channels", channels, block)
    run("block supply straps on M8 and M9", straps, block)
    print("note  signal layers (tile to M6, block to M7) are sign-off's routing top_layer items, not measured here")
    ir_drop(tile_report, tile_final, block_report, block_final)


if __name__ == "__main__":
    if len(sys.argv) != 6:
        sys.exit("usage: check_targets.py TILE_FINAL.odb TILE_PLACED.odb BLOCK_FINAL.odb TILE_REPORT.json BLOCK_REPORT.json")
    main(*sys.argv[1:])
    print(f"{len(failures)} failed")
    sys.exit(1 if failures else 0)
