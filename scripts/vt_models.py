#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_models.py : cell models for the RVT, LVT and SLVT cells
# ----------------------------------------------------------------------------
"""Write the cell models that a netlist simulation needs.

The combinational cells use the kit's RVT models, read in place, and copies
of them with the module suffix changed for the LVT and SLVT twins. The
sequential cells get models generated from the kit's SEQ Liberty (ff, latch
and statetable groups and the pin functions) for all three flavours. Their
state is updated with nonblocking assignments, because Verilator updates the
kit's sequential primitives at once and a flop can then take the new value
of another flop clocked on the same edge.

The design files, when given, are read to list the cells they instantiate. A
filler, tap or decap cell without a model gets an empty module, and any other
cell without one is an error.
"""

import argparse
import glob
import gzip
import os
import re
import sys

KIT_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
)
SEQ_LIBERTY = "asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib*"

RVT_SUFFIX = "_ASAP7_75t_R"
FLAVOURS = (
    ("RVT", "_ASAP7_75t_R"),
    ("LVT", "_ASAP7_75t_L"),
    ("SLVT", "_ASAP7_75t_SL"),
)

PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_(R|L|SL)$")

KEYWORDS = {
    "module", "macromodule", "primitive", "input", "output", "inout", "wire",
    "reg", "logic", "tri", "supply0", "supply1", "assign", "always", "initial",
    "if", "else", "for", "case", "function", "task", "begin", "end",
    "localparam", "parameter", "generate", "genvar", "integer",
}

MODULE = re.compile(r"^\s*(?:module|macromodule)\s+([A-Za-z_][\w$]*)", re.M)
INSTANCE = re.compile(
    r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\([^;]*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\))?", re.M)
RVT_NAME = re.compile(re.escape(RVT_SUFFIX) + r"\b")


class ModelError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


