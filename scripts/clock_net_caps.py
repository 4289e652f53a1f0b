#!/usr/bin/env python3
"""Extracted capacitance of each clock tree net in two layouts."""

import argparse
import sys


def fail(message):
    print(f"clock_net_caps: FAIL, {message}")
    sys.exit(1)


def clock_nets(def_path):
    """Names of the nets that the DEF marks USE CLOCK."""
    names = set()
    in_nets = False
    current = None
    try:
        with open(def_path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "NETS":
                    in_nets = True
                elif fields[:2] == ["END", "NETS"]:
                    break
                elif in_nets:
                    if fields[0] == "-" and len(fields) > 1:
                        current = fields[1].replace("\\", "")
                    if current and "USE" in fields and fields[fields.index("USE") + 1:fields.index("USE") + 2] == ["CLOCK"]:
                        names.add(current)
                    if fields[-1] == ";":
                        current = None
    except OSError as error:
        fail(f"{def_path} does not read: {error.strerror}")
    if not names:
        fail(f"{def_path} marks no net USE CLOCK")
    return names


def net_caps(spef_path, names):
    """Total capacitance in fF of each named net."""
    mapping = {}
    caps = {}
    scale = None
    units = {"PF": 1e3, "FF": 1.0}
    try:
        with open(spef_path) as handle:
            for line in handle:
                if line.startswith("*C_UNIT"):
                    fields = line.split()
                    if len(fields) != 3 or fields[2] not in units:
                        fail(f"{spef_path} has a capacitance unit that does not parse: {line.strip()}")
                    scale = float(fields[1]) * units[fields[2]]
                elif line.startswith("*") and line[1:2].isdigit() and not caps:
                    fields = line.split(None, 1)
                    if len(fields) == 2:
                        mapping[fields[0]] = fields[1].strip()
                elif line.startswith("*D_NET"):
                    fields = line.split()
                    if len(fields) != 3:
                        fail(f"{spef_path} has a *D_NET line that does not parse: {line.strip()}")
                    name = mapping.get(fields[1], fields[1]).replace("\\", "")
                    if name in names:
                        if scale is None:
                            fail(f"{spef_path} gives no capacitance unit ahead of its nets")
                        caps[name] = float(fields[2]) * scale
    except OSError as error:
        fail(f"{spef_path} does not read: {error.strerror}")
    missing = sorted(names - set(caps))
    if missing:
        fail(f"{spef_path} has no parasitics for {len(missing)} clock nets, first {missing[0]}")
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the later layout")
    parser.add_argument("--rows", type=int, default=20, help="nets listed, largest change first")
    parser.add_argument("before", help="SPEF of the earlier layout")
    parser.add_argument("after", help="SPEF of the later layout")
    args = parser.parse_args()

    names = clock_nets(args.def_path)
    print(f"clock_net_caps: {len(names)} clock nets in {args.def_path}")
    before = net_caps(args.before, names)
    after = net_caps(args.after, names)

    # List the largest changes and sum the rest
    rows = sorted(names, key=lambda name: (-(after[name] - before[name]), name))
    print(f"{'net':70s} {'before':>8s} {'after':>8s} {'change':>8s}  (fF)")
    for name in rows[:args.rows]:
        print(f"{name:70s} {before[name]:8.2f} {after[name]:8.2f} {after[name] - before[name]:+8.2f}")
    changes = [after[name] - before[name] for name in names]
    grown = sum(1 for change in changes if change > 0.5)
    print(f"clock_net_caps: total {sum(before.values()):.1f} fF before, {sum(after.values()):.1f} fF after, "
          f"{grown} nets grew by more than 0.5 fF, largest change {max(changes, key=abs):+.2f} fF")


if __name__ == "__main__":
    main()
