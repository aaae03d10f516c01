"""Counts the windows that signoff's DRC runs drew, over several runs.

Usage: $PYTHON_EXE scripts/drc_windows.py OUT/drc [OUT/drc ...]

Each run clips the final GDS to its windows (window*.gds in its drc folder).
A window is known by the centre of the smallest per-layer box of its GDS,
on a 4 um grid (windows lie about 10 um apart). Prints the windows of each
run and the number of distinct windows over all of them. It counts only;
the verdict on each window is signoff's.
"""
import glob
import sys

import klayout.db as db


def centres(folder):
    files = glob.glob(folder + "/window*.gds")
    if not files:
        sys.exit(f"no window*.gds in {folder}")
    keys = set()
    for name in files:
        layout = db.Layout()
        layout.read(name)
        top = layout.top_cell()
        boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
        boxes = [box for box in boxes if not box.empty()]
        if not boxes:
            sys.exit(f"{name} holds no shape")
        box = min(boxes, key=lambda b: b.area())
        keys.add((round(box.center().x / 4) * 4, round(box.center().y / 4) * 4))
    return files, keys


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    union = set()
    for folder in sys.argv[1:]:
        files, keys = centres(folder)
        if len(keys) != len(files):
            sys.exit(f"{folder}: {len(files)} windows but {len(keys)} centres")
        print(f"{folder}: {len(files)} windows")
        union |= keys
    print(f"distinct windows over all runs: {len(union)}")


if __name__ == "__main__":
    main()
