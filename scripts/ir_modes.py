#!/usr/bin/env python3
# ============================================================================
# ir_modes.py : activity, feeds, tile connections and table of static IR
# ============================================================================

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

SAIF_NET = re.compile(r"^\((\S+)\s+((?:\(\w+\s+[-\d.eE+]+\)\s*)+)\)\s*$")
SAIF_FIELD = re.compile(r"\((\w+)\s+([-\d.eE+]+)\)")
REGISTER_NAME = re.compile(r"^(.*)\$_[A-Z0-9_]+_$")
FLOP_MASTER = re.compile(r"^(SDF|DFF)")
GATE_MASTER = re.compile(r"^ICG")


def write_if_changed(path, text):
    # An unchanged file keeps its date, so make does not redo the analyses that read it
    path = Path(path)
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def unescape(name):
    return name.replace("\\", "")


def tcl_pin(instance, pin):
    # get_pins takes a pattern, so the brackets of bus and generate names are escaped
    name = instance.replace("[", "\\[").replace("]", "\\]")
    return "{" + name + "/" + pin + "}"


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_saif(path, scope):
    """Return the window length (ticks) and each net below scope with (T0, T1, TC)."""
    scope_path = scope.split(".")
    stack = []
    in_net = False
    duration = None
    nets = {}
    for raw in open(path):
        line = raw.strip()
        if line.startswith("(DURATION"):
            duration = float(line.split()[1].rstrip(")"))
        elif line.startswith("(INSTANCE"):
            stack.append(unescape(line.split(None, 1)[1]))
        elif line.startswith("(NET"):
            in_net = True
        elif line == ")":
            if in_net:
                in_net = False
            elif stack:
                stack.pop()
        elif in_net:
            match = SAIF_NET.match(line)
            if not match or stack[:len(scope_path)] != scope_path:
                continue
            fields = {key: float(value) for key, value in SAIF_FIELD.findall(match.group(2))}
            path_below = stack[len(scope_path):] + [unescape(match.group(1))]
            nets[".".join(path_below)] = (fields.get("T0", 0.0), fields.get("T1", 0.0), fields.get("TC", 0.0))
    if duration is None or duration <= 0:
        sys.exit(f"{path}: no DURATION")
    return duration, nets


def read_components(def_path):
    """Return (instance, master) of every component of the DEF."""
    components = []
    inside = False
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            components.append((unescape(words[1]), words[2]))
    return components


def read_inputs(def_path):
    ports = []
    inside = False
    for line in open(def_path):
        if line.startswith("PINS"):
            inside = True
        elif line.startswith("END PINS"):
            break
        elif inside and line.lstrip().startswith("- ") and "DIRECTION INPUT" in line and "+ SPECIAL" not in line:
            ports.append(unescape(line.split()[1]))
    return ports


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

