#!/usr/bin/env python3
import argparse
import csv
import glob
import os
import random
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_models import LibertyError, write_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_DIR = FLOW_HOME / "platforms/asap7/verilog/stdcell"
LIB_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
CHAIN_COLUMNS = ["chain", "kind", "length", "inverts", "scan_in", "scan_out"]

# Shift mode: test_mode holds the sequencer's tile outputs at their ACTIVE values, so a tile
# alone gets the same values on its pwr_ inputs, and VDD_RX must be up.
SHIFT_MODE = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "presetn": 1, "pwr_rx_good": 1,
              "pwr_clk_en": 1, "pwr_iso": 0, "pwr_srst": 0, "pwr_stop": 0}

started = time.monotonic()


def fail(message):
    print(f"FAIL: {message} ({time.monotonic() - started:.0f} s)")
    sys.exit(1)


# CHAIN TABLE

def read_chains(path):
    with open(path, newline="") as file:
        lines = file.read().splitlines()
    if not lines or lines[0].strip().split(",") != CHAIN_COLUMNS:
        fail(f"{path}:1: header is not {','.join(CHAIN_COLUMNS)}")
    chains = []
    for number, line in enumerate(lines[1:], 2):
        fields = next(csv.reader([line])) if line.strip() else []
        port = r"[A-Za-z_]\w*(\[\d+\])?"
        if (len(fields) != len(CHAIN_COLUMNS) or not fields[0].isdigit() or not fields[2].isdigit()
                or int(fields[2]) < 1 or fields[3] not in ("0", "1") or not fields[1]
                or not re.fullmatch(port, fields[4]) or not re.fullmatch(port, fields[5])):
            fail(f"{path}:{number}: cannot read chain line {line!r}")
        chains.append(dict(zip(CHAIN_COLUMNS, fields)))
    if not chains:
        fail(f"{path} lists no chain")
    for key in ("chain", "scan_in", "scan_out"):
        values = [chain[key] for chain in chains]
        if len(set(values)) != len(values):
            fail(f"{path}: {key} repeats across chains")
    return chains


# NETLIST

def read_netlists(files):
    modules = {}
    for file in files:
        text = Path(file).read_text()
        for body in re.findall(r"^module\b.*?^endmodule\b", text, re.S | re.M):
            name = re.match(r"module\s+(\S+)", body).group(1)
            modules[name] = body
    return modules


def top_ports(body):
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 0
            ports.append((direction, name.strip(), width))
    return ports


def instances(body):
    for line in body.splitlines():
        match = re.match(r"\s*([A-Za-z_\\][^\s(]*)\s+\S+\s*\(", line)
        if match and match.group(1) not in KEYWORDS:
            yield match.group(1)


def census(modules, top, cache=None):
    """Scan flops (SDF* cells) below top, and the leaf cells that it uses."""
    cache = {} if cache is None else cache
    if top in cache:
        return cache[top]
    flops = 0
    cells = set()
    for cell in instances(modules[top]):
        if cell in modules:
            count, used = census(modules, cell, cache)
            flops += count
            cells |= used
        else:
            cells.add(cell)
            flops += cell.startswith("SDF")
    cache[top] = (flops, cells)
    return cache[top]


# TESTBENCH

def bit_select(port):
    name, _, rest = port.partition("[")
    return f"{name}[{rest}" if rest else name


