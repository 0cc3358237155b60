#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Exit codes
PROVEN = 0
NOT_PROVEN = 1
BROKEN = 2

LEVELS = {
    "crc_tile": {"design": "designs/crc_tile.json", "black_boxes": ["crc_clock_gate"]},
    "guntur_crc": {"design": "designs/guntur_crc.json", "black_boxes": ["crc_clock_gate", "crc_tile"]},
}

GATE = "crc_clock_gate"
PRIMARY_CLOCKS = ("clk", "pclk")
TEST_ENABLE = "scan_en"

# Release 1.1 keeps the channel words in packed arrays indexed by channel, release 1.2 in one
# generate block per channel. Each 1.1 name is the 1.2 names of channels 0 to 15, channel 0
# in the low bits.
CHANNEL_RENAMES = {
    "u_channel_state.residue_q": "u_channel_state.g_chan[{chan}].residue_q",
    "u_channel_state.length_q": "u_channel_state.g_chan[{chan}].length_q",
    "u_channel_state.error_q": "u_channel_state.g_chan[{chan}].error_q",
    "u_channel_state.fcs32_q": "u_channel_state.g_chan[{chan}].fcs32_q",
}
CHANNELS = 16

# Functional models of the kit cells that the RTL instantiates. The clock gate's own cell is
# never elaborated, because its wrapper is read as a black box.
KIT_MODELS = """\
module AND2x2_ASAP7_75t_R (input logic A, input logic B, output logic Y);
  assign Y = A & B;
endmodule

module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
endmodule
"""

# The wrapper must be the kit's gate and nothing else, since the proof reads it as an enable.
WRAPPER_PINS = {"CLK": "clk", "ENA": "enable", "SE": "test_enable", "GCLK": "gclk"}

# Wrong variants of release 1.2: file, text, replacement, level, and the outcome that the proof
# must report, with its message where the proof cannot start
SELFTESTS = {
    "channel_gate_wrong_select": (
        "rtl/crc_channel_state.sv",
        ".enable      (chan_write[chan]),",
        ".enable      (chan_write[(chan + 1) % 16]),",
        "crc_tile", NOT_PROVEN, None),
    "config_gate_without_reset": (
        "rtl/crc_cfg_sync.sv",
        "assign copy_load = ~clk_reset_n | (request_sync & ~ack_q);",
        "assign copy_load = request_sync & ~ack_q;",
        "crc_tile", NOT_PROVEN, None),
    "channel_gate_on_data": (
        "rtl/crc_channel_state.sv",
        "    crc_clock_gate u_clock_gate (\n      .clk         (clk),",
        "    crc_clock_gate u_clock_gate (\n      .clk         (stop),",
        "crc_tile", BROKEN, "clock of u_channel_state.g_chan.* is neither a primary clock"),
    "open_gate_without_reset": (
        "rtl/crc_port_counters.sv",
        "assign open_load = ~reset_n_q | class_valid_q;",
        "assign open_load = class_valid_q;",
        "guntur_crc", NOT_PROVEN, None),
}

FF_TYPES = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}
FF_ENABLED = set(FF_TYPES.values())


class Broken(Exception):
    pass


# ELABORATION
def check_wrapper(tree):
    text = open(os.path.join(tree, "rtl", "crc_clock_gate.sv")).read()
    body = re.sub(r"//[^\n]*", "", text)
    instances = re.findall(r"\b(\w+)\s+(\w+)\s*\(([^;]*)\)\s*;", body)
    cells = [item for item in instances if item[0] != "module"]
    if len(cells) != 1 or cells[0][0] != "ICGx1_ASAP7_75t_R":
        raise Broken(f"{tree}: crc_clock_gate does not hold exactly one ICGx1_ASAP7_75t_R")
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", cells[0][2]))
    if pins != WRAPPER_PINS:
        raise Broken(f"{tree}: crc_clock_gate connects its cell as {pins}, expected {WRAPPER_PINS}")
    if re.search(r"\b(assign|always\w*)\b", body):
        raise Broken(f"{tree}: crc_clock_gate holds logic besides its cell")


