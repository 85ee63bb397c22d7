import argparse
import glob
import math
import os
import re
import sys

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
EDGE_MARGIN = 14.0
CHAIN_COUNT = 16
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
# Followpin rails on M1 and M2, macro straps on M5, block straps on M8 and M9
GRID_LAYERS = {"M1", "M2", "M5", "M8", "M9"}

# Macro arrangements: wrapper: (orientation, group), and channels between facing macros
# with their width range in um. The released one has four 256x64 row buffers in pairs,
# the wide derivative two 256x128s around one shared channel.
ACCUMULATORS = {
    "u_out_acc0": ("FN", "accumulator"), "u_out_acc1": ("N", "accumulator"),
    "u_out_acc2": ("FN", "accumulator"), "u_out_acc3": ("N", "accumulator"),
    "u_act_gate": ("N", "copy"), "u_act_up": ("FN", "copy"),
}
ARRANGEMENTS = {
    "released": {
        "macros": {"u_up_buf0": ("FN", "north"), "u_up_buf1": ("N", "north"),
                   "u_dn_buf0": ("FN", "north"), "u_dn_buf1": ("N", "north"), **ACCUMULATORS},
        "channels": [("u_up_buf0", "u_up_buf1", 10.0, 14.0), ("u_dn_buf0", "u_dn_buf1", 10.0, 14.0),
                     ("u_out_acc0", "u_out_acc1", 10.0, 14.0), ("u_out_acc2", "u_out_acc3", 10.0, 14.0)],
        "lane_edge": "u_up_buf0",
    },
    "wide": {
        "macros": {"u_up_buf": ("FN", "north"), "u_dn_buf": ("N", "north"), **ACCUMULATORS},
        "channels": [("u_up_buf", "u_dn_buf", 20.0, 30.0),
                     ("u_out_acc0", "u_out_acc1", 10.0, 14.0), ("u_out_acc2", "u_out_acc3", 10.0, 14.0)],
        "lane_edge": "u_up_buf",
    },
}
MACROS = {}
PIN_RULES = [("wgt_", "north", {"M5", "M7"}), ("row_", "north", {"M5", "M7"}),
             ("req_", "north", {"M5", "M7"}), ("act_", "east", {"M4", "M6"}),
             ("res_", "east", {"M4", "M6"}), ("clk", "south", {"M5", "M7"}),
             ("rst_n", "south", {"M5", "M7"}), ("scan_", "south", {"M5", "M7"}),
             ("test_mode", "south", {"M5", "M7"})]


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


def read_sizes(platform, masters):
    sizes = {}
    files = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    files += [os.path.join(platform, "lef", name + ".lef") for name in masters]
    for path in files:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    if not sizes:
        sys.exit(f"no cell sizes found under {platform}")
    return sizes


