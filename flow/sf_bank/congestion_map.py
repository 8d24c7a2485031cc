# Congestion map of the bank at global route, from the router's report
# Each gcell edge over the adjusted capacity is drawn over the arrays, red
# for horizontal and blue for vertical, brighter for more tracks over.
import collections
import re
import sys

import numpy

SCALE = 8  # pixels per micron
ARRAY_SIZE = (16.72, 84.0)  # fakeram_256x128, microns

EDGE = re.compile(
    r"violation type: (\w+) congestion.*?comment: capacity:\d+ usage:\d+ congestion:(\d+)"
    r"\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)


def main(report_path, def_path, image_path):
    layout = open(def_path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", layout).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", layout).groups()]
    height, width = int(die[3] * SCALE) + 1, int(die[2] * SCALE) + 1
    image = numpy.full((height, width, 3), 30, numpy.uint8)

    # arrays, whose size the LEF gives
    for match in re.finditer(r"- \S+ fakeram_256x128 \+ \w+ \( (\d+) (\d+) \)", layout):
        x, y = int(match.group(1)) / dbu, int(match.group(2)) / dbu
        image[int(y * SCALE):int((y + ARRAY_SIZE[1]) * SCALE), int(x * SCALE):int((x + ARRAY_SIZE[0]) * SCALE)] = (90, 110, 90)

    # overflowing edges
    kinds = collections.Counter()
    bands = collections.Counter()
    columns = collections.Counter()
    for kind, over, x0, y0, x1, y1 in EDGE.findall(open(report_path).read()):
        over = int(over)
        x0, y0, x1, y1 = (float(v) for v in (x0, y0, x1, y1))
        kinds[kind] += over
        bands[int((y0 + y1) / 2 // 5) * 5] += over
        columns[int((x0 + x1) / 2 // 10) * 10] += over
        colour = (255, min(255, 60 * over), 0) if kind == "Horizontal" else (0, min(255, 60 * over), 255)
        image[int(y0 * SCALE):max(int(y1 * SCALE), int(y0 * SCALE) + 2),
              int(x0 * SCALE):max(int(x1 * SCALE), int(x0 * SCALE) + 2)] = colour

    with open(image_path, "wb") as out:
        out.write(b"P6 %d %d 255\n" % (width, height))
        out.write(image[::-1].tobytes())

    print("tracks over adjusted capacity:", sum(kinds.values()), dict(kinds))
    print("by height (um):", " ".join(f"{y}:{n}" for y, n in sorted(bands.items())))
    print("by column (um):", " ".join(f"{x}:{n}" for x, n in sorted(columns.items())))


if __name__ == "__main__":
    main(*sys.argv[1:4])
