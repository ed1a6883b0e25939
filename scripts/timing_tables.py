#!/usr/bin/env python3
# ============================================================================
# timing_tables.py : flat, view and tile timing tables
# ============================================================================

import argparse
import os
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")
PRE_TREE = ("floorplan", "scan", "placed", "groute")
PRE_TREE_NOTE = ("That stage has no clock tree, so each top clock is one unbuffered net and its propagated\n"
                 "arrivals run to nanoseconds.")
LEVELS = {"tile": "tile alone", "view": "top, tiles as views", "flat": "top, tiles flat"}


def read_summary(path):
    figures = {"boundary": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "boundary" and len(fields) == 5:
                scope, kind, setup, hold = fields[1:]
                figures["boundary"][(scope, kind)] = (number(setup), number(hold))
            elif len(fields) == 2:
                words = ("level", "mode", "corner", "top_wires")
                figures[fields[0]] = fields[1] if fields[0] in words else number(fields[1])
    return figures


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def load(folder, levels):
    results = {}
    missing = []
    for level in levels:
        for mode in MODES:
            for corner in CORNERS:
                path = os.path.join(folder, f"{level}_{mode}_{corner}.summary")
                if os.path.isfile(path):
                    results[(level, mode, corner)] = read_summary(path)
                else:
                    missing.append(os.path.basename(path))
    return results, missing


def cell(value, width=9):
    return f"{'-':>{width}}" if value is None else f"{value:>{width}.1f}"


def delta(flat, other, width=9):
    if flat is None or other is None:
        return f"{'-':>{width}}"
    return f"{flat - other:>+{width}.1f}"


def worst(values):
    known = [value for value in values if value is not None]
    return min(known) if known else None


def flat_report(results, out, stage):
    lines = []
    lines.append("Flat timing of the unit: the top with every tile from its netlist and SPEF, clocks propagated.")
    lines.append("Slack in ps. The views column is the top's own timing with the tiles as their Liberty views.")
    if stage != "final":
        lines.append(f"The top was timed from its {stage} stage, with its wires estimated from the placement.")
        if stage in PRE_TREE:
            lines.append(PRE_TREE_NOTE)
    lines.append("")
    lines.append(f"{'mode':<9}{'corner':<7}{'setup WNS':>11}{'setup TNS':>15}{'hold WNS':>11}{'hold TNS':>15}"
                 f"{'fails s/h':>16}{'views s':>11}{'views h':>11}{'seconds':>9}")
    for mode in MODES:
        for corner in CORNERS:
            flat = results.get(("flat", mode, corner))
            view = results.get(("view", mode, corner), {})
            if not flat:
                lines.append(f"{mode:<9}{corner:<7}  no run")
                continue
            fails = f"{int(flat['setup_failing'])}/{int(flat['hold_failing'])}"
            lines.append(f"{mode:<9}{corner:<7}{cell(flat['setup_wns'], 11)}{cell(flat['setup_tns'], 15)}"
                         f"{cell(flat['hold_wns'], 11)}{cell(flat['hold_tns'], 15)}{fails:>16}"
                         f"{cell(view.get('setup_wns'), 11)}{cell(view.get('hold_wns'), 11)}{cell(flat.get('seconds'))}")

    lines.append("")
    lines.append("Tile boundaries: worst slack of the paths into and out of each tile, flat against the views,")
    lines.append("and of the paths inside each tile, flat against the tile alone under its own constraints.")
    for mode in MODES:
        for corner in CORNERS:
            flat = results.get(("flat", mode, corner))
            if not flat:
                continue
            view = results.get(("view", mode, corner), {"boundary": {}})
            tile = results.get(("tile", mode, corner), {"boundary": {}})
            alone = tile["boundary"].get(("tile", "inside"), (None, None))
            lines.append("")
            lines.append(f"{mode} at {corner}")
            lines.append(f"{'tile':<10}{'class':<8}{'flat s':>10}{'other s':>10}{'diff':>10}{'flat h':>10}{'other h':>10}{'diff':>10}")
            scopes = sorted({scope for scope, _ in flat["boundary"]})
            for kind in ("into", "out", "inside"):
                for scope in scopes:
                    here = flat["boundary"].get((scope, kind), (None, None))
                    there = alone if kind == "inside" else view["boundary"].get((scope, kind), (None, None))
                    lines.append(f"{scope:<10}{kind:<8}{cell(here[0], 10)}{cell(there[0], 10)}{delta(here[0], there[0], 10)}"
                                 f"{cell(here[1], 10)}{cell(there[1], 10)}{delta(here[1], there[1], 10)}")
    text = "\n".join(lines) + "\n"
    with open(out, "w") as handle:
        handle.write(text)
    return text


def hold_report(results, out, stage):
    lines = []
    lines.append("Hold by mode")
    lines.append("============")
    lines.append("")
    lines.append("Hold slack of each level in every mode at the SS, TT and FF corners, clocks propagated, with the")
    lines.append("5% derates of the constraints. The tile is timed alone from its final netlist and SPEF under its own")
    lines.append("constraints, the top with the tiles as their timing views, and the unit flat with every tile from")
    lines.append("its netlist and SPEF. WNS and TNS are in ps.")
    lines.append("")
    if stage != "final":
        lines.append(f"The top was timed from its {stage} stage, with its wires estimated from the placement, so the top")
        lines.append("and flat rows are estimates and not sign-off figures.")
        if stage in PRE_TREE:
            lines.append(PRE_TREE_NOTE)
        lines.append("")
    lines.append("The table gives each level's hold result by mode and corner.")
    lines.append("")
    header = f"{'Level':<22}  {'Mode':<8}  {'Corner':<6}  {'Hold WNS':>9}  {'Hold TNS':>12}  {'Failing ends':>12}"
    rule = f"{'=' * 22}  {'=' * 8}  {'=' * 6}  {'=' * 9}  {'=' * 12}  {'=' * 12}"
    lines.extend([rule, header, rule])
    for level in ("tile", "view", "flat"):
        for mode in MODES:
            for corner in CORNERS:
                run = results.get((level, mode, corner))
                if run:
                    lines.append(f"{LEVELS[level]:<22}  {mode:<8}  {corner:<6}  {run['hold_wns']:>9.1f}  "
                                 f"{run['hold_tns']:>12.1f}  {int(run['hold_failing']):>12}")
                else:
                    lines.append(f"{LEVELS[level]:<22}  {mode:<8}  {corner:<6}  {'not run':>9}  {'':>12}  {'':>12}")
    lines.append(rule)
    text = "\n".join(lines) + "\n"
    with open(out, "w") as handle:
        handle.write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description="Tables of the flat, view and tile timing runs")
    parser.add_argument("table", choices=("flat", "hold"))
    parser.add_argument("--folder", required=True, help="folder of the runs' .summary files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-stage", default="final", help="stage of the top that the runs read")
    args = parser.parse_args()

    levels = ("flat", "view") if args.table == "flat" else ("tile", "view", "flat")
    results, missing = load(args.folder, levels)
    if args.table == "flat":
        results_tile, _ = load(args.folder, ("tile",))
        results.update(results_tile)
    if not results:
        print(f"timing_tables: FAIL, no runs in {args.folder}")
        return 2

    if args.table == "flat":
        text = flat_report(results, args.out, args.top_stage)
    else:
        text = hold_report(results, args.out, args.top_stage)
    print(text, end="")
    if missing:
        print(f"timing_tables: FAIL, runs missing: {' '.join(missing)}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