def testbench(path, top, ports, chains, cycles, clocks, held):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for direction, name, width in ports:
        kind = "reg" if direction == "input" else "wire"
        vector = f"[{width - 1}:0] " if width else ""
        lines.append(f"  {kind} {vector}{name};")
    lines.append(f"  reg [{len(chains) - 1}:0] stream [0:{cycles}];")
    lines.append("  integer cycle, source, log;")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in ports)
    lines.append(f"  {top} dut (\n{connections}\n  );")
    lines.append("")
    for clock in clocks:
        lines.append(f"  initial {clock} = 1'b0;")
        lines.append(f"  always #5 {clock} = ~{clock};")
    lines.append("")
    lines.append("  task drive_scan_in(input integer index);")
    lines.append("    begin")
    for position, chain in enumerate(chains):
        lines.append(f"      {bit_select(chain['scan_in'])} = stream[index][{position}];")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    samples = ", ".join(bit_select(chain["scan_out"]) for chain in chains)
    lines.append("  initial begin")
    lines.append('    source = $fopen("stream.mem", "r");')
    lines.append('    if (source == 0) $fatal(1, "cannot open stream.mem");')
    lines.append('    $fclose(source);')
    lines.append('    $readmemb("stream.mem", stream);')
    lines.append('    log = $fopen("scan_out.txt", "w");')
    for direction, name, width in ports:
        if direction != "input" or name in clocks:
            continue
        value = held.get(name, 0)
        lines.append(f"    {name} = {{{max(width, 1)}{{1'b{value}}}}};")
    lines.append("    drive_scan_in(0);")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      @(posedge {clocks[0]});")
    lines.append("      #4;")
    lines.append(f'      $fdisplay(log, "{"%b" * len(chains)}", {samples});')
    lines.append("      drive_scan_in(cycle + 1);")
    lines.append("    end")
    lines.append("    $fclose(log);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# CELL MODELS

def kit_models(path):
    """The kit's four-state models once per threshold flavour, primitives once.

    The kit ships RVT models only, and the other flavours differ in threshold alone. Flop
    outputs get 10 ps of delay, because a zero-delay clock tree would otherwise let a flop
    behind more buffers take its neighbour's new value in the same edge.
    """
    primitives = {}
    modules = []
    for name in CELL_FILES:
        file = CELL_DIR / name
        if not file.exists():
            fail(f"cell model {file} is missing")
        text = file.read_text()
        for primitive in re.findall(r"^primitive\b.*?^endprimitive\b", text, re.S | re.M):
            primitives.setdefault(re.match(r"primitive\s+(\w+)", primitive).group(1), primitive)
        modules += re.findall(r"^module\b.*?^endmodule\b", text, re.S | re.M)
    if not modules:
        fail(f"no cell models found in {CELL_DIR}")

    out = ["`timescale 1ns/10ps"]
    out += primitives.values()
    for module in modules:
        cell = re.match(r"module\s+(\w+)", module).group(1)
        if re.match(r"(S?DFF|SDF)", cell):
            module = re.sub(r"\bbuf\s*\(\s*(QN?)\s*,", r"buf #(0.01) (\1,", module)
        for flavor in FLAVORS:
            out.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", module))
    path.write_text("\n\n".join(out) + "\n")


def liberty_models(path, cells):
    """Two-state models of the cells in use, from the kit's typical Liberty files."""
    flavors = set()
    for cell in cells:
        match = re.search(r"_ASAP7_75t_(\w+)$", cell)
        if not match or match.group(1) not in FLAVORS:
            fail(f"cell {cell} is of no known ASAP7 threshold flavour")
        flavors.add(FLAVORS[match.group(1)])
    libs = []
    for flavor in sorted(flavors):
        found = sorted(glob.glob(str(LIB_DIR / f"asap7sc7p5t_*_{flavor}_TT_nldm_2*.lib*")))
        if not found:
            fail(f"no {flavor} TT Liberty files in {LIB_DIR}")
        libs += found
    try:
        missing = write_models(libs, cells, path)
    except LibertyError as error:
        fail(f"cell model: {error}")
    if missing:
        fail(f"no Liberty file holds {', '.join(missing)}")


# RUNNING TOOLS

def run(command, log, deadline, step, cwd=None):
    """Runs a tool in its own process group, which is killed at the deadline."""
    remaining = deadline - time.monotonic()
    if remaining <= 0:
        fail(f"time-out before the {step}")
    print(f"{step}: {' '.join(str(part) for part in command)}", flush=True)
    begin = time.monotonic()
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            fail(f"cannot start {command[0]}: {error}")
        try:
            code = process.wait(timeout=remaining)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"time-out: the {step} passed the {deadline - started:.0f} s limit, log in {log}")
    if code:
        print("".join(Path(log).read_text().splitlines(keepends=True)[-40:]))
        fail(f"the {step} stopped with exit code {code}, log in {log}")
    seconds = time.monotonic() - begin
    print(f"{step}: {seconds:.1f} s")
    return seconds


