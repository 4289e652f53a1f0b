#!/usr/bin/env python3
"""Worst paths of a sign-off run"""

import pathlib
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CHECKS = ("setup", "hold")


def fail(message):
    print(f"worst_paths: FAIL, {message}")
    sys.exit(1)


def read_paths(report):
    text = report.read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    paths = []
    for block in blocks:
        if "Startpoint:" not in block:
            continue
        start = re.search(r"Startpoint: (\S+)\s*\n?\s*\((.*?)\)", block)
        end = re.search(r"Endpoint: (\S+)\s*\n?\s*\((.*?)\)", block)
        group = re.search(r"Path Group: (.+)", block)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            fail(f"{report}: a path block could not be read")
        paths.append({
            "slack_ps": float(slack.group(1)) * 1000.0,
            "start": start.group(1),
            "end": end.group(1),
            "from": clock_of(start.group(2)),
            "to": clock_of(end.group(2)),
            "group": group.group(1).strip(),
        })
    return paths


def clock_of(description):
    match = re.search(r"clocked by (\S+)", description)
    if match:
        return match.group(1)
    return "port" if "port" in description else description


def shorten(name, width=44):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def main():
    if len(sys.argv) != 3:
        fail("usage: worst_paths.py SIGNOFF_OUT COUNT")
    timing = pathlib.Path(sys.argv[1]) / "timing"
    count = int(sys.argv[2])

    # Collect the worst paths of each mode, corner and check
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                report = timing / mode / corner / f"{check}.rpt"
                if not report.is_file() or report.stat().st_size == 0:
                    fail(f"{report} is missing or empty")
                paths = read_paths(report)
                if len(paths) < count:
                    fail(f"{report} holds {len(paths)} paths, fewer than {count}")
                paths.sort(key=lambda path: path["slack_ps"])
                for path in paths[:count]:
                    rows.append((mode, corner, check, path))
                print(f"worst_paths: {mode} {corner} {check}: {len(paths)} paths read",
                      file=sys.stderr)

    # Print them as one table
    header = ("Mode", "Corner", "Check", "Slack (ps)", "Clocks", "Startpoint", "Endpoint")
    lines = [header]
    for mode, corner, check, path in rows:
        lines.append((mode, corner, check, f"{path['slack_ps']:+.1f}",
                      f"{path['from']} to {path['to']}",
                      shorten(path["start"]), shorten(path["end"])))
    widths = [max(len(line[i]) for line in lines) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
