"""Row area and cell area of a placed DEF, over the core and west of the row buffers."""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from check_floorplan import read_def, read_sizes  # noqa: E402

ROW_HEIGHT = 0.27


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--masters", required=True, nargs="+", help="memory masters of the netlist")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--west-of", default="u_up_buf0", help="wrapper whose west edge bounds the lane region")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.platform, arguments.masters)
    layout = read_def(arguments.def_file)
    edge = None
    for name, entry in layout["components"].items():
        if name.startswith(arguments.west_of + ".") and entry["master"].startswith("fake"):
            edge = entry["x"]
    if edge is None or not layout["rows"]:
        sys.exit(f"{arguments.def_file}: no rows or no macro in {arguments.west_of}")

    regions = {"core": [0.0, 0.0], "lane region": [0.0, 0.0]}
    for x1, _, x2 in layout["rows"]:
        regions["core"][0] += (x2 - x1) * ROW_HEIGHT
        regions["lane region"][0] += max(0.0, min(x2, edge) - x1) * ROW_HEIGHT
    for entry in layout["components"].values():
        master = entry["master"]
        if master.startswith(("fake", "TAPCELL", "FILLER", "DECAP")) or "x" not in entry:
            continue
        width, height = sizes[master]
        regions["core"][1] += width * height
        if entry["x"] + width / 2 < edge:
            regions["lane region"][1] += width * height

    print(f"region density of {arguments.def_file}, lane region west of x = {edge:.3f} um")
    for name, (rows, cells) in regions.items():
        print(f"{name:12s} rows {rows:9.1f} um2  cells {cells:8.1f} um2  fill {100 * cells / rows:5.1f}%")


if __name__ == "__main__":
    main()
