#!/usr/bin/env python3
"""Run-dependent figures and tables of the integration notes, from one build folder and its view comparisons."""
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

INPUTS = [
    "flow/evm_analyzer/6_final.odb",
    "flow/evm_analyzer/6_final.gds",
    "flow/evm_analyzer/6_final.spef",
    "flow/evm_analyzer/4_cts_scan_chains.txt",
    "handoff/MANIFEST.txt",
    "handoff/evm_analyzer.gds",
    "handoff/evm_analyzer.lef",
    "handoff/evm_analyzer.v",
    "handoff/evm_analyzer_func.sdc",
    "handoff/evm_analyzer_slow.lib",
    "handoff/evm_analyzer_typical.lib",
    "handoff/evm_analyzer_fast.lib",
    "handoff/evm_analyzer_slow.spef",
    "handoff/evm_analyzer_typical.spef",
    "handoff/evm_analyzer_fast.spef",
    "signoff/evm_analyzer/report.json",
    "signoff/evm_analyzer/layout/final.v",
    "signoff/evm_analyzer/parasitics/SS.spef",
    "signoff/evm_analyzer/parasitics/TT.spef",
    "signoff/evm_analyzer/parasitics/FF.spef",
    "signoff/evm_analyzer/timing/func/SS/sta.tsv",
    "signoff/evm_analyzer/timing/func/SS/sta.tcl",
    "signoff/evm_analyzer/timing/func/SS/setup.rpt",
    "signoff/evm_analyzer/timing/func/TT/sta.tsv",
    "signoff/evm_analyzer/timing/func/TT/sta.tcl",
    "signoff/evm_analyzer/timing/func/FF/sta.tsv",
    "signoff/evm_analyzer/timing/func/FF/sta.tcl",
    "signoff/evm_analyzer/timing/func/FF/setup.rpt",
    "clockcheck/func-slow.txt",
    "clockcheck/func-typical.txt",
    "clockcheck/func-fast.txt",
    "clockcheck/func_model.sdc",
    "clockcheck/spef_origin.txt",
    "own/summary.txt",
    "own/check-scan.log",
    "own/power_sources.log",
    "power/power_ratios.txt",
]
OUTPUTS = ["handoff_compare/lef.txt", "handoff_compare/lef_bad.txt", "handoff_compare/liberty.txt",
           "handoff_compare/liberty_bad.txt", "handoff_compare/copies.txt", "handoff_compare/copies_bad.txt",
           "clock_slew_typical.txt"]

INTERFACE_NAMES = {
    "tone": "tone stream", "weight": "weight port", "eq": "equalized tones", "report": "report stream",
    "apb": "APB", "reset": "resets", "clock": "clocks", "scan": "scan",
}
PIN_ROWS = [("west", "tone"), ("west", "weight"), ("east", "eq"), ("east", "report"),
            ("south", "apb"), ("south", "reset"), ("south", "clock"), ("south", "scan")]
MODEL_ROWS = [
    ("tone_valid", "SS", "setup"), ("tone_valid", "FF", "setup"),
    ("tone_data[0]", "SS", "setup"), ("tone_data[0]", "FF", "setup"),
    ("weight_valid", "SS", "setup"), ("weight_valid", "FF", "setup"),
    ("report_ready", "SS", "setup"), ("apb_sel", "SS", "setup"), ("scan_in[0]", "SS", "setup"),
    ("eq_valid", "SS", "output"), ("eq_valid", "FF", "output"), ("eq_layer0[0]", "SS", "output"),
    ("report_data[0]", "SS", "output"), ("apb_rdata[0]", "SS", "output"), ("scan_out[0]", "SS", "output"),
]


def fail(message):
    sys.exit(f"FAIL integration_figures: {message}")


def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    return path


def read(path):
    return need(path).read_text(errors="replace")


def find(pattern, text, source, what, flags=0):
    match = re.search(pattern, text, flags)
    if not match:
        fail(f"no {what} in {source}")
    return match


