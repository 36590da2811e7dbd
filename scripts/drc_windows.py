"""List the die windows that one sign-off DRC run covered.

Usage: $PYTHON_EXE scripts/drc_windows.py <die width um> <die height um> <columns> <rows> <drc folder or listing> [...]

Each windowN.gds that the run cut from the GDS is read. A window holds every
shape that touches it, whole, so long straps and rails reach far out of it,
and the die boundary layer (235/0) spans the die. The window is therefore
placed by the median of the centres of its layers' extents, the boundary
layer left out, and given as its column and row in the grid of the die
(column 0 at the west edge, row 0 at the south edge) with that grid cell's
extent in micrometres. Each folder's listing ends with its count, and the
last line counts the grid cells that all the folders cover together. A
folder with no window, a window that cannot be read, or one whose centre
fits no cell of the grid, ends the listing with an error. An argument that
is a file, not a folder, is an earlier listing of this script, whose window
lines are counted again without their GDS.
"""
import glob
import os
import re
import statistics
import sys

import klayout.db as kdb


def folder_cells(folder, step_x, step_y, columns, rows):
    paths = glob.glob(os.path.join(folder, "window*.gds"))
    if not paths:
        sys.exit(f"drc_windows: no window GDS in {folder}")
    cells = []
    for path in sorted(paths, key=lambda p: int(re.search(r"window(\d+)\.gds$", p).group(1))):
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        if top is None:
            sys.exit(f"drc_windows: {path} has no top cell")
        centres_x, centres_y = [], []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            box = top.dbbox_per_layer(index)
            if (info.layer, info.datatype) == (235, 0) or box.empty():
                continue
            centres_x.append(box.center().x)
            centres_y.append(box.center().y)
        if not centres_x:
            sys.exit(f"drc_windows: {path} has no shape")
        column = int(statistics.median(centres_x) // step_x)
        row = int(statistics.median(centres_y) // step_y)
        if not (0 <= column < columns and 0 <= row < rows):
            sys.exit(f"drc_windows: {path} lies outside the die")
        cells.append((column, row))
        print(f"{os.path.basename(path):16s} column {column:2d} row {row:2d}  "
              f"{column * step_x:8.3f} {row * step_y:8.3f} {(column + 1) * step_x:8.3f} {(row + 1) * step_y:8.3f}")
    print(f"windows {len(cells)}, distinct grid cells {len(set(cells))}")
    return set(cells)


def listing_cells(path, columns, rows):
    cells = set()
    with open(path) as listing:
        for line in listing:
            match = re.match(r"window\d+\.gds\s+column\s+(\d+) row\s+(\d+)", line)
            if match:
                cells.add((int(match.group(1)), int(match.group(2))))
    if not cells or any(not (0 <= c < columns and 0 <= r < rows) for c, r in cells):
        sys.exit(f"drc_windows: {path} lists no window of this grid")
    print(f"listing {path}: {len(cells)} distinct grid cells")
    return cells


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = int(sys.argv[3]), int(sys.argv[4])
    step_x, step_y = width / columns, height / rows
    covered = set()
    for folder in sys.argv[5:]:
        if os.path.isfile(folder):
            covered |= listing_cells(folder, columns, rows)
            continue
        print(f"# {folder}")
        covered |= folder_cells(folder, step_x, step_y, columns, rows)
    print(f"all folders: {len(covered)} distinct grid cells of {columns * rows}")


if __name__ == "__main__":
    main()
