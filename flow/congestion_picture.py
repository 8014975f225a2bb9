#!/usr/bin/env python3
# Vidalia-RCU congestion picture at global route

import os
import re
import struct
import sys
import zlib

SCALE = 3
BACKGROUND = (236, 236, 236)
CORE = (255, 255, 255)
MACRO = (70, 90, 150)
LEVELS = [(255, 205, 60), (245, 130, 30), (215, 40, 30), (120, 0, 60)]


def fail(message):
    print(f"FAIL congestion_picture: {message}", flush=True)
    sys.exit(1)


def read_layout(path):
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA line")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    rows = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)]
    if not rows:
        fail(f"{path} has no rows")
    return die_box, rows


def read_macros(path, lef_sizes):
    macros = []
    pattern = re.compile(r"^\s*- (\S+) (fake\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as source:
        text = source.read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    for line in text.splitlines():
        match = pattern.match(line)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in lef_sizes:
            fail(f"no LEF size for macro master {master}")
        width, height = lef_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        macros.append((x0, y0, x0 + width, y0 + height))
    return macros


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for master, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[master] = (float(width), float(height))
    return sizes


def read_congestion(path):
    cells = []
    entry = None
    with open(path) as source:
        for line in source:
            line = line.strip()
            if line.startswith("violation type:"):
                entry = {"direction": line.split(":", 1)[1].strip()}
            elif line.startswith("comment:") and entry is not None:
                match = re.search(r"congestion:(\d+)", line)
                if not match:
                    fail(f"cannot read '{line}' in {path}")
                entry["overflow"] = int(match.group(1))
            elif line.startswith("bbox") and entry is not None:
                match = re.match(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
                if not match or "overflow" not in entry:
                    fail(f"cannot read '{line}' in {path}")
                cells.append((entry["direction"], entry["overflow"], [float(value) for value in match.groups()]))
                entry = None
    return cells


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        target.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        target.write(chunk(b"IEND", b""))


def main():
    report = os.environ.get("CONGESTION_REPORT", "")
    layout = os.environ.get("CONGESTION_DEF", "")
    picture = os.environ.get("CONGESTION_PICTURE", "")
    if not (report and layout and picture):
        fail("CONGESTION_REPORT, CONGESTION_DEF and CONGESTION_PICTURE must be set")
    for path in (report, layout):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")

    # Read the outline, macros and overflowing gcells
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef")
    lefs = [os.path.join(lef_dir, f"{master}.lef") for master in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x128")]
    for path in lefs:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    die, rows = read_layout(layout)
    macros = read_macros(layout, read_lef_sizes(lefs))
    cells = read_congestion(report)
    print(f"congestion_picture: {len(macros)} macros, {len(cells)} gcells over capacity in {report}", flush=True)
    if not macros:
        fail(f"no macro found in {layout}")

    # Paint the die, the rows' extent, the macros and the overflow
    width = int(round((die[2] - die[0]) * SCALE))
    height = int(round((die[3] - die[1]) * SCALE))
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def fill(box, colour):
        x0 = max(0, int((box[0] - die[0]) * SCALE))
        x1 = min(width, max(x0 + 1, int(round((box[2] - die[0]) * SCALE))))
        y0 = max(0, int((box[1] - die[1]) * SCALE))
        y1 = min(height, max(y0 + 1, int(round((box[3] - die[1]) * SCALE))))
        for y in range(y0, y1):
            row = pixels[height - 1 - y]
            for x in range(x0, x1):
                row[x] = colour

    core = (min(x for x, _ in rows), min(y for _, y in rows), max(x for x, _ in rows), max(y for _, y in rows) + 0.27)
    fill((core[0], core[1], die[2] - core[0], die[3] - core[1]), CORE)
    for box in macros:
        fill(box, MACRO)
    counts = [0] * len(LEVELS)
    for _, overflow, box in sorted(cells, key=lambda cell: cell[1]):
        level = 0 if overflow <= 1 else 1 if overflow == 2 else 2 if overflow <= 4 else 3
        counts[level] += 1
        fill(box, LEVELS[level])
    write_png(picture, width, height, pixels)
    print(f"congestion_picture: {picture}, {width} x {height} pixels; gcells by overflow "
          f"1 {counts[0]}, 2 {counts[1]}, 3 to 4 {counts[2]}, 5 and more {counts[3]}", flush=True)


if __name__ == "__main__":
    main()
