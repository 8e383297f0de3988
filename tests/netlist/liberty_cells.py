#!/usr/bin/env python3

import argparse
import gzip
import re
import sys

LEVELS = {"L": "1'b0", "H": "1'b1"}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def groups(text, kind):
    # (name, body) of every group of this kind at the top of text, with nested braces
    found = []
    for match in re.finditer(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        found.append((match.group(1).strip().strip('"'), text[match.end():position - 1]))
    return found


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def expression(text, renames):
    # Liberty Boolean syntax to Verilog, for the operators the kit uses
    if re.search(r"'|\w\s+[\w(!]", text):
        raise ValueError(f"unsupported expression {text}")
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b\w+\b", lambda match: renames.get(match.group(0), match.group(0)), text)


def clear_preset(body, state, renames):
    lines = []
    clear = attribute(body, "clear")
    preset = attribute(body, "preset")
    if clear and preset:
        both = attribute(body, "clear_preset_var1")
        value = {"N": state, "T": f"~{state}"}.get(both, LEVELS.get(both, "1'bx"))
        lines.append(f"        if (clear_active && preset_active) {state} <= {value};")
    if clear:
        lines.append(f"        {'else ' if lines else ''}if (clear_active) {state} <= 1'b0;")
    if preset:
        lines.append(f"        {'else ' if lines else ''}if (preset_active) {state} <= 1'b1;")
    wires = []
    if clear:
        wires.append(f"    wire clear_active = {expression(clear, renames)};")
    if preset:
        wires.append(f"    wire preset_active = {expression(preset, renames)};")
    return wires, lines


def edge(expression_text):
    # posedge or negedge event of a clock expression on one pin
    match = re.fullmatch(r"\s*(~?)\s*(\w+)\s*", expression_text)
    if not match:
        raise ValueError(f"unsupported clock {expression_text}")
    return f"{'negedge' if match.group(1) else 'posedge'} {match.group(2)}"


def model(name, body):
    pins = groups(body, "pin")
    inputs = [pin for pin, text in pins if attribute(text, "direction") == "input"]
    outputs = [(pin, text) for pin, text in pins if attribute(text, "direction") == "output"]
    lines = [f"module {name} ({', '.join([pin for pin, _ in outputs] + inputs)});"]
    lines += [f"    input {pin};" for pin in inputs]
    lines += [f"    output {pin};" for pin, _ in outputs]

    flops = groups(body, "ff")
    latches = groups(body, "latch")
    tables = groups(body, "statetable")
    renames = {}
    if flops:
        state, complement = [item.strip() for item in flops[0][0].split(",")]
        renames = {complement: f"(~{state})"}
        group = flops[0][1]
        lines.append(f"    reg {state};")
        wires, asynchronous = clear_preset(group, state, renames)
        lines += wires
        clock = edge(expression(attribute(group, "clocked_on"), renames))
        next_state = expression(attribute(group, "next_state"), renames)
        if asynchronous:
            # Clear and preset act on their levels, so that releasing one
            # while the other is asserted takes effect at once. After a
            # release the state holds until the next clock edge.
            levels = " or ".join(name for name in ("clear_active", "preset_active") if name in "".join(wires))
            lines.append("    reg held = 1'b0;")
            lines.append(f"    always @({clock} or {levels}) begin")
            lines += asynchronous
            lines.append(f"        else if (!held) {state} <= {next_state};")
            lines.append(f"        held = {levels.replace(' or ', ' | ')};")
            lines.append("    end")
        else:
            lines.append(f"    always @({clock}) begin")
            lines.append(f"        {state} <= {next_state};")
            lines.append("    end")
    elif latches:
        state, complement = [item.strip() for item in latches[0][0].split(",")]
        renames = {complement: f"(~{state})"}
        group = latches[0][1]
        if attribute(group, "clear") or attribute(group, "preset"):
            raise ValueError(f"{name}: latch with clear or preset")
        lines.append(f"    reg {state};")
        lines.append("    always_latch begin")
        lines.append(f"        if ({expression(attribute(group, 'enable'), renames)}) "
                     f"{state} = {expression(attribute(group, 'data_in'), renames)};")
        lines.append("    end")
    elif tables:
        # One state variable, rows of input levels, the present state and
        # the next state, where N holds.
        header, text = tables[0]
        columns = [item.strip().strip('"') for item in header.split(",")]
        table_inputs = columns[0].split()
        state = columns[1]
        rows = re.search(r"table\s*:\s*\"(.*?)\"\s*;", text, re.S).group(1)
        lines.append(f"    reg {state};")
        lines.append("    always_latch begin")
        lines.append(f"        casez ({{{', '.join(table_inputs)}}})")
        for row in re.split(r",", rows.replace("\\", " ")):
            if not row.strip():
                continue
            levels, present, following = [part.split() for part in row.split(":")]
            if present != ["-"] or len(levels) != len(table_inputs):
                raise ValueError(f"{name}: unsupported table row {row.strip()}")
            pattern = "".join({"L": "0", "H": "1", "-": "?"}[level] for level in levels)
            action = ";" if following == ["N"] else f"{state} = {LEVELS[following[0]]};"
            lines.append(f"            {len(levels)}'b{pattern}: {action}")
        lines.append("            default: ;")
        lines.append("        endcase")
        lines.append("    end")
    else:
        raise ValueError(f"{name} has no ff, latch or statetable group")

    for pin, text in outputs:
        function = attribute(text, "function") or attribute(text, "state_function")
        lines.append(f"    assign {pin} = {expression(function, renames)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="simulation models of the sequential cells from their Liberty")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--suffix", required=True, help="threshold voltage suffix of the copies: R, L or SL")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = read_text(arguments.liberty)
    modules = []
    for name, body in groups(text, "cell"):
        match = re.fullmatch(r"(\w+)_ASAP7_75t_R", name)
        if not match:
            raise ValueError(f"{name} is not an RVT cell")
        modules.append(model(f"{match.group(1)}_ASAP7_75t_{arguments.suffix}", body))
    with open(arguments.out, "w") as file:
        file.write("`timescale 1ns/1ps\n\n")
        file.write("\n".join(modules))
    return 0


if __name__ == "__main__":
    sys.exit(main())
