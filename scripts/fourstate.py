#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = sorted(glob.glob(os.path.join(ROOT, "tests", "fourstate", "*.sv")))
sys.path.insert(0, ROOT)

from model.guntur_model.counters import NAMES, PortCounters  # noqa: E402
from model.guntur_model.crc import FCS16, FCS32, LANES  # noqa: E402
from model.guntur_model.sequencer import DRAIN  # noqa: E402
from model.guntur_model.tile import CHANNELS, LATENCY, Config, running_tile  # noqa: E402
from model.guntur_model.traffic import disturb, interleave, pack  # noqa: E402
from model.guntur_model.vectors import frame, gap  # noqa: E402

SWITCHED_UNITS = ("u_rx_input", "u_lane_partial", "u_combine_tree", "u_channel_state", "u_frame_check",
                  "u_rx_output")
ALWAYS_ON_UNITS = ("u_passthru", "u_iso_clamp", "u_apb_regs", "u_cfg_sync", "u_clk_reset_sync",
                   "u_pclk_reset_sync", "u_clock_gate")
SWITCHED = r"(^|\.)u_tile\d+\.(" + "|".join(SWITCHED_UNITS) + r")\."
COUNTERS = r"(^|\.)u_counters(?P<port>\d+)\.(good|fcs|length|frame|abort)_count_q\b"

# The tile's per-channel residue, length and flags have no reset by design, and silicon powers
# them up at some 0 or 1. They start at random known values, so a real dependence on them shows
# as a mismatch against the model rather than as X.
RANDOM_START = r"^u_channel_state\.(g_chan\[\d+\]\.)?(residue|length|error|fcs32)_q\b"
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
KIT_CELL = re.compile(r"^(\w+_ASAP7_75t)_(R|L|SL)$")
PERIOD_NS = 1.0        # clk in the bench, set by --period-ns
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
                "parameter", "localparam", "defparam", "integer", "genvar", "specify"}

# Bench runs: plusargs and wall-clock limit in seconds
RUNS = {
    "reset": (["+test=reset", "+cycle_limit=3000"], 1200),
    "standby": (["+test=standby", "+cycle_limit=10000"], 3600),
    "rail": (["+test=rail", "+force_delay=8", "+cycle_limit=7000"], 3000),
    "rail_at_fall": (["+test=rail", "+force_delay=0", "+cycle_limit=2000"], 1200),
}