def read_def(path):
    """Returns units, die, rows, components, pins, blockages and wire layers of a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout = {"die": [int(value) / scale for value in die.groups()], "rows": [],
              "components": {}, "pins": {}, "hard": [], "soft": [],
              "special_layers": set(), "signal_layers": set(), "supply_pins": {}}

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y = int(row.group(1)) / scale, int(row.group(2)) / scale
        layout["rows"].append((x, y, x + int(row.group(4)) * int(row.group(5)) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no COMPONENTS")
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section.group(1), re.S):
        placement = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        entry = {"master": match.group(2)}
        if placement:
            entry.update(status=placement.group(1), x=int(placement.group(2)) / scale,
                         y=int(placement.group(3)) / scale, orient=placement.group(4))
        layout["components"][match.group(1).replace("\\", "")] = entry

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no PINS")
    for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);\n(?=\s*-|\s*$)", section.group(1) + "\n", re.S):
        body = match.group(3)
        layer = re.search(r"\+ LAYER (\S+)", body)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        name = match.group(1).replace("\\", "")
        if "+ USE POWER" in body or "+ USE GROUND" in body:
            layout["supply_pins"].setdefault(match.group(2), set()).update(
                re.findall(r"\+ LAYER (\S+)", body))
            continue
        layout["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(1)) / scale if placed else None,
            "y": int(placed.group(2)) / scale if placed else None}

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- PLACEMENT( \+ SOFT)?.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 section.group(1)):
            box = [int(value) / scale for value in match.groups()[1:]]
            layout["soft" if match.group(1) else "hard"].append(box)

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        # Straps and rails only; a via stack names each layer it passes.
        layout["special_layers"] = set(re.findall(
            r"(?:\+ ROUTED|NEW) (M\d+|Pad) \d+ \+ SHAPE (?!DRCFILL)\S+ \( [^)]*\) \(", section.group(1)))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        layout["signal_layers"] = set(re.findall(r"(?:\+ ROUTED|NEW) (M\d+|Pad)", section.group(1)))
    return layout


def macro_boxes(layout, sizes, failures):
    boxes = {}
    for name, entry in layout["components"].items():
        wrapper = re.split(r"[./]", name)[0]
        if wrapper in MACROS and entry["master"] in sizes and not entry["master"].startswith(("DFF", "SDF")):
            if name.split(".")[-1].split("/")[-1] != "u_macro":
                continue
            width, height = sizes[entry["master"]]
            if entry.get("orient") in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[wrapper] = (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height,
                              entry["orient"], entry["status"])
    for wrapper in MACROS:
        failures.check(wrapper in boxes, f"macro of {wrapper} missing or unplaced")
    return boxes


def utilization(layout, sizes, core):
    cell_area = 0.0
    macro_area = 0.0
    for entry in layout["components"].values():
        master = entry["master"]
        if master.startswith("TAPCELL"):
            continue
        twin = re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", master)
        twin = re.sub(r"^DFFHQx4_", "SDFHx4_", twin)
        width, height = sizes[twin]
        if master.startswith("fake"):
            macro_area += width * height
        else:
            cell_area += width * height
    return cell_area, macro_area


def inside(box, outer, slack=0.01):
    return (box[0] >= outer[0] - slack and box[1] >= outer[1] - slack
            and box[2] <= outer[2] + slack and box[3] <= outer[3] + slack)


def overlap(a, b):
    return a[0] < b[2] - 0.001 and b[0] < a[2] - 0.001 and a[1] < b[3] - 0.001 and b[1] < a[3] - 0.001


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan check of a placed vffn")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--chains", required=True, help="chain report of the scan stitch")
    parser.add_argument("--masters", required=True, nargs="+", help="memory masters of the netlist")
    parser.add_argument("--cell-area", type=float, help="cell area that sized the outline, if overridden")
    parser.add_argument("--utilization", type=float, default=UTILIZATION,
                        help="starting utilization of the outline, held within 1%%")
    parser.add_argument("--arrangement", choices=sorted(ARRANGEMENTS), default="released",
                        help="macro arrangement that the floorplan must follow")
    arguments = parser.parse_args()
    arrangement = ARRANGEMENTS[arguments.arrangement]
    MACROS.update(arrangement["macros"])

    failures = Failures()
    sizes = read_sizes(arguments.platform, arguments.masters)
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)

    # OUTLINE
    die = placed["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    rows = placed["rows"]
    failures.check(rows, "placed DEF has no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = core_width / core_height
    print(f"outline: die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um,"
          f" aspect {aspect:.3f}")
    failures.check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                   f"core aspect {aspect:.3f}, not {ASPECT} with the long side north")

    # UTILIZATION
    # Measured on the floorplan's own core, which must be that of the placed design
    failures.check(floorplan["die"] == die, f"floorplan die {floorplan['die']} is not the placed die {die}")
    failures.check(floorplan["rows"], "floorplan DEF has no rows")
    floorplan_rows = floorplan["rows"] or rows
    start_core = (min(r[0] for r in floorplan_rows), min(r[1] for r in floorplan_rows),
                  max(r[2] for r in floorplan_rows), max(r[1] for r in floorplan_rows) + 0.27)
    core_width, core_height = start_core[2] - start_core[0], start_core[3] - start_core[1]
    cell_area, macro_area = utilization(floorplan, sizes, core)
    if arguments.cell_area is not None:
        print(f"utilization: cell area {cell_area:.1f} um2 in the netlist, {arguments.cell_area:.1f} um2 by override")
        cell_area = arguments.cell_area
    share = (cell_area + macro_area) / (core_width * core_height)
    print(f"utilization: ({cell_area:.1f} + {macro_area:.1f}) / {core_width * core_height:.1f} = {100 * share:.2f}%")
    target = arguments.utilization
    failures.check(abs(share - target) <= UTILIZATION_TOLERANCE,
                   f"starting utilization {100 * share:.2f}%, not {100 * target:.1f}%")

    # MACROS
    boxes = macro_boxes(placed, sizes, failures)
    for wrapper, box in sorted(boxes.items()):
        orient, group = MACROS[wrapper]
        failures.check(box[4] == orient, f"{wrapper} is {box[4]}, not {orient}")
        failures.check(box[5] in ("FIXED", "FIRM", "COVER"), f"{wrapper} is {box[5]}, not fixed")
        failures.check(inside(box, core), f"{wrapper} leaves the core")
        for edge, distance in (("west", box[0] - core[0]), ("south", box[1] - core[1]),
                               ("east", core[2] - box[2]), ("north", core[3] - box[3])):
            failures.check(distance < 0.1 or distance >= EDGE_MARGIN - 0.01,
                           f"{wrapper} is {distance:.2f} um from the {edge} edge, neither flush nor {EDGE_MARGIN} um")
        if group == "north":
            failures.check(core[3] - box[3] < 0.1, f"{wrapper} is not flush with the north edge")
        for other, other_box in boxes.items():
            if other < wrapper:
                failures.check(not overlap(box, other_box), f"{wrapper} overlaps {other}")
        print(f"macro: {wrapper:11s} {box[4]:3s} {box[0]:8.3f} {box[1]:8.3f} {box[2]:8.3f} {box[3]:8.3f}")

    # CHANNELS AND KEEP-OUTS
    taps = [(entry["x"], entry["y"]) for entry in placed["components"].values()
            if entry["master"].startswith("TAPCELL") and "x" in entry]
    for west, east, narrowest, widest in arrangement["channels"]:
        if not failures.check(west in boxes and east in boxes, f"channel {west}-{east} has no macro on a side"):
            continue
        channel = (boxes[west][2], max(boxes[west][1], boxes[east][1]),
                   boxes[east][0], min(boxes[west][3], boxes[east][3]))
        width = channel[2] - channel[0]
        failures.check(narrowest <= width <= widest,
                       f"channel {west}-{east} is {width:.2f} um wide, not {narrowest} to {widest} um")
        failures.check(not any(overlap(channel, hard) for hard in placed["hard"]),
                       f"channel {west}-{east} has a hard blockage")
        mouth_y = channel[1] if channel[3] > core[3] - 0.1 else channel[3]
        failures.check(any(soft[0] <= channel[0] + 0.01 and soft[2] >= channel[2] - 0.01
                           and soft[1] <= mouth_y <= soft[3] for soft in placed["soft"]),
                       f"channel {west}-{east} has no soft blockage at its mouth")
        channel_rows = [row for row in rows if inside((row[0], row[1], row[2], row[1] + 0.27), channel)]
        tapped = {y for x, y in taps if channel[0] <= x <= channel[2] and channel[1] <= y < channel[3]}
        failures.check(channel_rows and all(row[1] in tapped for row in channel_rows),
                       f"channel {west}-{east}: {len(channel_rows)} rows, {len(tapped)} with a tap")
        print(f"channel: {west}-{east} {width:.2f} um, {len(channel_rows)} rows, {len(tapped)} tapped")

    # PINS
    for name, pin in placed["pins"].items():
        rule = next((rule for rule in PIN_RULES if name.startswith(rule[0])), None)
        if not failures.check(rule is not None, f"pin {name} has no side rule"):
            continue
        if not failures.check(pin["x"] is not None, f"pin {name} is not placed"):
            continue
        side = {"north": abs(pin["y"] - die[3]) < 0.2, "south": abs(pin["y"] - die[1]) < 0.2,
                "east": abs(pin["x"] - die[2]) < 0.2, "west": abs(pin["x"] - die[0]) < 0.2}
        failures.check(side[rule[1]], f"pin {name} is not on the {rule[1]} edge")
        failures.check(pin["layer"] in rule[2], f"pin {name} is on {pin['layer']}, not {sorted(rule[2])}")
    pins = placed["pins"]
    weights = [pins.get(f"wgt_tdata[{bit}]", {}).get("x") for bit in range(256)]
    if failures.check(None not in weights, "wgt_tdata pins missing"):
        failures.check(weights == sorted(weights), "wgt_tdata pins are not in lane order west to east")
        if arrangement["lane_edge"] in boxes:
            failures.check(weights[-1] <= boxes[arrangement["lane_edge"]][0], "wgt_tdata pins reach over the row buffers")
    acts = [pin["y"] for name, pin in pins.items() if name.startswith("act_") and pin["y"] is not None]
    results = [pin["y"] for name, pin in pins.items() if name.startswith("res_") and pin["y"] is not None]
    if acts and results:
        failures.check(min(acts) > max(results), "act_ pins are not above res_ pins")
    test = [pin["x"] for name, pin in pins.items()
            if name.startswith(("clk", "rst_n", "scan_", "test_mode")) and pin["x"] is not None]
    failures.check(test and max(test) < die[0] + 0.25 * die_width, "clock, reset and scan pins leave the west end")

    # ROUTING LAYERS
    failures.check(placed["supply_pins"].get("VDD") == {"M9"} and placed["supply_pins"].get("VSS") == {"M9"},
                   f"supply pins are on {placed['supply_pins']}, not M9")
    failures.check(placed["special_layers"] and placed["special_layers"] <= GRID_LAYERS,
                   f"grid on {sorted(placed['special_layers'])}, not within {sorted(GRID_LAYERS)}")
    failures.check({"M8", "M9"} <= placed["special_layers"], "grid has no M8 and M9 straps")
    failures.check(placed["signal_layers"] <= SIGNAL_LAYERS,
                   f"signal wires on {sorted(placed['signal_layers'] - SIGNAL_LAYERS)}")
    print(f"layers: grid {sorted(placed['special_layers'])}, signals {sorted(placed['signal_layers']) or 'unrouted'}")

    # SCAN CHAINS
    lengths = {}
    members = {}
    with open(arguments.chains) as report:
        lines = report.read().split("\n")
    table = lines.index("chain position flop x y") if "chain position flop x y" in lines else None
    if failures.check(table is not None, f"{arguments.chains} has no chain table"):
        for line in lines[table + 1:]:
            if not line.strip():
                continue
            words = line.split()
            if not failures.check(len(words) == 5 and words[0].isdigit(), f"unreadable chain line: {line}"):
                continue
            chain = int(words[0])
            lengths[chain] = lengths.get(chain, 0) + 1
            members.setdefault(chain, []).append(words[2].replace("\\", ""))
    flops = sum(1 for entry in placed["components"].values() if entry["master"].startswith("SDFH"))
    failures.check(sorted(lengths) == list(range(CHAIN_COUNT)), f"{len(lengths)} chains, not {CHAIN_COUNT}")
    if lengths:
        failures.check(max(lengths.values()) - min(lengths.values()) <= 1,
                       f"chain lengths {min(lengths.values())} to {max(lengths.values())}")
        failures.check(sum(lengths.values()) == flops, f"{sum(lengths.values())} flops in chains, {flops} placed")
        for chain, names in members.items():
            failures.check(not re.match(r"u_reset_sync[./]sync_first", names[-1]),
                           f"chain {chain} ends on the synchronizer's first stage")
        print(f"scan: {len(lengths)} chains of {min(lengths.values())} to {max(lengths.values())} flops,"
              f" {flops} scan flops placed")

    for item in failures.items:
        print(f"FAIL {item}")
    print("floorplan check " + ("failed" if failures.items else "passed"))
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
