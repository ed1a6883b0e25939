#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import argparse
import glob
import os
import re
import sys

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Def:
    """The parts of a DEF file that the floorplan checks read."""

    def __init__(self, path):
        self.path = path
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.pins = {}
        self.components = {}
        self.blockages = []
        self.nets = {}
        self.read(path)

    def read(self, path):
        section = None
        pin = None
        component_text = ""
        blockage_text = ""
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if section is None:
                    if text.startswith("UNITS DISTANCE MICRONS"):
                        self.units = float(text.split()[3])
                    elif text.startswith("DIEAREA"):
                        numbers = [float(n) for n in re.findall(r"-?\d+", text)]
                        self.die = [n / self.units for n in numbers[:4]]
                    elif text.startswith("ROW "):
                        self.read_row(text)
                    elif text.startswith("PINS "):
                        section = "pins"
                    elif text.startswith("COMPONENTS "):
                        section = "components"
                    elif text.startswith("BLOCKAGES "):
                        section = "blockages"
                    elif text.startswith("NETS "):
                        section = "nets"
                        net_text = ""
                    continue
                if text.startswith("END "):
                    if section == "components" and component_text:
                        self.read_component(component_text)
                    if section == "blockages" and blockage_text:
                        self.blockages.append(blockage_text)
                    section = None
                    continue
                if section == "pins":
                    pin = self.read_pin_line(text, pin)
                elif section == "components":
                    if text.startswith("- ") and component_text:
                        self.read_component(component_text)
                        component_text = ""
                    component_text += " " + text
                elif section == "blockages":
                    if text.startswith("- ") and blockage_text:
                        self.blockages.append(blockage_text)
                        blockage_text = ""
                    blockage_text += " " + text
                elif section == "nets":
                    net_text += " " + text
                    if text.endswith(";"):
                        self.read_net(net_text)
                        net_text = ""

    def read_row(self, text):
        fields = text.split()
        x = float(fields[3]) / self.units
        y = float(fields[4]) / self.units
        count = int(fields[7])
        step = float(fields[11]) / self.units
        self.rows.append((fields[2], x, y, count, step))

    def read_pin_line(self, text, pin):
        start = re.match(r"- (\S+) \+ NET (\S+)", text)
        if start:
            pin = {"name": start.group(1), "net": start.group(2), "layer": None, "box": None, "at": None, "use": "SIGNAL"}
            self.pins[pin["name"]] = pin
        if pin is None:
            return pin
        use = re.search(r"\+ USE (\w+)", text)
        if use:
            pin["use"] = use.group(1)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if layer and pin["layer"] is None:
            pin["layer"] = layer.group(1)
            pin["box"] = [float(layer.group(i)) / self.units for i in range(2, 6)]
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if placed:
            pin["at"] = (float(placed.group(1)) / self.units, float(placed.group(2)) / self.units)
        return pin

    def read_component(self, text):
        match = re.match(r"\s*- (\S+) (\S+)", text)
        if not match:
            return
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
        source = re.search(r"\+ SOURCE (\w+)", text)
        self.components[match.group(1)] = {
            "master": match.group(2),
            "status": placed.group(1) if placed else None,
            "at": (float(placed.group(2)) / self.units, float(placed.group(3)) / self.units) if placed else None,
            "orient": placed.group(4) if placed else None,
            "source": source.group(1) if source else None,
        }

    def read_net(self, text):
        match = re.match(r"\s*- (\S+)", text)
        if match:
            self.nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])

    def core(self):
        if not self.rows:
            return None
        xs = [row[1] for row in self.rows]
        ys = [row[2] for row in self.rows]
        widths = [row[3] * row[4] for row in self.rows]
        height = 0.27
        return [min(xs), min(ys), max(x + w for x, w in zip(xs, widths)), max(ys) + height]


