#!/usr/bin/env python3
"""Size report: synthesized cells and flops of each unit against the plan.

Usage: size_report.py HIER_STAT_JSON FLAT_STAT_TXT REPORT

HIER_STAT_JSON is the 'stat -json' of scripts/size_report.tcl, which keeps the
hierarchy. FLAT_STAT_TXT is the flat synthesis's statistics
(reports/synth_stat.txt of flow/synth.tcl), whose cell count, less the SRAM
macros, is what sign-off's size check counts. The plan's figures are those of
the data path table in the prach_combiner architecture (section Data path),
given for one instance of each unit; the table of tables there gives 3,000
for ru_table and occasion_table together.

The report is a measurement, not a check: it exits with 1 only when an input
can't be read or does not add up, never on the size itself.
"""
import json
import re
import sys

PLAN = {
    "lane_rx": 700,
    "lane_fifo": 1300,
    "section_parser": 900,
    "ru_table + occasion_table": 3000,
    "rotate_pipe": 12000,
    "bank_align": 1000,
    "accumulator": 8000,
    "occasion_tracker": 1500,
    "output_stage": 2000,
    "passthrough": 2500,
}
PLANNED_CELLS = 48000
PLANNED_FLOPS = 8500
CHECK_FACTOR = 1.5
MACRO = "fakeram_256x64"


def fail(message):
    print(f"size_report: FAIL, {message}")
    sys.exit(1)


def base(name):
    """Module type of a uniquified module name, '\\rotate_pipe$prach_combiner.g_pipe[0].u_rotate'."""
    match = re.match(r"^\\?([A-Za-z_][A-Za-z0-9_]*)(\$.*)?$", name)
    if not match:
        fail(f"module name not understood: {name}")
    return match.group(1)


def is_flop(cell_type):
    return re.match(r"^(DFF|SDF|DHL|DLL)", cell_type) is not None