# Bad netlists and bad runs: mutation, run (none for the netlist checks alone), plusargs that
# replace the run's own, wall-clock limit if not the run's, and the failures that must be reported
SELFTESTS = {
    "clamp_enable_to_data": ("clamp_enable_to_data", "standby", ["+stop_after_down=1"], None,
                             r"clamped output is not 0"),
    "clamp_to_buffer": ("clamp_to_buffer", "rail", ["+stop_after_down=1"], None, r"clamped output is not 0"),
    "passthru_stage_removed": ("passthru_stage_removed", "reset", [], None, r"pass-through word differs"),
    "fcs_err_stuck_low": ("fcs_err_stuck_low", "reset", [], None, r"port \d+ edge \d+: pb_ differs from the model"),
    "abort_stuck_low": ("abort_stuck_low", "reset", [], None, r"wrong number of abort-only words"),
    "valid_unreset": ("valid_unreset", "reset", [], None, r"unknown on a clk-domain control output"),
    "residue_never_written": ("residue_never_written", "reset", [], None,
                              r"port \d+ edge \d+: pb_ differs from the model at cycle \d+$"),
    "iso_with_reset": ("iso_with_reset", "reset", [], None, r"tile controls changed out of the wake order"),
    "apb_register_on_rail": ("apb_register_on_rail", "rail", ["+stop_after_down=1"], None, r"APB read wrong"),
    "force_before_clamp": (None, "rail", ["+force_delay=2", "+stop_after_down=1"], None,
                           (r"unknown at pb_ after the power-good fall", r"a counter holds an unknown")),
    "clamp_on_rail": ("clamp_on_rail", None, [], None, r"cells of named units on their unit's supply"),
    "cycle_limit": (None, "reset", ["+cycle_limit=400"], None, r"simulation cycle limit"),
    "time_limit": (None, "reset", [], 30, r"wall-clock limit"),
}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<other>.)
""", re.S | re.X)


class Checks:
    def __init__(self, label=""):
        self.label = label
        self.failures = []

    def check(self, ok, text):
        print(("PASS  " if ok else "FAIL  ") + self.label + text, flush=True)
        if not ok:
            self.failures.append(text)
        return ok


class Stop(Exception):
    pass


# CELL MODELS

def read_models(directory):
    # dff.v redefines three kit flops without their X-aware primitive, so it stays out.
    files = [path for path in sorted(glob.glob(os.path.join(directory, "*.v")))
             if os.path.basename(path) != "dff.v"]
    if not files:
        raise Stop(f"no cell models in {directory}")
    cells = {}
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, ports, body = match.groups()
            outputs = []
            for declaration in re.finditer(r"^\s*output\s+(?:reg\s+)?([^;]+);", body, re.M):
                outputs += [port.strip() for port in declaration.group(1).split(",")]
            cells[name] = {
                "ports": [port.strip() for port in (ports or "").split(",") if port.strip()],
                "outputs": outputs,
                "inputs": [port.strip() for declaration in re.finditer(r"^\s*input\s+([^;]+);", body, re.M)
                           for port in declaration.group(1).split(",")],
                "flop": "altos_dff" in body,
                "latch": "altos_latch" in body,
            }
    return files, cells


# NETLIST

def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        yield kind, match.group(), match.start(), match.end()


def parse_netlist(text):
    modules = {}
    stream = tokens(text)
    current = None
    statement = []
    depth = 0
    for kind, value, start, end in stream:
        if current is None:
            if value == "module":
                name = next(stream)[1].lstrip("\\")
                current = modules.setdefault(name, [])
                for _, skipped, _, _ in stream:
                    if skipped == ";":
                        break
            continue
        if value == "endmodule" and not statement:
            current = None
            continue
        statement.append((kind, value, start, end))
        if value == "(":
            depth += 1
        elif value == ")":
            depth -= 1
        elif value == ";" and depth == 0:
            current.extend(instances(statement))
            statement = []
    return modules


def instances(statement):
    first = statement[0][1]
    if first in DECLARATIONS or statement[0][0] not in ("word", "escaped"):
        return []
    found = []
    position = 1
    if statement[position][1] == "#":
        position = skip_group(statement, position + 1)
    while position < len(statement):
        name = statement[position][1].lstrip("\\")
        found.append((first.lstrip("\\"), name, statement[0][2], statement[0][3]))
        position = skip_group(statement, position + 1)
        if statement[position][1] != ",":
            break
        position += 1
    return found


def skip_group(statement, position):
    depth = 0
    while True:
        value = statement[position][1]
        depth += value == "("
        depth -= value == ")"
        position += 1
        if depth == 0:
            return position


def reference(path):
    return ".".join(part if SIMPLE_NAME.match(part) else f"\\{part} " for part in path)


def logical(path):
    return ".".join(part.replace("/", ".") for part in path)


def walk(modules, cells, top):
    found = []
    pending = [(top, ["dut"])]
    while pending:
        module, path = pending.pop()
        for celltype, name, _, _ in modules[module]:
            model = KIT_CELL.sub(r"\1_R", celltype)
            if model in cells:
                found.append((path + [name], model))
            elif celltype in modules:
                pending.append((celltype, path + [name]))
            else:
                raise Stop(f"cell {celltype} of {reference(path + [name])} has no model and no netlist")
    return found


def rewrite(text, modules, flops, random_names=()):
    # Kit cells of every threshold map to the RVT models, and flops to the delayed wrappers.
    pieces = []
    last = 0
    spans = sorted((start, end, celltype, name) for module in modules.values()
                   for celltype, name, start, end in module)
    for start, end, celltype, name in spans:
        match = KIT_CELL.match(celltype)
        if not match:
            continue
        model = f"{match.group(1)}_R"
        if model in flops:
            model = f"fourstate_random_{model}" if name in random_names else f"fourstate_{model}"
        pieces += [text[last:start], model]
        last = end
    pieces.append(text[last:])
    return "`timescale 1ns/1ps\n" + "".join(pieces)


def flop_wrappers(cells, flops, delay_ns, random_models=()):
    # Every flop output changes a little after its clock edge. Without this the gated clock
    # and any clock buffers add delta cycles, and a flop would capture its neighbour's new value.
    lines = ["`timescale 1ns/1ps"]
    wrappers = [(name, False) for name in sorted(flops)] + [(name, True) for name in sorted(random_models)]
    for name, random_start in wrappers:
        cell = cells[name]
        prefix = "fourstate_random_" if random_start else "fourstate_"
        lines.append(f"module {prefix}{name} ({', '.join(cell['ports'])});")
        lines += [f"  output {port};" for port in cell["outputs"]]
        lines += [f"  input {port};" for port in cell["inputs"]]
        lines += [f"  wire cell_{port};" for port in cell["outputs"]]
        connections = ", ".join(f".{port}({'cell_' + port if port in cell['outputs'] else port})"
                                for port in cell["ports"])
        lines.append(f"  {name} flop ({connections});")
        if not random_start:
            lines += [f"  assign #{delay_ns} {port} = cell_{port};" for port in cell["outputs"]]
            lines.append("endmodule")
            continue

        # Until the cell first holds a known value, its X reads as the random value that the
        # bench draws at the start and at each loss of the rail. An X stored later stays X.
        output = cell["outputs"][0]
        lines += ["  reg unwritten = 1'b1;",
                  "  reg value = 1'b0;",
                  f"  wire known = cell_{output} === 1'b0 || cell_{output} === 1'b1;",
                  "  always @(known) if (known) unwritten = 1'b0;",
                  f"  assign #{delay_ns} {output} = unwritten && !known ? value : cell_{output};",
                  "endmodule"]
    return "\n".join(lines) + "\n"


# SUPPLIES FROM THE LAYOUT DATABASE

SUPPLY_DUMP = """\
read_db $::env(FOURSTATE_ODB)
set out [open $::env(FOURSTATE_SUPPLIES) w]
foreach inst [[ord::get_db_block] getInsts] {
  set power none
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      set power [[$iterm getNet] getName]
    }
  }
  puts $out "[$inst getName] [[$inst getMaster] getName] $power"
}
close $out
"""


def read_supplies(odb, work, label):
    if not os.path.isfile(odb):
        raise Stop(f"layout database {odb} does not exist")
    script = os.path.join(work, "supplies.tcl")
    listing = os.path.join(work, f"{label}_supplies.txt")
    with open(script, "w") as handle:
        handle.write(SUPPLY_DUMP)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                            env={**os.environ, "FOURSTATE_ODB": odb, "FOURSTATE_SUPPLIES": listing},
                            capture_output=True, text=True)
    if result.returncode or not os.path.isfile(listing):
        raise Stop(f"openroad could not list the supplies of {odb}: {result.stderr.strip()[-300:]}")
    supplies = {}
    for line in open(listing):
        name, master, power = line.split()
        supplies[re.sub(r"\\(.)", r"\1", name)] = (master, power)
    return supplies


def classify(leaves, cells, supplies, checks):
    """Switched cells from each cell's power pin in the layout database."""
    switched = []
    found = {"tile": set(), "block": set()}
    unnamed = {}
    misplaced = []
    for path, model in leaves:
        level = "tile" if len(path) == 3 else "block"
        name = path[-1]
        entry = supplies[level].get(name)
        if entry is None:
            raise Stop(f"{level} cell {name} is in the netlist and not in the layout database")
        found[level].add(name)
        power = entry[1]
        if power not in ("VDD", "VDD_RX"):
            raise Stop(f"{level} cell {name} has its power pin on {power}")
        unit = name.split("/")[0].split(".")[0]
        if level == "tile" and unit in SWITCHED_UNITS and power != "VDD_RX":
            misplaced.append(f"{name} on {power}")
        if level == "tile" and unit in ALWAYS_ON_UNITS and power != "VDD":
            misplaced.append(f"{name} on {power}")
        if unit not in SWITCHED_UNITS + ALWAYS_ON_UNITS and path[1] == "u_tile0":
            unnamed[power] = unnamed.get(power, 0) + 1
        if power == "VDD_RX":
            switched.append((path, model))

    # A database cell with signal pins, or of an unknown kind, that the netlist lacks means the
    # two are out of step. Fill, tap and decap cells have no pins.
    for level in ("tile", "block"):
        extra = [name for name, (master, _) in supplies[level].items()
                 if name not in found[level] and master != "crc_tile"
                 and cells.get(KIT_CELL.sub(r"\1_R", master), {"ports": True})["ports"]]
        if extra:
            raise Stop(f"{len(extra)} {level} cells of the database are not in the netlist, such as {extra[0]}")
    checks.check(not misplaced, f"cells of named units on their unit's supply ({len(misplaced)} not"
                 + (f", such as {misplaced[0]})" if misplaced else ")"))
    print(f"{checks.label}cells without a unit name in one tile: {unnamed.get('VDD_RX', 0)} on VDD_RX, "
          f"{unnamed.get('VDD', 0)} on VDD", flush=True)
    return switched