def find_all(pattern, text, source, what):
    matches = list(re.finditer(pattern, text, re.M))
    if not matches:
        fail(f"no {what} in {source}")
    return matches


def number(value, digits=1):
    return f"{value:,.{digits}f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def heading(title):
    print()
    print(title)
    print("-" * len(title))


def item(report, check, name):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry["name"] == name:
            return entry
    fail(f"no item {check} {name} in the sign-off report")


def figure(report, name):
    if name not in report["figures"]:
        fail(f"no figure {name} in the sign-off report")
    return report["figures"][name]


# Sign-off verdict and margins
def signoff_summary(run, report):
    heading("Sign-off")
    summary = read(run / "own/summary.txt")
    verdict = find(r"^signoff: (.*)$", summary, run / "own/summary.txt", "sign-off verdict", re.M).group(1)
    print(f"verdict: {verdict}")
    print(f"report.json verdict {report['verdict']}, release {str(report['release']).lower()}, "
          f"not run: {', '.join(report['not_run']) or 'none'}")
    for line in summary.splitlines()[1:]:
        print(f"own check {line}")
    for kind in ("setup", "hold"):
        values = [f"{figure(report, f'{kind}_slack_func_{corner}_ns') * 1000:+.1f} ps at {corner}" for corner in ("SS", "TT", "FF")]
        print(f"{kind} (func): {', '.join(values)}")
        values = [f"{figure(report, f'{kind}_slack_shift_{corner}_ns') * 1000:+.1f} ps at {corner}" for corner in ("SS", "TT", "FF")]
        print(f"{kind} (shift): {', '.join(values)}")
    for corner in ("SS", "TT", "FF"):
        print(f"worst hold path at {corner}: {item(report, 'slack', f'hold/func/{corner}')['text']}")
    print(f"worst setup path at SS: {item(report, 'slack', 'setup/func/SS')['text']}")
    slews = []
    for corner in ("SS", "TT", "FF"):
        text = item(report, "electrical", f"slew/func/{corner}")["text"]
        worst = find(r"worst (\S+) ([\d.]+) ns \(at most ([\d.]+)\)", text, "the electrical check", "worst slew")
        slews.append((float(worst.group(2)) * 1000, float(worst.group(3)) * 1000, corner, worst.group(1)))
    value, limit, corner, pin = max(slews)
    print(f"max slew: {value:.1f} ps at {corner} at {pin}, limit {limit:.0f} ps, {limit - value:.1f} ps to spare")
    capacitance = max((item(report, "electrical", f"capacitance/func/{corner}")["text"] for corner in ("SS", "TT", "FF")),
                      key=lambda text: float(find(r"worst \S+ ([\d.]+) fF", text, "the electrical check", "capacitance").group(1)))
    print(f"max capacitance: {capacitance}")
    for corner in ("SS", "TT", "FF"):
        for clock in ("clk", "pclk"):
            print(f"{clock} port registers at {corner}: {item(report, 'clocks', f'port_skew/func/{corner}/{clock}')['text']}")
    print(f"register clock-pin slew at TT: {item(report, 'clocks', 'slew/func/TT')['text']}")