def write_activity(args):
    components = read_components(args.defn)
    ports = read_inputs(args.defn)
    flops = [name for name, master in components if FLOP_MASTER.match(master)]
    gates = [name for name, master in components if GATE_MASTER.match(master)]
    lines = []
    notes = []

    # Random shift data
    # A chain that shifts random bits loads each flop with a fresh random bit every shift cycle, so every
    # flop output and every data input toggles with probability 0.5 a cycle and is high half of the time.
    if args.random_shift:
        lines.append(f"set_power_activity -input -activity 0.5 -duty 0.5 -clock [get_clocks {args.clock}]")
        for flop in flops:
            lines.append(f"set_power_activity -pins [get_pins {tcl_pin(flop, 'QN')}] -activity 0.5 -duty 0.5 "
                         f"-clock [get_clocks {args.clock}]")
        notes.append(f"random shift data: {len(flops)} flops and every data input at 0.5 a cycle")

    # Simulated window
    # The scan flops have QN only and hold the register's own value, so QN toggles with the register and
    # is high while the register is low. Combinational nets are left to the analysis's propagation.
    else:
        duration, nets = read_saif(args.saif, args.scope)
        cycles = duration / (args.period_ps)
        matched = 0
        for flop in flops:
            register = REGISTER_NAME.match(flop)
            found = nets.get(register.group(1)) if register else None
            if found is None:
                continue
            low, high, toggles = found
            duty = low / (low + high) if low + high > 0 else 0.5
            lines.append(f"set_power_activity -pins [get_pins {tcl_pin(flop, 'QN')}] "
                         f"-activity {toggles / cycles:.6g} -duty {duty:.6g} -clock [get_clocks {args.clock}]")
            matched += 1
        gated = 0
        for gate in gates:
            found = nets.get(gate + ".GCLK")
            if found is None:
                continue
            low, high, toggles = found
            duty = high / (low + high) if low + high > 0 else 0.5
            lines.append(f"set_power_activity -pins [get_pins {tcl_pin(gate, 'GCLK')}] "
                         f"-activity {toggles / cycles:.6g} -duty {duty:.6g} -clock [get_clocks {args.clock}]")
            gated += 1
        inputs = 0
        for port in ports:
            found = nets.get(port)
            if found is None or port == args.clock:
                continue
            low, high, toggles = found
            duty = high / (low + high) if low + high > 0 else 0.5
            lines.append(f"set_power_activity -input_ports [get_ports {{{port}}}] "
                         f"-activity {toggles / cycles:.6g} -duty {duty:.6g} -clock [get_clocks {args.clock}]")
            inputs += 1
        notes.append(f"window of {cycles:.0f} cycles: {matched} of {len(flops)} flops, {gated} of {len(gates)} "
                     f"clock gates and {inputs} ports annotated from {Path(args.saif).name}")
        if matched < args.min_match * len(flops):
            print("\n".join(notes))
            sys.exit(f"only {matched} of {len(flops)} flops match a register of the simulation")

    write_if_changed(args.out, "\n".join(lines) + "\n")
    print("\n".join(notes))


# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

def write_sources(args):
    config = tomllib.load(open(args.config, "rb"))
    sources = config.get("power", {}).get("sources", {})
    if not sources:
        sys.exit(f"{args.config}: no [power] sources")
    for net, points in sources.items():
        volts = args.volts if net != args.ground else 0.0
        text = "".join(f"{x:.3f}, {y:.3f}, {args.size:.3f}, {volts}\n" for layer, x, y in points)
        write_if_changed(Path(args.out) / f"{net}.vsrc", text)
        print(f"{net}: {len(points)} feed points")


# ----------------------------------------------------------------------------
# Tile connections of the top grid
# ----------------------------------------------------------------------------

DEF_POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
FEED_SIZE = 0.1


def layer_level(name):
    digits = re.sub(r"\D", "", name)
    return int(digits) if digits else 0


def read_block_pins(lef_path, master, nets):
    """Return the block's size and, for each supply net, its pin layer and the rectangles on that layer."""
    size = None
    shapes = {net: {} for net in nets}
    inside = False
    pin = None
    layer = None
    for raw in open(lef_path):
        words = raw.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == master
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1] if words[1] in nets else None
        elif words[0] == "OBS" or words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == master:
            break
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            shapes[pin].setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
    if size is None:
        sys.exit(f"{lef_path}: no macro {master}")
    pins = {}
    for net, by_layer in shapes.items():
        if not by_layer:
            sys.exit(f"{lef_path}: {master} has no {net} pin")
        # The level above lands on the highest layer of the pin
        layer = max(by_layer, key=layer_level)
        pins[net] = (layer, by_layer[layer])
    return size, pins


def place(rect, origin, orient, size):
    """Return a rectangle of the block in the top's coordinates."""
    x1, y1, x2, y2 = rect
    width, height = size
    flips = {"N": (False, False), "FN": (True, False), "FS": (False, True), "S": (True, True)}
    if orient not in flips:
        sys.exit(f"block orientation {orient} is not handled")
    flip_x, flip_y = flips[orient]
    if flip_x:
        x1, x2 = width - x2, width - x1
    if flip_y:
        y1, y2 = height - y2, height - y1
    return (origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)


