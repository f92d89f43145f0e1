#!/usr/bin/env python3
"""Compare two GDS files by their geometry with klayout's LayoutDiff.

Usage: $PYTHON_EXE scripts/compare_gds.py A.gds B.gds
       $PYTHON_EXE scripts/compare_gds.py --self-test A.gds

Two GDS streams of one layout can differ in bytes (the library's date fields,
for one) and still hold the same cells, layers, shapes, instances and texts.
This compares those with klayout.db.LayoutDiff at its default flags (layer
and cell names compared, no tolerance). It prints the cell counts, the top
cells and IDENTICAL or DIFFERENT, and exits 0 when identical, 1 when
different and 2 when a file cannot be read. --self-test writes a copy of A
with one shape of its top cell moved by 5 database units into a temporary
folder and passes (exit 0) only if comparing A with that copy reads DIFFERENT.
"""
import os
import sys
import tempfile

try:
    import klayout.db as db
except ImportError as err:
    print(f"compare_gds: no klayout module ({err}); run it with $PYTHON_EXE")
    sys.exit(2)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as err:  # klayout raises RuntimeError on a bad stream
        print(f"compare_gds: cannot read {path}: {err}")
        sys.exit(2)
    if layout.cells() == 0:
        print(f"compare_gds: {path} holds no cell")
        sys.exit(2)
    return layout


def compare(path_a, path_b):
    a, b = read(path_a), read(path_b)
    tops_a = " ".join(sorted(c.name for c in a.top_cells()))
    tops_b = " ".join(sorted(c.name for c in b.top_cells()))
    print(f"cells {a.cells()} / {b.cells()}; top {tops_a} / {tops_b}")
    same = db.LayoutDiff().compare(a, b)
    print("IDENTICAL" if same else "DIFFERENT")
    return same


def self_test(path):
    layout = read(path)
    top = layout.top_cell()
    for index in layout.layer_indexes():
        shape = next(iter(top.shapes(index).each()), None)
        if shape is not None:
            shape.transform(db.Trans(5, 0))
            print(f"self-test: moved one shape of {top.name} on {layout.get_info(index)} by 5 dbu")
            break
    else:
        print("self-test: the top cell holds no shape to move")
        return 2
    with tempfile.TemporaryDirectory() as folder:
        moved = os.path.join(folder, "moved.gds")
        layout.write(moved)
        same = compare(path, moved)
    print("self-test " + ("FAILED: the moved shape was not seen" if same else "passed"))
    return 1 if same else 0


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--self-test":
        sys.exit(self_test(sys.argv[2]))
    if len(sys.argv) != 3 or sys.argv[1].startswith("-"):
        print("\n".join(__doc__.strip().splitlines()[2:4]))
        sys.exit(2)
    sys.exit(0 if compare(sys.argv[1], sys.argv[2]) else 1)


if __name__ == "__main__":
    main()
