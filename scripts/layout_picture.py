#!/usr/bin/env python3
"""Layout picture coloured by unit"""
import collections
import re
import struct
import sys
import zlib

SCALE = 4  # pixels per micron
UNMATCHED_LIMIT = 0.03  # share of logic cells

# register names by unit, first match wins
# A register on a module output keeps the name of the top-level net that it
# drives, so those nets are listed with the module that drives them.
UNITS = [
    ("ROTATE PIPE 0", (31, 119, 180), r"g_pipe\[0\]\.(u_rotate\.|rotated_)"),
    ("ROTATE PIPE 1", (23, 190, 207), r"g_pipe\[1\]\.(u_rotate\.|rotated_)"),
    ("BANK ALIGN", (255, 187, 0), r"g_pipe\[\d+\]\.u_align\.|(bank_i|bank_q|bank_address)[\[$]"),
    ("ACCUMULATOR", (214, 39, 40), r"u_accumulator\.|(stream[01]_\w+|clear_position|clearing|beat_claim)[\[$]"),
    ("OCCASION TRACKER", (148, 103, 189), r"u_tracker\.|(packet_\w+|drain_\w+|init_busy|consume_address)[\[$]"),
    ("OUTPUT STAGE", (44, 160, 44), r"u_output\.|(m_axis_\w+|room|start_room|start_room_grouped)[\[$]"),
    ("PASS-THROUGH", (140, 86, 75), r"u_passthrough\.|(pt_out_data|pt_out_ctrl)[\[$]"),
    ("RESETS", (0, 0, 0), r"u_(core|rxa|rxb|fab)_reset\.|(core|rxa|rxb|fab)_reset_n[\[$]"),
    ("LANES AND FIFOS", (255, 127, 14), r"u_rx[ab](_fifo)?\.|(rx[ab]_pair|rx[ab]_credit|rx[ab]_ready)[\[$]"),
    ("SECTION PARSERS", (227, 119, 194), r"g_parser\[\d+\]\."),
    ("RU TABLE", (188, 189, 34), r"u_ru_table\."),
    ("OCCASION TABLE", (31, 56, 130), r"u_occasion_table\.|(armed|grouped|table_\w+)[\[$]"),
]
GENERATED = re.compile(r"_\d+_$")
PATTERNS = [(label, re.compile(pattern)) for label, _, pattern in UNITS]
COLOURS = {label: rgb for label, rgb, _ in UNITS}
UNMATCHED = (255, 0, 255)
CLOCK = (128, 128, 128)
PHYSICAL = (228, 228, 228)
MACRO_EDGE = (40, 40, 40)
HIGHLIGHT = (120, 255, 0)
MACRO_FILL = (255, 255, 255)
PHYSICAL_CLASSES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")
PHYSICAL_MASTERS = ("FILL", "DECAP", "TAPCELL")

LEGEND_WIDTH = 230  # pixels right of the die
TEXT_SCALE = 2  # pixels per font dot

