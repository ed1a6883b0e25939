#!/usr/bin/env python3
# ============================================================================
# check_scan.py : scan chain lengths and balance over the unit
# ============================================================================

import argparse
import sys


def read_chains(path):
    lengths = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "chain" and fields[-1].isdigit():
                lengths.append(int(fields[-1]))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", help="NAME=CHAINS_FILE=COPIES")
    parser.add_argument("--limit", type=int, default=1000)
    parser.add_argument("--balance-pct", type=float, default=5.0)
    arguments = parser.parse_args()

    lengths = []
    failed = False
    for item in arguments.levels:
        name, path, copies = item.split("=")
        try:
            chains = read_chains(path)
        except OSError as error:
            print(f"FAIL  {name}: {error}")
            failed = True
            continue
        if not chains:
            print(f"FAIL  {name}: no chain in {path}")
            failed = True
            continue
        print(f"      {name}: {len(chains)} chains of {min(chains)} to {max(chains)} flops, {copies} copies")
        lengths += chains * int(copies)
    if not lengths or failed:
        print("SCAN CHECK FAIL")
        return 1

    longest = max(lengths)
    shortest = min(lengths)
    spread = 100.0 * (longest - shortest) / longest
    status = "PASS" if longest <= arguments.limit else "FAIL"
    failed |= status == "FAIL"
    print(f"{status}  longest chain       {longest} flops (at most {arguments.limit})")
    status = "PASS" if spread <= arguments.balance_pct else "FAIL"
    failed |= status == "FAIL"
    print(f"{status}  balance             {len(lengths)} chains, {shortest} to {longest}, {spread:.1f}% (at most {arguments.balance_pct:g}%)")
    print("SCAN CHECK " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
