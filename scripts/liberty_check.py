#!/usr/bin/env python3
"""Liberty views against flat timing, per boundary group and corner."""

import argparse
import re
import sys

GROUPS = [
    ("lane A in", r"rxa_(data\[\d+\]|frame)", ["setup_rising", "hold_rising", "setup_falling", "hold_falling"]),
    ("lane B in", r"rxb_(data\[\d+\]|frame)", ["setup_rising", "hold_rising", "setup_falling", "hold_falling"]),
    ("m_axis_tready", r"m_axis_tready", ["setup_rising", "hold_rising"]),
    ("m_axis out", r"m_axis_t(valid|last|data\[\d+\]|keep\[\d+\]|user\[\d+\])", ["clock_to_output"]),
    ("credits and ready", r"rx[ab]_(credit|ready)", ["clock_to_output"]),
    ("pass-through in", r"pt_in_(data|ctrl)\[\d+\]", ["setup_rising", "hold_rising"]),
    ("pass-through out", r"pt_out_(data|ctrl)\[\d+\]", ["clock_to_output"]),
]


def fail(message):
    print(f"liberty_check: FAIL, {message}")
    sys.exit(1)


def read_figures(path):
    figures = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path} line {number} does not read as pin, check and figure")
                figures[(fields[0], fields[1])] = float(fields[2])
    except OSError as error:
        fail(f"{path} does not read: {error.strerror}")
    if not figures:
        fail(f"{path} holds no figures")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("runs", nargs="+", help="CORNER FLAT MODEL, repeated")
    args = parser.parse_args()
    if len(args.runs) % 3:
        fail("give each corner as CORNER FLAT MODEL")

    misses = []
    checked = 0
    for index in range(0, len(args.runs), 3):
        corner, flat_path, model_path = args.runs[index:index + 3]
        flat = read_figures(flat_path)
        model = read_figures(model_path)

        # Every figure on either side must have its counterpart and a group
        only_flat = sorted(set(flat) - set(model))
        only_model = sorted(set(model) - set(flat))
        if only_flat or only_model:
            fail(f"{corner}: {len(only_flat)} flat figures have no view arc ({only_flat[:3]}), "
                 f"{len(only_model)} view arcs have no flat path ({only_model[:3]})")
        grouped = set()

        for name, pattern, checks in GROUPS:
            for check in checks:
                pins = sorted(pin for (pin, kind) in flat if kind == check and re.fullmatch(pattern, pin))
                if not pins:
                    fail(f"{corner} {name}: no {check} figure")
                grouped.update((pin, check) for pin in pins)
                worst_view = max(model[(pin, check)] for pin in pins)
                worst_flat = max(flat[(pin, check)] for pin in pins)
                difference = worst_view - worst_flat
                widest = max(pins, key=lambda pin: abs(model[(pin, check)] - flat[(pin, check)]))
                widest_difference = model[(widest, check)] - flat[(widest, check)]
                print(f"liberty_check: {corner} {name}, {check}: view {worst_view:.1f} ps, flat {worst_flat:.1f} ps, "
                      f"difference {difference:+.1f} ps; {len(pins)} pins, widest {widest_difference:+.1f} ps "
                      f"at {widest}")
                checked += 1
                if abs(difference) > args.tolerance or abs(widest_difference) > args.tolerance:
                    misses.append((abs(widest_difference), f"{corner} {name} {check}", widest_difference, widest))

        left = sorted(set(flat) - grouped)
        if left:
            fail(f"{corner}: {len(left)} figures belong to no group ({left[:3]})")

    # A negative difference means the view asks less of the top than the block needs
    if misses:
        misses.sort(reverse=True)
        for _, where, difference, pin in misses:
            side = "optimistic" if difference < 0 else "pessimistic"
            print(f"liberty_check: outside tolerance: {where}, view {side} by {abs(difference):.1f} ps at {pin}")
        _, where, difference, _ = misses[0]
        side = "optimistic" if difference < 0 else "pessimistic"
        fail(f"{len(misses)} of {checked} group checks outside the {args.tolerance:.1f} ps tolerance, "
             f"worst {where} with the view {side} by {abs(difference):.1f} ps")
    print(f"liberty_check: PASS, every group within {args.tolerance:.1f} ps at {', '.join(args.runs[0::3])}")


if __name__ == "__main__":
    main()