# Hand-off views against their sources
def views(run, compare):
    heading("Hand-off views")
    copies = read(compare / "copies.txt")
    results = {}
    for name in ("gds", "netlist", "spef-slow", "spef-typical", "spef-fast"):
        line = find(rf"^(PASS|FAIL) {name}: (.*)$", copies, compare / "copies.txt", f"result for {name}", re.M)
        results[name] = line.group(1)
        print(f"{name}: {line.group(0)}")
    lef = read(compare / "lef.txt")
    lef_items = find_all(r"^(PASS|FAIL) (lef [^:]*|pins [^:]*|obstructions): (.*)$", lef, compare / "lef.txt", "LEF results")
    for line in lef_items:
        print(f"lef {line.group(0)}")
    find(r"^compare_lef: the abstract matches the database$", lef, compare / "lef.txt", "passing verdict", re.M)
    liberty = read(compare / "liberty.txt")
    verdict = find(r"^compare_liberty: (\d+) arcs compared, (\d+) not compared$", liberty, compare / "liberty.txt",
                   "passing verdict", re.M)
    for line in re.findall(r"^not compared: .*$", liberty, re.M):
        print(line)
    spef_cell = "equal at SS, TT and FF apart from the date line" \
        if all(results[f"spef-{corner}"] == "PASS" for corner in CORNERS) else "differs, see copies.txt"
    rows = [
        ["evm_analyzer.gds", "equal" if results["gds"] == "PASS" else "differs"],
        ["evm_analyzer.lef", "no pin differs, every used layer is covered"],
        ["evm_analyzer.v", "equal" if results["netlist"] == "PASS" else "differs"],
        ["evm_analyzer_physical.v", "\\-"],
        ["evm_analyzer_*.sdc", "\\-"],
        ["evm_analyzer_*.spef", spef_cell],
        ["evm_analyzer_*.lib", f"{verdict.group(1)} arcs, no failure, {verdict.group(2)} not compared"],
    ]
    print(table(["view", "result"], rows))
    for name, pattern in (("lef_bad.txt", r"^FAIL pins by layer and rectangle: .*tone_valid.*$"),
                          ("liberty_bad.txt", r"^FAIL tone_valid (rise|fall) SS: no setup arc to clk in the model$"),
                          ("copies_bad.txt", r"^FAIL netlist: .*BUFx4_ASAP7_75t_L.*$")):
        line = find(pattern, read(compare / name), compare / name, "rejection of the broken view", re.M)
        print(f"bad input {name}: {line.group(0)}")
    origin = read(run / "clockcheck/spef_origin.txt").strip().splitlines()
    print(f"SPEF origin: {'; '.join(origin)}")
    drivers = len(re.findall(r"^\s*set_driving_cell", read(run / "clockcheck/func_model.sdc"), re.M))
    print(f"set_driving_cell lines in the model sessions' SDC (clockcheck/func_model.sdc): {drivers}")
    kept = len(re.findall(r"^\s*set_driving_cell", read(run / "handoff/evm_analyzer_func.sdc"), re.M))
    print(f"set_driving_cell lines in the hand-off func SDC: {kept}")
    if drivers:
        fail("the model sessions' SDC keeps a driving cell, so the models carry the clock driver")
    if not kept:
        fail("the hand-off func SDC has no driving cell")
    return lef