def elaborate(level, tree, work, label, timeout):
    config = LEVELS[level]
    design = json.load(open(os.path.join(ROOT, config["design"])))
    kit = os.path.join(work, "kit_models.sv")
    with open(kit, "w") as handle:
        handle.write(KIT_MODELS)
    files = " ".join(os.path.join(tree, name) for name in design["files"])
    black_boxes = " ".join(f"--blackboxed-module {name}" for name in config["black_boxes"])
    netlist = os.path.join(work, f"{label}.json")
    if os.path.exists(netlist):
        os.remove(netlist)
    log = os.path.join(work, f"{label}_read.log")
    script = (f"read_slang {kit} {files} --top {level} {black_boxes}; "
              f"hierarchy -top {level}; proc; flatten; opt_clean; write_json {netlist}")
    code, output = run_yosys(script, log, timeout)
    if code != 0 or not os.path.exists(netlist):
        print(output[-3000:])
        raise Broken(f"yosys could not read {label} (exit {code}), see {log}")
    return json.load(open(netlist))


def run_yosys(script, log, timeout):
    command = ["yosys", "-q", "-l", log, "-p", script]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Broken(f"yosys ran past {timeout} s, see {log}")
    return result.returncode, result.stdout


# GATES READ AS ENABLES
class Netlist:
    def __init__(self, design, top):
        self.design = design
        self.module = design["modules"][top]
        self.next_bit = 2 + max(bit for net in self.module["netnames"].values()
                                for bit in net["bits"] if isinstance(bit, int))
        self.port_bits = {}
        for name, port in self.module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int):
                    self.port_bits[bit] = (name, index, port["direction"])

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit

    def drivers(self):
        found = {}
        for bit, (name, index, direction) in self.port_bits.items():
            if direction == "input":
                found.setdefault(bit, []).append(f"port {name}[{index}]")
        for name, cell in self.module["cells"].items():
            for pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) != "output":
                    continue
                for bit in bits:
                    if isinstance(bit, int):
                        found.setdefault(bit, []).append(f"{name}.{pin}")
        return found

    def add_cell(self, name, kind, parameters, connections, directions):
        self.module["cells"][name] = {
            "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
            "port_directions": directions, "connections": connections,
        }


def binary(value, width=32):
    return format(value, f"0{width}b")


def gates_as_enables(netlist, label):
    """Move every register on a gated clock to the gate's clock with the gate's enable."""
    module = netlist.module
    gates = {name: cell for name, cell in module["cells"].items() if cell["type"] == GATE}
    drivers = netlist.drivers()
    held_low = {bit for bit, (name, _, direction) in netlist.port_bits.items()
                if name == TEST_ENABLE and direction == "input"}

    # gated clocks
    gated = {}
    for name, cell in gates.items():
        gclk = cell["connections"]["gclk"][0]
        if not isinstance(gclk, int) or drivers.get(gclk) != [f"{name}.gclk"]:
            raise Broken(f"{label}: gated clock of {name} has drivers {drivers.get(gclk)}")
        gated[gclk] = name

    # root clock and enable terms of each gate, through gates in series
    resolved = {}

    def resolve(name, path=()):
        if name in resolved:
            return resolved[name]
        if name in path:
            raise Broken(f"{label}: gates clock each other: {' -> '.join(path + (name,))}")
        connections = gates[name]["connections"]
        clock = connections["clk"][0]
        enable = connections["enable"][0]
        test = connections["test_enable"][0]
        if test not in held_low:
            raise Broken(f"{label}: test_enable of {name} is not {TEST_ENABLE}")
        if clock in gated:
            root, terms, chain = resolve(gated[clock], path + (name,))
        elif clock in netlist.port_bits and netlist.port_bits[clock][0] in PRIMARY_CLOCKS \
                and netlist.port_bits[clock][2] == "input":
            root, terms, chain = clock, [], []
        else:
            raise Broken(f"{label}: clock of {name} is neither a primary clock nor a gated clock "
                         f"(driven by {drivers.get(clock)})")
        resolved[name] = (root, terms + [enable], chain + [name])
        return resolved[name]

    for name in sorted(gates):
        resolve(name)

    # one enable per gate, the AND of the gates in series
    enables = {}
    for name in sorted(gates):
        root, terms, _ = resolved[name]
        enable = terms[0]
        for index, term in enumerate(terms[1:]):
            output = netlist.new_bit()
            netlist.add_cell(f"$gate_enable${name}${index}", "$and",
                             {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1),
                              "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
                             {"A": [enable], "B": [term], "Y": [output]},
                             {"A": "input", "B": "input", "Y": "output"})
            enable = output
        enables[name] = (root, enable)

    # registers on gated clocks
    moved = {name: 0 for name in gates}
    for name, cell in list(module["cells"].items()):
        if cell["type"] == GATE:
            continue
        for pin, bits in list(cell["connections"].items()):
            if cell.get("port_directions", {}).get(pin) == "output":
                continue
            if not any(bit in gated for bit in bits):
                continue
            if cell["type"] not in FF_TYPES or pin != "CLK":
                raise Broken(f"{label}: gated clock reaches {name}.{pin} ({cell['type']})")
            if cell["parameters"]["CLK_POLARITY"][-1] != "1":
                raise Broken(f"{label}: {name} is clocked on the falling edge of a gated clock")
            gate = gated[bits[0]]
            root, enable = enables[gate]
            cell["type"] = FF_TYPES[cell["type"]]
            cell["parameters"]["EN_POLARITY"] = binary(1)
            cell["connections"]["CLK"] = [root]
            cell["connections"]["EN"] = [enable]
            cell["port_directions"]["EN"] = "input"
            moved[gate] += len(cell["connections"]["Q"])
    for bit, (name, index, direction) in netlist.port_bits.items():
        if bit in gated and direction == "output":
            raise Broken(f"{label}: gated clock {gated[bit]} leaves through port {name}")

    # the gates go, and so do the names of their clocks
    for name in gates:
        del module["cells"][name]
    for name in [name for name, net in module["netnames"].items() if any(bit in gated for bit in net["bits"])]:
        if not all(bit in gated for bit in net_bits(module, name)):
            raise Broken(f"{label}: net {name} mixes gated clocks with other signals")
        del module["netnames"][name]
    for name in gates:
        if moved[name] == 0 and not any(name in resolved[other][2][:-1] for other in gates):
            raise Broken(f"{label}: gate {name} clocks nothing")
    return {name: (netlist.port_bits[enables[name][0]][0], resolved[name][2][:-1], moved[name])
            for name in sorted(gates)}


