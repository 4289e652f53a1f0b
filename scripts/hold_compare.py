#!/usr/bin/env python3
"""Hold slack of the start's endpoints on rerouted paths, before and after an ECO."""

import argparse
import sys


def fail(message):
    print(f"hold_compare: FAIL, {message}")
    sys.exit(1)


def read_slacks(path):
    """Endpoint, slack in ps and rerouted-net count of each line."""
    slacks = {}
    bound = None
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("#"):
                    fields = line.split()
                    if "under" in fields:
                        bound = float(fields[fields.index("under") + 1])
                    continue
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path} line {number} does not read as endpoint, slack and rerouted nets")
                slacks[fields[0]] = (float(fields[1]), int(fields[2]))
    except (OSError, ValueError) as error:
        fail(f"{path} does not read: {error}")
    if bound is None:
        fail(f"{path} gives no slack bound in its title line")
    if not slacks:
        fail(f"{path} holds no endpoint")
    return slacks, bound


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rows", type=int, default=10)
    parser.add_argument("--skip", default="", help="prefix of endpoints that the ECO added")
    parser.add_argument("before", help="endpoint slacks of the start")
    parser.add_argument("after", help="endpoint slacks of the ECO, with rerouted-net counts")
    args = parser.parse_args()

    before, before_bound = read_slacks(args.before)
    after, after_bound = read_slacks(args.after)

    # Keep the endpoints whose worst path after the ECO crosses a rerouted net
    rows = []
    for pin, (slack, rerouted) in after.items():
        if rerouted == 0 or (args.skip and pin.startswith(args.skip)):
            continue
        rows.append((slack, pin, before.get(pin, (None, 0))[0]))
    if not rows:
        fail(f"no endpoint under {after_bound} ps in {args.after} has a rerouted net on its worst path")
    rows.sort()
    print(f"hold_compare: {len(rows)} endpoints under {after_bound:g} ps with a rerouted net on the worst path")
    print(f"{'endpoint':80s} {'start':>8s} {'ECO':>8s}  (ps)")
    for slack, pin, old in rows[:args.rows]:
        old_text = f"{old:8.2f}" if old is not None else f"{'>' + format(before_bound, 'g'):>8s}"
        print(f"{pin:80s} {old_text} {slack:8.2f}")
    worst, pin, old = rows[0]
    changes = [slack - old for slack, _, old in rows if old is not None]
    print(f"hold_compare: worst {worst:.2f} ps at {pin} (start: "
          f"{'%.2f ps' % old if old is not None else 'over %g ps' % before_bound}), "
          f"{sum(1 for change in changes if change < 0)} of {len(rows)} endpoints lost slack")


if __name__ == "__main__":
    main()
