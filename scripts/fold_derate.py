#!/usr/bin/env python3
"""Fold the OCV derate into a Liberty view."""

import argparse
import re
import sys

# Largest difference in ps allowed between an arc of write_timing_model and
# the flat figure without the derate that the arc stands for
AGREEMENT = 0.5

TABLES = {
    "rise_constraint": "rise",
    "fall_constraint": "fall",
    "cell_rise": "rise",
    "cell_fall": "fall",
}


def fail(message):
    print(f"fold_derate: FAIL, {message}")
    sys.exit(1)


def read_figures(path):
    arcs = {}
    tables = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if fields[0] == "arc" and len(fields) in (6, 7):
                    arcs[tuple(fields[1:-2])] = (float(fields[-2]), float(fields[-1]))
                elif fields[0] == "table" and len(fields) == 7:
                    tables.setdefault(tuple(fields[1:5]), {})[round(float(fields[5]), 6)] = float(fields[6])
                else:
                    fail(f"{path} line {number} does not read as an arc or a table entry")
    except OSError as error:
        fail(f"{path} does not read: {error.strerror}")
    if not arcs or not tables:
        fail(f"{path} holds no arcs or no tables")
    return arcs, tables


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",")]


def at_load(figures, load):
    """Linear interpolation between the measured loads, extended beyond the ends."""
    loads = sorted(figures)
    upper = next((i for i, measured in enumerate(loads) if measured >= load), len(loads) - 1)
    upper = max(upper, 1)
    lower = upper - 1
    share = (load - loads[lower]) / (loads[upper] - loads[lower])
    return figures[loads[lower]] + share * (figures[loads[upper]] - figures[loads[lower]])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="view written by write_timing_model")
    parser.add_argument("figures", help="flat figures written by flow/views.tcl")
    parser.add_argument("view", help="view to write")
    parser.add_argument("--source", required=True, help="database and parasitics named in the header")
    args = parser.parse_args()

    arcs, tables = read_figures(args.figures)
    try:
        with open(args.model) as handle:
            lines = handle.readlines()
    except OSError as error:
        fail(f"{args.model} does not read: {error.strerror}")

    # Fold each arc
    # A single value takes the shift that the derate makes in flat timing. A
    # load table of an output takes the derated flat arrival instead of its
    # own, because write_timing_model's tables carry the wire from the block's
    # output buffer to its pin as a capacitance alone. Its index is the total
    # load, the pin's own capacitance (that wire) included, so each entry is
    # taken at the external load that makes up its total, interpolated between
    # the loads timed flat. Below the pin's capacitance the figures are
    # extended from the two lightest loads.
    pin = related = timing_type = table = None
    capacitance = 0.0
    index = None
    used = set()
    shifts = []
    changes = []
    worst_agreement = (0.0, "")
    output = []
    for line in lines:
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
            related = timing_type = table = None
            capacitance = 0.0
        found = re.match(r"\s*capacitance\s*:\s*([0-9.]+);", line)
        if found and pin and timing_type is None:
            capacitance = float(found.group(1))
        if re.match(r"\s*timing\(\)", line):
            related = timing_type = table = None
        found = re.match(r'\s*related_pin\s*:\s*"([^"]+)";', line)
        if found:
            related = found.group(1)
        found = re.match(r"\s*timing_type\s*:\s*(\w+);", line)
        if found:
            timing_type = found.group(1)
        found = re.match(r"\s*(\w+)\((scalar|\w+)\)\s*\{", line)
        if found:
            table = found.group(1)
            index = None
        found = re.match(r'\s*index_1\("([^"]+)"\);', line)
        if found and pin:
            index = numbers(found.group(1))
        found = re.match(r'(\s*values\(")([^"]+)("\);.*)', line, re.S)
        if found and pin and table in TABLES:
            if timing_type is None:
                fail(f"{pin}: {table} outside a timing group with a type")
            if timing_type.endswith("clock_tree_path"):
                key = (pin, timing_type, TABLES[table])
            else:
                key = (pin, related, timing_type, TABLES[table])
            name = " ".join(key)
            values = numbers(found.group(2))
            if len(values) == 1:
                if key not in arcs:
                    fail(f"{name} has no flat figure")
                derated, plain = arcs[key]
                agreement = abs(values[0] - plain)
                if agreement >= worst_agreement[0]:
                    worst_agreement = (agreement, name)
                if agreement > AGREEMENT:
                    fail(f"{name}: write_timing_model gives {values[0]:.3f} ps, flat timing without the derate "
                         f"{plain:.3f} ps")
                folded = [values[0] + derated - plain]
                shifts.append((derated - plain, name))
            else:
                if key not in tables:
                    fail(f"{name} has no flat table")
                if index is None or len(index) != len(values):
                    fail(f"{name} has a table without a matching index")
                missing = [load for load in index if round(load, 6) not in tables[key]]
                if missing:
                    fail(f"{name} has no flat figure at {missing} fF")
                folded = [at_load(tables[key], load - capacitance) for load in index]
                changes.extend((new - old, name) for new, old in zip(folded, values))
            used.add(key)
            line = found.group(1) + ",".join(f"{value:.5f}" for value in folded) + found.group(3)
        output.append(line)

    # Every flat figure must have its arc
    unused = sorted((set(arcs) | set(tables)) - used)
    if unused:
        fail(f"{len(unused)} flat figures have no arc in {args.model} ({[' '.join(key) for key in unused[:3]]})")
    if not shifts or not changes:
        fail(f"{args.model} has no constraint arcs or no output tables")

    # Header and library comment
    header = (
        f"/* Generated by flow/views.tcl and scripts/fold_derate.py from {args.source}.\n"
        f"   The arcs are those of write_timing_model, with the OCV derate of the functional\n"
        f"   constraints folded in from flat timing. Do not edit. */\n"
    )
    text = header + "".join(output)
    text, count = re.subn(r'(\n\s*comment\s*:\s*)"[^"]*";',
                          r'\1"Generated by flow/views.tcl and scripts/fold_derate.py, OCV derate included";',
                          text, count=1)
    if count != 1:
        fail(f"{args.model} has no library comment")
    with open(args.view, "w") as handle:
        handle.write(text)

    print(f"fold_derate: {len(shifts)} constraint and clock arcs moved by the derate from {min(shifts)[0]:+.1f} ps "
          f"({min(shifts)[1]}) to {max(shifts)[0]:+.1f} ps ({max(shifts)[1]})")
    print(f"fold_derate: write_timing_model agrees with flat timing without the derate within "
          f"{worst_agreement[0]:.3f} ps on these arcs ({worst_agreement[1]})")
    print(f"fold_derate: {len(tables)} output tables taken from flat timing with the derate, "
          f"{min(changes)[0]:+.1f} to {max(changes)[0]:+.1f} ps from write_timing_model's")
    print(f"fold_derate: wrote {args.view}")


if __name__ == "__main__":
    main()