def net_bits(module, name):
    return module["netnames"][name]["bits"]


# REGISTER CORRESPONDENCE
def add_channel_names(module, reference):
    added = 0
    for old_name, new_pattern in CHANNEL_RENAMES.items():
        for prefix in sorted({name[:-len(old_name)] for name in reference["netnames"] if name.endswith(old_name)}):
            parts = [prefix + new_pattern.format(chan=chan) for chan in range(CHANNELS)]
            if not all(part in module["netnames"] for part in parts):
                raise Broken(f"release 1.2 lacks {parts[0]} and its siblings for {prefix + old_name}")
            bits = [bit for part in parts for bit in net_bits(module, part)]
            if len(bits) != len(reference["netnames"][prefix + old_name]["bits"]):
                raise Broken(f"{prefix + old_name} is {len(reference['netnames'][prefix + old_name]['bits'])} bits "
                             f"wide, its channel names {len(bits)}")
            module["netnames"][prefix + old_name] = {"hide_name": 0, "bits": bits, "attributes": {}}
            for part in parts:
                del module["netnames"][part]
            added += 1
    return added


def register_bits(netlist):
    """Public (name, index) of every register output bit, with the bit's clock port."""
    module = netlist.module
    clocks = {}
    for cell in module["cells"].values():
        if cell["type"] in FF_TYPES or cell["type"] in FF_ENABLED:
            clock = cell["connections"]["CLK"][0]
            port = netlist.port_bits.get(clock)
            edge = cell["parameters"]["CLK_POLARITY"][-1]
            for bit in cell["connections"]["Q"]:
                clocks[bit] = (port[0] if port and port[2] == "input" else None, edge)
        elif re.search(r"ff|latch|mem|^\$sr$", cell["type"]):
            raise Broken(f"unexpected storage cell {cell['type']}")
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if bit in clocks:
                names.setdefault(bit, []).append((name, index))
    missing = [bit for bit in clocks if bit not in names]
    if missing:
        raise Broken(f"{len(missing)} register bits have no public name")
    return clocks, names