# Outline, pins, supply straps and obstructions
def outline(run, report, lef):
    heading("Outline and pins")
    size = find(r"^PASS lef size: .*$", lef, "lef.txt", "LEF size", re.M).group(0)
    print(size)
    print(find(r"^PASS pins by name: .*$", lef, "lef.txt", "pin count", re.M).group(0))
    print(find(r"^PASS pins by layer and rectangle: .*$", lef, "lef.txt", "pin rectangles", re.M).group(0))
    groups = {}
    singles = []
    for line in find_all(r"^pins (\w+) (\w+) (\S+): (\d+) pins(?: \(([^)]*)\))?, \d+ rectangles, ([\d.]+) to ([\d.]+) um, "
                         r"closest pitch (\S+) um", lef, "lef.txt", "pin groups"):
        edge, interface, layer, count, names, low, high, pitch = line.groups()
        if interface == "supply":
            continue
        entry = groups.setdefault((edge, interface), {"pins": 0, "layers": [], "low": [], "high": [], "pitch": []})
        entry["pins"] += int(count)
        entry["layers"].append(layer)
        entry["low"].append(float(low))
        entry["high"].append(float(high))
        if pitch != "-":
            entry["pitch"].append(float(pitch))
        if names and int(count) == 1:
            singles.append((float(low), names, layer, edge))
    rows = []
    for edge, interface in PIN_ROWS:
        entry = groups.get((edge, interface))
        if entry is None:
            fail(f"no {interface} pins on the {edge} edge in lef.txt")
        axis = "y" if edge in ("west", "east") else "x"
        if entry["pins"] <= 2:
            position = f"{axis} {', '.join(f'{value:.3f}' for value in sorted(entry['low']))}"
        else:
            position = f"{axis} {min(entry['low']):.3f} to {max(entry['high']):.3f}"
        pitch = f"{min(entry['pitch']):.3f}" if entry["pitch"] else "\\-"
        rows.append([edge, INTERFACE_NAMES[interface], entry["pins"], ", ".join(sorted(entry["layers"])), position, pitch])
    others = sorted(key for key in groups if key not in PIN_ROWS)
    for edge, interface in others:
        fail(f"pins of {interface} on the {edge} edge have no row in the notes")
    if not any(edge == "north" for edge, _ in groups):
        rows.append(["north", "none", 0, "\\-", "\\-", "\\-"])
    print(table(["edge", "interface", "pins", "layers", "position (um)", "pitch (um)"], rows))
    for position, name, layer, edge in sorted(singles):
        print(f"``{name}`` at x {position:.3f} um on {layer}")
    for edge in ("west", "east"):
        entries = [groups[key] for key in groups if key[0] == edge]
        pitches = sorted({value for entry in entries for value in entry["pitch"]})
        span = max(max(entry["high"]) for entry in entries) - min(min(entry["low"]) for entry in entries)
        print(f"{edge} edge: {sum(entry['pins'] for entry in entries)} pins within {span:.3f} um, "
              f"closest pitch per layer {' to '.join(f'{value:g}' for value in (pitches[0], pitches[-1]))} um")
    for layer in ("M4", "M5", "M6", "M7"):
        print(find(rf"^layer {layer}: .*$", lef, "lef.txt", f"track pitch of {layer}", re.M).group(0))

    # Supply straps, read from the abstract itself
    text = read(run / "handoff/evm_analyzer.lef")
    for net in ("VDD", "VSS"):
        block = find(rf"^  PIN {net}\n(.*?)^  END {net}$", text, "the LEF", f"pin {net}", re.M | re.S).group(1)
        layers = set(re.findall(r"LAYER (\S+) ;", block))
        rects = [tuple(float(value) for value in rect) for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block)]
        if not rects:
            fail(f"no rectangle in pin {net} of the LEF")
        widths = sorted({round(x1 - x0, 3) for x0, _, x1, _ in rects})
        spans = sorted({(y0, y1) for _, y0, _, y1 in rects})
        centres = sorted((x0 + x1) / 2 for x0, _, x1, _ in rects)
        pitch = min(b - a for a, b in zip(centres, centres[1:])) if len(centres) > 1 else 0
        print(f"supply {net}: {len(rects)} straps on {', '.join(sorted(layers))}, {', '.join(f'{w:g}' for w in widths)} um wide, "
              f"y {', '.join(f'{a:g} to {b:g}' for a, b in spans)} um, centres x {centres[0]:.3f} to {centres[-1]:.3f} um, pitch {pitch:g} um")
    print(find(r"^pins inside supply .*$", lef, "lef.txt", "supply straps", re.M).group(0))

    extents = {}
    for line in find_all(r"^obstruction (\S+): \d+ rectangles, (.*)$", lef, "lef.txt", "obstructions"):
        extents.setdefault(line.group(2), []).append(line.group(1))
    for extent, layers in extents.items():
        print(f"obstruction on {' '.join(sorted(layers))}: {extent}")
    print(find(r"^layers used: .*$", lef, "lef.txt", "layers used", re.M).group(0))
    print(find(r"^PASS obstructions: .*$", lef, "lef.txt", "obstruction coverage", re.M).group(0))
    die = figure(report, "die_width_um"), figure(report, "die_height_um")
    core = figure(report, "core_width_um"), figure(report, "core_height_um")
    print(f"rows inside the outline: {(die[0] - core[0]) / 2:.2f} um west and east, {(die[1] - core[1]) / 2:.2f} um south and north "
          f"(die {die[0]:g} x {die[1]:g} um, core {core[0]:g} x {core[1]:g} um)")


