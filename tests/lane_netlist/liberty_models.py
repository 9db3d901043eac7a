#!/usr/bin/env python3
"""Zero-delay SystemVerilog models of the kit's standard cells, written from their Liberty functions."""

import argparse
import re
import sys
from pathlib import Path


class LibertyError(Exception):
    pass


# Liberty reader
# Only what the cell models need: groups with their names, simple
# attributes and their values. Complex attributes such as tables are kept
# as raw text and never used.
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:\\.|[^"\\])*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                return
            raise LibertyError(f"cannot read Liberty near: {text[position:position + 40]!r}")
        position = match.end()
        comment, string, punctuation, continuation, word = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            yield ("string", string[1:-1])
        elif punctuation is not None:
            yield ("punct", punctuation)
        elif word is not None:
            yield ("word", word)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take():
        nonlocal index
        if index >= len(stream):
            raise LibertyError("unexpected end of Liberty")
        index += 1
        return stream[index - 1]

    def parse_group(kind):
        kind_token = take()
        assert kind_token[1] == "("
        arguments = []
        while True:
            token = take()
            if token == ("punct", ")"):
                break
            if token[0] != "punct":
                arguments.append(token[1])
        group = Group(kind, ",".join(arguments))
        token = take()
        if token != ("punct", "{"):
            raise LibertyError(f"group {kind} without a body")
        parse_body(group)
        return group

    def parse_body(group):
        nonlocal index
        while True:
            token = take()
            if token == ("punct", "}"):
                return
            if token[0] == "punct":
                continue
            name = token[1]
            following = stream[index] if index < len(stream) else None
            if following == ("punct", ":"):
                take()
                value = take()[1]
                if index < len(stream) and stream[index] == ("punct", ";"):
                    take()
                group.attributes[name] = value
            elif following == ("punct", "("):
                # A group or a complex attribute: a group has a body after its arguments
                depth = 0
                scan = index
                while True:
                    if stream[scan] == ("punct", "("):
                        depth += 1
                    elif stream[scan] == ("punct", ")"):
                        depth -= 1
                        if depth == 0:
                            break
                    scan += 1
                if scan + 1 < len(stream) and stream[scan + 1] == ("punct", "{"):
                    group.groups.append(parse_group(name))
                else:
                    index = scan + 1
                    if index < len(stream) and stream[index] == ("punct", ";"):
                        take()

    token = take()
    if token != ("word", "library"):
        raise LibertyError("the file does not start with a library group")
    return parse_group("library")


# Boolean functions
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(['!*&+|^()]))")


def expression(function, names):
    """The SystemVerilog form of a Liberty function: ' and ! negate, * & and a
    space AND, + | OR, ^ XOR, with AND above XOR above OR."""
    items = []
    position = 0
    text = function.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"cannot read function {function!r}")
        position = match.end()
        name, constant, operator = match.groups()
        if name:
            if name not in names:
                raise LibertyError(f"function {function!r} names unknown pin {name}")
            items.append(("name", name))
        elif constant:
            items.append(("name", "1'b" + constant))
        else:
            items.append(("op", operator))
    index = 0

    def peek():
        return items[index] if index < len(items) else None

    def primary():
        nonlocal index
        item = peek()
        if item is None:
            raise LibertyError(f"function {function!r} ends early")
        index += 1
        if item == ("op", "!"):
            result = f"~{primary()}"
        elif item == ("op", "("):
            result = f"({sum_of()})"
            if peek() != ("op", ")"):
                raise LibertyError(f"unbalanced parentheses in {function!r}")
            index += 1
        elif item[0] == "name":
            result = item[1]
        else:
            raise LibertyError(f"unexpected {item[1]!r} in {function!r}")
        while peek() == ("op", "'"):
            index += 1
            result = f"~{result}"
        return result

    def product():
        nonlocal index
        terms = [primary()]
        while True:
            item = peek()
            if item in (("op", "*"), ("op", "&")):
                index += 1
                terms.append(primary())
            elif item is not None and (item[0] == "name" or item in (("op", "!"), ("op", "("))):
                terms.append(primary())
            else:
                return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        nonlocal index
        terms = [product()]
        while peek() == ("op", "^"):
            index += 1
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def sum_of():
        nonlocal index
        terms = [exclusive()]
        while peek() in (("op", "+"), ("op", "|")):
            index += 1
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    result = sum_of()
    if index != len(items):
        raise LibertyError(f"cannot read the end of {function!r}")
    return result


# Cell models
def cell_model(cell):
    pins = {pin.name: pin for pin in cell.children("pin")}
    ports = {name: pin for name, pin in pins.items() if pin.attributes.get("direction") in ("input", "output", "inout")}
    inputs = [name for name, pin in ports.items() if pin.attributes["direction"] == "input"]
    outputs = [name for name, pin in ports.items() if pin.attributes["direction"] == "output"]
    inouts = [name for name, pin in ports.items() if pin.attributes["direction"] == "inout"]
    declarations = [f"  input  wire {name}" for name in inputs]
    declarations += [f"  output wire {name}" for name in outputs]
    declarations += [f"  inout  wire {name}" for name in inouts]
    lines = [f"module {cell.name} (", ",\n".join(declarations), ");"]
    body = []

    state_names = set(inputs)
    flops = cell.children("ff")
    latches = cell.children("latch")
    gate_type = cell.attributes.get("clock_gating_integrated_cell")
    if len(flops) + len(latches) > 1:
        raise LibertyError(f"{cell.name}: more than one state group")

    if flops or latches:
        group = (flops or latches)[0]
        state, state_n = [name.strip() for name in group.name.split(",")]
        state_names |= {state, state_n}
        attributes = group.attributes
        body.append(f"  reg {state};")
        body.append(f"  reg {state_n};")
        clear = expression(attributes["clear"], inputs) if "clear" in attributes else None
        preset = expression(attributes["preset"], inputs) if "preset" in attributes else None
        both = {"L": "1'b0", "H": "1'b1"}
        both_state = both.get(attributes.get("clear_preset_var1", "L"))
        both_state_n = both.get(attributes.get("clear_preset_var2", "L"))
        if clear and preset and (both_state is None or both_state_n is None):
            raise LibertyError(f"{cell.name}: clear_preset_var other than L or H")
        if clear:
            body.append(f"  wire clear = {clear};")
        if preset:
            body.append(f"  wire preset = {preset};")
        if flops:
            body.append(f"  wire clock = {expression(attributes['clocked_on'], inputs)};")
            body.append(f"  wire next = {expression(attributes['next_state'], inputs)};")
            events = ["posedge clock"] + (["posedge clear"] if clear else []) + (["posedge preset"] if preset else [])
            if clear and preset:
                # Releasing one of clear and preset while the other holds
                # changes the state, so both edges wake the block, and a
                # release alone loads nothing.
                events += ["negedge clear", "negedge preset"]
                body.append("  reg held = 1'b0;")
            body.append(f"  always @({' or '.join(events)}) begin")
            assign = "<="
            load = "next"
        else:
            body.append(f"  wire enable = {expression(attributes['enable'], inputs)};")
            body.append(f"  wire data = {expression(attributes['data_in'], inputs)};")
            body.append("  always_latch begin")
            assign = "<="
            load = "data"
        branches = []
        if clear and preset:
            branches.append(("clear && preset", both_state, both_state_n))
        if clear:
            branches.append(("clear", "1'b0", "1'b1"))
        if preset:
            branches.append(("preset", "1'b1", "1'b0"))
        if latches:
            branches.append(("enable", load, f"~{load}"))
        keyword = "if"
        for condition, value, value_n in branches:
            body.append(f"    {keyword} ({condition}) begin")
            body.append(f"      {state} {assign} {value};")
            body.append(f"      {state_n} {assign} {value_n};")
            body.append("    end")
            keyword = "else if"
        if flops:
            if clear and preset:
                body.append("    else if (!held) begin")
                indent = "      "
            elif branches:
                body.append("    else begin")
                indent = "      "
            else:
                indent = "    "
            body.append(f"{indent}{state} {assign} {load};")
            body.append(f"{indent}{state_n} {assign} ~{load};")
            if branches:
                body.append("    end")
            if clear and preset:
                body.append("    held = clear | preset;")
        body.append("  end")
    elif gate_type:
        # Integrated clock gate: the enable is latched while the clock is low
        if gate_type not in ("latch_posedge", "latch_posedge_precontrol"):
            raise LibertyError(f"{cell.name}: clock gate type {gate_type}")
        clock = next(name for name, pin in ports.items() if pin.attributes.get("clock_gate_clock_pin") == "true")
        enable = next(name for name, pin in ports.items() if pin.attributes.get("clock_gate_enable_pin") == "true")
        test = [name for name, pin in ports.items() if pin.attributes.get("clock_gate_test_pin") == "true"]
        gated = next(name for name, pin in ports.items() if pin.attributes.get("clock_gate_out_pin") == "true")
        enable_term = " | ".join([enable] + test)
        body.append("  reg enable_latch;")
        body.append(f"  always_latch if (!{clock}) enable_latch <= {enable_term};")
        body.append(f"  assign {gated} = {clock} & enable_latch;")
        outputs = [name for name in outputs if name != gated]

    for name in outputs:
        pin = ports[name]
        if "function" not in pin.attributes:
            raise LibertyError(f"{cell.name}: output {name} has no function")
        value = expression(pin.attributes["function"], sorted(state_names))
        if "three_state" in pin.attributes:
            disable = expression(pin.attributes["three_state"], inputs)
            body.append(f"  assign {name} = {disable} ? 1'bz : {value};")
        else:
            body.append(f"  assign {name} = {value};")

    return "\n".join(lines + body + ["endmodule", ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--skip", action="append", default=[], help="cell with a model of its own")
    args = parser.parse_args()

    try:
        library = parse(args.liberty.read_text())
        cells = [cell for cell in library.children("cell") if cell.name not in args.skip]
        if not cells:
            raise LibertyError(f"no cells in {args.liberty}")
        models = [cell_model(cell) for cell in cells]
    except (OSError, LibertyError, KeyError, StopIteration) as error:
        print(f"liberty_models: {error}", file=sys.stderr)
        return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    header = f"// Written by liberty_models.py from {args.liberty.name}\n`timescale 1ns / 1ps\n\n"
    args.out.write_text(header + "\n".join(models))
    print(f"liberty_models: {len(models)} cells from {args.liberty.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
