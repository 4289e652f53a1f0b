#!/usr/bin/env python3
"""Layout picture: every placed cell coloured by the unit that owns it."""
import struct
import sys
import zlib

SCALE = 4  # pixels per micron

# unit colours by instance name prefix, first match wins
UNITS = [
    ("u_accumulator", (214, 96, 77)),
    ("g_pipe[0]", (67, 147, 195)),
    ("g_pipe[1]", (33, 102, 172)),
    ("u_output", (27, 120, 55)),
    ("u_tracker", (118, 42, 131)),
    ("g_parser", (153, 112, 171)),
    ("u_rx", (224, 130, 20)),
    ("rxa_", (224, 130, 20)),
    ("rxb_", (224, 130, 20)),
    ("u_passthrough", (191, 129, 45)),
    ("pt_out", (191, 129, 45)),
    ("stream", (214, 96, 77)),
    ("bank_", (214, 96, 77)),
    ("m_axis", (27, 120, 55)),
    ("u_ru_table", (90, 174, 97)),
    ("u_occasion_table", (166, 219, 160)),
]
OTHER = (150, 150, 150)
MACRO = (60, 60, 60)
CLOCK = (230, 20, 20)

# legend entries, one a colour
LEGEND = [
    ("SRAM", MACRO),
    ("ACCUMULATOR", (214, 96, 77)),
    ("PIPE 0", (67, 147, 195)),
    ("PIPE 1", (33, 102, 172)),
    ("PARSERS", (153, 112, 171)),
    ("LANES AND FIFOS", (224, 130, 20)),
    ("RU TABLE", (90, 174, 97)),
    ("OCCASION TABLE", (166, 219, 160)),
    ("TRACKER", (118, 42, 131)),
    ("OUTPUT STAGE", (27, 120, 55)),
    ("PASS-THROUGH", (191, 129, 45)),
    ("CLOCK TREE", CLOCK),
    ("OTHER CELLS", OTHER),
]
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
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    " ": ["00000"] * 7,
}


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


def draw_legend(pixels, left):
    longest = max(len(label) for label, _ in LEGEND)
    if left + 20 + longest * 6 * TEXT_SCALE > len(pixels[0]) // 3:
        raise SystemExit("layout_picture: legend wider than its margin")
    top = 10
    for label, rgb in LEGEND:
        for row in range(top, top + 14):
            pixels[row][left * 3:(left + 14) * 3] = bytes(rgb) * 14
        draw_text(pixels, left + 20, top, label, (0, 0, 0))
        top += 22


def colour(name, kind):
    if kind == "BLOCK":
        return MACRO
    if "clk" in name.lower() and ("cts" in name.lower() or "clkbuf" in name.lower()):
        return CLOCK
    name = name.replace("\\", "")
    for prefix, rgb in UNITS:
        if name.startswith(prefix):
            return rgb
    return OTHER


def main(cells_path, png_path):
    print(f"layout_picture: reading {cells_path}")
    with open(cells_path) as handle:
        lines = handle.read().split("\n")
    die_w, die_h = (float(value) for value in lines[0].split()[1:3])
    die_pixels = int(die_w * SCALE) + 1
    width = die_pixels + LEGEND_WIDTH
    height = int(die_h * SCALE) + 1
    pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]

    # Paint macros first, then cells on top
    entries = [line.split() for line in lines[1:] if line.strip()]
    entries.sort(key=lambda fields: fields[1] != "BLOCK")
    for fields in entries:
        name, kind = fields[0], fields[1]
        if kind in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
            continue
        x0, y0, x1, y1 = (float(value) for value in fields[2:6])
        rgb = bytes(colour(name, kind))
        for row in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
            line = pixels[height - 1 - row]
            left = max(0, int(x0 * SCALE))
            right = min(width, int(x1 * SCALE) + 1)
            line[left * 3:right * 3] = rgb * (right - left)

    # Draw the die outline and the legend
    for row in range(height):
        pixels[row][(die_pixels - 1) * 3:die_pixels * 3] = b"\x00\x00\x00"
    draw_legend(pixels, die_pixels + 10)

    # Write an RGB PNG
    raw = b"".join(b"\x00" + bytes(line) for line in pixels)
    chunk = lambda tag, data: struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(png_path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    print(f"layout_picture: wrote {png_path} ({width} x {height})")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