# Worst slack of each port interface
def port_slack(run):
    heading("Port slack")
    timing = run / "signoff/evm_analyzer/timing/func"
    result = subprocess.run([sys.executable, str(Path(__file__).with_name("interface_slack.py")), str(timing)],
                            capture_output=True, text=True)
    if result.returncode:
        fail(f"interface_slack.py: {result.stderr.strip() or result.stdout.strip()}")
    lines = [line.split("\t") for line in result.stdout.strip().splitlines()]
    if lines[0] != ["interface", "setup SS", "hold SS", "setup FF", "hold FF"]:
        fail(f"interface_slack.py gave an unexpected header: {lines[0]}")
    rows = [[row[0]] + [number(float(value)) for value in row[1:]] for row in lines[1:]]
    print(table(["interface", "setup SS", "hold SS", "setup FF", "hold FF"], rows))
    least = min(lines[1:], key=lambda row: float(row[1]))
    print(f"least setup at SS: {least[0]}, {float(least[1]):.1f} ps")
    least = min(lines[1:], key=lambda row: min(float(row[2]), float(row[4])))
    print(f"least hold: {least[0]}, {min(float(least[2]), float(least[4])):.1f} ps")

    # The worst path from or to a port, for naming the pin behind the least margins
    for corner, check in (("SS", "setup"), ("FF", "hold")):
        worst = None
        for line in read(timing / corner / "sta.tsv").splitlines():
            fields = line.split("\t")
            if fields[0] != "slack" or len(fields) != 7 or fields[2] not in (check, f"output {check}"):
                continue
            if "/" in fields[5] and "/" in fields[6]:
                continue
            if worst is None or float(fields[4]) < float(worst[4]):
                worst = fields
        if worst is None:
            fail(f"no {check} path at a port in the {corner} endpoint list")
        print(f"worst {check} path at a port at {corner}: {float(worst[4]) * 1000:.1f} ps, {worst[6]} to {worst[5]}")


# Timing models against the sign-off paths
def timing_model(run, compare):
    heading("Timing model")
    liberty = read(compare / "liberty.txt")
    rows = {}
    for line in find_all(r"^(\w+)\s+(\S+)\s+(SS|TT|FF)\s+(setup (?:rise|fall)|\w+ to (?:rise|fall))\s+"
                         r"(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$",
                         liberty, compare / "liberty.txt", "compared arcs"):
        interface, port, corner, arc, *values = line.groups()
        rows[(port, corner, arc)] = (interface, [float(value) for value in values])
    output = []
    for port, corner, kind in MODEL_ROWS:
        if kind == "setup":
            key = (port, corner, "setup rise")
        else:
            key = next((candidate for candidate in rows if candidate[:2] == (port, corner) and candidate[2].endswith(" to rise")), None)
        if key not in rows:
            fail(f"no compared rising arc of {port} at {corner} in liberty.txt")
        interface, (model, signoff, difference, variation, rest, _) = rows[key]
        if kind == "setup":
            arc = "setup (pclk)" if interface == "apb" else "setup"
        else:
            arc = f"{key[2].split()[0]} to output"
        output.append([port, corner, arc, f"{model:.1f}", f"{signoff:.1f}", f"{difference:.1f}", f"{variation:.1f}", f"{rest:.1f}"])
    print(table(["port", "corner", "arc", "model", "sign-off", "difference", "ocv", "rest"], output))
    print(f"arcs compared: {len(rows)}")
    on_pclk = lambda port: bool(re.match(r"apb_|scan_(in|out)\[8\]$", port))
    for corner in ("SS", "TT", "FF"):
        for clock in ("clk", "pclk"):
            for kind, label in (("setup", "inputs"), ("to", "outputs")):
                rests = [values[4] for (port, row_corner, arc), (_, values) in rows.items()
                         if row_corner == corner and f"{kind} " in f"{arc} " and on_pclk(port) == (clock == "pclk")]
                if not rests:
                    fail(f"no {clock} {label} compared at {corner} in liberty.txt")
                print(f"rest on {clock} {label} at {corner}: {min(rests):.1f} to {max(rests):.1f} ps")
    for pclk, label in ((False, "clk ports"), (True, "pclk ports")):
        worst = max(values[2] for (port, corner, _), (_, values) in rows.items() if corner == "SS" and on_pclk(port) == pclk)
        print(f"largest difference at SS on the {label}: {worst:.1f} ps")
    for line in find_all(r"^worst (SS|TT|FF) .*$", liberty, compare / "liberty.txt", "worst differences"):
        print(line.group(0))

    # The sign-off's driver of the clock port, at launch and capture of clk-to-clk paths
    for corner in ("SS", "FF"):
        report = read(run / f"signoff/evm_analyzer/timing/func/{corner}/setup.rpt")
        launch, capture = [], []
        for path in report.split("Startpoint:")[1:]:
            steps = re.findall(r"^\s*(?:\S+\s+){2,3}(-?[\d.]+)\s+(-?[\d.]+) [\^v] clk \(in\)$", path, re.M)
            if len(steps) == 2:
                launch.append(float(steps[0][0]) * 1000)
                capture.append(float(steps[1][0]) * 1000)
        if not launch:
            fail(f"no clk-to-clk path with the clk port's driver in setup.rpt at {corner}")
        print(f"clk port driver at {corner} in the sign-off's setup paths: {max(launch):.1f} ps late at launch, "
              f"{min(capture):.1f} ps early at capture ({len(launch)} paths)")
    return liberty


