#!/usr/bin/env python3
"""Idle and quarter-load standard-cell power as shares of full load, from gate-level activity of the bench's power run."""
import argparse
import concurrent.futures
import glob
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import time

WINDOWS = ("full", "quarter", "idle")
LIMITS = {"idle": 0.15, "quarter": 0.40}
MIN_ANNOTATED = 0.90
SCOPE = "power_dump/bench/dut"
BENCH_TOP = "evm_analyzer_tb"
CELL_MODELS = ["tb/cells/ICGx1_ASAP7_75t_L.sv"]
MACRO_MODELS = ["tb/macros/fakeram7_256x256.sv", "tb/macros/fakeram_256x128.sv", "tb/macros/fakeram7_64x256.sv"]
SIM_TIMEOUT = 3600
STA_TIMEOUT = 1800


class CheckError(Exception):
    pass


def run(command, log, timeout, env=None):
    started = time.time()
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")
    return time.time() - started


def digest(paths, extra):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, "rb") as data:
            hasher.update(hashlib.sha256(data.read()).digest())
    return hasher.hexdigest()


def verilate(top, sources, folder, threads, flags, log):
    """Builds a bench binary unless one from the same sources and flags exists."""
    binary = os.path.join(folder, f"V{top}")
    stamp = os.path.join(folder, "sources.sha256")
    key = digest(sources, " ".join(flags))
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == key:
        return None
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", top, "-Mdir", folder] + flags + sources
    seconds = run(command, log, SIM_TIMEOUT)
    with open(stamp, "w") as out:
        out.write(key)
    return seconds


def window_times(log):
    figures = {}
    with open(log) as text:
        lines = text.read().splitlines()
    for line in lines:
        match = re.match(r"FIGURE (\w+)_(start|end)_ns (\d+)$", line)
        if match:
            figures[f"{match.group(1)}_{match.group(2)}"] = int(match.group(3))
    if "BENCH PASS" not in lines:
        raise CheckError(f"the RTL power run did not pass, see {log}")
    times = {}
    for window in WINDOWS:
        if f"{window}_start" not in figures or f"{window}_end" not in figures:
            raise CheckError(f"the RTL power run printed no {window} window, see {log}")
        times[window] = (figures[f"{window}_start"], figures[f"{window}_end"])
    return times


def simulate(binary, start, end, folder):
    """One gate-level run up to the window's end, with its activity from the window's start."""
    name = f"window_{start}_{end}"
    raw = os.path.join(folder, f"{name}_raw.saif")
    log = os.path.join(folder, f"{name}.log")
    key = os.path.join(folder, f"{name}.sha256")
    binary_key = digest([binary] + sorted(glob.glob("tests/cases/power/*")), "")
    if os.path.exists(raw) and os.path.exists(key) and open(key).read() == binary_key:
        return raw, None
    seconds = run([binary, "+test=power", "+period_ns=0.941", f"+power_start_ns={start}", f"+power_end_ns={end}",
                   f"+power_file={raw}"], log, SIM_TIMEOUT)
    with open(log) as text:
        output = text.read()
    if "POWER window done" not in output:
        raise CheckError(f"the run for {start} to {end} ns stopped before the window ended, see {log}")
    if re.search(r"MISMATCH|BENCH FAIL|POWER FAIL", output):
        raise CheckError(f"the run for {start} to {end} ns on the netlist reported mismatches, see {log}")
    if not re.search(rf"^FIGURE \w+_start_ns {start}$", output, re.M):
        raise CheckError(f"the run on the netlist marked no window start at {start} ns, see {log}")
    with open(key, "w") as out:
        out.write(binary_key)
    return raw, seconds


