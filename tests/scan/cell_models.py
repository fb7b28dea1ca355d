#!/usr/bin/env python3
"""Functional Verilog models, without delays, of the ASAP7 cells that a netlist uses."""

import argparse
import glob
import gzip
import os
import re
import sys

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
SKIPPED_GROUPS = {
    "timing", "internal_power", "leakage_power", "pg_pin", "receiver_capacitance",
    "output_current_rise", "output_current_fall", "test_cell",
}


class ModelError(Exception):
    pass


# Netlist cell types

def used_cells(netlist_paths):
    """Cell types that the netlists instantiate, and those whose every instance has no pins."""
    defined = set()
    used = set()
    connected = set()
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((\s*\))?",
                          re.MULTILINE)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    for path in netlist_paths:
        with open(path) as handle:
            text = handle.read()
        defined.update(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", text, re.MULTILINE))
        for match in instance.finditer(text):
            if match.group(1) not in keywords:
                used.add(match.group(1))
                if not match.group(3):
                    connected.add(match.group(1))
    return used - defined, used - defined - connected


def modules_in(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", handle.read(),
                                    re.MULTILINE))
    return names


# Liberty reading

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_end(text, open_brace):
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, open_brace):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise ModelError("unbalanced braces in Liberty")


def cell_bodies(paths, wanted):
    bodies = {}
    header = re.compile(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
    for path in paths:
        text = read_text(path)
        for match in header.finditer(text):
            name = match.group(1)
            if name in wanted and name not in bodies:
                bodies[name] = text[match.end():block_end(text, match.end() - 1) - 1]
    return bodies


def parse_group(body):
    """Attributes and subgroups of one group body, skipping timing and power tables."""
    attributes = {}
    groups = []
    position = 0
    item = re.compile(r'\s*([A-Za-z_][A-Za-z0-9_]*)\s*(:|\()', re.DOTALL)
    while True:
        match = item.search(body, position)
        if not match:
            break
        name = match.group(1)
        if match.group(2) == ":":
            end = body.find(";", match.end())
            value = body[match.end():end].strip().strip('"')
            attributes[name] = value
            position = end + 1
            continue
        close = body.find(")", match.end())
        arguments = body[match.end():close]
        after = re.compile(r"\s*(\{|;)").match(body, close + 1)
        if after and after.group(1) == "{":
            end = block_end(body, after.end() - 1)
            if name not in SKIPPED_GROUPS:
                sub_attributes, sub_groups = parse_group(body[after.end():end - 1])
                groups.append((name, arguments.strip().strip('"'), sub_attributes, sub_groups))
            position = end
        else:
            position = after.end() if after else close + 1
    return attributes, groups


# Boolean functions

def verilog_expression(function, rename=None):
    rename = rename or {}
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise ModelError(f"unreadable function {function!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take() if peek() is not None else None
        if token == "!":
            text = f"!{operand()}"
        elif token == "(":
            text = f"({disjunction()})"
            if take() != ")":
                raise ModelError(f"unbalanced function {function!r}")
        elif token in ("0", "1"):
            text = f"1'b{token}"
        elif token and re.match(r"[A-Za-z_]", token):
            text = rename.get(token, token)
        else:
            raise ModelError(f"unreadable function {function!r}")
        while peek() == "'":
            take()
            text = f"!{text}"
        return text

    def exclusive():
        text = operand()
        while peek() == "^":
            take()
            text = f"({text} ^ {operand()})"
        return text

    def conjunction():
        text = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            text = f"({text} & {exclusive()})"
        return text

    def disjunction():
        text = conjunction()
        while peek() in ("+", "|"):
            take()
            text = f"({text} | {conjunction()})"
        return text

    result = disjunction()
    if position != len(tokens):
        raise ModelError(f"unreadable function {function!r}")
    return result


# Models

def cell_model(name, body):
    attributes, groups = parse_group(body)
    pins = [(arguments, sub) for kind, arguments, sub, _ in groups if kind == "pin"]
    signal_pins = [(pin, sub) for pin, sub in pins if sub.get("direction") in ("input", "output")]
    inputs = [pin for pin, sub in signal_pins if sub["direction"] == "input"]
    outputs = [(pin, sub) for pin, sub in signal_pins if sub["direction"] == "output"]
    lines = [f"module {name} ({', '.join(pin for pin, _ in signal_pins)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin, _ in outputs]

    # Integrated clock gate
    gating = attributes.get("clock_gating_integrated_cell", "")
    if gating:
        if not gating.startswith("latch_posedge"):
            raise ModelError(f"{name}: clock gate style {gating} is not modelled")
        role = {}
        for pin, sub in pins:
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                        "clock_gate_out_pin"):
                if sub.get(key) == "true":
                    role[key] = pin
        enable = role["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in role:
            enable = f"{enable} | {role['clock_gate_test_pin']}"
        clock = role["clock_gate_clock_pin"]
        lines += [
            "  reg enable_latch;",
            "  always_latch",
            f"    if (!{clock})",
            f"      enable_latch = {enable};",
            f"  assign {role['clock_gate_out_pin']} = {clock} & enable_latch;",
            "endmodule",
        ]
        return "\n".join(lines)

    for kind, _, _, _ in groups:
        if kind in ("statetable", "ff_bank", "latch_bank"):
            raise ModelError(f"{name}: {kind} is not modelled")

    # Sequential state
    for kind, arguments, sub, _ in groups:
        if kind not in ("ff", "latch"):
            continue
        state, inverse = [part.strip() for part in arguments.split(",")]
        lines.append(f"  reg {state};")
        functions = " ".join(sub.get("function", "") for _, sub in outputs)
        if re.search(rf"\b{inverse}\b", functions):
            lines.append(f"  wire {inverse} = !{state};")
        if "clear" in sub and "preset" in sub:
            raise ModelError(f"{name}: {kind} with both clear and preset is not modelled")
        if kind == "ff":
            clocked_on = sub["clocked_on"].strip()
            edge = "negedge" if re.fullmatch(r"!\s*[A-Za-z_]\w*", clocked_on) else "posedge"
            clock = clocked_on.lstrip("!").strip()
            if not re.fullmatch(r"[A-Za-z_]\w*", clock):
                raise ModelError(f"{name}: clock {clocked_on!r} is not modelled")
            next_state = verilog_expression(sub["next_state"])
            if "clear" in sub or "preset" in sub:
                key = "clear" if "clear" in sub else "preset"
                value = "1'b0" if key == "clear" else "1'b1"
                lines += [
                    f"  wire {key}_active = {verilog_expression(sub[key])};",
                    f"  always @({edge} {clock} or posedge {key}_active)",
                    f"    if ({key}_active) {state} <= {value};",
                    f"    else {state} <= {next_state};",
                ]
            else:
                lines += [f"  always @({edge} {clock})", f"    {state} <= {next_state};"]
        else:
            lines += [
                "  always_latch",
                f"    if ({verilog_expression(sub['enable'])})",
                f"      {state} = {verilog_expression(sub['data_in'])};",
            ]

    # Outputs
    for pin, sub in outputs:
        function = sub.get("function") or sub.get("state_function")
        if not function:
            raise ModelError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def liberty_files(directory, cells):
    flavours = set()
    for cell in cells:
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
        if not match or match.group(1) not in FLAVOURS:
            raise ModelError(f"{cell} is not an ASAP7 standard cell")
        flavours.add(FLAVOURS[match.group(1)])
    paths = []
    for flavour in sorted(flavours):
        found = sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_*_{flavour}_TT_nldm_*.lib*")))
        paths += [path for path in found if "FAKE" not in path]
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--provided", nargs="*", default=[],
                        help="model files whose modules are used as they are")
    parser.add_argument("--liberty-dir",
                        default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                             "platforms/asap7/lib/NLDM"))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        cells, unconnected = used_cells(args.netlist)
        cells -= modules_in(args.provided)
        paths = liberty_files(args.liberty_dir, cells)
        bodies = cell_bodies(paths, cells)
        missing = sorted(cells - set(bodies) - unconnected)
        if missing:
            raise ModelError(f"no Liberty cell for {', '.join(missing)}")

        # Physical cells (taps, fill) have no Liberty view and no connection
        models = [cell_model(name, bodies[name]) if name in bodies else f"module {name} ();\nendmodule"
                  for name in sorted(cells)]
    except (ModelError, KeyError, OSError) as error:
        print(f"cell_models: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w") as handle:
        handle.write("// Generated by tests/scan/cell_models.py from the ASAP7 Liberty files"
                     f" ({len(models)} cells)\n")
        for path in paths:
            handle.write(f"// {os.path.basename(path)}\n")
        handle.write("\n" + "\n\n".join(models) + "\n")
    print(f"cell_models: {len(models)} cell models from {len(paths)} Liberty files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
