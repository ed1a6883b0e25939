#!/usr/bin/env python3
# ============================================================================
# check_slack.py : flow slack against the pending list
# ============================================================================

import argparse
import re
import sys


def read_pending(path):
    keys = {}
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key, _, reason = text.partition(" ")
            keys[key] = reason.strip()
    return keys


def read_summary(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(wns|tns|worst slack)\s+max\s+(-?[\d.]+)\s*$", line)
            if match:
                key = "wns" if match.group(1) == "worst slack" else match.group(1)
                figures[key] = float(match.group(2))
                continue
            # corner table of the routed stages: corner, setup WNS and TNS, hold WNS and TNS
            row = re.match(r"\s*(slow|fast)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$", line)
            if row:
                figures["wns"] = min(figures.get("wns", 0.0), float(row.group(2)))
                figures["tns"] = min(figures.get("tns", 0.0), float(row.group(3)))
                figures["hold"] = min(figures.get("hold", 0.0), float(row.group(4)))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--stage", required=True, help="stage name, as in the pending key")
    parser.add_argument("level_reports", nargs="+", help="LEVEL=SUMMARY_REPORT")
    arguments = parser.parse_args()

    pending = read_pending(arguments.pending)
    failed = False
    for item in arguments.level_reports:
        level, _, path = item.partition("=")
        key = f"{level}_{arguments.stage}_setup"
        try:
            figures = read_summary(path)
        except OSError as error:
            print(f"FAIL  {key:28s} report not readable: {error}")
            failed = True
            continue
        if "wns" not in figures or "tns" not in figures:
            print(f"FAIL  {key:28s} no wns or tns line in {path}")
            failed = True
            continue
        if "hold" in figures:
            hold_key = f"{level}_{arguments.stage}_hold"
            hold = figures["hold"]
            if hold < 0 and hold_key not in pending:
                print(f"FAIL  {hold_key:28s} hold WNS {hold:.1f} ps")
                failed = True
            elif hold < 0:
                print(f"OPEN  {hold_key:28s} hold WNS {hold:.1f} ps")
            elif hold_key in pending:
                print(f"FAIL  {hold_key:28s} hold met, remove its pending row")
                failed = True
            else:
                print(f"PASS  {hold_key:28s} hold WNS {hold:.1f} ps")
        wns = figures["wns"]
        tns = figures["tns"]
        if wns >= 0:
            status = "PASS"
            if key in pending:
                status = "FAIL"
                failed = True
                print(f"{status}  {key:28s} WNS {wns:.1f} ps met, remove its pending row")
                continue
        elif key in pending:
            status = "OPEN"
        else:
            status = "FAIL"
            failed = True
        print(f"{status}  {key:28s} WNS {wns:.1f} ps, TNS {tns:.1f} ps")
    print("SLACK CHECK " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