def match_registers(reference, gated):
    ref_clocks, ref_names = register_bits(reference)
    gated_clocks, gated_names = register_bits(gated)
    ref_lookup = {key: bit for bit, keys in ref_names.items() for key in keys}
    gated_lookup = {key: bit for bit, keys in gated_names.items() for key in keys}
    problems = []
    for clocks, names, lookup, other_clocks, side in (
            (ref_clocks, ref_names, gated_lookup, gated_clocks, "release 1.1"),
            (gated_clocks, gated_names, ref_lookup, ref_clocks, "release 1.2")):
        for bit, keys in names.items():
            partners = [lookup[key] for key in keys if key in lookup]
            if not partners:
                problems.append(f"{side} register {keys[0][0]}[{keys[0][1]}] has no partner")
            elif clocks[bit][0] is None:
                problems.append(f"{side} register {keys[0][0]}[{keys[0][1]}] is not on a primary clock")
            elif any(other_clocks.get(partner) != clocks[bit] for partner in partners):
                problems.append(f"{side} register {keys[0][0]}[{keys[0][1]}] changes clock")
    if problems:
        for line in problems[:40]:
            print("  " + line)
        raise Broken(f"register correspondence is incomplete ({len(problems)} faults)")
    return len(ref_clocks), len(gated_clocks)


# PROOF
def prove(level, reference_tree, gated_tree, work, timeout, seq):
    start = time.time()
    os.makedirs(work, exist_ok=True)
    for tree in (reference_tree, gated_tree):
        check_wrapper(tree)

    reference_design = elaborate(level, reference_tree, work, "release_1.1", timeout)
    gated_design = elaborate(level, gated_tree, work, "release_1.2", timeout)
    print(f"{level}: read both releases in {time.time() - start:.0f} s", flush=True)

    reference = Netlist(reference_design, level)
    gated = Netlist(gated_design, level)
    for label, netlist in (("release 1.1", reference), ("release 1.2", gated)):
        moved = gates_as_enables(netlist, label)
        for name, (clock, chain, bits) in moved.items():
            through = "".join(f" through {gate}" for gate in reversed(chain))
            print(f"{level}: {label} gate {name} on {clock}{through}, {bits} register bits", flush=True)
    print(f"{level}: {TEST_ENABLE} held at 0 at every gate", flush=True)
    renamed = add_channel_names(gated.module, reference.module)
    reference_count, gated_count = match_registers(reference, gated)
    print(f"{level}: {reference_count} register bits in release 1.1, {gated_count} in release 1.2, "
          f"all matched by name ({renamed} names through the channel map)", flush=True)

    # both modules and the black boxes that they share in one file
    combined = {"creator": reference_design.get("creator", ""), "modules": {
        "gold": reference.module, "gate": gated.module}}
    for name in LEVELS[level]["black_boxes"]:
        if name == GATE:
            continue
        if reference_design["modules"][name]["ports"] != gated_design["modules"][name]["ports"]:
            raise Broken(f"black box {name} has different ports in the two releases")
        combined["modules"][name] = reference_design["modules"][name]

        # The black box has no parameter declarations, so the instances lose theirs once the
        # two releases are seen to set them alike.
        for cell_name, cell in reference.module["cells"].items():
            if cell["type"] != name:
                continue
            partner = gated.module["cells"].get(cell_name)
            if partner is None or partner["type"] != name or partner["parameters"] != cell["parameters"]:
                raise Broken(f"black box instance {cell_name} differs between the two releases")
            cell["parameters"] = {}
            partner["parameters"] = {}
        if sum(cell["type"] == name for cell in gated.module["cells"].values()) != \
                sum(cell["type"] == name for cell in reference.module["cells"].values()):
            raise Broken(f"the releases hold different numbers of {name}")
    for module in combined["modules"].values():
        module.get("attributes", {}).pop("top", None)
    for label, netlist in (("release 1.1", reference), ("release 1.2", gated)):
        for name, cell in netlist.module["cells"].items():
            if not cell["type"].startswith("$") and cell["type"] not in LEVELS[level]["black_boxes"]:
                raise Broken(f"{label}: cell {name} is a {cell['type']}, neither logic nor a black box")
    netlist = os.path.join(work, "equiv_input.json")
    with open(netlist, "w") as handle:
        json.dump(combined, handle)

    # The clock gates are gone, so every register is on clk or pclk. The $equiv cells on the
    # register outputs cut the problem into one cycle per register, and equiv_induct proves the
    # rest with every pair assumed equal at the start. equiv_make merges the two copies of each
    # black box into one cell, whose outputs equiv_induct must then leave free.
    log = os.path.join(work, "equiv.log")
    status_file = os.path.join(work, "equiv_status.txt")
    if os.path.exists(status_file):
        os.remove(status_file)
    script = (f"read_json {netlist}; hierarchy -check; async2sync; dffunmap; opt_clean; "
              f"equiv_make gold gate equiv; hierarchy -top equiv; "
              f"equiv_simple -seq {seq}; equiv_induct -seq 1 -ignore-unknown-cells; "
              f"tee -o {status_file} equiv_status; equiv_status -assert")
    left = max(60, timeout - (time.time() - start))
    code, output = run_yosys(script, log, left)
    status = open(status_file).read() if os.path.exists(status_file) else ""
    summary = re.search(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and "
                        r"(\d+) are unproven", status)
    if not summary:
        print(output[-3000:])
        raise Broken(f"yosys gave no equivalence status (exit {code}), see {log}")
    cells, proven, unproven = (int(value) for value in summary.groups())
    elapsed = time.time() - start
    print(f"{level}: {cells} $equiv cells, {proven} proven, {unproven} unproven, {elapsed:.0f} s", flush=True)
    if cells == 0:
        raise Broken("the proof has no $equiv cells")
    if unproven:
        lines = [line.strip() for line in status.splitlines() if "Unproven $equiv" in line]
        for line in lines[:20]:
            print("  " + line)
        if len(lines) > 20:
            print(f"  and {len(lines) - 20} more in {status_file}")
        print(f"{level}: FAIL, release 1.2 is not proven equivalent to release 1.1")
        return NOT_PROVEN
    if code != 0:
        print(output[-3000:])
        raise Broken(f"yosys exited with {code}, see {log}")
    print(f"{level}: PASS, release 1.2 with its gates read as enables equals release 1.1")
    return PROVEN


