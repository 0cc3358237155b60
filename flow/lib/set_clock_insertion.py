#!/usr/bin/env python3
"""Set the min_clock_tree_path and max_clock_tree_path of a timing view's clock pins."""

import argparse
import csv
import re
import sys

# write_timing_model ends a clock's insertion delay at a macro's clock pin and leaves out the
# macro's own min_clock_tree_path and max_clock_tree_path. The session that wrote the model
# measures the whole insertion (report_clock_latency -include_internal_latency), and this puts
# it into the view.
PATH_TYPES = ("min_clock_tree_path", "max_clock_tree_path")


class LibertyError(Exception):
    pass


def pin_span(text, name):
    match = re.search(r'\bpin\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', text)
    if not match:
        raise LibertyError(f"no pin {name}")
    depth = 1
    i = match.end()
    while depth:
        j = min((k for k in (text.find("{", i), text.find("}", i)) if k >= 0), default=-1)
        if j < 0:
            raise LibertyError(f"unbalanced pin {name}")
        depth += 1 if text[j] == "{" else -1
        i = j + 1
    return match.end(), i - 1


def set_path(body, kind, rise, fall):
    pattern = re.compile(r'(timing_type\s*:\s*' + kind + r'\s*;\s*'
                         r'cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*")[^"]*("\s*\)\s*;\s*\}\s*'
                         r'cell_fall\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*")[^"]*("\s*\)\s*;\s*\})')
    body, count = pattern.subn(lambda m: f"{m.group(1)}{rise:.5f}{m.group(2)}{fall:.5f}{m.group(3)}",
                               body)
    if count != 1:
        raise LibertyError(f"{count} {kind} groups, expected 1")
    return body


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--insertion", required=True,
                        help="clock pin, transition, min_ps and max_ps, tab separated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    delays = {}
    with open(args.insertion) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            delays.setdefault(row["pin"], {})[row["transition"]] = \
                (float(row["min_ps"]), float(row["max_ps"]))
    if not delays:
        raise LibertyError("no insertion delays")

    text = open(args.lib).read()
    for pin, by_transition in sorted(delays.items()):
        if set(by_transition) != {"rise", "fall"}:
            raise LibertyError(f"{pin} needs a rise and a fall row")
        start, end = pin_span(text, pin)
        body = text[start:end]
        for index, kind in enumerate(PATH_TYPES):
            body = set_path(body, kind, by_transition["rise"][index], by_transition["fall"][index])
        text = text[:start] + body + text[end:]
        print(f"set_clock_insertion: {pin} rise {by_transition['rise'][0]:.1f} to "
              f"{by_transition['rise'][1]:.1f} ps, fall {by_transition['fall'][0]:.1f} to "
              f"{by_transition['fall'][1]:.1f} ps")
    header = ("/* Clock insertion delays set by flow/lib/set_clock_insertion.py from the block's own\n"
              "   registers and its macros' clock tree paths; do not edit. */\n")
    with open(args.out, "w") as handle:
        handle.write(header + text)


if __name__ == "__main__":
    try:
        main()
    except LibertyError as error:
        print(f"set_clock_insertion: {error}", file=sys.stderr)
        sys.exit(1)