def read_top_grid(def_path, master, nets, pin_layer):
    """Return the block instances, and for each supply net its straps and the vias that land on pin_layer."""
    units = 1000.0
    via_layers = {}
    blocks = []
    straps = {net: [] for net in nets}
    landings = {net: [] for net in nets}
    section = None
    pending = ""
    net = None
    for line in open(def_path):
        head = line.lstrip()
        if section is None:
            if head.startswith("UNITS DISTANCE MICRONS"):
                units = float(head.split()[3])
            elif head.startswith(("VIAS ", "COMPONENTS ", "SPECIALNETS ")):
                section = head.split()[0]
            continue
        if head.startswith("END " + section):
            section = None
            continue

        # Vias: the lowest and highest routing layer of each
        if section == "VIAS":
            pending += " " + head.strip()
            if not pending.endswith(";"):
                continue
            words = pending.split()
            pending = ""
            if "LAYERS" in words:
                index = words.index("LAYERS")
                via_layers[words[1]] = (words[index + 1], words[index + 3])
            else:
                metals = sorted({words[i + 1] for i, word in enumerate(words) if word == "RECT"}, key=layer_level)
                via_layers[words[1]] = (metals[0], metals[-1])

        elif section == "COMPONENTS":
            if f" {master} " not in line:
                continue
            words = head.split()
            if words[2] != master:
                continue
            point = words.index("(")
            blocks.append((words[1], float(words[point + 1]) / units, float(words[point + 2]) / units,
                           words[point + 4]))

        # Supply wiring: straps as (layer, width, x1, y1, x2, y2) and vias by position
        elif section == "SPECIALNETS":
            words = head.split()
            if not words:
                continue
            if words[0] == "-":
                net = words[1] if words[1] in nets else None
                continue
            if net is None or words[0] not in ("NEW", "+"):
                continue
            if words[0] == "+":
                if words[1] not in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    continue
                words = words[1:]
            layer = words[1]
            width = float(words[2]) / units
            points = []
            for x_text, y_text in DEF_POINT.findall(head):
                x = points[-1][0] if x_text == "*" else float(x_text) / units
                y = points[-1][1] if y_text == "*" else float(y_text) / units
                points.append((x, y))
            if words[-1] in via_layers:
                if pin_layer in via_layers[words[-1]]:
                    landings[net].append((points[-1][0], points[-1][1], via_layers[words[-1]]))
            elif len(points) == 2:
                straps[net].append((layer, width) + points[0] + points[1])
    return blocks, straps, landings