def run_level(level, reference_tree, gated_tree, work, timeout, seq):
    try:
        return prove(level, reference_tree, gated_tree, work, timeout, seq), ""
    except Broken as fault:
        print(f"{level}: FAIL, {fault}")
        return BROKEN, str(fault)
    except Exception as fault:
        print(f"{level}: FAIL, the check itself failed: {fault!r}")
        return BROKEN, repr(fault)


# WRONG VARIANTS
def selftest(names, reference_tree, gated_tree, work, timeout, seq):
    failures = []
    for name in names:
        path, text, replacement, level, expected, message = SELFTESTS[name]
        tree = os.path.join(work, name, "tree")
        shutil.rmtree(tree, ignore_errors=True)
        shutil.copytree(os.path.join(gated_tree, "rtl"), os.path.join(tree, "rtl"))
        source = open(os.path.join(tree, path)).read()
        if source.count(text) != 1:
            failures.append(f"{name}: {path} holds the text to change {source.count(text)} times")
            continue
        with open(os.path.join(tree, path), "w") as handle:
            handle.write(source.replace(text, replacement))
        print(f"== {name}: {path} on {level}", flush=True)
        outcome, fault = run_level(level, reference_tree, tree, os.path.join(work, name), timeout, seq)
        rejected = outcome == expected and (message is None or re.search(message, fault))
        if not rejected:
            failures.append(f"{name}: exit {outcome}, expected {expected}")
        print(f"== {name}: {'failed as required' if rejected else 'NOT REJECTED'}", flush=True)
    for line in failures:
        print("SELFTEST FAIL  " + line)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["prove", "selftest"])
    parser.add_argument("--reference", required=True, help="release 1.1 tree, with rtl/")
    parser.add_argument("--gated", required=True, help="release 1.2 tree, with rtl/")
    parser.add_argument("--work", required=True)
    parser.add_argument("--levels", default="crc_tile guntur_crc")
    parser.add_argument("--tests", default=" ".join(SELFTESTS))
    parser.add_argument("--timeout", type=int, default=900, help="seconds per level")
    parser.add_argument("--seq", type=int, default=1)
    args = parser.parse_args()

    if args.command == "selftest":
        return selftest(args.tests.split(), args.reference, args.gated, args.work, args.timeout, args.seq)
    outcomes = {level: run_level(level, args.reference, args.gated, os.path.join(args.work, level),
                                 args.timeout, args.seq)[0]
                for level in args.levels.split()}
    return max(outcomes.values())


if __name__ == "__main__":
    sys.exit(main())
