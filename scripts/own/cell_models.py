#!/usr/bin/env python3
# Cell models from Liberty
import argparse
import glob
import gzip
import os
import re
import sys


LOW = "1'b0"


# Print progress
def log(message):
    print(f"cell models: {message}", flush=True)


# Stop with a message
def fail(message):
    print(f"cell models: FAIL {message}", flush=True)
    sys.exit(1)


# Collect the cell masters of the netlists
def netlist_masters(paths):
    masters = set()
    instance = re.compile(r"^\s*(\S+_ASAP7_75t_\S+)\s+\S+\s*\(")
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
        with open(path) as netlist:
            for line in netlist:
                match = instance.match(line)
                if match:
                    masters.add(match.group(1))
    return masters


# Read the groups that the models need
def read_liberty(path, wanted, cells):
    opener = gzip.open if path.endswith(".gz") else open
    group = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    depth = 0
    cell = None
    inner = None
    with opener(path, "rt") as liberty:
        for line in liberty:
            match = group.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                if depth == 1 and kind == "cell":
                    cell = None
                    if name in wanted and name not in cells:
                        cell = {"name": name, "pins": {}, "ff": None, "latch": None, "icg": None}
                        cells[name] = cell
                elif depth == 2 and cell is not None:
                    if kind == "pin":
                        inner = {"kind": "pin", "name": name}
                        cell["pins"][name] = inner
                    elif kind in ("ff", "latch"):
                        inner = {"kind": kind, "vars": [v.strip() for v in name.split(",")]}
                        cell[kind] = inner
                    else:
                        inner = None
            elif cell is not None:
                match = attribute.match(line)
                if match:
                    key, value = match.group(1), match.group(2).strip()
                    if depth == 2 and key == "clock_gating_integrated_cell":
                        cell["icg"] = value
                    elif depth == 3 and inner is not None:
                        inner[key] = value
            depth += line.count("{") - line.count("}")
            if depth < 3:
                inner = None


# Translate a Liberty function to Verilog
def expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = peek()
        if token == "!":
            take()
            result = f"~{primary()}"
        elif token == "(":
            take()
            result = f"({sum_term()})"
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            take()
            result = f"1'b{token}"
        elif token and re.match(r"[A-Za-z_]", token):
            result = take()
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def xor_term():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def product():
        result = xor_term()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            result = f"{result} & {xor_term()}"
        return result

    def sum_term():
        result = product()
        while peek() in ("+", "|"):
            take()
            result = f"{result} | {product()}"
        return result

    result = sum_term()
    if position != len(tokens):
        raise ValueError(text)
    return result


