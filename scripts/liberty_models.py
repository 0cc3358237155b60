#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path


class LibertyError(Exception):
    pass


# LIBERTY READING

def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def cell_groups(text, wanted):
    """Text of every cell group whose name is in wanted."""
    starts = [(match.start(), match.group(1))
              for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w.]+)"?\s*\)', text, re.M)]
    starts.append((len(text), None))
    for (start, name), (end, _) in zip(starts, starts[1:]):
        if name in wanted:
            yield name, text[start:end]


def parse_cell(name, text):
    """Pins, their directions and functions, and the ff, latch and statetable groups."""
    cell = {"name": name, "pins": {}, "ff": None, "latch": None, "statetable": False}
    depth = 0
    group = None
    for line in text.splitlines():
        stripped = line.strip()
        if depth == 1:
            header = re.match(r"(pin|ff|latch|statetable)\s*\(([^)]*)\)\s*\{", stripped)
            if header:
                kind, args = header.group(1), [arg.strip(' "') for arg in header.group(2).split(",")]
                if kind == "pin":
                    group = cell["pins"].setdefault(args[0], {})
                elif kind == "statetable":
                    cell["statetable"] = True
                    group = {}
                else:
                    if len(args) != 2:
                        raise LibertyError(f"{name}: {kind} group with {len(args)} variables")
                    group = {"state": args[0], "inverse": args[1]}
                    cell[kind] = group
        elif depth == 2 and group is not None:
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', stripped)
            if attribute:
                group[attribute.group(1)] = attribute.group(2).strip()
        depth += line.count("{") - line.count("}")
        if depth <= 1:
            group = None
    return cell


def read_cells(lib_files, wanted):
    cells = {}
    for path in lib_files:
        for name, text in cell_groups(read_text(path), wanted):
            cells.setdefault(name, parse_cell(name, text))
    return cells


# BOOLEAN FUNCTIONS

def tokens(expression):
    position = 0
    while position < len(expression):
        match = re.compile(r"\s*([A-Za-z_][\w]*|[01]|[!'*&+|^()])").match(expression, position)
        if not match:
            raise LibertyError(f"cannot read function {expression!r} at {expression[position:]!r}")
        yield match.group(1)
        position = match.end()


def to_verilog(expression, names):
    """Liberty function to a parenthesized Verilog expression.

    Inversion binds first, then XOR, AND (also by juxtaposition) and OR. Every identifier
    must be a pin or state variable of the cell.
    """
    items = list(tokens(expression)) + [None]
    position = 0

    def peek():
        return items[position]

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = alternatives()
            if take() != ")":
                raise LibertyError(f"unbalanced parentheses in {expression!r}")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif token and re.match(r"[A-Za-z_]", token):
            if token not in names:
                raise LibertyError(f"{expression!r} names {token}, which is no pin or state")
            value = token
        else:
            raise LibertyError(f"unexpected {token!r} in {expression!r}")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def product():
        value = exclusive()
        while peek() in ("*", "&") or (peek() and (peek() in "!(01" or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def alternatives():
        value = product()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {product()})"
        return value

    result = alternatives()
    if peek() is not None:
        raise LibertyError(f"trailing {peek()!r} in {expression!r}")
    return result


# VERILOG

def cell_module(cell):
    name = cell["name"]
    pins = cell["pins"]
    inputs = sorted(pin for pin, data in pins.items() if data.get("direction") == "input")
    outputs = sorted(pin for pin, data in pins.items() if data.get("direction") == "output")
    others = sorted(set(pins) - set(inputs) - set(outputs)
                    - {pin for pin, data in pins.items() if data.get("direction") == "internal"})
    if others:
        raise LibertyError(f"{name}: pins {', '.join(others)} are neither input nor output")

    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    names = set(inputs)
    storage = cell["ff"] or cell["latch"]

    # integrated clock gate
    # Liberty gives the gate as a statetable, which has no general reading here. Every ICG of
    # the kit latches ENA or SE while CLK is low and ands the latch with CLK.
    if cell["statetable"]:
        if not (name.startswith("ICG") and set(inputs) == {"CLK", "ENA", "SE"} and outputs == ["GCLK"]):
            raise LibertyError(f"{name}: statetable cell without a known model")
        lines += ["  reg IQ;",
                  "  always_latch if (!CLK) IQ = ENA | SE;",
                  "  assign GCLK = CLK & IQ;",
                  "endmodule"]
        return "\n".join(lines)

    # state
    if storage:
        state, inverse = storage["state"], storage["inverse"]
        names |= {state, inverse}
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        clear = storage.get("clear")
        preset = storage.get("preset")
        both = {"L": "1'b0", "H": "1'b1", "N": state}.get(storage.get("clear_preset_var1", "L"))
        if both is None:
            raise LibertyError(f"{name}: clear_preset_var1 {storage['clear_preset_var1']} not modelled")
        if clear:
            lines.append(f"  wire clear = {to_verilog(clear, names)};")
        if preset:
            lines.append(f"  wire preset = {to_verilog(preset, names)};")
        # The model reacts to the asserting edges only, so releasing one of two asserted
        # controls keeps clear_preset_var1 until the next clock.
        forced = []
        if clear and preset:
            forced.append(f"if (clear & preset) {state} <= {both};")
        if clear:
            forced.append(f"if (clear) {state} <= 1'b0;")
        if preset:
            forced.append(f"if (preset) {state} <= 1'b1;")
        if cell["ff"]:
            if "clocked_on" not in storage or "next_state" not in storage:
                raise LibertyError(f"{name}: ff group without clocked_on or next_state")
            lines.append(f"  wire clock = {to_verilog(storage['clocked_on'], names)};")
            events = ["posedge clock"] + [f"posedge {signal}" for signal in ("clear", "preset")
                                          if storage.get(signal)]
            lines.append(f"  always @({' or '.join(events)})")
            chain = " else ".join(forced + [f"{state} <= {to_verilog(storage['next_state'], names)};"])
            lines.append(f"    {chain}")
        else:
            if "enable" not in storage or "data_in" not in storage:
                raise LibertyError(f"{name}: latch group without enable or data_in")
            loaded = f"if ({to_verilog(storage['enable'], names)}) {state} = {to_verilog(storage['data_in'], names)};"
            chain = " else ".join([item.replace("<=", "=") for item in forced] + [loaded])
            lines.append(f"  always_latch {chain}")

    # outputs
    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            raise LibertyError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(lib_files, wanted, path):
    """Models for the wanted cells; returns the cells that no library holds."""
    cells = read_cells(lib_files, set(wanted))
    missing = sorted(set(wanted) - set(cells))
    text = [cell_module(cells[name]) for name in sorted(cells)]
    Path(path).write_text("\n\n".join(text) + "\n")
    return missing


def main():
    parser = argparse.ArgumentParser(description="Writes two-state Verilog models of cells from their Liberty functions.")
    parser.add_argument("libs", nargs="+", help="Liberty files, .lib or .lib.gz")
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        missing = write_models(args.libs, args.cells, args.out)
    except LibertyError as error:
        sys.exit(f"FAIL: {error}")
    if missing:
        sys.exit(f"FAIL: no library holds {' '.join(missing)}")


if __name__ == "__main__":
    main()
