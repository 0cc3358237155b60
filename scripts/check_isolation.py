"""Check that nothing stands between a switched output and its isolation clamp.

usage: openroad -python -exit scripts/check_isolation.py block|tile DATABASE.odb

block: for each tile instance, every output that the tile's power intent drives from the
switched supply (set_port_attributes -driver_supply SS_RX in upf/crc_tile.upf) must drive one
gate of u_scan_clamp and nothing else, lie within CLAMP_DISTANCE_MAX_UM of it, and its net
must be dont_touch, so that no later repair can buffer it. The table of every such pin's
loads is printed.

tile: every u_iso_clamp gate must lie in the always-on region and have exactly one input
driven by a cell in the switched region (its data; the other is the isolation enable), so
that no always-on cell takes a switched signal ahead of its clamp.

Prints one FAIL line per problem and a last line PASS or FAIL; exits 1 on any problem, and on
a database or power intent that it cannot read.
"""
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
TILE_UPF = ROOT / "upf" / "crc_tile.upf"
CLAMP_DISTANCE_MAX_UM = 5.0
BLOCK_CLAMP = re.compile(r"u_scan_clamp/g_bit\\?\[(\d+)\\?\]\.u_and")
TILE_CLAMP = re.compile(r"u_iso_clamp/g_bit\\?\[(\d+)\\?\]\.u_and")
SWITCHED_REGION = "VDD_RX"
ALWAYS_ON_REGION = "ALWAYS_ON"


def switched_ports():
    text = TILE_UPF.read_text()
    match = re.search(r"set_port_attributes\s+-ports\s+\{([^}]*)\}\s+-driver_supply\s+SS_RX", text)
    if not match or not match.group(1).split():
        raise SystemExit(f"FAIL no switched outputs (set_port_attributes -driver_supply SS_RX) in {TILE_UPF}")
    return match.group(1).split()


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def region_of(inst):
    group = inst.getGroup()
    if group is None or group.getRegion() is None:
        return ""
    return group.getRegion().getName()


class Checker:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        if not Path(path).is_file():
            raise SystemExit(f"FAIL no database {path}")
        odb.read_db(self.db, path)
        chip = self.db.getChip()
        if chip is None:
            raise SystemExit(f"FAIL {path} holds no design")
        self.block = chip.getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.failures = []

    def fail(self, message):
        self.failures.append(message)

    def um(self, value):
        return value / self.dbu

    def check_block(self):
        ports = switched_ports()
        tiles = sorted((inst for inst in self.block.getInsts() if inst.getMaster().isBlock()),
                       key=lambda inst: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", inst.getName())])
        if not tiles:
            self.fail("no tile instances")
        clamps_seen = set()
        print(f"{'switched pin':<22} {'net':<28} {'dont_touch':<10} {'distance um':>11}  loads")
        for tile in tiles:
            for port in ports:
                pin = tile.findITerm(port)
                name = f"{tile.getName()}/{port}"
                if pin is None or pin.getNet() is None:
                    self.fail(f"{name} is missing or unconnected")
                    continue
                net = pin.getNet()
                loads = [term for term in net.getITerms() if term.getInst().getName() != tile.getName()]
                described = [f"{term.getInst().getName()}/{term.getMTerm().getName()} "
                             f"({term.getInst().getMaster().getName()})" for term in loads]
                described += [f"port {bterm.getName()}" for bterm in net.getBTerms()]
                distance = None
                clamps = [term for term in loads if BLOCK_CLAMP.fullmatch(term.getInst().getName())
                          and term.getIoType() == "INPUT"]
                if len(clamps) == 1:
                    px, py = centre(pin.getBBox())
                    cx, cy = centre(clamps[0].getInst().getBBox())
                    distance = self.um(abs(px - cx) + abs(py - cy))
                    clamps_seen.add(clamps[0].getInst().getName())
                print(f"{name:<22} {net.getName():<28} {str(bool(net.isDoNotTouch())).lower():<10} "
                      f"{'-' if distance is None else f'{distance:.2f}':>11}  {', '.join(described)}")
                if len(loads) != 1 or net.getBTerms() or len(clamps) != 1:
                    self.fail(f"{name} drives {', '.join(described) or 'nothing'}, not one u_scan_clamp gate alone")
                if distance is not None and distance > CLAMP_DISTANCE_MAX_UM:
                    self.fail(f"{name} lies {distance:.2f} um from its clamp {clamps[0].getInst().getName()} "
                              f"(at most {CLAMP_DISTANCE_MAX_UM})")
                if not net.isDoNotTouch():
                    self.fail(f"{name}: net {net.getName()} is not dont_touch")
        expected = len(tiles) * len(ports)
        if len(clamps_seen) != expected:
            self.fail(f"{len(clamps_seen)} distinct clamps serve the {expected} switched tile pins")
        return f"{expected} switched tile pins"

    def check_tile(self):
        clamps = [inst for inst in self.block.getInsts() if TILE_CLAMP.fullmatch(inst.getName())]
        if not clamps:
            self.fail("no u_iso_clamp gates")
        drivers = {}
        for clamp in clamps:
            if region_of(clamp) != ALWAYS_ON_REGION:
                self.fail(f"{clamp.getName()} is in region '{region_of(clamp)}', not {ALWAYS_ON_REGION}")
            found = []
            for term in clamp.getITerms():
                net = term.getNet()
                if term.getIoType() != "INPUT" or net is None or net.getSigType() in ("POWER", "GROUND"):
                    continue
                sources = [other for other in net.getITerms() if other.getIoType() == "OUTPUT"]
                if len(sources) != 1 or net.getBTerms():
                    self.fail(f"{clamp.getName()}/{term.getMTerm().getName()} has {len(sources)} cell "
                              f"drivers and {len(net.getBTerms())} ports")
                    continue
                found.append((term.getMTerm().getName(), sources[0].getInst()))
            if len(found) != 2:
                self.fail(f"{clamp.getName()} has {len(found)} driven inputs, not 2")
                continue
            switched = [(pin, driver) for pin, driver in found if region_of(driver) == SWITCHED_REGION]
            region = SWITCHED_REGION if len(switched) == 1 else "none"
            drivers[region] = drivers.get(region, 0) + 1
            if len(switched) != 1:
                described = ", ".join(f"{pin} from {driver.getName()} ({driver.getMaster().getName()}, "
                                      f"region '{region_of(driver)}')" for pin, driver in found)
                self.fail(f"{clamp.getName()}: not one input driven from {SWITCHED_REGION}: {described}")
        print(f"{len(clamps)} u_iso_clamp gates, by the region of their data input's driver: "
              + ", ".join(f"{region or 'none'} {count}" for region, count in sorted(drivers.items())))
        return f"{len(clamps)} clamp inputs"

    def run(self, level):
        what = self.check_block() if level == "block" else self.check_tile()
        for message in self.failures:
            print(f"FAIL {message}")
        print(f"{'FAIL' if self.failures else 'PASS'} isolation inputs ({level}, {what}): "
              f"{len(self.failures)} problems")
        return 1 if self.failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in ("block", "tile"):
        sys.exit("usage: openroad -python -exit scripts/check_isolation.py block|tile DATABASE.odb")
    sys.exit(Checker(sys.argv[2]).run(sys.argv[1]))
