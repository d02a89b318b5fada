#!/usr/bin/env python3
"""Cell models from Liberty functions"""

import argparse
import gzip
import re
import sys
import time

TOKEN = re.compile(r"""
    (?P<open>[A-Za-z_]\w*)\s*\(\s*(?P<group_args>[^)]*?)\s*\)\s*\{
  | (?P<close>\})
  | (?P<simple>[A-Za-z_]\w*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;
  | (?P<complex>[A-Za-z_]\w*)\s*\((?P<complex_args>[^)]*)\)\s*;
""", re.VERBOSE | re.DOTALL)

MODELLED_GROUPS = {"library", "cell", "pin", "ff", "latch", "statetable"}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = [arg.strip().strip('"') for arg in args.split(",") if arg.strip()]
        self.attributes = {}
        self.children = []


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", encoding="ascii", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"liberty_models: cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL).replace("\\\n", " ")

    # Keep the groups that the models need and skip the tables
    root = Group("root", "")
    stack = [root]
    skipping = 0
    for match in TOKEN.finditer(text):
        if match.group("open"):
            kind = match.group("open")
            if skipping or kind not in MODELLED_GROUPS:
                skipping += 1
                continue
            group = Group(kind, match.group("group_args"))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group("close"):
            if skipping:
                skipping -= 1
            elif len(stack) > 1:
                stack.pop()
        elif match.group("simple") and not skipping:
            stack[-1].attributes[match.group("simple")] = match.group("value").strip().strip('"')
    if len(stack) != 1 or skipping:
        sys.exit(f"liberty_models: {path} has unbalanced groups")
    cells = {}
    for library in root.children:
        for cell in library.children:
            if cell.kind == "cell":
                cells[cell.args[0]] = cell
    return cells


# Translate a Liberty boolean expression into a Verilog one
EXPRESSION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_]\w*)|(?P<constant>[01])|(?P<operator>[!*&+|^()]))")
OPERATORS = {"!": "~", "*": "&", "&": "&", "+": "|", "|": "|", "^": "^", "(": "(", ")": ")"}


def verilog_expression(text, names):
    output = []
    previous = None
    position = 0
    while text[position:].strip():
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read '{text}' at '{text[position:].strip()}'")
        position = match.end()
        if match.group("operator"):
            token = match.group("operator")
            starts_operand = token in "(!"
        else:
            token = match.group("name") or "1'b" + match.group("constant")
            if match.group("name") and token not in names:
                raise ValueError(f"'{text}' names {token}, which is no pin or state")
            starts_operand = True

        # Liberty reads an operand that directly follows another as AND
        if starts_operand and previous is not None and previous not in {"!", "*", "&", "+", "|", "^", "("}:
            output.append("&")
        output.append(OPERATORS.get(token, token))
        previous = token
    return " ".join(output).replace("( ", "(").replace(" )", ")").replace("~ ", "~")