def read_macro_sizes(lef_paths):
    sizes = {}
    classes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and fields[0] == "SIZE":
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif macro and fields[0] == "CLASS":
                    classes[macro] = " ".join(fields[1:]).rstrip(" ;")
                elif macro and fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                    macro = None
    return sizes, classes


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def pin_side(pin, die):
    x, y = pin["at"]
    distances = {
        "west": abs(x - die[0]),
        "east": abs(die[2] - x),
        "south": abs(y - die[1]),
        "north": abs(die[3] - y),
    }
    return min(distances, key=distances.get), min(distances.values())


def bit_of(name):
    match = re.match(r"(.+?)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


def lane_of(name, lanes):
    bus, bit = bit_of(name)
    if bus.endswith("_data"):
        return bit // 64
    if bus.endswith("_be"):
        return bit // 8
    return bit


class Report:

    def __init__(self):
        self.failures = []
        self.lines = []

    def check(self, ok, what, detail):
        status = "PASS" if ok else "FAIL"
        self.lines.append(f"{status}  {what:34s} {detail}")
        if not ok:
            self.failures.append(what)


def layer_index(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else len(LAYER_ORDER)


# ----------------------------------------------------------------------------
# Common checks
# ----------------------------------------------------------------------------

def check_pins_present(report, design, settings, top_layer):
    signal = [p for p in design.pins.values() if p["use"] not in ("POWER", "GROUND")]
    unplaced = [p["name"] for p in signal if p["at"] is None or p["layer"] is None]
    report.check(not unplaced and signal, "pins placed", f"{len(signal)} signal pins, {len(unplaced)} unplaced")
    high = [p["name"] for p in signal if p["layer"] and layer_index(p["layer"]) > layer_index(top_layer)]
    report.check(not high, "pin layers", f"none above {top_layer}" if not high else f"{len(high)} above {top_layer}, e.g. {high[0]}")
    layers = settings.get("routing_signal_layers", "")
    match = re.match(r"M(\d+)-M(\d+)", layers)
    report.check(bool(match) and f"M{match.group(2)}" == top_layer, "routing layers", f"settings give {layers or 'nothing'}, limit {top_layer}")
    return signal


def check_chains(report, chains_path, limit, required):
    if not os.path.exists(chains_path):
        report.check(not required, "scan chains", f"{chains_path} missing")
        return []
    lengths = []
    with open(chains_path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "chain" and fields[-1].isdigit():
                lengths.append(int(fields[-1]))
    if not lengths:
        report.check(False, "scan chains", f"no chain read from {chains_path}")
        return []
    report.check(max(lengths) <= limit, "scan chain length", f"{len(lengths)} chains, longest {max(lengths)}, limit {limit}")
    return lengths


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

def check_tile(report, design, settings, sizes, classes, start_def, chains_path):
    die = design.die
    width = die[2] - die[0]
    height = die[3] - die[1]
    ratio = width / height
    report.check(0.9 <= ratio <= 1.1, "tile near-square", f"{width:.2f} x {height:.2f} um, aspect {ratio:.3f}")

    core = start_def.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    missing = set()
    for component in start_def.components.values():
        master = component["master"]
        if master not in sizes:
            missing.add(master)
            continue
        if classes.get(master, "").startswith("CORE WELLTAP"):
            continue
        cell_area += sizes[master][0] * sizes[master][1]
    utilization = cell_area / core_area
    target = float(settings.get("floorplan_utilization", "nan"))
    report.check(not missing and abs(utilization - target) <= 0.03, "starting utilization",
                 f"{100 * utilization:.1f}% of the core before placement, target {100 * target:.0f}% (+-3)"
                 + (f", unknown masters {sorted(missing)[:3]}" if missing else ""))

    signal = check_pins_present(report, design, settings, "M6")
    wrong = []
    for pin in signal:
        if pin["at"] is None:
            continue
        side, _ = pin_side(pin, die)
        name = pin["name"]
        if name.startswith("lane_"):
            expected = "south"
        elif name.startswith("east_"):
            expected = "east"
        elif name.startswith("west_"):
            expected = "west"
        else:
            expected = "north"
        if side != expected:
            wrong.append(f"{name} on {side}")
    report.check(not wrong, "pin sides", "lanes south, links east and west, the rest north" if not wrong else f"{len(wrong)} wrong, e.g. {wrong[0]}")

    lanes = {}
    for pin in signal:
        if pin["name"].startswith("lane_") and pin["at"]:
            lanes.setdefault(lane_of(pin["name"], 8), []).append(pin["at"][0])
    order = sorted(lanes)
    overlaps = [lane for lane, following in zip(order, order[1:]) if max(lanes[lane]) >= min(lanes[following])]
    report.check(bool(order) and not overlaps, "lane order", f"{len(order)} lanes west to east" if not overlaps else f"lane {overlaps[0]} overlaps the next")

    mismatched = []
    pairs = 0
    for pin in signal:
        name = pin["name"]
        for here, there in (("east_tx_", "west_rx_"), ("east_rx_", "west_tx_")):
            if name.startswith(here):
                partner = design.pins.get(there + name[len(here):])
                pairs += 1
                if partner is None or partner["at"] is None or abs(partner["at"][1] - pin["at"][1]) > 0.001:
                    mismatched.append(name)
    report.check(pairs > 0 and not mismatched, "link pin order", f"{pairs} east pins level with their west partners" if not mismatched else f"{len(mismatched)} off level, e.g. {mismatched[0]}")

    limit = int(settings.get("scan_chain_limit", "1000"))
    check_chains(report, chains_path, limit, required=False)


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

def check_top(report, design, settings, sizes, classes, chains_path):
    die = design.die
    tiles = sorted(
        (name, component) for name, component in design.components.items()
        if re.search(r"u_tile_(\d)$", name)
    )
    report.check(len(tiles) == 8, "tile instances", f"{len(tiles)} of 8 found")
    if len(tiles) != 8:
        return
    tiles.sort(key=lambda item: int(item[0][-1]))
    placed = all(component["status"] == "FIXED" for _, component in tiles)
    report.check(placed, "tiles fixed", "every tile FIXED" if placed else "a tile is not FIXED")
    orients = {component["orient"] for _, component in tiles}
    report.check(orients <= {"N", "R0"}, "tile orientation", f"{sorted(orients)}")
    ys = {component["at"][1] for _, component in tiles}
    report.check(len(ys) == 1, "tiles in one row", f"{len(ys)} distinct y")
    xs = [component["at"][0] for _, component in tiles]
    width = sizes.get(tiles[0][1]["master"], (0, 0))[0]
    gaps = [b - (a + width) for a, b in zip(xs, xs[1:])]
    ordered = all(gap > 0 for gap in gaps)
    report.check(ordered and max(gaps) <= 12.0, "tile channels", f"tile 0 west, gaps {min(gaps):.2f} to {max(gaps):.2f} um, at most 12")

    tile_top = tiles[0][1]["at"][1] + sizes.get(tiles[0][1]["master"], (0, 0))[1]
    notch_layers = set()
    notch_placement = False
    for blockage in design.blockages:
        rect = [float(n) / design.units for n in re.findall(r"\( (-?\d+) (-?\d+) \)", blockage) for n in n]
        if len(rect) < 4:
            continue
        if rect[2] >= die[2] - 0.5 and rect[3] >= die[3] - 0.5 and rect[1] > tile_top:
            layer = re.search(r"\+ LAYER (\S+)|- LAYER (\S+)", blockage)
            if layer:
                notch_layers.add(layer.group(1) or layer.group(2))
            elif "PLACEMENT" in blockage:
                notch_placement = True
    every = {f"M{i}" for i in range(1, 10)}
    report.check(notch_placement and every <= notch_layers, "notch blocked",
                 f"placement {'yes' if notch_placement else 'no'}, layers {sorted(notch_layers)}")

    signal = check_pins_present(report, design, settings, "M7")
    leg_east = float(settings.get("leg_width", "nan")) + die[0]
    wrong = []
    for pin in signal:
        name = pin["name"]
        x, y = pin["at"]
        side, distance = pin_side(pin, die)
        if name.startswith("lane_"):
            ok = side == "south"
        elif name.startswith(("ahb_", "scan_")):
            ok = side == "west"
        elif name.startswith(("issue_", "credit_")):
            ok = abs(x - leg_east) <= 1.0 and y > tile_top
        elif name == "clk" or name.startswith("shift_clk"):
            ok = side == "south" and xs[3] + width < x < xs[4]
        else:
            ok = x <= leg_east + 1.0
        if not ok:
            wrong.append(name)
    report.check(not wrong, "pin sides", "lanes south, AHB-Lite and scan west, issue and credit on the notch, core and shift clocks between tiles 3 and 4" if not wrong else f"{len(wrong)} wrong, e.g. {wrong[0]}")

    lanes = {}
    for pin in signal:
        if pin["name"].startswith("lane_"):
            lanes.setdefault(lane_of(pin["name"], 64), []).append(pin["at"][0])
    order = sorted(lanes)
    overlaps = [lane for lane, following in zip(order, order[1:]) if max(lanes[lane]) >= min(lanes[following])]
    report.check(len(order) == 64 and not overlaps, "lane order", f"{len(order)} lanes west to east" if not overlaps else f"lane {overlaps[0]} overlaps the next")
    outside = []
    for lane, positions in lanes.items():
        x0 = xs[lane // 8]
        if min(positions) < x0 or max(positions) > x0 + width:
            outside.append(lane)
    report.check(not outside, "lane pins under their tile", "every lane within its tile's span" if not outside else f"lanes {outside[:4]} outside")

    connections = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            connections[(inst, pin)] = net

    reach = 2 * float(settings.get("tile_row_gap", "nan"))
    unbuffered = []
    for pin in signal:
        if not pin["name"].startswith("lane_"):
            continue
        cells = [inst for inst, _ in design.nets.get(pin["net"], []) if inst != "PIN"]
        component = design.components.get(cells[0]) if len(cells) == 1 else None
        if (component is None or not component["master"].startswith("BUF") or component["at"] is None
                or abs(component["at"][0] - pin["at"][0]) + abs(component["at"][1] - pin["at"][1]) > reach):
            unbuffered.append(pin["name"])
    report.check(not unbuffered, "lane port buffers", f"every lane port meets one buffer within {reach:.1f} um of its pin"
                 if not unbuffered else f"{len(unbuffered)} without, e.g. {unbuffered[0]}")

    astray = []
    for pair in range(4):
        first, second = tiles[2 * pair][0], tiles[2 * pair + 1][0]
        net = connections.get((first, "clk"))
        drivers = [inst for inst, _ in design.nets.get(net, []) if inst not in ("PIN", first, second)]
        component = design.components.get(drivers[0]) if len(drivers) == 1 else None
        west = xs[2 * pair] + width
        east = xs[2 * pair + 1]
        if (connections.get((second, "clk")) != net or component is None or component["at"] is None
                or not west - 1.0 <= component["at"][0] <= east + 1.0 or component["at"][1] < tile_top):
            astray.append(str(pair))
    report.check(not astray, "pair clock muxes", "each pair's mux above the channel between its tiles"
                 if not astray else f"pairs {', '.join(astray)} not")

    limit = int(settings.get("scan_chain_limit", "1000"))
    check_chains(report, chains_path, limit, required=False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--start-def", help="DEF before placement, for the starting utilization")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--chains", default="")
    arguments = parser.parse_args()

    for path in [arguments.def_path, arguments.settings] + arguments.lef:
        if not os.path.exists(path):
            print(f"FAIL  missing input {path}")
            print("FLOORPLAN CHECK FAIL")
            return 1

    lefs = list(arguments.lef)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    sizes, classes = read_macro_sizes(lefs)
    settings = read_settings(arguments.settings)
    design = Def(arguments.def_path)
    report = Report()
    if arguments.level == "tile":
        start = Def(arguments.start_def) if arguments.start_def else design
        check_tile(report, design, settings, sizes, classes, start, arguments.chains)
    else:
        check_top(report, design, settings, sizes, classes, arguments.chains)

    print("\n".join(report.lines))
    verdict = "FAIL" if report.failures else "PASS"
    print(f"FLOORPLAN CHECK {verdict}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
