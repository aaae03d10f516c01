"""Distances of the router checker's markers to its strip edges and tile edges.

Usage: $PYTHON_EXE scripts/checker_markers.py --die W H [--strip 10]
           [--gcell 0.57] [--tile-gcells 7] [--near 0.5] [--outside 4.0]
           [--csv FILE] REPORT ... [--other REPORT ...] ...

REPORT is a file written by drt::check_drc -output_file, three lines a
marker (type, sources, box). A marker written in two strips is counted
once. Strip edges are the vertical lines between the checker's boxes, every
--strip um from x = 0. Tile edges are the lines between the checker's
workers, every --tile-gcells GCells of --gcell um from the origin, in x and
in y. The die's own edges are not counted. The script also measures each
marker's distance to the lines --outside um from every tile edge, and
counts the markers that each --other run (another set of reports) wrote
too. It counts and measures only. It stops on a line that it cannot read,
as it did on a report cut after four lines and on one whose box line was
renamed.
"""
import argparse
import collections
import csv
import re
import sys

TYPE = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^\s*srcs:(.*)$")
BOX = re.compile(r"^\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)$")


def read_markers(names):
    markers = set()
    written = 0
    for name in names:
        with open(name) as stream:
            lines = stream.read().rstrip("\n").split("\n")
        if lines == [""]:
            continue
        if len(lines) % 3:
            sys.exit(f"{name}: {len(lines)} lines, not three a marker")
        for index in range(0, len(lines), 3):
            kind = TYPE.match(lines[index])
            sources = SOURCES.match(lines[index + 1])
            box = BOX.match(lines[index + 2])
            if not (kind and sources and box):
                sys.exit(f"{name}: cannot read the marker at line {index + 1}")
            x0, y0, x1, y1 = (float(value) for value in box.groups()[:4])
            markers.add((kind.group(1), box.group(5), x0, y0, x1, y1,
                         " ".join(sorted(sources.group(1).split()))))
            written += 1
    return written, sorted(markers)


def grid(length, step, shift=0.0):
    lines = []
    index = 1
    while index * step - abs(shift) < length:
        for position in {index * step + shift, index * step - shift}:
            if 0 < position < length:
                lines.append(position)
        index += 1
    return sorted(lines)


def gap(low, high, lines):
    best = (float("inf"), None)
    for line in lines:
        distance = 0.0 if low <= line <= high else min(abs(low - line), abs(high - line))
        if distance < best[0]:
            best = (distance, line)
    return best


def band_share(length, lines, near):
    covered = 0.0
    end = 0.0
    for line in lines:
        low, high = max(line - near, end, 0.0), min(line + near, length)
        if high > low:
            covered += high - low
            end = high
    return covered / length


def histogram(title, values, step, top):
    print(f"\n{title}")
    bins = collections.Counter(min(int(value / step), top) for value in values)
    for index in sorted(bins):
        label = f">= {index * step:.2f}" if index == top else f"{index * step:.2f} to {(index + 1) * step:.2f}"
        print(f"  {label:14s} {bins[index]:6d}")
    print(f"  largest        {max(values):.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("W", "H"))
    parser.add_argument("--strip", type=float, default=10.0)
    parser.add_argument("--gcell", type=float, default=0.57)
    parser.add_argument("--tile-gcells", type=int, default=7)
    parser.add_argument("--near", type=float, default=0.5)
    parser.add_argument("--outside", type=float, default=4.0)
    parser.add_argument("--other", nargs="+", action="append", default=[], metavar="REPORT")
    parser.add_argument("--csv")
    parser.add_argument("reports", nargs="+")
    options = parser.parse_args()

    width, height = options.die
    tile = options.gcell * options.tile_gcells
    strip_lines = grid(width, options.strip)
    tile_x, tile_y = grid(width, tile), grid(height, tile)
    outside_x = grid(width, tile, options.outside)
    outside_y = grid(height, tile, options.outside)
    written, markers = read_markers(options.reports)
    if not markers:
        sys.exit("no marker in the reports")

    rows = []
    for kind, layer, x0, y0, x1, y1, sources in markers:
        strip = gap(x0, x1, strip_lines)[0]
        tile_gap, tile_axis = min((gap(x0, x1, tile_x)[0], "x"), (gap(y0, y1, tile_y)[0], "y"))
        outside = min(gap(x0, x1, outside_x)[0], gap(y0, y1, outside_y)[0])
        place = {(True, True): "both", (True, False): "strip edge only",
                 (False, True): "tile edge only", (False, False): "neither"}[
                     (strip <= options.near, tile_gap <= options.near)]
        rows.append(dict(type=kind, layer=layer, x0=x0, y0=y0, x1=x1, y1=y1, sources=sources,
                         nets=sum(source.startswith("net:") for source in sources.split()),
                         strip_um=round(strip, 4), tile_um=round(tile_gap, 4), tile_axis=tile_axis,
                         outside_um=round(outside, 4), place=place))

    print(f"reports: {len(options.reports)}, markers: {written} as written, {len(rows)} distinct")
    print(f"strip edges every {options.strip:g} um: {len(strip_lines)}; "
          f"tile edges every {tile:.3f} um: {len(tile_x)} in x, {len(tile_y)} in y")
    tile_share = 1 - (1 - band_share(width, tile_x, options.near)) * (1 - band_share(height, tile_y, options.near))
    print(f"share of the die within {options.near:g} um of a tile edge {100 * tile_share:.1f}%, "
          f"of a strip edge {100 * band_share(width, strip_lines, options.near):.1f}%")
    outside_share = 1 - (1 - band_share(width, outside_x, 0.05)) * (1 - band_share(height, outside_y, 0.05))
    print(f"share of the die within 0.05 um of a line {options.outside:g} um outside a tile edge "
          f"{100 * outside_share:.1f}%")

    places = ["both", "strip edge only", "tile edge only", "neither"]
    counts = collections.Counter(row["place"] for row in rows)
    print(f"\nwithin {options.near:g} um of")
    for place in places:
        print(f"  {place:16s} {counts[place]:6d}")

    print(f"\n{'type':22s} {'layer':5s} {'nets':>4s} " + " ".join(f"{place:>15s}" for place in places) + "  total")
    for kind, layer, nets in sorted({(row["type"], row["layer"], row["nets"]) for row in rows}):
        line = [sum(1 for row in rows if (row["type"], row["layer"], row["nets"]) == (kind, layer, nets)
                    and row["place"] == place) for place in places]
        print(f"{kind:22s} {layer:5s} {nets:4d} " + " ".join(f"{count:15d}" for count in line) + f"  {sum(line):5d}")

    histogram("distance to the nearest tile edge, um", [row["tile_um"] for row in rows], 0.05, 20)
    histogram(f"distance to the nearest line {options.outside:g} um outside a tile edge, um",
              [row["outside_um"] for row in rows], 0.02, 5)
    histogram("distance to the nearest strip edge, um", [row["strip_um"] for row in rows], 0.5, 10)

    keys = {(row["type"], row["layer"], row["x0"], row["y0"], row["x1"], row["y1"], row["sources"]) for row in rows}
    for number, reports in enumerate(options.other, 1):
        other = read_markers(reports)[1]
        print(f"\nother run {number}: {len(reports)} reports, {len(other)} distinct markers, "
              f"{len(keys & set(other))} of them also in this run")

    if options.csv:
        with open(options.csv, "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)


if __name__ == "__main__":
    main()
