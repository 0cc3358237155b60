"""Wrong variants of a routed tile and block that scripts/check_isolation.py must fail.

usage: openroad -python -exit tests/isolation/isolation_selftest.py TILE.odb BLOCK.odb WORK

Each variant is written to WORK as a copy of a database with one fault, and the check is run
on it in an openroad process of its own. The unchanged databases must pass, and each variant
must fail with the message that names its fault. Exits 1 if any outcome differs.
"""
import re
import subprocess
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent.parent
CHECK = ROOT / "scripts" / "check_isolation.py"
TILE_CLAMP = re.compile(r"u_iso_clamp/g_bit\\?\[\d+\\?\]\.u_and")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


def driver_of(net):
    for term in net.getITerms():
        if term.getIoType() == "OUTPUT":
            return term
    return None


def tile_driver_always_on(path, out):
    """A switched cell that drives a clamp joins the always-on group."""
    db, block = load(path)
    clamp = next(inst for inst in block.getInsts() if TILE_CLAMP.fullmatch(inst.getName()))
    for term in clamp.getITerms():
        if term.getIoType() != "INPUT" or term.getNet() is None:
            continue
        driver = driver_of(term.getNet()).getInst()
        group = driver.getGroup()
        if group is not None and group.getName() == "VDD_RX":
            group.removeInst(driver)
            block.findGroup("ALWAYS_ON").addInst(driver)
            odb.write_db(db, str(out))
            return f"{clamp.getName()}: not one input driven from VDD_RX"
    raise SystemExit("selftest: no clamp input driven from VDD_RX in the tile")


def switched_net(block, tile="u_tile0", port="scan_out[1]"):
    pin = block.findInst(tile).findITerm(port)
    return pin, pin.getNet()


def block_buffer_ahead(path, out):
    """An always-on buffer stands between a switched tile pin and its clamp."""
    db, block = load(path)
    pin, net = switched_net(block)
    net.setDoNotTouch(False)
    clamp_input = next(term for term in net.getITerms() if term.getInst().getName() != "u_tile0")
    master = db.findMaster("BUFx2_ASAP7_75t_R")
    buffer = odb.dbInst.create(block, master, "selftest_buffer")
    buffer.setLocation(*clamp_input.getInst().getLocation())
    buffer.setPlacementStatus("PLACED")
    output = odb.dbNet.create(block, "selftest_buffer_net")
    clamp_input.disconnect()
    clamp_input.connect(output)
    buffer.findITerm("A").connect(net)
    buffer.findITerm("Y").connect(output)
    net.setDoNotTouch(True)
    odb.write_db(db, str(out))
    return "u_tile0/scan_out[1] drives selftest_buffer/A"


def block_clamp_far(path, out):
    """A clamp lies 50 um from its switched tile pin."""
    db, block = load(path)
    _, net = switched_net(block)
    clamp = next(term.getInst() for term in net.getITerms() if term.getInst().getName() != "u_tile0")
    x, y = clamp.getLocation()
    clamp.setPlacementStatus("PLACED")
    clamp.setLocation(x + 50 * block.getDbUnitsPerMicron(), y)
    odb.write_db(db, str(out))
    return "u_tile0/scan_out[1] lies"


def block_not_dont_touch(path, out):
    """The net from a switched tile pin to its clamp is open to repair."""
    db, block = load(path)
    _, net = switched_net(block)
    net.setDoNotTouch(False)
    odb.write_db(db, str(out))
    return "u_tile0/scan_out[1]: net"


def run_check(level, path):
    result = subprocess.run(["openroad", "-python", "-exit", "-no_init", str(CHECK), level, str(path)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: openroad -python -exit tests/isolation/isolation_selftest.py TILE.odb BLOCK.odb WORK")
    tile, block, work = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    work.mkdir(parents=True, exist_ok=True)
    wrong = 0
    for level, path in (("tile", tile), ("block", block)):
        code, text = run_check(level, path)
        verdict = "ok" if code == 0 else "WRONG"
        wrong += code != 0
        print(f"{verdict:5} {level} as built: exit {code} ({text.strip().splitlines()[-1] if text.strip() else 'no output'})")
    variants = (("tile", tile, tile_driver_always_on), ("block", block, block_buffer_ahead),
                ("block", block, block_clamp_far), ("block", block, block_not_dont_touch))
    for level, source, make in variants:
        out = work / f"{make.__name__}.odb"
        expected = make(source, out)
        code, text = run_check(level, out)
        caught = code == 1 and any(line.startswith("FAIL") and expected in line for line in text.splitlines())
        wrong += not caught
        print(f"{'ok' if caught else 'WRONG':5} {make.__name__}: {make.__doc__} exit {code}, "
              f"{'names' if caught else 'does not name'} '{expected}'")
    print(f"{'PASS' if not wrong else 'FAIL'} isolation selftest: {wrong} wrong outcomes")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