def find_connections(args):
    size, pins = read_block_pins(args.lef, args.master, args.nets)
    pin_layers = {layer for layer, rects in pins.values()}
    if len(pin_layers) != 1:
        sys.exit(f"{args.lef}: the supply pins of {args.master} lie on more than one layer")
    pin_layer = pin_layers.pop()
    blocks, straps, landings = read_top_grid(args.defn, args.master, args.nets, pin_layer)
    if not blocks:
        sys.exit(f"{args.defn}: no instance of {args.master}")

    rows = []
    faults = []
    for name, x0, y0, orient in blocks:
        for net in args.nets:
            for rect in pins[net][1]:
                x1, y1, x2, y2 = place(rect, (x0, y0), orient, size)
                middle = (y1 + y2) / 2 if x2 - x1 >= y2 - y1 else (x1 + x2) / 2
                where = f"{pin_layer} pin ({x1:.3f}, {y1:.3f}) - ({x2:.3f}, {y2:.3f})"

                # Vias from above that land on the pin
                found = [(x, y) for x, y, layers in landings[net]
                         if layers[0] == pin_layer and x1 <= x <= x2 and y1 <= y <= y2]
                if not found:
                    faults.append(f"{name} {net}: no via on its {where}")
                    continue

                # Every strap from above that crosses the pin must land on it
                for layer, width, sx1, sy1, sx2, sy2 in straps[net]:
                    if layer_level(layer) != layer_level(pin_layer) + 1:
                        continue
                    if sx1 == sx2 and x1 <= sx1 <= x2 and min(sy1, sy2) <= middle <= max(sy1, sy2):
                        if not any(abs(x - sx1) <= width / 2 for x, y in found):
                            faults.append(f"{name} {net}: the {layer} strap at x {sx1:.3f} has no via on its {where}")
                    elif sy1 == sy2 and y1 <= sy1 <= y2 and min(sx1, sx2) <= middle <= max(sx1, sx2):
                        if not any(abs(y - sy1) <= width / 2 for x, y in found):
                            faults.append(f"{name} {net}: the {layer} strap at y {sy1:.3f} has no via on its {where}")
                rows += [(name, orient, x0, y0, net, x, y) for x, y in found]

    if faults:
        print("\n".join(faults[:20]))
        if len(faults) > 20:
            print(f"and {len(faults) - 20} more")
        sys.exit(f"{args.defn}: {len(faults)} tile connections missing")

    text = "block,orient,x0_um,y0_um,net,x_um,y_um\n"
    text += "".join(f"{name},{orient},{x0:.3f},{y0:.3f},{net},{x:.3f},{y:.3f}\n"
                    for name, orient, x0, y0, net, x, y in rows)
    write_if_changed(args.out, text)

    # Feed cells, one a net: a small square of the pin layer
    lef = ["VERSION 5.8 ;", "UNITS", "  DATABASE MICRONS 1000 ;", "END UNITS"]
    for net in args.nets:
        lef += [f"MACRO ir_feed_{net}", "  CLASS BLOCK ;", f"  SIZE {FEED_SIZE} BY {FEED_SIZE} ;",
                f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {'GROUND' if net == args.ground else 'POWER'} ;",
                "    PORT", f"      LAYER {pin_layer} ;", f"        RECT 0 0 {FEED_SIZE} {FEED_SIZE} ;", "    END",
                f"  END {net}", f"END ir_feed_{net}"]
    lef.append("END LIBRARY")
    write_if_changed(args.lef_out, "\n".join(lef) + "\n")

    for net in args.nets:
        counts = sorted(sum(1 for row in rows if row[0] == block[0] and row[4] == net) for block in blocks)
        print(f"{net}: {len(blocks)} blocks with {counts[0]} to {counts[-1]} connections each")


# ----------------------------------------------------------------------------
# Tile current at its connections
# ----------------------------------------------------------------------------

def nearest(points, cells, bucket=5.0):
    """Return the index of the nearest point to each cell."""
    bins = {}
    for index, (x, y) in enumerate(points):
        bins.setdefault((math.floor(x / bucket), math.floor(y / bucket)), []).append(index)
    chosen = []
    for x, y in cells:
        column, row = math.floor(x / bucket), math.floor(y / bucket)
        best, best_index = math.inf, None
        reach = 0

        # Rings of bins are searched outward, until no point beyond them can be nearer
        while best_index is None or best > (reach - 1) ** 2 * bucket ** 2:
            for dx in range(-reach, reach + 1):
                for dy in range(-reach, reach + 1):
                    if max(abs(dx), abs(dy)) != reach:
                        continue
                    for index in bins.get((column + dx, row + dy), ()):
                        distance = (points[index][0] - x) ** 2 + (points[index][1] - y) ** 2
                        if distance < best:
                            best, best_index = distance, index
            reach += 1
        chosen.append(best_index)
    return chosen


