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
    width = int(die_w * SCALE) + 1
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

    # Write an RGB PNG
    raw = b"".join(b"\x00" + bytes(line) for line in pixels)
    chunk = lambda tag, data: struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(png_path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    print(f"layout_picture: wrote {png_path} ({width} x {height})")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