# ============================================================================
# Liberty reader
# ============================================================================
LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        value = self.attributes.get(name, default)
        return value.strip('"') if isinstance(value, str) else value


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIB_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            stack[-1].attributes[token] = tokens[position + 2]
            position += 3
        elif following == "(":
            close = tokens.index(")", position + 2)
            args = [arg.strip('"') for arg in tokens[position + 2:close] if arg != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes.setdefault(token, args)
                position = close + 1
        else:
            raise ModelError(f"unexpected token '{token}' in {path}")
    if len(stack) != 1:
        raise ModelError(f"unbalanced braces in {path}")
    return root


# ============================================================================
# Liberty functions in Verilog
# ============================================================================
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w]*|[01]|[!'()*&+|^])")


def verilog_expression(function):
    tokens = []
    position = 0
    function = function.strip()
    while position < len(function):
        match = FUNCTION_TOKEN.match(function, position)
        if not match:
            raise ModelError(f"cannot read function '{function}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(function) and function[position].isspace():
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                raise ModelError(f"unbalanced parenthesis in '{function}'")
            value = f"({inner})"
        elif token == "!":
            value = f"~{primary()}"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif token and re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise ModelError(f"unexpected '{token}' in function '{function}'")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def both():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() and (peek() in "(!" or peek()[0].isalnum() or peek()[0] == "_")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        return " ^ ".join(terms)

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(terms)

    result = either()
    if peek() is not None:
        raise ModelError(f"unexpected '{peek()}' in function '{function}'")
    return result


def edge(expression):
    """Edge and condition for a pin or an inverted pin, else None."""
    if re.fullmatch(r"[A-Za-z_]\w*", expression):
        return f"posedge {expression}", expression
    match = re.fullmatch(r"~([A-Za-z_]\w*)", expression)
    if match:
        return f"negedge {match.group(1)}", f"!{match.group(1)}"
    return None


CLEAR_PRESET = {"L": "1'b0", "H": "1'b1", "X": "1'bx", "N": None}


# ============================================================================
# Sequential models
# ============================================================================
def invert(expression):
    if re.fullmatch(r"~?[A-Za-z_]\w*|1'b[01]", expression):
        return expression[1:] if expression.startswith("~") else \
            {"1'b0": "1'b1", "1'b1": "1'b0"}.get(expression, "~" + expression)
    return f"~({expression})"


def storage_lines(group, cell, clocked, read):
    """Body lines for a Liberty ff or latch group."""
    state, inverse = group.args
    if inverse not in read:
        inverse = None
    lines = []
    if clocked:
        if group.get("clocked_on_also"):
            raise ModelError(f"{cell}: clocked_on_also is not handled")
        trigger = verilog_expression(group.get("clocked_on"))
        clock = edge(trigger)
        if not clock:
            lines.append(f"  wire clock = {trigger};")
            clock = ("posedge clock", "clock")
        load = verilog_expression(group.get("next_state"))
    else:
        enable = verilog_expression(group.get("enable"))
        load = verilog_expression(group.get("data_in"))

    # Asynchronous clear and preset
    clear = group.get("clear")
    preset = group.get("preset")
    branches = []
    events = []
    if clear and preset:
        both = group.get("clear_preset_var1")
        both_inverse = group.get("clear_preset_var2")
        if both not in CLEAR_PRESET or both_inverse not in CLEAR_PRESET:
            raise ModelError(f"{cell}: clear_preset_var {both}/{both_inverse} is not handled")
        # Either control released while the other is held must act at once,
        # so each combination is an event of its own.
        lines.append(f"  wire clear = {verilog_expression(clear)};")
        lines.append(f"  wire preset = {verilog_expression(preset)};")
        lines.append("  wire clear_preset = clear & preset;")
        lines.append("  wire clear_alone = clear & ~preset;")
        lines.append("  wire preset_alone = preset & ~clear;")
        events += ["posedge clear_preset", "posedge clear_alone", "posedge preset_alone"]
        branches += [("clear_preset", CLEAR_PRESET[both], CLEAR_PRESET[both_inverse]),
                     ("clear_alone", "1'b0", "1'b1"),
                     ("preset_alone", "1'b1", "1'b0")]
    elif clear or preset:
        control = edge(verilog_expression(clear or preset))
        if not control:
            lines.append(f"  wire control = {verilog_expression(clear or preset)};")
            control = ("posedge control", "control")
        events.append(control[0])
        value = ("1'b0", "1'b1") if clear else ("1'b1", "1'b0")
        branches.append((control[1], value[0], value[1]))

    def assign(first, second):
        parts = []
        if first is not None:
            parts.append(f"{state} <= {first};")
        if second is not None and inverse:
            parts.append(f"{inverse} <= {second};")
        if not parts:
            return ";"
        return parts[0] if len(parts) == 1 else "begin " + " ".join(parts) + " end"

    if clocked:
        lines.append(f"\n  always @({' or '.join([clock[0]] + events)})")
    else:
        lines.append("\n  always @*")
    keyword = "if"
    for condition, first, second in branches:
        lines.append(f"    {keyword} ({condition}) {assign(first, second)}")
        keyword = "else if"
    body = assign(load, invert(load))
    if clocked:
        lines.append(f"    {'else ' if branches else ''}{body}")
    else:
        lines.append(f"    {keyword} ({enable}) {body}")
    return [f"  reg {', '.join(filter(None, (state, inverse)))};"] + lines


def statetable_lines(group, cell):
    inputs = group.args[0].split()
    outputs = group.args[1].split()
    if len(outputs) != 1:
        raise ModelError(f"{cell}: statetable with {len(outputs)} outputs is not handled")
    state = outputs[0]
    rows = [row.strip() for row in group.get("table").split(",") if row.strip()]
    lines = [f"  reg {state};", "", "  always @*",
             f"    casez ({{{', '.join(inputs)}}})"]
    digits = {"L": "0", "H": "1", "-": "?"}
    for row in rows:
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or fields[1] != ["-"]:
            raise ModelError(f"{cell}: statetable row '{row}' is not handled")
        if any(value not in digits for value in fields[0]):
            raise ModelError(f"{cell}: statetable row '{row}' is not handled")
        pattern = "".join(digits[value] for value in fields[0])
        result = fields[2][0]
        if result == "N":
            action = ";"
        elif result in ("L", "H", "X"):
            action = f"{state} <= {CLEAR_PRESET[result]};"
        else:
            raise ModelError(f"{cell}: statetable row '{row}' is not handled")
        lines.append(f"      {len(inputs)}'b{pattern}: {action}")
    lines.append("    endcase")
    return lines


def cell_model(cell):
    name = cell.args[0]
    pins = [pin for pin in cell.find("pin")]
    outputs = [pin for pin in pins if pin.get("direction") == "output"]
    inputs = [pin for pin in pins if pin.get("direction") == "input"]
    ordered = ([pin.args[0] for pin in outputs]
               + [pin.args[0] for pin in inputs if pin.get("clock") != "true"]
               + [pin.args[0] for pin in inputs if pin.get("clock") == "true"])

    read = set()
    for pin in outputs:
        read.update(re.findall(r"\w+", pin.get("function") or pin.get("state_function") or ""))
    body = []
    for group in cell.find("ff"):
        body += storage_lines(group, name, True, read)
    for group in cell.find("latch"):
        body += storage_lines(group, name, False, read)
    for group in cell.find("statetable"):
        body += statetable_lines(group, name)
    unknown = [group.kind for group in cell.groups
               if group.kind in ("ff_bank", "latch_bank", "test_cell")]
    if unknown or not body:
        raise ModelError(f"{name}: no ff, latch or statetable group that can be modeled")

    body.append("")
    for pin in outputs:
        function = pin.get("function") or pin.get("state_function")
        if not function:
            raise ModelError(f"{name}: output {pin.args[0]} has no function")
        body.append(f"  assign {pin.args[0]} = {verilog_expression(function)};")

    head = [f"module {name} ({', '.join(ordered)});",
            f"  output {', '.join(pin.args[0] for pin in outputs)};",
            f"  input {', '.join(ordered[len(outputs):])};"]
    return name, "\n".join(head + body + ["endmodule", ""])


def sequential_models(liberty):
    library = read_liberty(liberty)
    cells = [cell for group in library.find("library") for cell in group.find("cell")]
    models = []
    for cell in cells:
        if cell.find("ff") or cell.find("latch") or cell.find("statetable"):
            models.append(cell_model(cell))
    if not models:
        raise ModelError(f"no sequential cell in {liberty}")
    return models


def write(path, text):
    with open(path + ".new", "w") as handle:
        handle.write(text)
    os.replace(path + ".new", path)


def write_sequential(liberty, folder):
    models = sequential_models(liberty)
    paths = []
    names = set()
    for flavour, suffix in FLAVOURS:
        text = [f"// {'-' * 76}",
                f"// seq_{flavour.lower()}.v : {flavour} sequential cells from the SEQ Liberty",
                f"// {'-' * 76}",
                "`timescale 1ns/10ps", ""]
        for name, model in models:
            text.append(RVT_NAME.sub(suffix, model))
            names.add(name[:-len(RVT_SUFFIX)] + suffix)
        path = os.path.join(folder, f"seq_{flavour.lower()}.v")
        write(path, "\n".join(text))
        paths.append(os.path.abspath(path))
    return paths, names, len(models)


# ============================================================================
# Design cells
# ============================================================================
def scan_design(paths):
    defined = set()
    used = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        defined.update(MODULE.findall(text))
        for match in INSTANCE.finditer(text):
            cell = match.group(1)
            if cell in KEYWORDS:
                continue
            count, connected = used.get(cell, (0, False))
            used[cell] = (count + 1, connected or match.group(3) is None)
    return defined, used


def platform_dir():
    return os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", ""), "platforms", "asap7")


def seq_liberty():
    pattern = os.path.join(platform_dir(), "lib", "NLDM", SEQ_LIBERTY)
    found = sorted(glob.glob(pattern))
    return found[0] if found else pattern


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--output", required=True, help="folder for the models")
    parser.add_argument("--kit", help="the kit's stdcell Verilog folder")
    parser.add_argument("--liberty", help="the kit's SEQ RVT Liberty file")
    parser.add_argument("design", nargs="*", help="netlists and macro models")
    args = parser.parse_args(argv)

    kit = args.kit or os.path.join(platform_dir(), "verilog", "stdcell")
    liberty = args.liberty or seq_liberty()
    sources = [os.path.abspath(os.path.join(kit, name)) for name in KIT_FILES]
    missing = [path for path in sources + [liberty] + args.design if not os.path.isfile(path)]
    if missing:
        print(f"vt_models: FAIL, missing: {', '.join(missing)}")
        return 1

    # Combinational cells from the kit
    os.makedirs(args.output, exist_ok=True)
    models = list(sources)
    modeled = set()
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        names = [name for name in MODULE.findall(strip_comments(text))
                 if name.endswith(RVT_SUFFIX)]
        if not names:
            print(f"vt_models: FAIL, no {RVT_SUFFIX} module in {source}")
            return 1
        modeled.update(names)
        for flavour, suffix in FLAVOURS[1:]:
            copy = os.path.join(args.output, os.path.basename(source).replace("_RVT_", f"_{flavour}_"))
            write(copy, RVT_NAME.sub(suffix, text))
            models.append(os.path.abspath(copy))
            modeled.update(name[:-len(RVT_SUFFIX)] + suffix for name in names)

    # Sequential cells from the Liberty
    try:
        paths, names, count = write_sequential(liberty, args.output)
    except ModelError as error:
        print(f"vt_models: FAIL, {error}")
        return 1
    overlap = sorted(names & modeled)
    if overlap:
        print(f"vt_models: FAIL, {len(overlap)} sequential cells also in the kit files: {overlap[0]}")
        return 1
    models += paths
    modeled |= names

    # Cells of the design without a model
    defined, used = scan_design(args.design)
    unmodeled = sorted(cell for cell in used if cell not in modeled and cell not in defined)
    physical = [cell for cell in unmodeled if PHYSICAL_ONLY.match(cell) and not used[cell][1]]
    logic = [cell for cell in unmodeled if cell not in physical]
    if logic:
        print(f"vt_models: FAIL, {len(logic)} cells have no model:")
        for cell in logic:
            count_used, connected = used[cell]
            print(f"  {cell:<32} {count_used:>8} instances{', with pins' if connected else ''}")
        return 1

    stubs = os.path.join(args.output, "physical_only.v")
    write(stubs, "".join(f"module {cell};\nendmodule\n\n" for cell in physical))
    models.append(os.path.abspath(stubs))

    write(os.path.join(args.output, "cells.f"), "".join(path + "\n" for path in models))

    cells = sum(1 for cell in used if cell in modeled)
    sequential = sorted(cell for cell in used if cell in names)
    print(f"vt_models: {len(sources)} kit files, {len(sources) * (len(FLAVOURS) - 1)} copies, "
          f"{count} sequential cells from {os.path.basename(liberty)} in {len(FLAVOURS)} flavours")
    if args.design:
        print(f"vt_models: {cells} modeled cell types in the design, "
              f"sequential: {' '.join(sequential) or 'none'}")
    for cell in physical:
        print(f"vt_models: empty module for {cell} ({used[cell][0]} instances)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