# Insertion delay at the registers and port registers, and the model's clock tree arcs
def clocks(run, liberty):
    heading("Clocks")
    ports = {}
    for name, corner in CORNERS.items():
        text = read(run / f"clockcheck/func-{name}.txt")
        for clock in ("clk", "pclk"):
            line = find(rf"^{clock} func {name} port registers: (\d+) .*latency ([\d.]+) to ([\d.]+) ps", text,
                        run / f"clockcheck/func-{name}.txt", f"{clock} port registers", re.M)
            ports[(clock, corner)] = (int(line.group(1)), float(line.group(2)), float(line.group(3)))
    rows = []
    for clock in ("clk", "pclk"):
        for corner in ("SS", "TT", "FF"):
            line = find(rf"^clock {clock} {corner}: (\d+) registers, mean ([\d.]+) ps, min ([\d.]+), max ([\d.]+), "
                        rf"model clock tree ([\d.]+) to ([\d.]+) ps$", liberty, "liberty.txt", f"{clock} insertion at {corner}", re.M)
            count, low, high = ports[(clock, corner)]
            rows.append([clock, corner, line.group(2), f"{line.group(3)} to {line.group(4)}", f"{low:.1f} to {high:.1f}",
                         f"{line.group(5)}, {line.group(6)}"])
        print(f"{clock}: {line.group(1)} registers in the mean, {count} port registers")
    print(table(["clock", "corner", "mean", "all registers", "port registers", "model arcs"], rows))


