#!/usr/bin/env python3
"""Add the earliest clock-to-output arcs to a partition's timing model."""

import argparse
import csv
import re
import sys

# write_timing_model gives each arc the latest path's table. Where a clock's earliest path to
# an output is earlier (the spread file, from the same session), a second arc is added: a copy
# of the first, lowered so that it gives the earliest arrival at the reference load. A parent's
# timer takes the later of two parallel arcs for setup and the earlier for hold.
CLOCKED_TYPES = {"rising_edge", "falling_edge"}
# Spreads below this are rounding, in ps.
THRESHOLD = 0.5


class LibertyError(Exception):
    pass


def groups(text, start, end):
    """Top-level groups in text[start:end], as (name, argument, header start, body start,
    body end, group end), where the body lies between the braces."""
    found = []
    pos = start
    header = re.compile(r'([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)\s*\{')
    while True:
        match = header.search(text, pos, end)
        if not match:
            return found
        depth = 1
        i = match.end()
        while depth:
            j = min((k for k in (text.find("{", i, end), text.find("}", i, end)) if k >= 0),
                    default=-1)
            if j < 0:
                raise LibertyError(f"unbalanced group {match.group(1)}({match.group(2)})")
            depth += 1 if text[j] == "{" else -1
            i = j + 1
        found.append((match.group(1), match.group(2).strip().strip('"'), match.start(),
                      match.end(), i - 1, i))
        pos = i


def attribute(body, name):
    match = re.search(r'\b' + name + r'\s*:\s*"?([^";]*)"?\s*;', body)
    return match.group(1).strip() if match else None


def pins(text):
    """Each pin's name and span, inside buses too."""
    library = groups(text, 0, len(text))
    if len(library) != 1 or library[0][0] != "library":
        raise LibertyError("no single library group")
    cells = [g for g in groups(text, library[0][3], library[0][4]) if g[0] == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cell groups, expected 1")
    found = {}
    for group in groups(text, cells[0][3], cells[0][4]):
        inner = [group]
        if group[0] == "bus":
            inner = [g for g in groups(text, group[3], group[4]) if g[0] == "pin"]
        for pin in inner:
            if pin[0] == "pin":
                found[pin[1]] = pin
    return found


def timings(text, pin):
    """The timing groups of a pin, as (type, related pin, start, end)."""
    found = []
    for group in groups(text, pin[3], pin[4]):
        if group[0] != "timing":
            continue
        body = text[group[3]:group[4]]
        kind = attribute(body, "timing_type") or "combinational"
        found.append((kind, attribute(body, "related_pin"), group[2], group[5]))
    return found


def table(arc, name):
    """The load index and values of one of an arc's one-dimensional tables."""
    match = re.search(name + r'\s*\([^()]*\)\s*\{([^}]*)\}', arc)
    if not match:
        raise LibertyError(f"no {name} table")
    index = re.search(r'index_1\s*\(\s*"([^"]*)"', match.group(1))
    values = re.search(r'values\s*\(\s*"([^"]*)"', match.group(1))
    if not index or not values or re.search(r'index_2', match.group(1)):
        raise LibertyError(f"{name} is not a table over load")
    return ([float(v) for v in index.group(1).split(",")],
            [float(v) for v in values.group(1).split(",")])


def at_load(arc, name, load):
    index, values = table(arc, name)
    for i in range(len(index) - 1):
        if load <= index[i + 1] or i == len(index) - 2:
            share = (load - index[i]) / (index[i + 1] - index[i])
            return values[i] + share * (values[i + 1] - values[i])
    return values[0]


def lowered(arc, rise, fall):
    """A copy of an arc's text with its cell_rise and cell_fall tables lowered, in ps."""
    def shift(match, amount):
        values = match.group(2)
        numbers = [float(v) - amount for v in re.findall(r'-?[0-9.]+(?:e-?[0-9]+)?', values)]
        return match.group(1) + '"' + ", ".join(f"{max(v, 0.0):.5f}" for v in numbers) + '"'

    out = []
    pos = 0
    for match in re.finditer(r'(cell_rise|cell_fall)\s*\([^()]*\)\s*\{', arc):
        end = arc.index("}", match.end())
        amount = rise if match.group(1) == "cell_rise" else fall
        block = re.sub(r'(values\s*\(\s*)"([^"]*)"', lambda m: shift(m, amount),
                       arc[match.end():end])
        out.append(arc[pos:match.end()] + block)
        pos = end
    out.append(arc[pos:])
    return "".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list-arcs", metavar="MODEL", help="print each clocked arc's pin and clock")
    parser.add_argument("--model")
    parser.add_argument("--spread")
    parser.add_argument("--load", type=float, help="the output load of the spread, in fF")
    parser.add_argument("--out")
    args = parser.parse_args()

    if args.list_arcs:
        model = open(args.list_arcs).read()
        for name, pin in pins(model).items():
            for arc in timings(model, pin):
                if arc[0] in CLOCKED_TYPES:
                    print(name, arc[1])
        return
    if not (args.model and args.spread and args.out and args.load):
        parser.error("--model, --spread, --load and --out are needed")

    model = open(args.model).read()
    earliest = {}
    with open(args.spread) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise LibertyError("empty spread file")
    for row in rows:
        if float(row["earliest_ps"]) > float(row["latest_ps"]) + THRESHOLD:
            raise LibertyError(f"earliest after latest: {row}")
        earliest.setdefault((row["output"], row["from"]), {})[row["transition"]] = \
            float(row["earliest_ps"])

    edits = []
    arcs = 0
    widest = 0.0
    for name, pin in pins(model).items():
        for arc in timings(model, pin):
            if arc[0] not in CLOCKED_TYPES:
                continue
            arcs += 1
            times = earliest.get((name, arc[1]))
            if times is None or set(times) != {"rise", "fall"}:
                raise LibertyError(f"no earliest arrival for the arc {arc[1]} to {name}")
            text = model[arc[2]:arc[3]]
            rise = at_load(text, "cell_rise", args.load) - times["rise"]
            fall = at_load(text, "cell_fall", args.load) - times["fall"]
            if max(rise, fall) < THRESHOLD:
                continue
            widest = max(widest, rise, fall)
            indent = model[model.rindex("\n", 0, arc[2]) + 1:arc[2]]
            edits.append((arc[3], "\n" + indent + lowered(text, max(rise, 0.0), max(fall, 0.0))))

    out = []
    pos = 0
    for at, text in sorted(edits):
        out.append(model[pos:at])
        out.append(text)
        pos = at
    out.append(model[pos:])
    header = ("/* Generated by flow/lib/merge_timing_views.py from write_timing_model's model with\n"
              "   the earliest clock-to-output arcs added; do not edit. */\n")
    with open(args.out, "w") as handle:
        handle.write(header + "".join(out))
    print(f"merge_timing_views: {arcs} clocked arcs, {len(edits)} earliest arcs added, "
          f"at most {widest:.1f} ps earlier")


if __name__ == "__main__":
    try:
        main()
    except LibertyError as error:
        print(f"merge_timing_views: {error}", file=sys.stderr)
        sys.exit(1)