def cell_model(name, cell):
    pins = [group for group in cell.children if group.kind == "pin"]
    states = [group for group in cell.children if group.kind in ("ff", "latch")]
    if any(group.kind == "statetable" for group in cell.children):
        raise ValueError("has a statetable")
    if len(states) > 1:
        raise ValueError("has more than one ff or latch group")
    inputs = [pin.args[0] for pin in pins if pin.attributes.get("direction") == "input"]
    outputs = [pin for pin in pins if pin.attributes.get("direction") == "output"]
    internal = [pin.args[0] for pin in pins if pin.attributes.get("direction") == "internal"]
    if internal:
        raise ValueError("has internal pins")
    names = set(inputs)
    lines = []

    # Storage
    if states:
        state = states[0]
        if len(state.args) != 2:
            raise ValueError(f"{state.kind} group with {len(state.args)} variables")
        true_name, inverted_name = state.args
        names |= {true_name, inverted_name}
        for unsupported in ("clear", "preset", "clear_preset_var1", "clear_preset_var2"):
            if unsupported in state.attributes:
                raise ValueError(f"{state.kind} has {unsupported}, which is not modelled")
        lines.append(f"  reg {true_name};")
        lines.append(f"  wire {inverted_name} = ~{true_name};")
        if state.kind == "ff":
            clock = verilog_expression(state.attributes["clocked_on"], set(inputs))
            data = verilog_expression(state.attributes["next_state"], set(inputs) | {true_name, inverted_name})
            lines += [
                f"  wire clock = {clock};",
                f"  wire data = {data};",
                "  reg clock_was;",
                "",
                "  // Take the clock level once time zero has settled, since the first change of a net can come",
                "  // before this process waits on it",
                "  initial #0 clock_was = clock;",
                "",
                "  // Store on a rising clock. An edge that may be rising keeps only a state equal to the data.",
                "  always @(clock) begin",
                "    if (clock_was === 1'b0 && clock === 1'b1)",
                f"      {true_name} <= data;",
                "    else if (clock_was !== 1'b1 && clock !== 1'b0)",
                f"      {true_name} <= ({true_name} === data) ? {true_name} : 1'bx;",
                "    clock_was = clock;",
                "  end",
            ]
        else:
            enable = verilog_expression(state.attributes["enable"], set(inputs))
            data = verilog_expression(state.attributes["data_in"], set(inputs))
            lines += [
                f"  wire enable = {enable};",
                f"  wire data = {data};",
                "",
                "  // Follow the data while enabled. An unknown enable keeps only a state equal to the data.",
                "  always @*",
                "    if (enable === 1'b1)",
                f"      {true_name} = data;",
                "    else if (enable !== 1'b0)",
                f"      {true_name} = ({true_name} === data) ? {true_name} : 1'bx;",
            ]

    # Outputs
    for pin in outputs:
        function = pin.attributes.get("function")
        if function is None:
            raise ValueError(f"output {pin.args[0]} has no function")
        lines.append(f"  assign {pin.args[0]} = {verilog_expression(function, names)};")

    ports = [pin.args[0] for pin in outputs] + inputs
    header = [f"module {name} ({', '.join(ports)});"]
    if outputs:
        header.append(f"  output {', '.join(pin.args[0] for pin in outputs)};")
    if inputs:
        header.append(f"  input {', '.join(inputs)};")
    return "\n".join(header + lines + ["endmodule", ""])


def defined_modules(paths):
    modules = set()
    for path in paths:
        with open(path, encoding="ascii") as handle:
            modules |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.MULTILINE))
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--keep", action="append", default=[],
                        help="model files whose modules take the place of generated ones")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    start = time.time()
    kept = defined_modules(args.keep)
    cells = {}
    for path in args.libs:
        found = read_liberty(path)
        print(f"liberty_models: {len(found)} cells in {path.split('/')[-1]}", flush=True)
        cells.update(found)

    # Write every cell that has a function, and list the ones left out
    models = []
    left_out = {}
    for name in sorted(cells):
        if name in kept:
            continue
        try:
            models.append(cell_model(name, cells[name]))
        except (ValueError, KeyError) as problem:
            left_out.setdefault(str(problem), []).append(name)
    with open(args.out, "w", encoding="ascii") as handle:
        handle.write(f"// Cell models generated by scripts/liberty_models.py from {len(args.libs)} Liberty files\n\n")
        handle.write("\n".join(models))
    print(f"liberty_models: wrote {len(models)} models to {args.out}, {len(kept & set(cells))} taken from "
          f"{' '.join(args.keep) or 'no file'}, in {time.time() - start:.0f} s", flush=True)
    for reason, names in sorted(left_out.items()):
        print(f"liberty_models: no model for {len(names)} cells, {reason}: {' '.join(names)}", flush=True)
    if not models:
        sys.exit("liberty_models: no model written")


if __name__ == "__main__":
    main()