# Scan chains, flush and shift timing
def scan(run, report):
    heading("Scan")
    chains = []
    for line in find_all(r"^chain (\d+) domain (\w+) length (\d+)", read(run / "flow/evm_analyzer/4_cts_scan_chains.txt"),
                         "4_cts_scan_chains.txt", "scan chains"):
        chains.append((int(line.group(1)), line.group(2), int(line.group(3))))
    rows = []
    for index, domain, length in chains:
        if rows and rows[-1][1] == domain and rows[-1][2] == length:
            rows[-1][0][1] = index
        else:
            rows.append([[index, index], domain, length])
    output = []
    for (first, last), domain, length in rows:
        label = str(first) if first == last else f"{first}-{last}"
        ports = f"``scan_in[{first}]``, ``scan_out[{first}]``" if first == last else "``scan_in[i]``, ``scan_out[i]``"
        output.append([label, domain, number(length, 0), ports])
    print(table(["chain", "clock", "length", "ports"], output))
    longest = max(length for _, _, length in chains)
    print(f"chains: {len(chains)}, longest {number(longest, 0)}, full load {longest * 10 / 1000:.1f} us at 100 MHz")
    log = read(run / "own/check-scan.log")
    on_chains = int(find(r"^scan flops on chains (\d+)$", log, "check-scan.log", "flops on chains", re.M).group(1))
    outside = int(find(r"^flops without scan (\d+)$", log, "check-scan.log", "flops without scan", re.M).group(1))
    registers = int(figure(report, "registers"))
    print(f"flip-flops: {number(on_chains, 0)} on chains, {outside} outside, {number(registers, 0)} in the sign-off")
    for line in find_all(r"^simulation run \d+ chains matching .*$", log, "check-scan.log", "flush results"):
        print(line.group(0))
    print(find(r"^start state .*$", log, "check-scan.log", "start states", re.M).group(0))
    find(r"^SCAN PASS$", log, "check-scan.log", "passing flush", re.M)
    print("flush: SCAN PASS")
    print(f"shift setup at SS: {figure(report, 'setup_slack_shift_SS_ns') * 1000:,.1f} ps, "
          f"shift hold {figure(report, 'hold_slack_shift_SS_ns') * 1000:.1f} ps at SS, "
          f"{figure(report, 'hold_slack_shift_TT_ns') * 1000:.1f} ps at TT, {figure(report, 'hold_slack_shift_FF_ns') * 1000:.1f} ps at FF")
    print(f"worst shift setup path at SS: {item(report, 'slack', 'setup/shift/SS')['text']}")
    for corner in ("SS", "TT", "FF"):
        same = item(report, "slack", f"hold/shift/{corner}")["text"].split(", ", 1)[-1] == \
            item(report, "slack", f"hold/func/{corner}")["text"].split(", ", 1)[-1]
        print(f"worst shift hold path at {corner}: {'the same as in func' if same else item(report, 'slack', f'hold/shift/{corner}')['text']}")


# Power at TT, IR drop and feed points, totals for the chip
def power(run, report, instances):
    heading("Power")
    text = read(run / "power/power_ratios.txt")
    source = run / "power/power_ratios.txt"
    find(r"^PASS power ratios$", text, source, "passing verdict", re.M)
    print(find(r"^netlist .*$", text, source, "netlist and corner", re.M).group(0))
    windows = {}
    rows = []
    for window, label in (("full", "full load"), ("quarter", "quarter load"), ("idle", "idle")):
        span = find(rf"^{window} window: (\d+) ns to (\d+) ns", text, source, f"{window} window", re.M)
        total = find(rf"^{window} power: ([\d.]+) mW standard cells, ([\d.]+) mW macros, ([\d.]+) mW total", text, source,
                     f"{window} power", re.M)
        split = find(rf"^{window} standard cells by group: ([\d.]+) mW sequential, ([\d.]+) mW combinational, ([\d.]+) mW clock",
                     text, source, f"{window} groups", re.M)
        windows[window] = [float(value) for value in total.groups()]
        print(f"{window} window: {(int(span.group(2)) - int(span.group(1))) / 1000:.3f} us")
        rows.append([label, *split.groups(), *total.groups()])
    print(table(["window", "sequential", "combinational", "clock", "standard cells", "macros", "total"], rows))
    for line in find_all(r"^(idle|quarter) / full: .*$", text, source, "ratios"):
        print(line.group(0))
    for window, label in (("full", "full load"), ("quarter", "quarter load"), ("idle", "idle")):
        print(f"{instances} instances at {label}: {windows[window][2] * instances:,.1f} mW")

    print(f"IR analysis load: {item(report, 'power', 'total')['text']}, {figure(report, 'macro_power_mw'):.2f} mW of it in the macros")
    print(f"{instances} instances at the IR analysis's load: {figure(report, 'power_mw') * instances:,.0f} mW")
    for net in ("VDD", "VSS"):
        print(f"static IR drop {net}: {item(report, 'ir', f'drop/{net}')['text']}")
    notes = " ".join(report["checks"]["ir"].get("notes", []))
    sources = read(run / "own/power_sources.log")
    for net in ("VDD", "VSS"):
        pads = find(rf"^{net}: (\d+) pads, (\d+) feed points$", sources, "power_sources.log", f"{net} feed points", re.M)
        used = find(rf"{net} at the (\d+) points", notes, "the IR check's notes", f"{net} points")
        if used.group(1) != pads.group(2):
            fail(f"the IR check used {used.group(1)} {net} points, the grid gives {pads.group(2)}")
        print(f"feed points {net}: {pads.group(1)} pads, {pads.group(2)} points, as the IR check used them")