def write_feeds(args):
    tile_watts = read_log(args.log, args.mode)[0]
    if tile_watts is None:
        sys.exit(f"{args.log}: no power report")
    cells = []
    for line in list(open(args.cells))[1:]:
        x, y, watts = line.split(",")
        cells.append((float(x), float(y), float(watts)))
    mapped = sum(watts for x, y, watts in cells)
    if abs(mapped - tile_watts) > 0.01 * tile_watts:
        sys.exit(f"{args.cells}: the cells draw {mapped:.6g} W against {tile_watts:.6g} W in {args.log}")

    connections = {}
    for line in list(open(args.connections))[1:]:
        name, orient, x0, y0, net, x, y = line.strip().split(",")
        block = (name, orient, float(x0), float(y0))
        connections.setdefault(block, {}).setdefault(net, []).append((float(x), float(y)))
    size = read_block_pins(args.lef, args.master, args.nets)[0]

    # Each cell's power goes to the nearest connection of each net, and the shares add up to the tile's power
    rows = []
    for (name, orient, x0, y0), by_net in sorted(connections.items()):
        placed = [place((x, y, x, y), (x0, y0), orient, size)[:2] for x, y, watts in cells]
        for net in args.nets:
            points = by_net.get(net)
            if not points:
                sys.exit(f"{args.connections}: {name} has no {net} connection")
            shares = [0.0] * len(points)
            for index, (x, y, watts) in zip(nearest(points, placed), cells):
                shares[index] += watts
            for index, ((x, y), share) in enumerate(zip(points, shares)):
                rows.append((f"ir_feed_{name}_{net}_{index}", net, x, y, tile_watts * share / mapped))
            print(f"{name} {net}: {len(points)} connections, {1000.0 * min(shares) * tile_watts / mapped:.4f} "
                  f"to {1000.0 * max(shares) * tile_watts / mapped:.4f} mW each")

    text = "instance,net,x_um,y_um,watts\n"
    text += "".join(f"{name},{net},{x:.3f},{y:.3f},{watts:.6g}\n" for name, net, x, y, watts in rows)
    write_if_changed(args.out, text)
    print(f"{len(connections)} tiles of {1000.0 * tile_watts:.3f} mW on {len(rows)} connections")


# ----------------------------------------------------------------------------
# Worst nodes
# ----------------------------------------------------------------------------

def write_worst(args):
    """Write the worst node of each rail, and at the top the worst of its own cells and of each tile."""
    lines = []
    for net in ("VDD", "VSS"):
        path = Path(f"{args.prefix}_{net}.voltage.csv")
        if not path.exists():
            sys.exit(f"{path}: no voltage file")
        worst = {}
        with open(path) as voltages:
            next(voltages)
            for line in voltages:
                instance, terminal, layer, x, y, volts = line.rsplit(",", 5)
                drop = float(volts) if net == "VSS" else args.supply - float(volts)
                group = "cells"
                if instance.startswith("ir_feed_"):
                    group = instance[len("ir_feed_"):].rsplit("_", 2)[0]
                if group not in worst or drop > worst[group][0]:
                    worst[group] = (drop, instance, x, y)
        if not worst:
            sys.exit(f"{path}: no nodes")
        overall = max(worst.values())
        lines.append(f"{net} worst {1000.0 * overall[0]:.3f} mV {overall[1]} {overall[2]} {overall[3]}")
        if len(worst) > 1:
            for group, (drop, instance, x, y) in sorted(worst.items()):
                lines.append(f"{net} {group} {1000.0 * drop:.3f} mV {instance} {x} {y}")
    write_if_changed(args.out, "\n".join(lines) + "\n")
    print("\n".join(lines))


def read_worst(path):
    """Return {net: {part: (drop in V, where)}}, the parts being the worst node, the top's own cells and the tiles."""
    parts = {}
    for line in open(path):
        net, group, drop, unit, instance, x, y = line.split()
        where = f"({float(x):.1f}, {float(y):.1f})"
        if instance.startswith("ir_feed_"):
            where = instance[len("ir_feed_"):].rsplit("_", 2)[0] + " via " + where
        else:
            where = "cell " + where
        part = "tiles" if group.startswith("u_") else group
        figure = (float(drop) / 1000.0, where)
        if part not in parts.setdefault(net, {}) or figure > parts[net][part]:
            parts[net][part] = figure
    return parts


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

IR_REPORT_FIELD = re.compile(r"^(Net|Worstcase IR drop)\s*:\s*(\S+)")
POWER_TOTAL = re.compile(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)\s+100")
TILE_FEEDS = re.compile(r"^tile feeds: (\S+) (\S+) W$")
RUN_TIME = re.compile(r"Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): (\S+)")
RUN_MEMORY = re.compile(r"Maximum resident set size \(kbytes\): (\d+)")