def build_verilator(work, sources, threads, deadline):
    # The model runs single-threaded and its C++ unoptimized: the shift itself takes seconds,
    # while a threaded model doubled Verilator's own time on the block (variable ordering) and
    # -Os doubled the compile.
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb",
               "--timescale", "1ns/1ps", "--x-initial", "unique", "--threads", "1",
               "-j", str(threads), "--output-split", "20000", "-MAKEFLAGS", "OPT_FAST=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--Mdir", str(work / "obj"), "-o", "scan_shift", *sources]
    return run(command, work / "build.log", deadline, "build")


def build_icarus(work, sources, deadline):
    command = ["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb", *sources]
    return run(command, work / "build.log", deadline, "build")


# JUDGEMENT

def repeats(column, streams, cycles, window):
    """The stream, delay and polarity that a chain's output repeats, if any."""
    for source, stream in enumerate(streams):
        for length in range(1, cycles - window + 2):
            span = column[length - 1:length - 1 + window]
            for invert in (0, 1):
                if all(out == str(stream[t - length + 1] ^ invert) for t, out in enumerate(span, length - 1)):
                    return source, length, invert
    return None


def judge(chains, outputs, streams, cycles, window, four_state):
    """Every chain's scan_out must repeat its own scan_in exactly length edges later, inverted
    where the chain holds an odd number of flops (SDFHx1 has QN only). In four-state
    simulation the output must also stay unknown until the chain has filled."""
    failures = 0
    print(f"{'chain':>5}  {'kind':<11} {'length':>7} {'measured':>8} {'inverts':>7}  result")
    for position, chain in enumerate(chains):
        expected = int(chain["length"])
        inverts = expected % 2
        column = [line[position] for line in outputs]
        stream = streams[position]
        problems = []
        if int(chain["inverts"]) != inverts:
            problems.append(f"table says inverts={chain['inverts']} for length {expected}")
        if four_state:
            known = next((t for t, value in enumerate(column) if value in "01"), None)
            if known is None or known + 1 != expected:
                problems.append(f"first known output after {0 if known is None else known + 1} edges")
        unknown = sum(1 for t in range(expected - 1, cycles) if column[t] not in "01")
        if unknown:
            problems.append(f"{unknown} unknown outputs after the chain filled")
        wrong = sum(1 for t in range(expected - 1, cycles)
                    if column[t] in "01" and int(column[t]) != stream[t - expected + 1] ^ inverts)
        if wrong:
            problems.append(f"{wrong} of {cycles - expected + 1} bits differ from the pattern")

        measured = str(expected) if not (wrong or unknown) else "-"
        if wrong or unknown:
            found = repeats(column, streams, cycles, window)
            tail = set(column[-window:])
            if found:
                source, length, invert = found
                measured = str(length)
                problems.append(f"output repeats scan_in of chain {chains[source]['chain']} "
                                f"after {length} flops, {'inverted' if invert else 'true'}")
            elif len(tail) == 1:
                problems.append(f"output stuck at {tail.pop()}")
            else:
                problems.append("output repeats no scan_in stream")
        if problems:
            failures += 1
        result = "FAIL: " + "; ".join(problems) if problems else "pass"
        print(f"{chain['chain']:>5}  {chain['kind']:<11} {expected:>7} {measured:>8} "
              f"{'yes' if inverts else 'no':>7}  {result}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate-level netlist.")
    parser.add_argument("netlists", nargs="+", help="gate-level Verilog, top and its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chain table written by the stitch")
    parser.add_argument("--work", help="simulation folder (default build/scan/TOP_shift)")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator",
                        help="verilator: two-state models from Liberty; icarus: the kit's four-state models")
    parser.add_argument("--threads", type=int, default=4, help="parallel jobs of the Verilator build")
    parser.add_argument("--timeout", type=float, default=1200, help="seconds for build and run together")
    parser.add_argument("--clock", action="append", help="clock ports (default clk and pclk)")
    parser.add_argument("--hold", action="append", default=[],
                        help="input held at a value, NAME=0|1, over the shift mode defaults")
    parser.add_argument("--pattern", type=int, default=256, help="bits checked after the longest chain fills")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    deadline = started + args.timeout

    # inputs
    for file in [*args.netlists, args.chains]:
        if not Path(file).is_file():
            fail(f"input file {file} is missing")
    chains = read_chains(args.chains)
    work = (Path(args.work) if args.work else ROOT / "build/scan" / f"{args.top}_shift").absolute()
    work.mkdir(parents=True, exist_ok=True)
    clocks = args.clock or ["clk", "pclk"]
    held = dict(SHIFT_MODE)
    for item in args.hold:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"--hold {item} is not NAME=0 or NAME=1")
        held[name] = int(value)

    # netlist against chain table
    modules = read_netlists(args.netlists)
    if args.top not in modules:
        fail(f"module {args.top} is not in {' '.join(args.netlists)}")
    ports = top_ports(modules[args.top])
    names = {name for _, name, _ in ports}
    for chain in chains:
        for key in ("scan_in", "scan_out"):
            if chain[key].partition("[")[0] not in names:
                fail(f"chain {chain['chain']}: {args.top} has no port {chain[key]}")
    for clock in clocks:
        if clock not in names:
            fail(f"{args.top} has no clock port {clock}")
    flops, cells = census(modules, args.top)
    listed = sum(int(chain["length"]) for chain in chains)
    print(f"{args.top}: {flops} scan flops in the netlist, {listed} on {len(chains)} chains")
    if flops != listed:
        fail(f"{flops - listed} scan flops of the netlist are on no listed chain")
    shift_mode = ", ".join(f"{name}={value}" for name, value in held.items() if name in names)
    print(f"shift mode: {shift_mode}, other inputs 0, {' '.join(clocks)} at 10 ns")

    # pattern
    cycles = max(int(chain["length"]) for chain in chains) + args.pattern
    generator = random.Random(args.seed)
    streams = [[generator.randint(0, 1) for _ in range(cycles + 1)] for _ in chains]
    with open(work / "stream.mem", "w") as file:
        for t in range(cycles + 1):
            file.write("".join(str(streams[p][t]) for p in reversed(range(len(chains)))) + "\n")
    testbench(work / "scan_shift_tb.v", args.top, ports, chains, cycles, clocks, held)
    netlists = [str(Path(netlist).absolute()) for netlist in args.netlists]
    output = work / "scan_out.txt"
    output.unlink(missing_ok=True)

    # build and run
    if args.simulator == "verilator":
        liberty_models(work / "cells.v", cells)
        sources = [str(work / "scan_shift_tb.v"), str(work / "cells.v"), *netlists]
        build_seconds = build_verilator(work, sources, args.threads, deadline)
        run_seconds = run([str(work / "obj/scan_shift"), f"+verilator+seed+{args.seed}",
                           "+verilator+rand+reset+2"], work / "sim.log", deadline, "simulation", cwd=work)
    else:
        kit_models(work / "cells.v")
        sources = [str(work / "scan_shift_tb.v"), str(work / "cells.v"), *netlists]
        build_seconds = build_icarus(work, sources, deadline)
        run_seconds = run(["vvp", "-n", "scan_shift.vvp"], work / "sim.log", deadline, "simulation", cwd=work)
    if not output.exists():
        fail(f"the simulation wrote no {output}")

    # judgement
    outputs = [line.strip().lower() for line in output.read_text().splitlines() if line.strip()]
    if len(outputs) != cycles or any(len(line) != len(chains) for line in outputs):
        fail(f"expected {cycles} samples of {len(chains)} bits in {output}")
    print(f"shifted {cycles} cycles at 100 MHz ({cycles * 10 / 1000:.1f} us), seed {args.seed}")
    failures = judge(chains, outputs, streams, cycles, min(args.pattern, 64), args.simulator == "icarus")
    total = time.monotonic() - started
    threads = f", {args.threads} build threads" if args.simulator == "verilator" else ""
    print(f"time: build {build_seconds:.0f} s, simulation {run_seconds:.0f} s, total {total:.0f} s "
          f"({args.simulator}{threads})")
    if failures:
        fail(f"{failures} of {len(chains)} chains are broken")
    print(f"PASS: {len(chains)} chains, {listed} flops")


if __name__ == "__main__":
    main()