# Lane latency on RTL and on the final netlist
def latency(run, report):
    heading("Lane latency")
    low, high = figure(report, "bench_lane_latency_min"), figure(report, "bench_lane_latency_max")
    print(f"RTL bench: lane latency {low:g} to {high:g} cycles, spread {figure(report, 'lane_latency_spread'):g}")
    logs = sorted((run / "signoff/evm_analyzer/gatesim/final").glob("run.*.log"))
    values = {}
    for log in logs:
        for name, value in re.findall(r"^FIGURE (lane_latency_(?:min|max)) (\d+)$", log.read_text(errors="replace"), re.M):
            values.setdefault(log.name, set()).add(int(value))
    if not values:
        fail("no lane latency figure in the final netlist's gate-level logs")
    seen = sorted(set().union(*values.values()))
    runs = sorted({name.split(".")[1] for name in values})
    print(f"final netlist: {len(values)} of {len(logs)} gate-level runs report lane latency ({', '.join(runs)}), values {seen}")
    gatesim = report["checks"].get("gatesim", {})
    tests = [entry for entry in gatesim.get("items", []) if entry["name"].startswith("final/")]
    if not tests:
        fail("no gate-level test on the final netlist in the sign-off report")
    passed = [entry for entry in tests if entry["status"] == "pass"]
    print(f"gate-level tests passed on the final netlist: {len(passed)} of {len(tests)}, {tests[0]['text']}")


# Items the notes list as open
def open_items(run, work):
    heading("Open items")
    text = read(run / "clockcheck/func-typical.txt")
    for kind in ("registers", "clock gates", "SRAM macros"):
        print(find(rf"^func typical clock-pin slew at {kind}: .*$", text, "func-typical.txt", f"clock-pin slew at {kind}", re.M).group(0))
    for line in re.findall(r"^FAIL .*$", text, re.M):
        print(line)

    # The same check again on the final layout, with the count over the limit
    source = work / "clock_slew_typical.txt"
    text = read(source)
    for kind in ("registers", "clock gates", "SRAM macros"):
        print(find(rf"^func typical clock-pin slew at {kind} above 60 ps: .*$", text, source, f"count at {kind}", re.M).group(0))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="the build folder of one run")
    parser.add_argument("--work", type=Path, help="the folder of make integration-figures with its comparisons of that run")
    parser.add_argument("--inputs", action="store_true", help="only check that every report the figures need is there")
    parser.add_argument("--instances", type=int, default=20)
    args = parser.parse_args()

    missing = [name for name in INPUTS if not (args.run / name).is_file() or not (args.run / name).stat().st_size]
    if missing:
        fail(f"{args.run} lacks {', '.join(missing)}")
    if args.inputs:
        print(f"integration_figures: every report is in {args.run}")
        return
    if args.work is None:
        fail("name the folder of the comparisons with --work")
    missing = [name for name in OUTPUTS if not (args.work / name).is_file()]
    if missing:
        fail(f"{args.work} lacks {', '.join(missing)}")
    compare = args.work / "handoff_compare"

    report = json.loads(read(args.run / "signoff/evm_analyzer/report.json"))
    print(f"Figures of {args.run.resolve()}")
    signoff_summary(args.run, report)
    lef = views(args.run, compare)
    outline(args.run, report, lef)
    port_slack(args.run)
    liberty = timing_model(args.run, compare)
    clocks(args.run, liberty)
    scan(args.run, report)
    power(args.run, report, args.instances)
    latency(args.run, report)
    open_items(args.run, args.work)


if __name__ == "__main__":
    main()