def read_log(path, mode):
    """Return the cells' power in W, {net: worst drop in V} and {net: tile power in W} of one run."""
    drops = {}
    feeds = {}
    watts = None
    net = None
    done = False
    for line in open(path):
        if line.startswith(f"IR {mode} done"):
            done = True
        total = POWER_TOTAL.match(line)
        if total:
            watts = float(total.group(1))
        feed = TILE_FEEDS.match(line)
        if feed:
            feeds[feed.group(1)] = float(feed.group(2))
        match = IR_REPORT_FIELD.match(line)
        if not match:
            continue
        key, value = match.groups()
        if key == "Net":
            net = value
        elif net is not None:
            drops[net] = float(value)
    if not done or watts is None:
        return None, {}, {}
    return watts, drops, feeds


def read_run(path):
    """Return the wall time and the peak memory in GB of a run."""
    text = Path(path).read_text()
    time = RUN_TIME.search(text)
    memory = RUN_MEMORY.search(text)
    if not time or not memory:
        return "-", "-"
    return time.group(1), f"{int(memory.group(1)) / 1e6:.1f}"


def level_result(results, level, mode):
    """Return the level's figures in a mode, or the reason why it did not run."""
    log = Path(results) / level / f"{mode}.log"
    not_run = Path(results) / level / f"{mode}.notrun"
    worst = Path(results) / level / f"{mode}_worst.txt"
    if not_run.exists():
        return None, "not run: " + not_run.read_text().strip()
    if not log.exists():
        return None, f"not run: no log {log}"
    watts, drops, feeds = read_log(log, mode)
    if watts is None or any(net not in drops for net in ("VDD", "VSS")):
        return None, f"not run: no power or IR report in {log}"
    if not worst.exists():
        return None, f"not run: no worst nodes in {worst}"
    parts = read_worst(worst)
    if level == "top" and any(part not in parts.get(net, {}) for net in ("VDD", "VSS") for part in ("tiles", "cells")):
        return None, f"not run: {worst} lacks the tiles' or the top cells' worst node"
    return (watts, drops, feeds, parts), None


