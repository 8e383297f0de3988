#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys

# COMPARISON BENCH
# Each sequential cell of the kit's Verilog models is put beside the model
# written from its Liberty, both get the same random inputs, and their
# outputs are compared after every change. Only one input changes at a
# time, so no step depends on the order of simultaneous events.

STEPS = 4000


def ports(text, name):
    match = re.search(r"module\s+" + name + r"\s*\(([^)]*)\)\s*;(.*?)endmodule", text, re.S)
    body = match.group(2)
    outputs = re.findall(r"^\s*output\s+(\w+)\s*;", body, re.M)
    inputs = re.findall(r"^\s*input\s+(\w+)\s*;", body, re.M)
    return inputs, outputs


def bench(cells, liberty_text, seed):
    lines = ["`timescale 1ns/1ps", "module cell_check_tb;", "    integer mismatches = 0;"]
    for index, cell in enumerate(cells):
        inputs, outputs = ports(liberty_text, cell + "_liberty")
        for pin in inputs:
            lines.append(f"    reg {pin}_{index};")
        for pin in outputs:
            lines.append(f"    wire {pin}_{index}_kit, {pin}_{index}_liberty;")
        for model in ("kit", "liberty"):
            name = cell if model == "kit" else cell + "_liberty"
            connections = [f".{pin}({pin}_{index})" for pin in inputs]
            connections += [f".{pin}({pin}_{index}_{model})" for pin in outputs]
            lines.append(f"    {name} u_{model}_{index} ({', '.join(connections)});")

    lines.append("    integer step;")
    lines.append("    integer compared;")
    lines.append("    integer choice;")
    lines.append(f"    integer seed = {seed};")
    lines.append("    initial begin")
    lines.append("        choice = $urandom(seed);")
    # Inputs leave X after time zero, so that both models see the event.
    lines.append("        #0.5;")
    for index, cell in enumerate(cells):
        for pin in ports(liberty_text, cell + "_liberty")[0]:
            lines.append(f"        {pin}_{index} = 1'b0;")
    for index, cell in enumerate(cells):
        inputs, outputs = ports(liberty_text, cell + "_liberty")
        lines.append("        compared = 0;")
        lines.append(f"        for (step = 0; step < {STEPS}; step = step + 1) begin")
        lines.append(f"            choice = $urandom % {len(inputs)};")
        lines.append("            #1 case (choice)")
        for number, pin in enumerate(inputs):
            lines.append(f"                {number}: {pin}_{index} = ~{pin}_{index};")
        lines.append("            endcase")
        lines.append("            #1;")
        for output in outputs:
            kit = f"{output}_{index}_kit"
            lines.append(f"            if ({kit} !== 1'bx) compared = compared + 1;")
            lines.append(f"            if ({kit} !== 1'bx && {kit} !== {output}_{index}_liberty) begin")
            lines.append(f"                $display(\"CELL FAIL {cell} {output} step %0d: kit %b, liberty %b\", "
                         f"step, {kit}, {output}_{index}_liberty);")
            lines.append("                mismatches = mismatches + 1;")
            lines.append("            end")
        lines.append("        end")
        lines.append(f"        $display(\"compared {cell} %0d\", compared);")
    lines.append("        if (mismatches == 0) $display(\"CELL PASS\");")
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="compare the Liberty models of the sequential cells with the kit's")
    parser.add_argument("--kit", required=True, help="the kit's Verilog models of the sequential cells")
    parser.add_argument("--liberty-models", required=True, help="liberty_cells.py output for suffix R")
    parser.add_argument("--work", required=True)
    parser.add_argument("--damage", help="cell whose Liberty model output is inverted, to see the check fail")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    with open(arguments.liberty_models) as file:
        liberty_text = re.sub(r"\bmodule\s+(\w+)", r"module \1_liberty", file.read())
    cells = re.findall(r"module\s+(\w+)_liberty", liberty_text)
    if arguments.damage:
        if arguments.damage not in cells:
            print(f"CELL FAIL no cell {arguments.damage} to damage")
            return 2
        pattern = re.compile(r"(module " + arguments.damage + r"_liberty\b.*?assign \w+ = )(.*?);", re.S)
        liberty_text = pattern.sub(r"\1~(\2);", liberty_text, count=1)

    models = os.path.join(arguments.work, "liberty_models.v")
    with open(models, "w") as file:
        file.write(liberty_text)
    source = os.path.join(arguments.work, "cell_check_tb.v")
    with open(source, "w") as file:
        file.write(bench(cells, liberty_text, arguments.seed))

    program = os.path.join(arguments.work, "cell_check.vvp")
    compiled = subprocess.run(["iverilog", "-g2012", "-s", "cell_check_tb", "-o", program, source, models,
                               arguments.kit], capture_output=True, text=True)
    if compiled.returncode != 0:
        print(compiled.stdout + compiled.stderr)
        print("CELL FAIL compile error")
        return 2
    result = subprocess.run(["vvp", "-n", program], capture_output=True, text=True, timeout=600)
    failures = [line for line in result.stdout.splitlines() if line.startswith("CELL FAIL")]
    # Samples with the kit's output unknown are skipped, so each cell must
    # still have most of its samples compared.
    for cell, count in re.findall(r"^compared (\w+) (\d+)$", result.stdout, re.M):
        if int(count) < STEPS // 2:
            failures.append(f"CELL FAIL {cell} compared at {count} of {STEPS} steps only")
    for line in failures[:20]:
        print(line)
    print(f"{len(cells)} cells, {STEPS} input changes each, {len(failures)} mismatches")
    if result.returncode != 0 or "CELL PASS" not in result.stdout and not failures:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        print("CELL FAIL the bench ended without a verdict")
        return 2
    if failures:
        return 1
    print("CELL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