# BAD NETLISTS FOR THE SELF-TEST

def find_instance(text, name):
    pattern = re.compile(r"(\w+)\s+(\\?" + re.escape(name) + r")\s+\((.*?)\);", re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise Stop(f"mutation: {len(matches)} instances named {name}")
    return matches[0], dict(re.findall(r"\.(\w+)\(([^()]*)\)", matches[0].group(3)))


def edit_instance(text, name, change):
    match, pins = find_instance(text, name)
    celltype, pins = change(match.group(1), pins)
    body = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
    return text[:match.start()] + f"{celltype} {match.group(2)} ({body});" + text[match.end():]


def clamp_named(text, data_net):
    names = re.findall(r"AND2x2_ASAP7_75t_\w+\s+\\(u_iso_clamp/g_bit\[\d+\]\.u_and)\s+\(([^;]*)\);", text)
    chosen = [name for name, body in names if re.search(r"\.A\(" + re.escape(data_net) + r"\s*\)", body)]
    if len(chosen) != 1:
        raise Stop(f"mutation: {len(chosen)} clamps on {data_net}")
    return chosen[0]


def mutate(name, tile_text, block_text, extra_switched):
    if name == "clamp_enable_to_data":
        # The enable pin of the pb_valid clamp is tied to the data side.
        clamp = clamp_named(tile_text, "out_valid")
        tile_text = edit_instance(tile_text, clamp, lambda cell, pins: (cell, {**pins, "B": pins["A"]}))
    elif name == "clamp_to_buffer":
        clamp = clamp_named(tile_text, r"\out_fcs_err[3] ")
        tile_text = edit_instance(tile_text, clamp,
                                  lambda cell, pins: ("BUFx2_ASAP7_75t_R", {"A": pins["A"], "Y": pins["Y"]}))
    elif name == "passthru_stage_removed":
        # The west edge register of one bus bit becomes an inverter, which keeps the bit's polarity.
        tile_name = r"u_edge_west/out_data[17]$_DFF_P_"
        block_text = edit_instance(block_text, tile_name,
                                   lambda cell, pins: ("INVx1_ASAP7_75t_R", {"A": pins["D"], "Y": pins["QN"]}))
    elif name == "fcs_err_stuck_low":
        clamp = clamp_named(tile_text, r"\out_fcs_err[3] ")
        tile_text = edit_instance(tile_text, clamp, lambda cell, pins: (cell, {**pins, "A": "1'b0"}))
    elif name == "abort_stuck_low":
        clamp = clamp_named(tile_text, "out_abort")
        tile_text = edit_instance(tile_text, clamp, lambda cell, pins: (cell, {**pins, "A": "1'b0"}))
    elif name == "valid_unreset":
        # The output valid flop loads its own state, so it keeps the unknown of power-up.
        tile_text = edit_instance(tile_text, r"u_rx_output/pb_valid$_SDFF_PP0_",
                                  lambda cell, pins: (cell, {**pins, "D": pins["QN"]}))
    elif name == "residue_never_written":
        # Channel 6's residue flops lose their clock, so every frame of the channel merges the
        # random start value. Release 1.1 names the same flops by one flat index.
        names = re.findall(r"^\s*\w+_ASAP7_75t_\w+\s+\\(u_channel_state/(?:g_chan\[6\]\.residue_q\[\d+\]"
                           r"|residue_q\[(?:19[2-9]|2[01]\d|22[0-3])\])\S*)\s", tile_text, re.M)
        if len(names) != 32:
            raise Stop(f"mutation: {len(names)} residue flops of channel 6")
        for flop in names:
            tile_text = edit_instance(tile_text, flop, lambda cell, pins: (cell, {**pins, "CLK": "1'b0"}))
    elif name == "iso_with_reset":
        # The tile's isolation register loads the sequencer's reset, so isolation opens with the reset.
        reset = find_instance(tile_text, r"pwr_srst_q$_DFF_P_")[1]["D"]
        tile_text = edit_instance(tile_text, r"pwr_iso_q$_DFF_P_", lambda cell, pins: (cell, {**pins, "D": reset}))
    elif name == "apb_register_on_rail":
        # The tile's LEN_MAX register treated as if it were placed on VDD_RX.
        extra_switched.append(r"\.u_tile\d+\.u_apb_regs\.len_max\[\d+\]")
    elif name is not None and name != "clamp_on_rail":
        raise Stop(f"unknown mutation {name}")
    return tile_text, block_text


# HOOKS FOR THE BENCH

def hooks(switched, counters, controls, random_flops, cells, seed):
    lines = [f"localparam integer SWITCHED_CELLS = {len(switched)};",
             f"localparam integer SWITCHED_FLOPS = {sum(cells[model]['flop'] for _, model in switched)};",
             f"localparam integer SWITCHED_LATCHES = {sum(cells[model]['latch'] for _, model in switched)};",
             f"localparam integer RANDOM_FLOPS = {len(random_flops)};", ""]

    lines.append(f"integer random_seed = {seed};")
    lines.append("task random_start;")
    lines.append("  begin")
    for path, _ in random_flops:
        lines += [f"    {reference(path)}.unwritten = 1'b1;",
                  f"    {reference(path)}.value = $random(random_seed);"]
    lines += ["  end", "endtask", ""]

    lines.append("task switched_force;")
    lines.append("  begin")
    for path, model in switched:
        lines += [f"    force {reference(path)}.{port} = 1'bx;" for port in cells[model]["outputs"]]
    lines += ["  end", "endtask", ""]

    lines.append("task switched_release;")
    lines.append("  begin")
    for path, model in switched:
        lines += [f"    release {reference(path)}.{port};" for port in cells[model]["outputs"]]
    lines += ["  end", "endtask", ""]

    # A change on the notifier of a kit flop or latch sets its state to X, which is what the
    # rail leaves behind when it returns. The clock gates' latches are among them.
    random_paths = {tuple(path) for path, _ in random_flops}
    lines.append("task switched_lose_state;")
    lines.append("  begin")
    for path, model in switched:
        if cells[model]["flop"] or cells[model]["latch"]:
            notifier = f"{reference(path)}{'.flop' if cells[model]['flop'] else ''}.notifier"
            lines.append(f"    {notifier} = ({notifier} === 1'b0);")
        if tuple(path) in random_paths:
            lines += [f"    {reference(path)}.unwritten = 1'b1;",
                      f"    {reference(path)}.value = $random(random_seed);"]
    lines += ["  end", "endtask", ""]

    ports = sorted(counters)
    lines.append(f"wire [{len(ports) - 1}:0] counter_unknown;")
    for index, port in enumerate(ports):
        bits = ", ".join(f"{reference(path)}.{cells[model]['outputs'][0]}" for path, model in counters[port])
        lines.append(f"assign counter_unknown[{index}] = ((^{{{bits}}}) === 1'bx);")
    lines.append(f"localparam integer COUNTER_FLOPS = {sum(len(flops) for flops in counters.values())};")

    # Tile 0's registered sequencer controls, in the order stop, iso, clk_en, srst
    bits = []
    for name in ("stop", "iso", "clk_en", "srst"):
        path, model = controls[name]
        output = cells[model]["outputs"][0]
        bits.append(("~" if output == "QN" else "") + f"{reference(path)}.{output}")
    lines.append(f"wire [3:0] tile_power = {{{', '.join(bits)}}};")
    return "\n".join(lines) + "\n"


# FRAMES FROM THE REFERENCE MODEL

def port_config(rng, port):
    disabled = (3 * port + 5) % CHANNELS
    return Config(enable=0xFFFF & ~(1 << disabled), fcs32=rng.getrandbits(16),
                  len_min=6 if port % 3 == 2 else 4, len_max=40 if port % 3 == 1 else 0x2580)


def port_words(rng, config, channels, frames, leave_open):
    streams = []
    for chan in channels:
        fcs = FCS32 if config.uses_fcs32(chan) else FCS16
        lanes = []
        for _ in range(frames):
            lanes += gap(rng, rng.randint(0, 5))
            length = rng.randint(1, 12) if rng.random() < 0.3 else rng.randint(4, 60)
            lanes += frame(rng, fcs, length, rng.random() < 0.25)
        lanes += gap(rng, -len(lanes) % LANES)
        streams.append([disturb(rng, word, 0.04) for word in pack(chan, lanes)])

    # A frame on the disabled channel, which must be dropped
    disabled = next(chan for chan in range(CHANNELS) if not config.enabled(chan))
    streams.append(pack(disabled, frame(rng, FCS16, 20)))
    words = interleave(rng, streams, idle_rate=0.15)

    if leave_open:
        chan = next(chan for chan in range(CHANNELS) if config.enabled(chan) and chan not in channels)
        opening = gap(rng, 3) + frame(rng, FCS32 if config.uses_fcs32(chan) else FCS16, 40)[:5]
        words += [None] * 4 + pack(chan, opening)
    return words


def entry(word, output):
    rx = 0
    if word is not None:
        rx = (1 << 92 | word.lane_valid << 84 | word.sof << 76 | word.eof << 68 | word.chan << 64
              | word.data)
    abort_only = output.valid and output.abort and not (output.lane_valid | output.sof | output.eof)
    expected = (int(output.valid and not abort_only) << 118 | output.valid << 117 | output.abort << 116
                | output.frame_err << 108 | output.len_err << 100 | output.fcs_err << 92
                | output.lane_valid << 84 | output.sof << 76 | output.eof << 68 | output.chan << 64
                | output.data)
    return f"{expected << 128 | rx:064x}"


def play(tile, counters, words, length, lines):
    for word in words + [None] * (length - len(words)):
        output = tile.outputs()
        counters.update(output)
        lines.append(entry(word, output))
        tile.step(word)


def write_frames(work, seed):
    rng = random.Random(f"fourstate-{seed}")
    configs = [port_config(rng, port) for port in range(8)]
    sets = [[], []]
    for config in configs:
        channels = rng.sample([chan for chan in range(CHANNELS) if config.enabled(chan)], 6)
        sets[0].append(port_words(rng, config, channels, 3, leave_open=True))
        sets[1].append(port_words(rng, config, channels, 5, leave_open=False))
    lengths = [max(len(words) for words in words_of_set) + LATENCY + 4 for words_of_set in sets]

    counts = []
    for port, config in enumerate(configs):
        lines = []
        tile = running_tile(config)
        before = PortCounters()
        play(tile, before, sets[0][port], lengths[0], lines)
        rail_down = dict(before.counts)
        open_frames = bin(before.open_frames()).count("1")

        # Standby drain with the line idle
        drain_aborts = 0
        for _ in range(DRAIN):
            output = tile.outputs()
            if output.valid and (not output.abort or output.lane_valid | output.sof | output.eof):
                raise Stop(f"model: the drain of port {port} gives a word that is not abort-only")
            drain_aborts += output.valid
            before.update(output)
            tile.step(None, pwr_stop=1)
        standby = dict(before.counts)

        after = PortCounters()
        play(running_tile(config), after, sets[1][port], lengths[1], lines)
        final = {name: standby[name] + after.counts[name] for name in NAMES}

        # A frame left open before the rail drops is aborted by the drain in standby and by the
        # flush after a power-good loss, and counted once either way.
        if final["aborted"] != rail_down["aborted"] + open_frames + after.counts["aborted"]:
            raise Stop(f"model: port {port} counts its open frames differently after standby")
        counts.append([rail_down[name] for name in NAMES] + [standby[name] for name in NAMES]
                      + [final[name] for name in NAMES] + [drain_aborts, open_frames])
        with open(os.path.join(work, f"frames_port{port}.hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def write_words(name, values):
        with open(os.path.join(work, name), "w") as handle:
            handle.write("\n".join(f"{value:08x}" for value in values) + "\n")

    write_words("frame_sets.hex", [0, lengths[0], lengths[0], lengths[1]])
    write_words("port_config.hex", [value for config in configs
                                    for value in (config.enable, config.fcs32, config.len_min, config.len_max)])
    write_words("port_counts.hex", [value for port_counts in counts for value in port_counts])
    with open(os.path.join(work, "frames.txt"), "w") as handle:
        handle.write(f"set 0: {lengths[0]} cycles, set 1: {lengths[1]} cycles\n")
        for port, port_counts in enumerate(counts):
            handle.write(f"port {port}: " + ", ".join(f"{name} {value}" for name, value in zip(NAMES, port_counts[10:15]))
                         + f", {port_counts[15]} drain aborts, {port_counts[16]} frames open before the rail drops\n")
    return lengths


# BUILD AND RUN

def build(args, work, checks, mutation=None):
    os.makedirs(work, exist_ok=True)
    model_files, cells = read_models(args.models)
    flops = {name for name, cell in cells.items() if cell["flop"]}

    started = time.time()
    block_text = open(args.block).read()
    tile_text = open(args.tile).read()
    extra_switched = []
    if mutation:
        tile_text, block_text = mutate(mutation, tile_text, block_text, extra_switched)
    block = parse_netlist(block_text)
    tile = parse_netlist(tile_text)
    if args.top not in block:
        raise Stop(f"{args.block} has no module {args.top}")
    for name in set(block) & set(tile):
        if block[name]:
            raise Stop(f"module {name} is defined in both netlists")
        del block[name]
    modules = {**block, **tile}
    leaves = walk(modules, cells, args.top)
    print(f"{checks.label}netlists: {args.block} and {args.tile}, {len(leaves)} cells, "
          f"parsed in {time.time() - started:.0f} s", flush=True)

    if args.tile_odb or args.block_odb:
        if not (args.tile_odb and args.block_odb):
            raise Stop("supplies need both layout databases")
        supplies = {"tile": read_supplies(args.tile_odb, work, "tile"),
                    "block": read_supplies(args.block_odb, work, "block")}
        if mutation == "clamp_on_rail":
            clamp = clamp_named(tile_text, "out_valid")
            supplies["tile"][clamp] = (supplies["tile"][clamp][0], "VDD_RX")
        switched = classify(leaves, cells, supplies, checks)
        source = "power pins in the layout databases"
    else:
        pattern = re.compile(SWITCHED)
        switched = [(path, model) for path, model in leaves if pattern.search(logical(path[1:]))]
        source = "unit names"
    for pattern in extra_switched:
        added = [(path, model) for path, model in leaves
                 if re.search(pattern, "." + logical(path[1:])) and (path, model) not in switched]
        if not added:
            raise Stop(f"mutation: no cell matches {pattern}")
        switched += added

    counter_pattern = re.compile(COUNTERS)
    counters = {}
    for path, model in leaves:
        match = counter_pattern.search(logical(path[1:]))
        if match and cells[model]["flop"]:
            counters.setdefault(int(match.group("port")), []).append((path, model))
    controls = {}
    for path, model in leaves:
        match = re.match(r"^pwr_(stop|iso|clk_en|srst)_q\b", path[-1])
        if path[1] == "u_tile0" and len(path) == 3 and match and cells[model]["flop"]:
            controls.setdefault(match.group(1), []).append((path, model))
    if sorted(controls) != sorted(["stop", "iso", "clk_en", "srst"]) or any(len(found) != 1 for found in controls.values()):
        raise Stop(f"tile 0's pwr_ registers not found by name: {sorted(controls)}")
    controls = {name: found[0] for name, found in controls.items()}

    random_pattern = re.compile(RANDOM_START)
    random_flops = [(path, model) for path, model in leaves
                    if len(path) == 3 and cells[model]["flop"] and random_pattern.search(logical(path[2:]))]
    per_tile = {}
    for path, _ in random_flops:
        per_tile[path[1]] = per_tile.get(path[1], 0) + 1
    random_models = {model for _, model in random_flops}
    if any(len(cells[model]["outputs"]) != 1 for model in random_models):
        raise Stop(f"flops without reset of a kind with more than one output: {sorted(random_models)}")

    tiles = {logical(path[1:2]) for path, _ in switched}
    checks.check(len(tiles) == 8 and len(switched) > 0,
                 f"switched logic from {source}: {len(switched)} cells in {len(tiles)} tiles")
    checks.check(len(per_tile) == 8 and len(set(per_tile.values())) == 1,
                 f"flops without reset found by name, to start at random values: {len(random_flops)} "
                 f"in {len(per_tile)} tiles")
    checks.check(sorted(counters) == list(range(8)) and all(len(bits) == 160 for bits in counters.values()),
                 "counter flops found by name: " + ", ".join(f"port {port} {len(bits)}"
                                                           for port, bits in sorted(counters.items())))
    if checks.failures:
        raise Stop("netlists not usable")

    with open(os.path.join(work, "switched_cells.txt"), "w") as listing:
        listing.writelines(f"{logical(path[1:])} {model}\n" for path, model in switched)
    with open(os.path.join(work, "random_flops.txt"), "w") as listing:
        listing.writelines(f"{logical(path[1:])} {model}\n" for path, model in random_flops)
    with open(os.path.join(work, "counter_flops.txt"), "w") as listing:
        listing.writelines(f"{logical(path[1:])} {model}\n"
                           for bits in counters.values() for path, model in bits)
    with open(os.path.join(work, "block.v"), "w") as netlist:
        netlist.write(rewrite(block_text, block, flops))
    with open(os.path.join(work, "tile.v"), "w") as netlist:
        netlist.write(rewrite(tile_text, tile, flops, {path[-1] for path, _ in random_flops}))
    with open(os.path.join(work, "fourstate_cells.v"), "w") as wrappers:
        wrappers.write(flop_wrappers(cells, flops, args.clock_to_output, random_models))
    with open(os.path.join(work, "fourstate_hooks.vh"), "w") as include:
        include.write(hooks(switched, counters, controls, random_flops, cells, args.seed))
    lengths = write_frames(work, args.seed)
    print(f"{checks.label}frames from the reference model: {lengths[0]} and {lengths[1]} cycles per port", flush=True)

    started = time.time()
    command = ["iverilog", "-g2012", "-o", os.path.join(work, "fourstate.vvp"), "-I", work,
               "-s", "fourstate_tb", *BENCH, os.path.join(work, "fourstate_cells.v"),
               os.path.join(work, "block.v"), os.path.join(work, "tile.v"), *model_files]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(work, "compile.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if "error" in line.lower() and "sorry" not in line]
    for line in errors[:10]:
        print(checks.label + line)
    if result.returncode or errors:
        raise Stop(f"iverilog failed, see {work}/compile.log")
    print(f"{checks.label}compiled in {time.time() - started:.0f} s", flush=True)


def simulate(work, name, plusargs, time_limit):
    """Runs one bench run. Returns (finished, failed checks, report lines, seconds, log)."""
    started = time.time()
    log_path = os.path.join(work, f"{name}.log")
    with open(log_path, "w") as log:
        job = subprocess.Popen(["vvp", "-n", "fourstate.vvp", *plusargs, f"+period_ns={PERIOD_NS:g}"],
                               cwd=work, stdout=log, stderr=subprocess.STDOUT)
        try:
            job.wait(timeout=time_limit)
            timed_out = False
        except subprocess.TimeoutExpired:
            job.kill()
            job.wait()
            timed_out = True
    lines = open(log_path).read().splitlines()
    done = [line for line in lines if line.startswith("DONE")]
    finished = bool(done) and job.returncode == 0 and not timed_out
    errors = int(done[0].split()[-3]) if done else sum(line.startswith("FAIL") for line in lines)
    shown = [line for line in lines if line.startswith(("FAIL", "FIGURE", "NOTE"))]
    if timed_out:
        errors += 1
        shown.append(f"FAIL wall-clock limit of {time_limit} s reached")
    return finished, errors, shown, time.time() - started, log_path


def report_run(checks, name, result):
    finished, errors, shown, seconds, log_path = result
    for line in shown:
        print(f"{name}: {line}")
    checks.check(finished and errors == 0,
                 f"{name}: {errors} failed checks, {'finished' if finished else 'did not finish'}, "
                 f"{seconds:.0f} s, log {log_path}")


def command_run(args):
    checks = Checks()
    runs = args.runs.replace(",", " ").split()
    unknown = [name for name in runs if name not in RUNS]
    if unknown:
        raise Stop(f"unknown runs {unknown}, known are {sorted(RUNS)}")
    work = args.work
    build(args, work, checks)
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [(name, pool.submit(simulate, work, name, *RUNS[name])) for name in runs]
        for name, future in futures:
            report_run(checks, name, future.result())
    return checks


def selftest_one(args, name):
    mutation, run, extra, time_limit, expected = SELFTESTS[name]
    patterns = expected if isinstance(expected, tuple) else (expected,)
    work = os.path.join(args.work, name)
    checks = Checks(f"{name}: ")
    try:
        build(args, work, checks, mutation)
    except Stop as problem:
        matched = all(any(re.search(pattern, text) for text in checks.failures) for pattern in patterns)
        return run is None and matched, f"{name}: the netlist checks stopped the run ({problem})" \
            + (", the expected failure among them" if matched else ", not with the expected failure"), []
    if run is None:
        return False, f"{name}: the netlist checks passed on the bad input", []

    keys = {argument.split("=")[0] for argument in extra}
    plusargs = [argument for argument in RUNS[run][0] if argument.split("=")[0] not in keys] + extra
    finished, errors, shown, seconds, log_path = simulate(work, run, plusargs, time_limit or RUNS[run][1])
    failed = [line for line in shown if line.startswith("FAIL")]
    matched = all(any(re.search(pattern, line) for line in failed) for pattern in patterns)
    return errors > 0 and matched, f"{name}: {run} run on the bad input reported {errors} failed checks" \
                 f"{', the expected ones among them' if matched else ', not the expected ones'}" \
                 f" ({seconds:.0f} s, log {log_path})", failed[:4]


def command_selftest(args):
    checks = Checks()
    names = args.tests.replace(",", " ").split() if args.tests else list(SELFTESTS)
    unknown = [name for name in names if name not in SELFTESTS]
    if unknown:
        raise Stop(f"unknown self-tests {unknown}, known are {sorted(SELFTESTS)}")
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(selftest_one, args, name) for name in names]
        for future in futures:
            seen, text, output = future.result()
            for line in output:
                print(f"    {line}")
            checks.check(seen, text)
    return checks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["run", "selftest"])
    parser.add_argument("--block", required=True, help="block netlist")
    parser.add_argument("--tile", required=True, help="tile netlist")
    parser.add_argument("--block-odb", help="block layout database, for the cells' supplies")
    parser.add_argument("--tile-odb", help="tile layout database, for the cells' supplies")
    parser.add_argument("--top", default="guntur_crc")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "fourstate"))
    parser.add_argument("--runs", default="reset standby rail rail_at_fall")
    parser.add_argument("--tests", help="self-tests to run")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                         "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("--clock-to-output", default="0.01", help="flop output delay in ns")
    parser.add_argument("--period-ns", type=float, default=1.0, help="clk's period in the bench")
    args = parser.parse_args()
    global PERIOD_NS
    PERIOD_NS = args.period_ns

    for path in (args.block, args.tile):
        if not os.path.isfile(path):
            print(f"FAIL  netlist {path} does not exist")
            sys.exit(1)
    try:
        checks = command_run(args) if args.command == "run" else command_selftest(args)
    except Stop as problem:
        print(f"FAIL  {problem}")
        print(f"FOURSTATE FAIL {args.command}")
        sys.exit(1)
    print(f"FOURSTATE {'FAIL' if checks.failures else 'PASS'} {args.command}")
    sys.exit(1 if checks.failures else 0)


if __name__ == "__main__":
    main()
