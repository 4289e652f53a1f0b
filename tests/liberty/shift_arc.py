#!/usr/bin/env python3
"""Shift one check of some pins in a Liberty view."""

import re
import sys

source, target, pins, timing_type, shift = sys.argv[1:6]
pattern = re.compile(pins)
shift = float(shift)

pin = None
kind = None
shifted = 0
lines = []
with open(source) as handle:
    for line in handle:
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
            kind = None
        found = re.match(r"\s*timing_type\s*:\s*(\w+);", line)
        if found:
            kind = found.group(1)
        found = re.match(r'(\s*values\(")([^"]+)("\);.*)', line, re.S)
        if found and pin and pattern.fullmatch(pin) and kind == timing_type:
            values = ",".join(f"{float(value) + shift:.5f}" for value in found.group(2).split(","))
            line = found.group(1) + values + found.group(3)
            shifted += 1
        lines.append(line)

if shifted == 0:
    sys.exit(f"shift_arc: no {timing_type} values on pins matching {pins} in {source}")
with open(target, "w") as handle:
    handle.writelines(lines)
print(f"shift_arc: shifted {shifted} {timing_type} tables of {pins} by {shift:+.1f} ps into {target}")
