#!/usr/bin/env python3
# ECO area picture

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SCALE = 8
MARGIN = 5.0


def say(message):
    print(f"area_picture: {message}", flush=True)


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def components(def_path):
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"area_picture: {def_path} has no COMPONENTS section")
    placed = []
    for entry in section[1].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            placed.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return placed


def main():
    parser = argparse.ArgumentParser(description="ECO area picture")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--new", nargs="+", required=True, help="name patterns of the new cells")
    args = parser.parse_args()

    # Cell sizes from the kit's LEF files
    lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
    lef_files = [lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lef_files += [lef_dir / f"{cell}.lef" for cell in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x128")]
    sizes = cell_sizes(lef_files)

    # Frame the new cells
    patterns = [re.compile(pattern.replace(".", r"\.").replace("*", ".*").replace("$", r"\$") + "$")
                for pattern in args.new]
    placed = components(args.def_path)
    new = [cell for cell in placed if any(pattern.match(cell[0]) for pattern in patterns)]
    if not new:
        sys.exit(f"area_picture: no cell of {args.def_path} matches {args.new}")
    for cell in new:
        if cell[1] not in sizes:
            sys.exit(f"area_picture: no size for {cell[1]}")
    x0 = min(cell[2] for cell in new) - MARGIN
    y0 = min(cell[3] for cell in new) - MARGIN
    x1 = max(cell[2] + sizes[cell[1]][0] for cell in new) + MARGIN
    y1 = max(cell[3] + sizes[cell[1]][1] for cell in new) + MARGIN
    say(f"{len(new)} new cells within {x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f} um")

    # Draw start cells grey, fill white, macros dark and new cells red
    width = round((x1 - x0) * SCALE)
    height = round((y1 - y0) * SCALE)
    raster = bytearray(b"\xff" * (width * height * 3))
    # New cells are drawn last, 0.5 um larger on every side, so that each shows at this scale
    new_names = {cell[0] for cell in new}
    placed = [cell for cell in placed if cell[0] not in new_names] + new
    for name, master, x, y, orient in placed:
        if master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if x > x1 or y > y1 or x + cell_width < x0 or y + cell_height < y0:
            continue
        if name in new_names:
            colour = (208, 16, 16)
        elif master.startswith("FILLER") or master.startswith("TAPCELL"):
            colour = (244, 244, 244)
        elif master.startswith("fake"):
            colour = (64, 64, 64)
        else:
            colour = (168, 168, 168)
        grow = 0.5 if name in new_names else 0.0
        left = max(0, round((x - grow - x0) * SCALE))
        right = min(width, round((x + cell_width + grow - x0) * SCALE) - 1)
        top = max(0, round((y1 - y - cell_height - grow) * SCALE))
        bottom = min(height, round((y1 - y + grow) * SCALE) - 1)
        pixel = bytes(colour)
        for row in range(top, bottom):
            raster[(row * width + left) * 3:(row * width + right) * 3] = pixel * (right - left)
    bitmap = Path(args.output).with_suffix(".ppm")
    bitmap.write_bytes(f"P6 {width} {height} 255\n".encode() + bytes(raster))
    subprocess.run(["convert", str(bitmap), "-colors", "16", "-strip", args.output], check=True)
    bitmap.unlink()
    say(f"wrote {args.output}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
