#!/usr/bin/env python3
"""Compares the schedule constants and seed table of rtl/tone_lane.sv with scripts/lane_schedule.py."""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import lane_schedule  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
LANE = ROOT / "rtl" / "tone_lane.sv"
PACKAGE = ROOT / "rtl" / "evm_pkg.sv"

CONSTANT = re.compile(r"localparam\s+int\s+([TM]_[A-Z0-9_]+)\s*(\[\s*\d+\s*\])?\s*=\s*([^;]+);")
SEED = re.compile(r"(6'd(\d+)|default)\s*:\s*return\s+17'd(\d+);")


def values(text):
    text = text.strip()
    if text.startswith("'{"):
        return [int(value) for value in text[2:-1].split(",")]
    return [int(text)]


def main():
    lane = LANE.read_text()
    found = {name: values(value) for name, _, value in CONSTANT.findall(lane)}
    schedule, _, _, _, _ = lane_schedule.solve()

    expected = {}
    for task in schedule.problem.tasks:
        expected["T_" + task.name.upper()] = [schedule.start[task.name]]
        if task.roles:
            mapping = schedule.assign[task.name]
            expected["M_" + task.name.upper()] = [mapping[role] for role in task.roles]

    errors = []
    for name, value in expected.items():
        if name not in found:
            errors.append(f"{name} is missing from {LANE.name}")
        elif found[name] != value:
            errors.append(f"{name} is {found[name]} in {LANE.name}, the schedule has {value}")
    for name in found:
        if name not in expected and name.startswith("M_"):
            errors.append(f"{name} in {LANE.name} is not an operation of the schedule")

    multipliers = re.search(r"localparam\s+int\s+MULTIPLIERS\s*=\s*(\d+);", lane)
    if not multipliers or int(multipliers.group(1)) != schedule.multipliers:
        errors.append(f"MULTIPLIERS differs from the schedule's {schedule.multipliers}")
    lane_out = re.search(r"localparam\s+int\s+LANE_OUT\s*=\s*(\d+);", PACKAGE.read_text())
    if not lane_out or int(lane_out.group(1)) != schedule.lane_out():
        errors.append(f"LANE_OUT in {PACKAGE.name} differs from the schedule's {schedule.lane_out()}")

    seeds = {63 if label == "default" else int(index): int(value) for label, index, value in SEED.findall(lane)}
    for index, value in enumerate(lane_schedule.seed_table()):
        if seeds.get(index) != value:
            errors.append(f"seed {index} is {seeds.get(index)} in {LANE.name}, the formula gives {value}")

    for error in errors:
        print("check_lane_schedule:", error, file=sys.stderr)
    if errors:
        return 1
    print(f"check_lane_schedule: {len(expected)} constants, LANE_OUT {schedule.lane_out()} "
          f"and 64 seeds match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
