#!/usr/bin/env python3
"""Worst slack of each port interface, from the sign-off's endpoint lists in one mode."""
import argparse
import re
import sys
from pathlib import Path

INTERFACES = [
    ("tone stream", r"tone_"),
    ("weight port", r"weight_"),
    ("equalized tones", r"eq_"),
    ("report stream", r"report_"),
    ("APB", r"apb_|scan_(in|out)\[8\]$"),
    ("scan (func)", r"scan_(in|out)\[[0-7]\]$"),
]
CHECKS = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}


def interface_of(name):
    for label, pattern in INTERFACES:
        if re.match(pattern, name):
            return label
    return None


def worst_slacks(table):
    worst = {}
    rows = 0
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            sys.exit(f"interface_slack: {table}: unparsed line: {line}")
        _, delay, check, _, slack, endpoint, startpoint = fields
        if check not in CHECKS.get(delay, ()):
            continue
        rows += 1
        for pin in (startpoint, endpoint):
            # Ports have no instance part
            if "/" in pin:
                continue
            label = interface_of(pin)
            if label is None:
                continue
            key = (label, delay)
            value = float(slack) * 1000.0
            worst[key] = min(worst.get(key, value), value)
    if not rows:
        sys.exit(f"interface_slack: {table}: no setup or hold rows")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", type=Path, help="the sign-off's timing folder of one mode, such as build/signoff/evm_analyzer/timing/func")
    parser.add_argument("--corners", default="SS,FF")
    args = parser.parse_args()
    corners = args.corners.split(",")
    results = {}
    for corner in corners:
        table = args.timing / corner / "sta.tsv"
        if not table.is_file():
            sys.exit(f"interface_slack: {table} does not exist")
        results[corner] = worst_slacks(table)
    header = ["interface"] + [f"{check} {corner}" for corner in corners for check in ("setup", "hold")]
    print("\t".join(header))
    for label, _ in INTERFACES:
        row = [label]
        for corner in corners:
            for delay in ("max", "min"):
                value = results[corner].get((label, delay))
                if value is None:
                    sys.exit(f"interface_slack: no {delay} path at {corner} starts or ends at the {label}")
                row.append(f"{value:.1f}")
        print("\t".join(row))


if __name__ == "__main__":
    main()
