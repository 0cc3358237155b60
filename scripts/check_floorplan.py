#!/usr/bin/env python3
import os
import re
import sys

# Outside OpenROAD the script runs itself again under 'openroad -python'.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", __file__, *sys.argv[1:]])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONFIG = os.path.join(ROOT, "flow", "crc_tile", "config.mk")

UTILIZATION = (48.0, 58.0)   # whole core, percent
SWITCHED_MAX = 65.0          # VDD_RX region, percent
BAND_MAX = 50.0              # always-on band, percent
ASPECT = (0.95, 1.05)
SPAN_UM = 30.0
SWITCHED_UNITS = ("u_rx_input", "u_lane_partial", "u_combine_tree",
                  "u_channel_state", "u_frame_check", "u_rx_output")
NORTH = re.compile(r"^(pb_|p[a-z]+$|paddr|pwdata|prdata|pwr_|clk$|rst_n$|scan_|test_mode$)")
PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL")

failures = []


def check(ok, text):
    print(("PASS  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"{path}: no such file")
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        odb.read_lef(db, os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))
        for flavour in ("R", "L", "SL"):
            odb.read_lef(db, os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    return db.getChip().getBlock()


def box_um(box, units):
    return [value / units for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight()


def inside(box, region):
    return (box.xMin() >= region.xMin() and box.xMax() <= region.xMax()
            and box.yMin() >= region.yMin() and box.yMax() <= region.yMax())


def main(path):
    block = load(path)
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    regions = {region.getName(): region.getBoundaries()[0] for region in block.getRegions()}
    check(set(regions) >= {"VDD_RX", "ALWAYS_ON"}, f"regions VDD_RX and ALWAYS_ON exist ({sorted(regions)})")
    if failures:
        return

    # SHAPE AND UTILIZATION
    aspect = die.dx() / die.dy()
    check(ASPECT[0] <= aspect <= ASPECT[1], f"die {die.dx() / units:.2f} x {die.dy() / units:.2f} um, aspect {aspect:.3f}")

    insts = list(block.getInsts())
    total = sum(area(inst) for inst in insts)
    core_area = core.dx() * core.dy()
    percent = 100.0 * total / core_area
    check(UTILIZATION[0] <= percent <= UTILIZATION[1], f"core utilization {percent:.1f}% (cells and taps)")
    for name, limit in (("VDD_RX", SWITCHED_MAX), ("ALWAYS_ON", BAND_MAX)):
        members = block.findGroup(name).getInsts()
        box = regions[name]
        percent = 100.0 * sum(area(inst) for inst in members) / ((box.xMax() - box.xMin()) * (box.yMax() - box.yMin()))
        check(percent <= limit, f"{name} utilization {percent:.1f}% ({len(members)} cells, limit {limit:.0f}%)")

    # CELLS AND REGIONS
    wrong = []
    for inst in insts:
        if inst.getMaster().getType() in PHYSICAL:
            continue
        group = inst.getGroup()
        name = inst.getName()
        if group is None:
            wrong.append(f"{name} in no region")
            continue
        region = group.getRegion().getName()
        unit = name.split("/")[0]
        if unit in SWITCHED_UNITS and region != "VDD_RX" or unit not in SWITCHED_UNITS and "/" in name and region != "ALWAYS_ON":
            wrong.append(f"{name} of {unit} in {region}")
        if inst.isPlaced() and not inside(inst.getBBox(), regions[region]):
            wrong.append(f"{name} of {region} placed at {box_um(inst.getBBox(), units)[:2]}")
        power = [iterm.getNet() for iterm in inst.getITerms() if iterm.getSigType() == "POWER"]
        want = "VDD_RX" if region == "VDD_RX" else "VDD"
        if power and (power[0] is None or power[0].getName() != want):
            wrong.append(f"{name} of {region} not on {want}")
    check(not wrong, f"cells in their regions and on their supplies ({len(wrong)} wrong) {wrong[:5]}")

    # Only the clamps may take an input from the switched region into the band.
    unclamped = []
    for inst in insts:
        group = inst.getGroup()
        if group is None or group.getName() != "ALWAYS_ON" or inst.getName().startswith("u_iso_clamp/"):
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.getIoType() != "INPUT" or net is None or net.isSpecial():
                continue
            drivers = [other.getInst() for other in net.getITerms() if other.getIoType() == "OUTPUT"]
            if any(driver.getGroup() is not None and driver.getGroup().getName() == "VDD_RX" for driver in drivers):
                unclamped.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check(not unclamped, f"band inputs from the switched region pass a clamp ({len(unclamped)} unclamped) {unclamped[:5]}")

    # PINS
    pins = {}
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pins[bterm.getName()] = (box, box.getTechLayer().getName())
    signals = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    check(all(name in pins for name in signals), f"every signal port has a pin ({len(signals)})")

    def side(box):
        if box.yMax() == die.yMax():
            return "north"
        if box.yMin() == die.yMin():
            return "south"
        if box.xMin() == die.xMin():
            return "west"
        if box.xMax() == die.xMax():
            return "east"
        return "inside"

    misplaced = []
    for name in signals:
        box, layer = pins.get(name, (None, None))
        if box is None:
            continue
        if name.startswith("rx_"):
            want = "south"
        elif name.startswith("pt_in_"):
            want = "west"
        elif name.startswith("pt_out_"):
            want = "east"
        elif NORTH.match(name):
            want = "north"
        else:
            want = "?"
        if side(box) != want:
            misplaced.append(f"{name} on {side(box)}")
    check(not misplaced, f"pins on their edges ({len(misplaced)} misplaced) {misplaced[:5]}")

    for prefix in ("pt_in_", "pt_out_"):
        bus = [pins[name] for name in signals if name.startswith(prefix) and name in pins]
        low = min(box.yMin() for box, _ in bus) / units
        high = max(box.yMax() for box, _ in bus) / units
        layers = sorted({layer for _, layer in bus})
        top_gap = die.yMax() / units - high
        check(len(bus) == 385 and high - low <= SPAN_UM + 0.5 and top_gap <= 2.0 and layers == ["M4", "M6"],
              f"{prefix} {len(bus)} pins span {low:.2f}..{high:.2f} um ({high - low:.2f} um, {top_gap:.2f} um below the top) on {layers}")

    for prefix, lane_ports in (("rx_", ("data", "lane_valid", "sof", "eof")),
                               ("pb_", ("data", "lane_valid", "sof", "eof", "fcs_err", "len_err", "frame_err"))):
        spans = []
        for lane in range(8):
            names = [f"{prefix}{port}[{bit}]" for port in lane_ports
                     for bit in (range(8 * lane, 8 * lane + 8) if port == "data" else [lane])]
            xs = [pins[name][0].xMin() for name in names if name in pins]
            spans.append((min(xs), max(xs)) if xs else (0, 0))
        ordered = all(spans[lane][1] < spans[lane + 1][0] for lane in range(7))
        check(ordered, f"{prefix} pins in lane order, lane 0 at the west")

    # LAYERS
    setting = re.search(r"^export MAX_ROUTING_LAYER\s*=\s*(\S+)", open(CONFIG).read(), re.M)
    check(setting is not None and setting.group(1) == "M6", f"MAX_ROUTING_LAYER is {setting.group(1) if setting else 'unset'}")
    high_layers = sorted({layer for _, layer in pins.values() if layer not in ("M4", "M5", "M6")})
    check(not high_layers, f"signal pins on M4 to M6 only {high_layers}")
    above = set()
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if net.isSpecial():
            continue
        above.update(guide.getLayer().getName() for guide in net.getGuides())
        if net.getWire() is not None:
            decoder.begin(net.getWire())
            while decoder.next() != odb.dbWireDecoder.END_DECODE:
                above.add(decoder.getLayer().getName())
    above = sorted(layer for layer in above if layer not in ("M1", "M2", "M3", "M4", "M5", "M6"))
    check(not above, f"signal routing on M1 to M6 only {above}")
    for name in ("VDD", "VDD_RX", "VSS"):
        bterm = block.findBTerm(name)
        layers = sorted({box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}) if bterm else []
        check(layers == ["M6"], f"{name} block pins on {layers}")

    # M6 straps across the whole tile, the band and the pass-through span included, with
    # every M6 pin of the bus clear of them
    straps = {}
    for name in ("VDD", "VDD_RX", "VSS"):
        net = block.findNet(name)
        straps[name] = [box for swire in (net.getSWires() if net else []) for box in swire.getWires()
                        if not box.isVia() and box.getTechLayer().getName() == "M6"]
    band = {name: sum(1 for box in straps[name] if box.yMin() >= die.yMax() - 14.0 * units) for name in ("VDD", "VSS")}
    check(min(band.values()) >= 2, f"VDD and VSS M6 straps over the always-on band {band}")
    clearance = 0.1 * units
    crossing = [name for name in signals if name.startswith(("pt_in_", "pt_out_")) and name in pins
                and pins[name][1] == "M6"
                and any(abs(pins[name][0].yMin() + pins[name][0].yMax() - box.yMin() - box.yMax()) / 2
                        < (box.yMax() - box.yMin()) / 2 + clearance
                        for boxes in straps.values() for box in boxes)]
    check(not crossing, f"pass-through M6 pins clear of the M6 straps ({len(crossing)} too near) {crossing[:3]}")

if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_floorplan.py DESIGN.odb|DESIGN.def")
    main(sys.argv[1])
    print(f"{len(failures)} failed")
    sys.exit(1 if failures else 0)