def write_table(args):
    supply = args.supply
    scale = args.scale
    share = {"tile": args.tile_share * scale, "top": args.top_share * scale}
    total_limit = args.total * scale
    rows = []
    runs = []
    failures = []
    figures_by_mode = {}

    def judge(mode, rail, level, watts, drop, limit, where):
        percent = 100.0 * drop / supply
        status = "met" if percent <= limit else "exceeded"
        if status != "met":
            failures.append(f"{level} {mode} {rail}: {percent:.3f}% over {limit:.2f}%")
        power = f"{watts * scale * 1000.0:.2f}" if watts is not None else "-"
        rows.append((mode, rail, level, power, f"{drop * 1000.0:.2f}", f"{percent:.3f}", f"{limit:.2f}", status, where))

    for mode in args.modes:
        figures = {}
        for level in ("tile", "top"):
            figures[level], reason = level_result(args.results, level, mode)
            if reason:
                failures.append(f"{level} {mode}: {reason}")
            else:
                runs.append((level, mode) + read_run(Path(args.results) / level / f"{mode}.log"))
        figures_by_mode[mode] = figures["tile"]
        for rail in ("VDD", "VSS"):
            tile, top = figures["tile"], figures["top"]
            if tile:
                watts, drops, feeds, parts = tile
                judge(mode, rail, "tile", watts, drops[rail] * scale, share["tile"], parts[rail]["worst"][1])
            else:
                rows.append((mode, rail, "tile", "-", "-", "-", f"{share['tile']:.2f}", "not run", "-"))

            # The top's drop at the tiles' connections adds to the tile's own, while its own cells see the top
            # grid alone. Both are held to the top's share.
            if top:
                watts, drops, feeds, parts = top
                drop, where = parts[rail]["tiles"]
                judge(mode, rail, "top-tiles", feeds.get(rail), drop * scale, share["top"], where)
                drop, where = parts[rail]["cells"]
                judge(mode, rail, "top-cells", watts, drop * scale, share["top"], where)
            else:
                for level in ("top-tiles", "top-cells"):
                    rows.append((mode, rail, level, "-", "-", "-", f"{share['top']:.2f}", "not run", "-"))
            if tile and top:
                judge(mode, rail, "sum", None, (tile[1][rail] + top[3][rail]["tiles"][0]) * scale, total_limit, "-")
            else:
                rows.append((mode, rail, "sum", "-", "-", "-", f"{total_limit:.2f}", "not run", "-"))

    header = ("mode", "rail", "level", "power_mW", "drop_mV", "drop_pct", "limit_pct", "status", "worst_node")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    text = [f"Static IR at {scale:g} times each mode's peak, {supply:g} V supply",
            "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip()]
    text += ["  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip() for row in rows]
    text.append("top-tiles is the top grid at the tiles' connections, which draw every tile's power, top-cells the "
                "top's own cells, and sum the tile and top-tiles together")
    functional = [(figures_by_mode[mode][0], mode) for mode in ("workload", "peak") if figures_by_mode.get(mode)]
    if len(functional) == 2:
        heavier = max(functional)
        text.append(f"functional mode judged on {heavier[1]}, the heavier run: "
                    + ", ".join(f"{mode} {watts * 1000.0:.2f} mW" for watts, mode in functional) + " at the peak itself")
    text.append("runs (wall time, peak memory in GB): "
                + ", ".join(f"{level} {mode} {time} {memory}" for level, mode, time, memory in runs))
    text += failures
    text.append("IR FAIL" if failures else "IR PASS")
    Path(args.out).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    activity = commands.add_parser("activity")
    activity.add_argument("--def", dest="defn", required=True)
    activity.add_argument("--saif")
    activity.add_argument("--scope", default="")
    activity.add_argument("--period-ps", type=float, default=680.0)
    activity.add_argument("--clock", default="clk")
    activity.add_argument("--random-shift", action="store_true")
    activity.add_argument("--min-match", type=float, default=0.95)
    activity.add_argument("--out", required=True)

    sources = commands.add_parser("sources")
    sources.add_argument("--config", required=True)
    sources.add_argument("--volts", type=float, required=True)
    sources.add_argument("--ground", default="VSS")
    sources.add_argument("--size", type=float, required=True)
    sources.add_argument("--out", required=True)

    connections = commands.add_parser("connections")
    connections.add_argument("--def", dest="defn", required=True)
    connections.add_argument("--lef", required=True)
    connections.add_argument("--master", required=True)
    connections.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    connections.add_argument("--ground", default="VSS")
    connections.add_argument("--out", required=True)
    connections.add_argument("--lef-out", required=True)

    feeds = commands.add_parser("feeds")
    feeds.add_argument("--connections", required=True)
    feeds.add_argument("--lef", required=True)
    feeds.add_argument("--master", required=True)
    feeds.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    feeds.add_argument("--cells", required=True)
    feeds.add_argument("--log", required=True)
    feeds.add_argument("--mode", required=True)
    feeds.add_argument("--out", required=True)

    worst = commands.add_parser("worst")
    worst.add_argument("--prefix", required=True)
    worst.add_argument("--supply", type=float, required=True)
    worst.add_argument("--out", required=True)

    table = commands.add_parser("table")
    table.add_argument("--results", required=True)
    table.add_argument("--modes", nargs="+", required=True)
    table.add_argument("--supply", type=float, required=True)
    table.add_argument("--scale", type=float, required=True)
    table.add_argument("--total", type=float, required=True)
    table.add_argument("--tile-share", type=float, required=True)
    table.add_argument("--top-share", type=float, required=True)
    table.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "activity":
        if not args.random_shift and not args.saif:
            parser.error("activity needs --saif or --random-shift")
        write_activity(args)
    elif args.command == "sources":
        write_sources(args)
    elif args.command == "connections":
        find_connections(args)
    elif args.command == "feeds":
        write_feeds(args)
    elif args.command == "worst":
        write_worst(args)
    else:
        sys.exit(write_table(args))


if __name__ == "__main__":
    main()
