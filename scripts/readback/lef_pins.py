#!/usr/bin/env python3
# Vidalia-RCU abstract pins against the pin orders

import argparse
import json
import re
import sys
from pathlib import Path

EDGES = ("west", "east", "south")
TOLERANCE = 0.0005


def fail(message):
    print(f"FAIL lef: {message}", flush=True)
    sys.exit(1)


def read_lef(path):
    # Size of the macro and the shapes of each pin, as (layer, x1, y1, x2, y2) in um
    size = None
    pins = {}
    current = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "SIZE" and len(words) >= 4 and current is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) >= 2:
                current = words[1]
                pins[current] = []
                layer = None
            elif words[0] == "END" and current is not None and len(words) >= 2 and words[1] == current:
                current = None
            elif current is not None and words[0] == "LAYER":
                layer = words[1]
            elif current is not None and words[0] == "RECT":
                values = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                if len(values) != 4 or layer is None:
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
                x1, y1, x2, y2 = values
                pins[current].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif current is not None and words[0] in ("POLYGON", "VIA"):
                fail(f"{path}:{number}: pin {current} has a {words[0]}, which this read does not handle")
    if size is None:
        fail(f"{path} gives no SIZE")
    return size, pins


def read_order(path):
    pins = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        if words[0] == "span" and len(words) == 3:
            continue
        if len(words) != 2:
            fail(f"{path}:{number}: cannot read '{text}'")
        pins.append((words[0], words[1], number))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    print(f"lef: reading {args.lef}", flush=True)
    (width, height), shapes = read_lef(args.lef)
    print(f"lef: {width} x {height} um, {len(shapes)} pins", flush=True)

    report = {"width": width, "height": height, "lef_pins": len(shapes), "edges": {}, "misses": []}
    listed = set()
    for edge in EDGES:
        path = Path(args.pins) / f"{edge}.txt"
        if not path.is_file():
            fail(f"cannot read {path}")
        order = read_order(path)
        misses = []
        positions = []
        for name, layer, number in order:
            if name in listed:
                misses.append(f"{name} is listed twice")
            listed.add(name)
            if name not in shapes:
                misses.append(f"{name} ({path.name}:{number}) has no pin in the LEF")
                continue
            on_layer = [shape for shape in shapes[name] if shape[0] == layer]
            others = sorted({shape[0] for shape in shapes[name] if shape[0] != layer})
            if others:
                misses.append(f"{name} has shapes on {', '.join(others)}, the file gives {layer}")
            if not on_layer:
                misses.append(f"{name} has no shape on {layer}")
                continue
            if edge == "west":
                touching = [shape for shape in on_layer if abs(shape[1]) <= TOLERANCE]
            elif edge == "east":
                touching = [shape for shape in on_layer if abs(shape[3] - width) <= TOLERANCE]
            else:
                touching = [shape for shape in on_layer if abs(shape[2]) <= TOLERANCE]
            if not touching:
                box = on_layer[0]
                misses.append(f"{name} on {layer} lies at ({box[1]}, {box[2]}) to ({box[3]}, {box[4]}), off the {edge} edge")
                continue
            shape = touching[0]
            along = (shape[2] + shape[4]) / 2 if edge in ("west", "east") else (shape[1] + shape[3]) / 2
            positions.append((name, along))

        # West and east run from the top down, south from west to east
        out_of_order = 0
        for (before, first), (after, second) in zip(positions, positions[1:]):
            ahead = first > second if edge in ("west", "east") else first < second
            if not ahead:
                out_of_order += 1
                if out_of_order <= 10:
                    misses.append(f"{after} at {second:.3f} um does not follow {before} at {first:.3f} um along the {edge} edge")
        if out_of_order > 10:
            misses.append(f"{out_of_order - 10} more pins out of order on the {edge} edge")
        report["edges"][edge] = {"listed": len(order), "placed": len(positions), "out_of_order": out_of_order,
                                 "first": positions[0] if positions else None, "last": positions[-1] if positions else None}
        report["misses"].extend(misses)
        print(f"lef: {edge}: {len(order)} pins listed, {len(positions)} on the edge and layer, "
              f"{out_of_order} out of order, {len(misses)} misses", flush=True)

    unlisted = sorted(name for name in shapes if name not in listed)
    report["unlisted"] = unlisted
    signal_unlisted = [name for name in unlisted if name not in ("VDD", "VSS")]
    if signal_unlisted:
        report["misses"].append(f"{len(signal_unlisted)} LEF pins are in no pin order, such as {', '.join(signal_unlisted[:5])}")
    print(f"lef: {len(unlisted)} LEF pins in no pin order ({', '.join(unlisted[:5])})", flush=True)
    report["written_by"] = str(Path(__file__).resolve())
    Path(args.json).write_text(json.dumps(report, indent=1))
    print(f"lef: {len(report['misses'])} misses, results in {args.json}", flush=True)


if __name__ == "__main__":
    main()