FONT = {
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "B": ["11110", "10001", "10001", "11110", "10001", "10001", "11110"],
    "C": ["01110", "10001", "10000", "10000", "10000", "10001", "01110"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "F": ["11111", "10000", "10000", "11110", "10000", "10000", "10000"],
    "G": ["01110", "10001", "10000", "10111", "10001", "10001", "01111"],
    "H": ["10001", "10001", "10001", "11111", "10001", "10001", "10001"],
    "I": ["01110", "00100", "00100", "00100", "00100", "00100", "01110"],
    "J": ["00111", "00010", "00010", "00010", "00010", "10010", "01100"],
    "K": ["10001", "10010", "10100", "11000", "10100", "10010", "10001"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "N": ["10001", "10001", "11001", "10101", "10011", "10001", "10001"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "Q": ["01110", "10001", "10001", "10001", "10101", "10010", "01101"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "U": ["10001", "10001", "10001", "10001", "10001", "10001", "01110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "W": ["10001", "10001", "10001", "10101", "10101", "10101", "01010"],
    "X": ["10001", "10001", "01010", "00100", "01010", "10001", "10001"],
    "Y": ["10001", "10001", "01010", "00100", "00100", "00100", "00100"],
    "Z": ["11111", "00001", "00010", "00100", "01000", "10000", "11111"],
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11111", "00010", "00100", "00010", "00001", "10001", "01110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    " ": ["00000"] * 7,
}


def fail(message):
    sys.exit(f"layout_picture: FAIL, {message}")


def read_cells(path):
    print(f"layout_picture: reading {path}")
    try:
        with open(path) as handle:
            lines = [line.split() for line in handle if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines:
        fail(f"{path} is empty")
    if lines[0][0] != "die" or len(lines[0]) != 5:
        fail(f"{path} does not start with the die line")
    if lines[-1][0] != "end" or len(lines[-1]) != 2:
        fail(f"{path} has no end line, so it is truncated")
    try:
        die = [float(value) for value in lines[0][1:]]
        expected = int(lines[-1][1])
    except ValueError:
        fail(f"{path} has an unreadable die or end line")
    if expected != len(lines) - 2:
        fail(f"{path} holds {len(lines) - 2} instances where its end line counts {expected}")
    if die[2] <= die[0] or die[3] <= die[1]:
        fail(f"{path} has an empty die")

    cells = []
    for number, fields in enumerate(lines[1:-1], start=2):
        if len(fields) < 8 or fields[3] not in ("0", "1"):
            fail(f"{path} line {number} is not an instance line")
        try:
            box = tuple(float(value) for value in fields[4:8])
            pins = []
            for token in fields[8:]:
                pin, direction, net = token.rsplit(":", 2)
                if direction not in "IOBC" or len(direction) != 1:
                    raise ValueError
                pins.append((pin, direction, int(net)))
        except ValueError:
            fail(f"{path} line {number} has an unreadable box or pin")
        cells.append({
            "name": fields[0].replace("\\", ""),
            "master": fields[1],
            "class": fields[2],
            "placed": fields[3] == "1",
            "box": box,
            "pins": pins,
        })
    if not any(cell["class"] == "CORE" for cell in cells):
        fail(f"{path} holds no logic cells")
    return die, cells


def register_unit(name):
    for label, pattern in PATTERNS:
        if pattern.match(name):
            return label
    return None


def is_physical(cell):
    return cell["class"].startswith(PHYSICAL_CLASSES) or cell["master"].startswith(PHYSICAL_MASTERS)


def clock_pins(cell):
    # The SRAM declares its clock pin as a signal, so it is found by name.
    return [net for pin, direction, net in cell["pins"]
            if direction == "C" or (cell["class"] == "BLOCK" and pin.lower() == "clk")]


def find_clock_tree(cells):
    # Start from the nets into clock pins and take in every cell whose outputs
    # drive clock nets alone (buffers, inverters and clock gates), until no
    # cell is added. A cell without an output on a clock net is a dummy load.
    clock_nets = {net for cell in cells for net in clock_pins(cell)}
    tree = set()
    added = True
    while added:
        added = False
        for index, cell in enumerate(cells):
            if index in tree or cell["class"] == "BLOCK" or is_physical(cell):
                continue
            outputs = [net for _, direction, net in cell["pins"] if direction in "OB"]
            inputs = clock_pins(cell) or [net for _, direction, net in cell["pins"] if direction == "I"]
            if outputs and all(net in clock_nets for net in outputs):
                tree.add(index)
                clock_nets.update(inputs)
                added = True
            elif not outputs and inputs and all(net in clock_nets for net in inputs):
                tree.add(index)
    return tree


def vote(candidates, neighbours, unit):
    # Give each candidate the unit that most of its assigned neighbours carry
    # A tie goes to the unit listed first.
    order = {label: rank for rank, (label, _, _) in enumerate(UNITS)}
    chosen = {}
    for index in candidates:
        votes = collections.Counter(unit[other] for other in neighbours(index) if other in unit)
        if votes:
            chosen[index] = max(votes, key=lambda label: (votes[label], -order[label]))
    return chosen


def assign_units(cells):
    tree = find_clock_tree(cells)
    logic = [index for index, cell in enumerate(cells)
             if cell["class"] != "BLOCK" and not is_physical(cell) and index not in tree]
    logic_set = set(logic)
    macros = [index for index, cell in enumerate(cells) if cell["class"] == "BLOCK"]

    # Seed with the registers and macros, by name
    # A register with a synthesis number for a name is left to the walk below,
    # but any other name must match a unit, so that a new unit is not hidden.
    unit = {}
    unnamed = 0
    for index in logic + macros:
        cell = cells[index]
        if cell["class"] != "BLOCK" and not clock_pins(cell):
            continue
        label = register_unit(cell["name"])
        if label:
            unit[index] = label
        elif GENERATED.match(cell["name"]):
            unnamed += 1
        else:
            fail(f"register {cell['name']} matches no unit")
    print(f"layout_picture: {len(unit)} registers and macros named by unit, {unnamed} numbered, "
          f"{len(tree)} clock tree cells")

    # Connect data pins, leaving out clock pins
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for index in logic + macros:
        for pin, direction, net in cells[index]["pins"]:
            if direction in "OB":
                drivers[net].append(index)
            if direction in "IB" and net not in clock_pins(cells[index]):
                loads[net].append(index)

    def fanout(index):
        return [load for _, direction, net in cells[index]["pins"] if direction in "OB" for load in loads[net]]

    def fanin(index):
        return [driver for _, direction, net in cells[index]["pins"] if direction in "IB" for driver in drivers[net]]

    # Walk back from the registers one level at a time, so that a cell takes
    # the unit of the nearest registers that it drives
    frontier = set(unit)
    by_loads = 0
    while frontier:
        candidates = {driver for index in frontier for driver in fanin(index)
                      if driver in logic_set and driver not in unit}
        chosen = vote(candidates, fanout, unit)
        unit.update(chosen)
        by_loads += len(chosen)
        frontier = set(chosen)

    # Walk forward for the rest, so that a cell takes the unit of the cells that drive it
    frontier = set(unit)
    by_drivers = 0
    while frontier:
        candidates = {load for index in frontier for load in fanout(index)
                      if load in logic_set and load not in unit}
        chosen = vote(candidates, fanin, unit)
        unit.update(chosen)
        by_drivers += len(chosen)
        frontier = set(chosen)
    print(f"layout_picture: {by_loads} cells placed by the registers they drive, "
          f"{by_drivers} by the cells that drive them")
    return unit, tree, logic, macros


def fill_box(pixels, box, rgb, die_rows):
    # Rows count up from the bottom of the die, which sits at the top of the picture
    width = len(pixels[0]) // 3
    left, bottom, right, top = box
    left, right = max(0, left), min(width, max(right, left + 1))
    bottom, top = max(0, bottom), min(die_rows, max(top, bottom + 1))
    for row in range(bottom, top):
        pixels[die_rows - 1 - row][left * 3:right * 3] = bytes(rgb) * (right - left)


def draw_text(pixels, left, top, text, rgb):
    for index, char in enumerate(text):
        glyph = FONT.get(char, FONT[" "])
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit != "1":
                    continue
                for dy in range(TEXT_SCALE):
                    line = pixels[top + row * TEXT_SCALE + dy]
                    x = left + (index * 6 + column) * TEXT_SCALE
                    line[x * 3:(x + TEXT_SCALE) * 3] = bytes(rgb) * TEXT_SCALE


def draw_legend(pixels, left, entries):
    longest = max(len(text) for label, detail, _ in entries for text in (label, detail))
    if left + 20 + longest * 6 * TEXT_SCALE - TEXT_SCALE > len(pixels[0]) // 3:
        fail("legend wider than its margin")
    top = 10
    for label, detail, rgb in entries:
        for row in range(top, top + 14):
            pixels[row][left * 3:(left + 14) * 3] = bytes(MACRO_EDGE if rgb == MACRO_FILL else rgb) * 14
        if rgb == MACRO_FILL:
            for row in range(top + 2, top + 12):
                pixels[row][(left + 2) * 3:(left + 12) * 3] = bytes(MACRO_FILL) * 10
        draw_text(pixels, left + 20, top, label, (0, 0, 0))
        draw_text(pixels, left + 20, top + 18, detail, (90, 90, 90))
        top += 42


def write_png(path, pixels):
    width = len(pixels[0]) // 3
    raw = b"".join(b"\x00" + bytes(line) for line in pixels)
    chunk = lambda tag, data: struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))
    header = struct.pack(">IIBBBBB", width, len(pixels), 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main(cells_path, png_path, highlight=""):
    die, cells = read_cells(cells_path)
    unit, tree, logic, macros = assign_units(cells)
    marked = [index for index, cell in enumerate(cells) if highlight and cell["name"].startswith(highlight)]
    if highlight and not marked:
        fail(f"no cell name starts with {highlight}")

    # Count cells by unit
    counts = collections.Counter(unit[index] for index in logic if index in unit)
    unmatched = [index for index in logic if index not in unit]
    physical = sum(1 for cell in cells if is_physical(cell))
    share = len(unmatched) / len(logic)
    print(f"layout_picture: {'unit':<18} {'cells':>7}")
    for label, _, _ in UNITS:
        print(f"layout_picture: {label:<18} {counts[label]:>7}")
    print(f"layout_picture: {'CLOCK TREE':<18} {len(tree):>7}")
    print(f"layout_picture: {'UNMATCHED':<18} {len(unmatched):>7}")
    print(f"layout_picture: unmatched share {100 * share:.2f}% of {len(logic)} logic cells "
          f"(clock tree, macros, fill and taps left out)")
    for index in unmatched[:10]:
        print(f"layout_picture: unmatched {cells[index]['name']} {cells[index]['master']}")
    if share > UNMATCHED_LIMIT:
        fail(f"{len(unmatched)} of {len(logic)} logic cells ({100 * share:.1f}%) match no unit, "
             f"over the {100 * UNMATCHED_LIMIT:.0f}% limit")
    missing = [label for label, _, _ in UNITS if not counts[label]]
    if missing:
        print(f"layout_picture: no cells for {', '.join(missing)}")

    # List the legend
    amount = lambda count, noun: f"{count} {noun}" + ("S" if count != 1 else "")
    entries = [("SRAM MACROS", amount(len(macros), "MACRO"), MACRO_FILL)]
    entries += [(label, amount(counts[label], "CELL"), rgb) for label, rgb, _ in UNITS if counts[label]]
    entries.append(("CLOCK TREE", amount(len(tree), "CELL"), CLOCK))
    entries.append(("UNMATCHED", amount(len(unmatched), "CELL") + f", {100 * share:.1f}%", UNMATCHED))
    entries.append(("FILL AND TAPS", amount(physical, "CELL"), PHYSICAL))
    if highlight:
        entries.append((f"NAMED {highlight.upper()}*", amount(len(marked), "CELL"), HIGHLIGHT))

    # Size the picture from the die, and grow it for the legend of a small die
    die_pixels = int((die[2] - die[0]) * SCALE) + 1
    die_rows = int((die[3] - die[1]) * SCALE) + 1
    width = die_pixels + LEGEND_WIDTH
    height = max(die_rows, 10 + 42 * len(entries))
    pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]
    to_pixels = lambda box: (round((box[0] - die[0]) * SCALE), round((box[1] - die[1]) * SCALE),
                             round((box[2] - die[0]) * SCALE), round((box[3] - die[1]) * SCALE))

    # Paint fill and taps, the clock tree, then the units and the unmatched cells on top
    layers = [
        ([index for index, cell in enumerate(cells) if is_physical(cell)], lambda index: PHYSICAL),
        (sorted(tree), lambda index: CLOCK),
        ([index for index in logic if index in unit], lambda index: COLOURS[unit[index]]),
        (unmatched, lambda index: UNMATCHED),
        (marked, lambda index: HIGHLIGHT),
    ]
    unplaced = 0
    for indices, colour in layers:
        for index in indices:
            if not cells[index]["placed"]:
                unplaced += 1
                continue
            fill_box(pixels, to_pixels(cells[index]["box"]), colour(index), die_rows)
    if unplaced:
        print(f"layout_picture: {unplaced} unplaced cells not drawn")

    # Outline each macro
    for index in macros:
        left, bottom, right, top = to_pixels(cells[index]["box"])
        fill_box(pixels, (left, bottom, right, top), MACRO_EDGE, die_rows)
        fill_box(pixels, (left + 2, bottom + 2, right - 2, top - 2), MACRO_FILL, die_rows)

    # Outline the die
    for row in (0, die_rows - 1):
        pixels[row][0:die_pixels * 3] = b"\x00\x00\x00" * die_pixels
    for line in pixels[:die_rows]:
        line[0:3] = b"\x00\x00\x00"
        line[(die_pixels - 1) * 3:die_pixels * 3] = b"\x00\x00\x00"

    draw_legend(pixels, die_pixels + 10, entries)
    write_png(png_path, pixels)
    print(f"layout_picture: wrote {png_path} ({width} x {height})")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: layout_picture.py CELLS PNG [NAME_PREFIX_TO_HIGHLIGHT]")
    main(*sys.argv[1:])
