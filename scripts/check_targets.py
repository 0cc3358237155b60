#!/usr/bin/env python3
import argparse
import os
import sys

# Plain python3 hands over to OpenROAD's interpreter, which has odb.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", __file__, *sys.argv[1:]])

from check_block_floorplan import CHANNEL_MAX_UM, SUPPLIES, SUPPLY_LAYERS, TILES
from check_floorplan import ASPECT, BAND_MAX, SWITCHED_MAX, UTILIZATION
from ir_reports import (IR_LOAD, IR_MAX, block_figures, combine, item, level_drops, load_report, print_table,
                        workload_power, write_table)

SLVT_MAX = 28.0        # percent of logic cells, at each level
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


# IR DROP OF BOTH LEVELS PER TILE

def ir_drop(tile_report, tile_database, block_report, block_database, volts, table_path):
    try:
        reports = {"tile": load_report(tile_report, tile_database), "block": load_report(block_report, block_database)}
        for level, report in reports.items():
            workload_power(report)
            print(f"info  {level} power/total: {item(report, 'power', 'total')}")
            for net, (percent, name, text) in level_drops(report).items():
                print(f"info  {level} ir drop/{net}: {text}")
        tile = {net: figure[0] for net, figure in level_drops(reports["tile"]).items()}
        block = block_figures(reports["block"], os.path.join(os.path.dirname(block_report), "ir"), volts)
    except Exception as error:
        check(False, f"IR drop per tile: {type(error).__name__} {error}")
        return

    rows = combine(tile, block)
    print(f"info  IR drop in % of {volts} V: tile and block sign-off at the measured power, total at {IR_LOAD} x peak "
          f"power, at most {IR_MAX:.0f}% (* a miss)")
    print_table(rows)
    os.makedirs(os.path.dirname(table_path) or ".", exist_ok=True)
    write_table(rows, table_path)
    print(f"info  table written to {table_path}")

    # Sign-off charges each tile's whole power to VDD as well, about six times its own VDD
    # current, so VDD is judged by ir_block_rails.py with the tiles' own currents instead.
    for net in SUPPLIES:
        net_rows = [row for row in rows if row[1] == net]
        worst = max(net_rows, key=lambda row: row[4])
        over = [row[0] for row in net_rows if row[4] > IR_MAX]
        if net == "VDD":
            print(f"info  VDD at {IR_LOAD} x peak power as sign-off counts it: worst {worst[0]} {worst[4]:.3f}%, "
                  f"not judged here, since sign-off charges each tile's whole power to VDD; scripts/ir_block_rails.py "
                  f"judges VDD with each tile's own VDD current")
            continue
        check(not over, f"{net} drop at {IR_LOAD} x peak power, tile and block sign-off: worst {worst[0]} "
                        f"{IR_LOAD} x ({worst[2]:.3f} + {worst[3]:.3f}) = {worst[4]:.3f}%, at most {IR_MAX:.0f}%"
                        + (f", over at {' '.join(over)}" if over else ""))


def main(arguments):
    tile = load(arguments.tile_final)
    placed = load(arguments.tile_placed)
    block = load(arguments.block_final)

    run("tile SLVT share", slvt_share, tile)
    run("block SLVT share, own cells", slvt_share, block)
    run("tile utilization at placement", placed_utilization, placed)
    run("tile shape", shape, tile)
    run("tile region utilization at placement", regions, placed)
    run("block channels", channels, block)
    run("block supply straps on M8 and M9", straps, block)
    print("note  signal layers (tile to M6, block to M7) are sign-off's routing top_layer items, not measured here")
    ir_drop(arguments.tile_report, arguments.tile_final, arguments.block_report, arguments.block_final,
            arguments.supply_volts, arguments.ir_table)


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("tile_final")
    parser.add_argument("tile_placed")
    parser.add_argument("block_final")
    parser.add_argument("tile_report", help="tile sign-off report.json")
    parser.add_argument("block_report", help="block sign-off report.json, with its ir folder beside it")
    parser.add_argument("--supply-volts", type=float, required=True, help="supply of sign-off's drop analysis")
    parser.add_argument("--ir-table", required=True, help="CSV of the drop per tile and supply")
    main(parser.parse_args())
    print(f"{len(failures)} failed")
    sys.exit(1 if failures else 0)