def main():
    if len(sys.argv) != 4:
        fail("usage: size_report.py HIER_STAT_JSON FLAT_STAT_TXT REPORT")
    hier_path, flat_path, report_path = sys.argv[1:]
    try:
        stat = json.load(open(hier_path))
        modules = {name.lstrip("\\"): value for name, value in stat["modules"].items()}
        design_cells = stat["design"]["num_cells"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{hier_path} not read: {error}")
    try:
        flat_text = open(flat_path).read()
    except OSError as error:
        fail(f"{flat_path} not read: {error}")

    # Flat count as sign-off's size check takes it: every cell but the macros
    match = re.search(r"^\s+(\d+)\s+\S+\s+cells$", flat_text, re.M)
    macros = re.search(rf"^\s+(\d+)\s+\S+\s+{MACRO}$", flat_text, re.M)
    if not match or not macros:
        fail(f"{flat_path} has no cell count or no {MACRO} line")
    flat_cells = int(match.group(1)) - int(macros.group(1))
    flat_flops = 0
    flat_buffers = 0
    for count, cell_type in re.findall(r"^\s+(\d+)\s+\S+\s+(\S+_ASAP7_\S+)$", flat_text, re.M):
        if is_flop(cell_type):
            flat_flops += int(count)
        if re.match(r"^(BUF|HB\d|TIE)", cell_type):
            flat_buffers += int(count)
    flat_logic = flat_cells - flat_buffers
    if flat_flops == 0:
        fail(f"{flat_path} lists no flops")

    # Cells and flops of each module with its submodules
    totals = {}

    def total(name, depth=0):
        if name in totals:
            return totals[name]
        if depth > 20:
            fail(f"hierarchy too deep at {name}")
        cells = 0
        flops = 0
        macro_count = 0
        for cell_type, count in modules[name]["num_cells_by_type"].items():
            if cell_type in modules:
                sub_cells, sub_flops, sub_macros = total(cell_type, depth + 1)
                cells += count * sub_cells
                flops += count * sub_flops
                macro_count += count * sub_macros
            elif cell_type == MACRO:
                macro_count += count
            elif re.match(r"^\S+_ASAP7_75t_[LRS]L?$", cell_type):
                cells += count
                flops += count if is_flop(cell_type) else 0
            else:
                fail(f"cell type {cell_type} of {name} is neither a kit cell, the SRAM nor a module")
        totals[name] = (cells, flops, macro_count)
        return totals[name]

    tops = [name for name in modules if base(name) == "prach_combiner"]
    if len(tops) != 1:
        fail(f"{len(tops)} top modules found")
    top = tops[0]
    top_cells, top_flops, top_macros = total(top)
    if top_cells + top_macros != design_cells:
        fail(f"units add up to {top_cells} cells and {top_macros} macros, stat gives {design_cells}")

    # Units: the top's direct children, by type
    units = {}
    for cell_type, count in modules[top]["num_cells_by_type"].items():
        if cell_type not in modules:
            unit = "top-level glue"
            cells, flops = count, (count if is_flop(cell_type) else 0)
        else:
            unit = base(cell_type)
            if unit in ("ru_table", "occasion_table"):
                unit = "ru_table + occasion_table"
            cells, flops, _ = totals[cell_type]
            cells *= count
            flops *= count
        entry = units.setdefault(unit, {"instances": 0, "cells": 0, "flops": 0})
        entry["instances"] += count if cell_type in modules else 0
        entry["cells"] += cells
        entry["flops"] += flops
    for name in PLAN:
        if name not in units:
            fail(f"planned unit {name} not found in the hierarchy")

    rows = []
    header = f"{'unit':<28} {'inst':>4} {'cells':>7} {'share':>6} {'flops':>6} {'plan':>7} {'x plan':>6}"
    rows.append(header)
    rows.append("-" * len(header))
    plan_sum = 0
    for name, entry in sorted(units.items(), key=lambda item: -item[1]["cells"]):
        if name in PLAN:
            count = 1 if name == "ru_table + occasion_table" else entry["instances"]
            plan = PLAN[name] * count
            plan_sum += plan
            plan_text = f"{plan:>7,} {entry['cells'] / plan:>6.2f}"
        else:
            plan_text = f"{'-':>7} {'-':>6}"
        rows.append(f"{name:<28} {entry['instances']:>4} {entry['cells']:>7,} {entry['cells'] / top_cells:>6.1%} "
                    f"{entry['flops']:>6,} {plan_text}")
    rows.append("-" * len(header))
    rows.append(f"{'units synthesized apart':<28} {'':>4} {top_cells:>7,} {'':>6} {top_flops:>6,} {plan_sum:>7,} "
                f"{top_cells / plan_sum:>6.2f}")
    ceiling = int(CHECK_FACTOR * PLANNED_CELLS)
    lines = [
        "Size report of prach_combiner (scripts/size_report.py; generated, not edited)",
        f"inputs: {hier_path}, {flat_path}",
        "",
        f"flat synthesis: {flat_cells:,} cells (SRAM macros left out), {flat_flops:,} flops, "
        f"{flat_buffers:,} buffers and ties",
        f"requirement: about {PLANNED_CELLS:,} instances and {PLANNED_FLOPS:,} flops; sign-off's size check allows "
        f"{CHECK_FACTOR} x {PLANNED_CELLS:,} = {ceiling:,} cells, buffers and ties aside",
        f"cells that the check counts: {flat_logic:,}, {flat_logic / PLANNED_CELLS:.2f} x the requirement, "
        f"{'within' if flat_logic <= ceiling else 'over'} the check's ceiling by {abs(flat_logic - ceiling):,}; "
        f"all cells {flat_cells / PLANNED_CELLS:.2f} x",
        "",
        "Units synthesized with the hierarchy kept (scripts/size_report.tcl, the steps of flow/synth.tcl without",
        f"-flatten). They lose the optimizations across their ports, so they add up to {top_cells:,} cells,",
        f"{top_cells / flat_cells - 1:.1%} more than the flat netlist. 'plan' is the architecture's estimate for the",
        "unit's instances.",
        "",
    ] + rows
    text = "\n".join(lines) + "\n"
    with open(report_path, "w") as handle:
        handle.write(text)
    print(text, end="")
    print(f"size_report: wrote {report_path}")


if __name__ == "__main__":
    main()