def window_saif(raw, start, end, path):
    """Verilator's SAIF counts time from zero; keep only the window's span, in which its toggles were counted."""
    span = (end - start) * 1000
    duration = re.compile(r"\(DURATION \d+\)")
    levels = re.compile(r"\(T0 \d+\) \(T1 (\d+)\)")
    output_valid = re.compile(r"^\s*\(eq_valid \(.*\(TC (\d+)\)\)$")
    found = False
    toggles = None
    with open(raw) as source, gzip.open(path, "wt", compresslevel=1) as out:
        for line in source:
            if "(DURATION" in line:
                line = duration.sub(f"(DURATION {span})", line)
                found = True
            elif "(T1 " in line:
                line = levels.sub(lambda m: f"(T0 {span - int(m.group(1))}) (T1 {m.group(1)})", line)
                match = output_valid.match(line)
                if match and toggles is None:
                    toggles = int(match.group(1))
            out.write(line)
    if not found or toggles is None:
        raise CheckError(f"{raw} has no DURATION or no eq_valid")
    return toggles // 2


def power(window, saif, options, folder):
    log = os.path.join(folder, f"{options.name}_{window}.log")
    env = dict(os.environ, POWER_ODB=options.odb, POWER_SPEF=options.spef or "", POWER_SAIF=saif,
               POWER_SCOPE=SCOPE, FLOW_HOME=options.flow_home, QT_QPA_PLATFORM="offscreen")
    seconds = run(["openroad", "-no_init", "-exit", "-threads", "1", "scripts/power_window.tcl"], log, STA_TIMEOUT, env)
    with open(log) as text:
        output = text.read()
    counts = {}
    table = re.search(r"^Annotated \d+ pin activities\.\n((?:\s*\w+\s+\d+\n)+)", output, re.M)
    if table:
        counts = {m.group(1): int(m.group(2)) for m in re.finditer(r"(\w+)\s+(\d+)", table.group(1))}
    rows = {m.group(1): float(m.group(2)) for m in
            re.finditer(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)", output, re.M)}
    groups = {"Sequential", "Combinational", "Clock", "Macro", "Total"}
    if "saif" not in counts or "unannotated" not in counts or not groups <= set(rows):
        raise CheckError(f"no activity annotation or power report in {log}")
    annotated = counts["saif"] / sum(counts.values())
    total = rows["Total"] * 1000.0
    macros = rows["Macro"] * 1000.0
    return {"total_mw": total, "macro_mw": macros, "cell_mw": total - macros, "annotated": annotated,
            "seconds": seconds, "sequential_mw": rows["Sequential"] * 1000.0,
            "combinational_mw": rows["Combinational"] * 1000.0, "clock_mw": rows["Clock"] * 1000.0}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--out", default="build/power")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--idle-as", choices=WINDOWS, default="idle",
                        help="take the idle window's times from another window (for the broken-input run)")
    parser.add_argument("--name", default="power_ratios", help="name of the summary and of the power logs")
    options = parser.parse_args()
    threads = max(1, min(options.threads, 4))
    folder = options.out
    os.makedirs(folder, exist_ok=True)
    summary_path = os.path.join(folder, f"{options.name}.txt")
    if os.path.exists(summary_path):
        os.remove(summary_path)
    lines = []
    failures = []

    def note(text):
        lines.append(text)
        print(text, flush=True)

    try:
        for path in [options.netlist, options.odb] + ([options.spef] if options.spef else []):
            if not os.path.exists(path):
                raise CheckError(f"{path} does not exist")
        with open("design.json") as text:
            design = json.load(text)
        rtl = design["files"]
        bench = design["bench"]["files"]

        # Window times from a run of the RTL
        seconds = verilate(BENCH_TOP, rtl + bench + MACRO_MODELS + CELL_MODELS, os.path.join(folder, "rtl"),
                           threads, [], os.path.join(folder, "rtl_build.log")) or 0.0
        rtl_log = os.path.join(folder, "rtl_power.log")
        seconds += run([os.path.join(folder, "rtl", f"V{BENCH_TOP}"), "+test=power", "+period_ns=0.941"], rtl_log, 600)
        times = window_times(rtl_log)
        times["idle"] = times[options.idle_as]
        note(f"RTL run for the window times: {seconds:.0f} s")

        # Gate-level bench with models of the kit cells
        cells = os.path.join(folder, "cells.sv")
        run([sys.executable, "scripts/power_cells.py", options.netlist, cells, "--own"] + CELL_MODELS,
            os.path.join(folder, "cells.log"), 600)
        sources = [cells] + CELL_MODELS + MACRO_MODELS + [options.netlist] + bench + ["tb/power_dump.sv"]
        seconds = verilate("power_dump", sources, os.path.join(folder, "gate"), threads,
                           ["--trace-saif", "--trace-underscore"], os.path.join(folder, "gate_build.log"))
        note(f"gate-level build: {'reused' if seconds is None else f'{seconds:.0f} s'}")
        binary = os.path.join(folder, "gate", "Vpower_dump")

        # One run per distinct window, side by side
        spans = sorted(set(times.values()))
        with concurrent.futures.ThreadPoolExecutor(max_workers=min(threads, 3)) as pool:
            runs = {span: pool.submit(simulate, binary, *span, folder) for span in spans}
            raws = {span: runs[span].result() for span in spans}
        for window in WINDOWS:
            start, end = times[window]
            raw, seconds = raws[times[window]]
            tones = window_saif(raw, start, end, os.path.join(folder, f"{options.name}_{window}.saif.gz"))
            took = "reused" if seconds is None else f"{seconds:.0f} s"
            note(f"{window} window: {start} ns to {end} ns, {tones} equalized tones, gate-level run {took}")
            # The bench checks every output that leaves, so a netlist that sends none would pass it unseen.
            if window != "idle" and tones == 0:
                raise CheckError(f"the netlist sent no equalized tone in the {window} window")

        # Power of each window at the typical corner
        with concurrent.futures.ThreadPoolExecutor(max_workers=min(threads, 3)) as pool:
            runs = {w: pool.submit(power, w, os.path.join(folder, f"{options.name}_{w}.saif.gz"), options, folder)
                    for w in WINDOWS}
            results = {w: runs[w].result() for w in WINDOWS}
    except CheckError as error:
        note(f"FAIL power ratios cannot run: {error}")
        with open(summary_path, "w") as out:
            out.write("\n".join(lines) + "\n")
        return 1

    parasitics = options.spef if options.spef else f"estimated from the placement of {options.odb}"
    note(f"netlist {options.netlist}, parasitics {parasitics}, typical corner")
    for window in WINDOWS:
        result = results[window]
        note(f"{window} power: {result['cell_mw']:.3f} mW standard cells, {result['macro_mw']:.3f} mW macros, "
                     f"{result['total_mw']:.3f} mW total (report {result['seconds']:.0f} s)")
        note(f"{window} standard cells by group: {result['sequential_mw']:.3f} mW sequential, "
                     f"{result['combinational_mw']:.3f} mW combinational, {result['clock_mw']:.3f} mW clock")
    for window in WINDOWS:
        share = results[window]["annotated"]
        note(f"{window} activity annotated: {100 * share:.1f}% of pins")
        if share < MIN_ANNOTATED:
            failures.append(f"FAIL annotation {window}: {100 * share:.1f}% of pins annotated, below "
                            f"{100 * MIN_ANNOTATED:.0f}%")
    full = results["full"]
    for window, limit in LIMITS.items():
        cell = results[window]["cell_mw"] / full["cell_mw"]
        total = results[window]["total_mw"] / full["total_mw"]
        note(f"{window} / full: {100 * cell:.1f}% standard cells (limit {100 * limit:.0f}%), "
                     f"{100 * total:.1f}% with macros")
        if cell > limit:
            failures.append(f"FAIL {window} power: {100 * cell:.1f}% of full load, above {100 * limit:.0f}%")

    for line in failures if failures else ["PASS power ratios"]:
        note(line)
    with open(summary_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
