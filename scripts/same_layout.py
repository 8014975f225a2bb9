#!/usr/bin/env python3
# Same GDS geometry

import sys
import time

# Run in $PYTHON_EXE, the interpreter that has the klayout module
try:
    import klayout.db as db
except ImportError as error:
    print(f"FAIL same_layout: cannot import klayout.db ({error}); run it in $PYTHON_EXE")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        print("FAIL same_layout: give two GDS files")
        sys.exit(1)
    layouts = []
    for path in sys.argv[1:]:
        started = time.time()
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"FAIL same_layout: cannot read {path}: {error}")
            sys.exit(1)
        tops = [cell.name for cell in layout.top_cells()]
        print(f"same_layout: {path}: {layout.cells()} cells, top {', '.join(tops)}, dbu {layout.dbu}, "
              f"read in {time.time() - started:.0f} s", flush=True)
        layouts.append(layout)
    first, second = layouts
    if first.dbu != second.dbu:
        print(f"FAIL same_layout: database units differ ({first.dbu} and {second.dbu})")
        sys.exit(1)
    # Compare cells, instances and shapes only. File headers (library name, dates) are not geometry.
    differences = []
    diff = db.LayoutDiff()
    diff.on_cell_in_a_only = lambda cell: differences.append(f"cell {cell.name} only in the first")
    diff.on_cell_in_b_only = lambda cell: differences.append(f"cell {cell.name} only in the second")
    diff.on_instance_in_a_only = lambda instance, prop: differences.append(f"an instance only in the first: {instance}")
    diff.on_instance_in_b_only = lambda instance, prop: differences.append(f"an instance only in the second: {instance}")
    for kind in ("box", "polygon", "path", "text", "edge"):
        setattr(diff, f"on_{kind}_in_a_only", lambda shape, prop, kind=kind: differences.append(f"a {kind} only in the first: {shape}"))
        setattr(diff, f"on_{kind}_in_b_only", lambda shape, prop, kind=kind: differences.append(f"a {kind} only in the second: {shape}"))
    started = time.time()
    same = diff.compare(first, second, db.LayoutDiff.Verbose)
    print(f"same_layout: compared in {time.time() - started:.0f} s", flush=True)
    if same and not differences:
        print(f"PASS same_layout: {sys.argv[1]} and {sys.argv[2]} have the same cells, instances and shapes")
        return
    for line in differences[:20]:
        print(f"    {line}")
    print(f"FAIL same_layout: {len(differences)} differences" + ("" if differences else " (LayoutDiff reported a difference)"))
    sys.exit(1)


if __name__ == "__main__":
    main()
