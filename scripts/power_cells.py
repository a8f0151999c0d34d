#!/usr/bin/env python3
"""Zero-delay simulation models of the kit cells that a netlist uses, written from the kit's Liberty."""
import argparse
import glob
import gzip
import os
import re
import sys

GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("LVT", "SLVT")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
HEADER = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def liberty_files(kit):
    files = []
    for vt in THRESHOLDS:
        for group in GROUPS:
            found = sorted(glob.glob(f"{kit}/lib/NLDM/asap7sc7p5t_{group}_{vt}_TT_nldm_2*"))
            if not found:
                sys.exit(f"FAIL cell models: no TT Liberty for {group} {vt} under {kit}")
            files.append(found[0])
    return files


def read_cells(path, wanted):
    """Pins, directions, functions and state groups of the wanted cells, from one Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    stack = []
    cell = None
    with opener(path, "rt") as text:
        for line in text:
            header = HEADER.match(line)
            if header:
                kind, args = header.group(1), header.group(2).replace('"', "").strip()
                stack.append((kind, args))
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "state": None, "gating": None} if args in wanted else None
                    if cell is not None:
                        cells[args] = cell
                elif cell is not None and len(stack) == 3:
                    if kind == "pin":
                        cell["pins"][args] = {}
                    elif kind in ("ff", "latch"):
                        cell["state"] = {"kind": kind, "vars": [v.strip() for v in args.split(",")]}
                closes = line.count("}") - 1
            else:
                closes = line.count("}") - line.count("{")
                if cell is not None and len(stack) == 3:
                    attribute = ATTRIBUTE.match(line)
                    kind, args = stack[2]
                    if attribute and kind == "pin":
                        cell["pins"][args][attribute.group(1)] = attribute.group(2).strip()
                    elif attribute and kind in ("ff", "latch"):
                        cell["state"][attribute.group(1)] = attribute.group(2).strip()
                elif cell is not None and len(stack) == 2:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and attribute.group(1) == "clock_gating_integrated_cell":
                        cell["gating"] = attribute.group(2).strip()
            for _ in range(max(closes, 0)):
                if stack:
                    stack.pop()
            if len(stack) < 2:
                cell = None
    return cells


def expression(function):
    """Liberty Boolean function to a SystemVerilog expression."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return {"1": "1'b1", "0": "1'b0"}.get(text.strip(), text)


def edge(condition):
    """Event and active test of an asynchronous clear or preset given as X or !X."""
    signal = condition.strip().lstrip("!").strip()
    if condition.strip().startswith("!"):
        return f"negedge {signal}", f"!{signal}"
    return f"posedge {signal}", signal


def model(name, cell):
    pins = cell["pins"]
    inputs = [p for p, a in pins.items() if a.get("direction") == "input"]
    outputs = [p for p, a in pins.items() if a.get("direction") == "output"]
    ports = [f"  input  logic {p}" for p in inputs] + [f"  output logic {p}" for p in outputs]
    lines = [f"module {name} ("] + [",\n".join(ports)] + [");"] if ports else [f"module {name};"]
    state = cell["state"]

    # Clock gates
    if cell["gating"]:
        if cell["gating"] != "latch_posedge_precontrol" or set(inputs) != {"CLK", "ENA", "SE"}:
            sys.exit(f"FAIL cell models: clock gate {name} of kind {cell['gating']} has no model")
        lines += ["  logic enable_latch;", "  always_latch begin", "    if (!CLK) begin",
                  "      enable_latch = ENA | SE;", "    end", "  end",
                  f"  assign {outputs[0]} = CLK & enable_latch;"]

    # Flip-flops and latches
    elif state:
        kind = state["kind"]
        variable, inverse = state["vars"]
        lines.append(f"  logic {variable};")
        if kind == "ff":
            events = [f"posedge {state['clocked_on'].strip()}"] if not state["clocked_on"].strip().startswith("!") \
                else [f"negedge {state['clocked_on'].strip()[1:]}"]
            branches = []
            clear = edge(state["clear"]) if "clear" in state else None
            preset = edge(state["preset"]) if "preset" in state else None
            if clear and preset:
                both = state.get("clear_preset_var1", "L")
                value = {"L": "1'b0", "H": "1'b1"}.get(both)
                if value is None:
                    sys.exit(f"FAIL cell models: {name} has clear_preset_var1 {both}")
                branches.append((f"{clear[1]} && {preset[1]}", value))
            for asynchronous, value in ((clear, "1'b0"), (preset, "1'b1")):
                if asynchronous:
                    events.append(asynchronous[0])
                    branches.append((asynchronous[1], value))
            lines.append(f"  always_ff @({' or '.join(events)}) begin")
            keyword = "if"
            for condition, value in branches:
                lines += [f"    {keyword} ({condition}) begin", f"      {variable} <= {value};", "    end"]
                keyword = "else if"
            if branches:
                lines += ["    else begin", f"      {variable} <= {expression(state['next_state'])};", "    end"]
            else:
                lines.append(f"    {variable} <= {expression(state['next_state'])};")
            lines.append("  end")
        else:
            if "clear" in state or "preset" in state:
                sys.exit(f"FAIL cell models: latch {name} with clear or preset has no model")
            lines += ["  always_latch begin", f"    if ({expression(state['enable'])}) begin",
                      f"      {variable} = {expression(state['data_in'])};", "    end", "  end"]
        if any(inverse in pins[o].get("function", "") for o in outputs):
            lines.append(f"  wire {inverse} = ~{variable};")
        for output in outputs:
            lines.append(f"  assign {output} = {expression(pins[output]['function'])};")

    # Combinational cells
    else:
        for output in outputs:
            function = pins[output].get("function")
            if function is None:
                sys.exit(f"FAIL cell models: output {output} of {name} has no function")
            lines.append(f"  assign {output} = {expression(function)};")

    return "\n".join(lines + ["endmodule", ""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7"))
    parser.add_argument("--own", nargs="*", default=[], help="model files whose modules are not generated")
    options = parser.parse_args()

    with open(options.netlist) as text:
        netlist = text.read()
    used = {m.group(1) for m in INSTANCE.finditer(netlist) if CELL_SUFFIX.search(m.group(1))}
    if not used:
        sys.exit(f"FAIL cell models: no kit cell found in {options.netlist}")
    owned = set()
    for path in options.own:
        with open(path) as text:
            owned |= set(re.findall(r"^\s*module\s+(\w+)", text.read(), re.M))
    wanted = used - owned

    cells = {}
    for path in liberty_files(options.kit):
        cells.update(read_cells(path, wanted))

    # Physical-only cells have no Liberty view and no pins
    physical = [c for c in wanted - set(cells) if c.startswith(("TAPCELL", "FILLER", "DECAP"))]
    missing = wanted - set(cells) - set(physical)
    if missing:
        sys.exit(f"FAIL cell models: no Liberty cell for {', '.join(sorted(missing))}")

    with open(options.output, "w") as out:
        out.write(f"// Generated by scripts/power_cells.py from the ASAP7 TT Liberty for {options.netlist}\n")
        out.write("// verilator lint_off DECLFILENAME\n// verilator lint_off UNUSEDSIGNAL\n")
        for name in sorted(physical):
            out.write(f"module {name};\nendmodule\n")
        for name in sorted(cells):
            out.write(model(name, cells[name]))
    print(f"cell models: {len(cells)} from Liberty, {len(physical)} physical, {len(used & owned)} own")


if __name__ == "__main__":
    main()