# Write one module
def model(cell):
    name = cell["name"]
    pins = cell["pins"]
    inputs = sorted(p for p, v in pins.items() if v.get("direction") == "input")
    outputs = sorted(p for p, v in pins.items() if v.get("direction") == "output")
    if not outputs:
        raise ValueError(f"{name} has no output pin")
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {p};" for p in inputs]
    lines += [f"  output {p};" for p in outputs]

    if cell["icg"]:
        if cell["icg"] != "latch_posedge_precontrol":
            raise ValueError(f"{name}: clock gate kind {cell['icg']}")
        enable = " | ".join(p for p in inputs if p != "CLK")
        lines += ["  reg IQ;",
                  "  always @(CLK or ENA or SE)",
                  "    if (CLK === 1'b0) IQ = " + enable + ";",
                  "    else if (CLK !== 1'b1 && IQ !== (" + enable + ")) IQ = 1'bx;"]
        for p in outputs:
            lines.append(f"  assign {p} = CLK & IQ;")
    elif cell["ff"]:
        ff = cell["ff"]
        state, inverse = ff["vars"]
        clock = expression(ff["clocked_on"])
        lines += [f"  reg {state};",
                  f"  wire {inverse} = ~{state};",
                  f"  wire next_state = {expression(ff['next_state'])};",
                  f"  wire clock_pin = {clock};",
                  f"  wire clear = {expression(ff['clear']) if 'clear' in ff else LOW};",
                  f"  wire preset = {expression(ff['preset']) if 'preset' in ff else LOW};"]
        both = {"L": "1'b0", "H": "1'b1", "N": state, "T": f"~{state}", "X": "1'bx"}.get(ff.get("clear_preset_var1", "X"), "1'bx")
        lines += ["  always @(posedge clock_pin or posedge clear or posedge preset)",
                  f"    if (clear === 1'b1 && preset === 1'b1) {state} <= {both};",
                  f"    else if (clear === 1'b1) {state} <= 1'b0;",
                  f"    else if (preset === 1'b1) {state} <= 1'b1;",
                  f"    else if (clear !== 1'b0 || preset !== 1'b0) {state} <= 1'bx;",
                  f"    else if (clock_pin !== 1'b1) {state} <= ({state} === next_state) ? {state} : 1'bx;",
                  f"    else {state} <= next_state;"]
        for p in outputs:
            lines.append(f"  assign {p} = {expression(pins[p]['function'])};")
    elif cell["latch"]:
        latch = cell["latch"]
        state, inverse = latch["vars"]
        lines += [f"  reg {state};",
                  f"  wire {inverse} = ~{state};",
                  f"  wire enable = {expression(latch['enable'])};",
                  f"  wire data = {expression(latch['data_in'])};",
                  "  always @*",
                  f"    if (enable === 1'b1) {state} = data;",
                  f"    else if (enable !== 1'b0 && {state} !== data) {state} = 1'bx;"]
        for p in outputs:
            lines.append(f"  assign {p} = {expression(pins[p]['function'])};")
    else:
        # A bare buffer goes through a gate primitive, so that a floating
        # input comes out unknown rather than passing on as Z.
        for p in outputs:
            if "function" not in pins[p]:
                raise ValueError(f"{name}/{p} has no function")
            function = expression(pins[p]["function"])
            if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", function):
                lines.append(f"  buf ({p}, {function});")
            else:
                lines.append(f"  assign {p} = {function};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Find cell outputs wired to an input port
# A simulator takes such a port's value from outside and hides the clash, so
# it is judged here on the text.
def port_clashes(paths, cells):
    clashes = []
    instance = re.compile(r"^\s*(\S+_ASAP7_75t_\S+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
    for path in paths:
        text = open(path).read()
        for module in re.findall(r"^module\s.*?^endmodule", text, re.S | re.M):
            inputs = set()
            for declaration in re.findall(r"^\s*input\s+(?:wire\s+)?(?:\[[^]]*\]\s*)?([^;]+);", module, re.M):
                inputs.update(name.strip() for name in declaration.split(","))
            for master, name, body in instance.findall(module):
                outputs = {pin for pin, values in cells[master]["pins"].items() if values.get("direction") == "output"}
                for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
                    base = re.sub(r"\s*\[\d+\]$", "", net.strip())
                    if pin in outputs and base in inputs:
                        clashes.append(f"{name}/{pin} drives input port {net.strip()} in {path}")
    return clashes


# Write the models of one or more netlists
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Find the cell masters
    wanted = netlist_masters(args.netlist)
    log(f"{len(wanted)} cell masters in {len(args.netlist)} netlist(s)")
    if not wanted:
        fail("no ASAP7 cell found in the netlists")

    # Read the slow-corner Liberty of each threshold flavour
    files = sorted(glob.glob(os.path.join(args.liberty, "asap7sc7p5t_*_SS_nldm_*.lib*")))
    if not files:
        fail(f"no Liberty under {args.liberty}")
    cells = {}
    for path in files:
        flavour = re.search(r"_(RVT|LVT|SLVT|SRAM)_", path)
        if flavour and flavour.group(1) == "SRAM":
            continue
        if all(name in cells for name in wanted):
            break
        read_liberty(path, wanted, cells)
    missing = sorted(wanted - set(cells))
    if missing:
        fail(f"no Liberty cell for {' '.join(missing)}")

    # Write the models
    text = []
    for name in sorted(cells):
        try:
            text.append(model(cells[name]))
        except (ValueError, KeyError) as error:
            fail(f"cannot model {name}: {error}")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("// Cell models written from the slow-corner Liberty functions\n")
        out.write("`timescale 1ns/1ps\n")
        out.write("\n".join(text))
    log(f"wrote {len(cells)} models to {args.out}")

    # Check the input ports
    clashes = port_clashes(args.netlist, cells)
    for clash in clashes[:10]:
        log(clash)
    if clashes:
        fail(f"{len(clashes)} cell outputs drive input ports")
    log("no cell output drives an input port")


if __name__ == "__main__":
    main()
