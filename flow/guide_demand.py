#!/usr/bin/env python3
# ============================================================================
# guide_demand.py: global-routing demand maps of one or more databases
# ============================================================================
#
# Usage: guide_demand.py PNG CSV [CSV ...]
#
# Each CSV is written by flow/tcl/guide_demand.tcl from a database after the
# global routing stage: layer, bin column, bin row and the number of route
# guides that overlap that 5.4 um bin on that layer. A guide is one gcell
# or a run of gcells, so a net that crosses a bin counts once for each of
# its guides there, and the figures are a demand index, not a track count:
# they compare placements of the same design and grid, nothing more. The
# index of a bin is the mean over M2 to M7 of the count over the bin's
# tracks on that layer. The picture stacks one map a CSV, top to bottom,
# on one colour scale (white 0, dark red at the scale's top or above), and
# the table on standard output gives the mean of the hottest bins of the
# spine (below the banks) and the count of spine bins over half the scale.
import sys, struct, zlib

PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
BIN = 5.4
SPINE_TOP_UM = 70.0
SCALE = 4.5
ZOOM = 4

if len(sys.argv) < 3:
    sys.exit("usage: guide_demand.py PNG CSV [CSV ...]")
png_path, csv_paths = sys.argv[1], sys.argv[2:]


def load(path):
    grid = {}
    width = height = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.strip().split(",")
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: unreadable line: {line.strip()}")
            layer, column, row, count = fields[0], int(fields[1]), int(fields[2]), int(fields[3])
            width, height = max(width, column + 1), max(height, row + 1)
            if layer in PITCH:
                grid[(column, row)] = grid.get((column, row), 0.0) + count / (BIN / PITCH[layer]) / len(PITCH)
    if not grid:
        sys.exit(f"{path}: no guide on M2 to M7")
    return grid, width, height


maps = [load(path) for path in csv_paths]
width = max(m[1] for m in maps)
height = max(m[2] for m in maps)
spine_rows = int(SPINE_TOP_UM / BIN)

print(f"{'database':40s} {'hottest 10':>10s} {'hottest 50':>10s} {'hottest 200':>11s} {'bins > %.2f' % (SCALE / 2):>11s}")
for path, (grid, _, _) in zip(csv_paths, maps):
    spine = sorted((value for (column, row), value in grid.items() if row < spine_rows), reverse=True)
    mean = lambda values: sum(values) / len(values)
    print(f"{path:40s} {mean(spine[:10]):10.2f} {mean(spine[:50]):10.2f} {mean(spine[:200]):11.2f} "
          f"{sum(1 for value in spine if value > SCALE / 2):11d}")

rows = []
for index, (grid, _, _) in enumerate(maps):
    for row in range(height - 1, -1, -1):
        line = bytearray()
        for column in range(width):
            level = min(grid.get((column, row), 0.0) / SCALE, 1.0)
            line += bytes((255 - int(100 * level), int(255 * (1 - level)), int(255 * (1 - level)))) * ZOOM
        rows.extend([bytes(line)] * ZOOM)
    if index < len(maps) - 1:
        rows.extend([bytes((0, 0, 0)) * width * ZOOM] * 2)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + row for row in rows)
with open(png_path, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width * ZOOM, len(rows), 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"wrote {png_path}")
