"""Global-route use map of a routed-guide file, as a picture and a table by region."""
import argparse
import os
import struct
import sys
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from check_floorplan import read_def, read_sizes  # noqa: E402

# Track pitch (um) and direction of the signal layers
LAYERS = {"M2": (0.036, "H"), "M3": (0.036, "V"), "M4": (0.048, "H"),
          "M5": (0.048, "V"), "M6": (0.064, "H"), "M7": (0.064, "V")}
MACRO_LAYERS = {"M2", "M3", "M4"}


def read_guides(path, scale):
    guides = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5 and words[4] in LAYERS:
                x1, y1, x2, y2 = (int(value) / scale for value in words[:4])
                guides.append((x1, y1, x2, y2, words[4]))
    if not guides:
        sys.exit(f"{path}: no guides on {sorted(LAYERS)}")
    return guides


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(share):
    # white under 20%, then yellow to red at 100% and beyond
    if share < 0.2:
        return (255, 255, 255)
    level = min(1.0, (share - 0.2) / 0.8)
    return (255, int(230 * (1 - level)), int(120 * (1 - level)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--masters", required=True, nargs="+", help="memory masters of the netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the global route stage")
    parser.add_argument("--guides", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--gcell", type=float, default=0.57)
    parser.add_argument("--west-of", default="u_up_buf0", help="wrapper whose west edge bounds the lane region")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.platform, arguments.masters)
    layout = read_def(arguments.def_file)
    die = layout["die"]
    columns = int(round((die[2] - die[0]) / arguments.gcell))
    rows = int(round((die[3] - die[1]) / arguments.gcell))

    macros = []
    lane_edge = None
    for name, entry in layout["components"].items():
        if entry["master"].startswith("fake") and "x" in entry:
            width, height = sizes[entry["master"]]
            macros.append((entry["x"], entry["y"], entry["x"] + width, entry["y"] + height))
            if name.startswith(arguments.west_of + "."):
                lane_edge = entry["x"]
    if lane_edge is None:
        sys.exit(f"{arguments.def_file}: no macro in {arguments.west_of}")

    # Capacity of each gcell: tracks of every signal layer, without M2 to M4 over a macro
    under_macro = [[False] * columns for _ in range(rows)]
    for x1, y1, x2, y2 in macros:
        for row in range(max(0, int(y1 / arguments.gcell)), min(rows, int(y2 / arguments.gcell) + 1)):
            for column in range(max(0, int(x1 / arguments.gcell)), min(columns, int(x2 / arguments.gcell) + 1)):
                centre = ((column + 0.5) * arguments.gcell, (row + 0.5) * arguments.gcell)
                if x1 <= centre[0] <= x2 and y1 <= centre[1] <= y2:
                    under_macro[row][column] = True
    tracks = {layer: arguments.gcell / pitch for layer, (pitch, _) in LAYERS.items()}
    all_tracks = sum(tracks.values())
    macro_tracks = sum(count for layer, count in tracks.items() if layer not in MACRO_LAYERS)

    # Demand: one track for each guide through a gcell along its layer's direction
    demand = [[0.0] * columns for _ in range(rows)]
    for x1, y1, x2, y2, layer in read_guides(arguments.guides, 1000.0):
        row_range = range(max(0, int(y1 / arguments.gcell + 0.01)), min(rows, int(y2 / arguments.gcell - 0.01) + 1))
        column_range = range(max(0, int(x1 / arguments.gcell + 0.01)),
                             min(columns, int(x2 / arguments.gcell - 0.01) + 1))
        for row in row_range:
            for column in column_range:
                demand[row][column] += 1.0

    share = [[demand[row][column] / (macro_tracks if under_macro[row][column] else all_tracks)
              for column in range(columns)] for row in range(rows)]

    # Picture: one gcell a pixel, scaled by 3, north up, macros outlined in grey
    scale = 3
    width, height = columns * scale, rows * scale
    pixels = bytearray(width * height * 3)
    for row in range(rows):
        for column in range(columns):
            red, green, blue = colour(share[row][column])
            if under_macro[row][column] and share[row][column] < 0.2:
                red, green, blue = (200, 200, 200)
            for dy in range(scale):
                base = ((height - 1 - (row * scale + dy)) * width + column * scale) * 3
                for dx in range(scale):
                    pixels[base + dx * 3:base + dx * 3 + 3] = bytes((red, green, blue))
    write_png(arguments.picture, width, height, pixels)

    def summary(name, cells):
        values = sorted(cells)
        if not values:
            return f"{name:12s} no gcells"
        top = values[int(0.99 * (len(values) - 1))]
        over = sum(1 for value in values if value > 0.5)
        return (f"{name:12s} {len(values):6d} gcells  mean {100 * sum(values) / len(values):5.1f}%"
                f"  99th {100 * top:5.1f}%  max {100 * values[-1]:5.1f}%  over 50% {over}")

    lane = [share[row][column] for row in range(rows) for column in range(columns)
            if (column + 0.5) * arguments.gcell < lane_edge]
    east = [share[row][column] for row in range(rows) for column in range(columns)
            if (column + 0.5) * arguments.gcell >= lane_edge]
    print(f"route map of {arguments.guides}: {columns} x {rows} gcells of {arguments.gcell} um,"
          f" use of the M2 to M7 tracks (M5 to M7 over macros)")
    print(summary("lane region", lane))
    print(summary("east", east))
    print(f"picture {arguments.picture}")


if __name__ == "__main__":
    main()
