#!/usr/bin/env python3
import re
import sys

FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff",
              "$aldffe", "$dffsr", "$dffsre", "$ff"}

# Both copies of the unit start from one arbitrary state. Every flop of the
# original copy is paired with the flop of the same name in the mutated copy,
# and at the initial step the two are assumed equal. Flops named on the
# command line also get a cover of the two copies differing, which shows that
# the mutation takes effect inside the unit.
source, target, top = sys.argv[1], sys.argv[2], sys.argv[3]
differ = sys.argv[4:]
lines = open(source).read().split("\n")

# FLOPS OF THE TOP MODULE
in_top = False
module_end = None
cell_type = None
width = None
flops = []
for number, line in enumerate(lines):
    if line.startswith("module "):
        in_top = line.split()[1] == "\\" + top
    elif in_top and line == "end":
        module_end = number
    elif in_top and line.startswith("  cell "):
        cell_type = line.split()[1]
        width = None
    elif in_top and cell_type in FLOP_TYPES:
        found = re.match(r"    parameter \\WIDTH (\d+)", line)
        if found:
            width = int(found.group(1))
        found = re.match(r"    connect \\Q (.*)$", line)
        if found:
            flops.append((found.group(1), width))
    if in_top and line == "  end":
        cell_type = None
    if line.startswith("  memory ") and in_top:
        sys.exit("equal_start: memories are not paired, map them first")

if module_end is None:
    sys.exit(f"equal_start: no module {top}")

# PAIRS
gold = {q: w for q, w in flops if "\\gold." in q}
gate = {q: w for q, w in flops if "\\gate." in q}
shared = [q for q, w in flops if "\\gold." not in q and "\\gate." not in q]
pairs = []
for q, w in gold.items():
    twin = q.replace("\\gold.", "\\gate.")
    if twin not in gate:
        sys.exit(f"equal_start: flop {q} has no twin")
    pairs.append((q, twin, w))
    del gate[twin]
if gate:
    sys.exit(f"equal_start: flops without twin: {', '.join(sorted(gate))}")

# ASSUMPTIONS
cells = ["  wire \\equal_start_init",
         "  wire \\equal_start_later",
         "  cell $initstate \\equal_start_initstate",
         "    connect \\Y \\equal_start_init",
         "  end"]
for index, (q, twin, w) in enumerate(pairs):
    same = f"\\equal_start_same_{index}"
    holds = f"\\equal_start_holds_{index}"
    cells += [f"  wire {same}",
              f"  wire {holds}",
              f"  cell $eq \\equal_start_eq_{index}",
              "    parameter \\A_SIGNED 0",
              "    parameter \\B_SIGNED 0",
              f"    parameter \\A_WIDTH {w}",
              f"    parameter \\B_WIDTH {w}",
              "    parameter \\Y_WIDTH 1",
              f"    connect \\A {q}",
              f"    connect \\B {twin}",
              f"    connect \\Y {same}",
              "  end",
              f"  cell $logic_or \\equal_start_or_{index}",
              "    parameter \\A_SIGNED 0",
              "    parameter \\B_SIGNED 0",
              "    parameter \\A_WIDTH 1",
              "    parameter \\B_WIDTH 1",
              "    parameter \\Y_WIDTH 1",
              f"    connect \\A {same}",
              "    connect \\B \\equal_start_later",
              f"    connect \\Y {holds}",
              "  end",
              f"  cell $assume \\equal_start_assume_{index}",
              f"    connect \\A {holds}",
              "    connect \\EN 1'1",
              "  end"]
for index, name in enumerate(differ):
    found = [(q, twin, w) for q, twin, w in pairs if q == f"\\gold.{name}"]
    if not found:
        sys.exit(f"equal_start: no flop {name}")
    q, twin, w = found[0]
    cells += [f"  wire \\equal_start_differ_{index}",
              f"  cell $ne \\equal_start_ne_{index}",
              "    parameter \\A_SIGNED 0",
              "    parameter \\B_SIGNED 0",
              f"    parameter \\A_WIDTH {w}",
              f"    parameter \\B_WIDTH {w}",
              "    parameter \\Y_WIDTH 1",
              f"    connect \\A {q}",
              f"    connect \\B {twin}",
              f"    connect \\Y \\equal_start_differ_{index}",
              "  end",
              f"  cell $cover \\equal_start_cover_{index}",
              f"    connect \\A \\equal_start_differ_{index}",
              "    connect \\EN 1'1",
              "  end"]
cells += ["  cell $not \\equal_start_not",
          "    parameter \\A_SIGNED 0",
          "    parameter \\A_WIDTH 1",
          "    parameter \\Y_WIDTH 1",
          "    connect \\A \\equal_start_init",
          "    connect \\Y \\equal_start_later",
          "  end"]

lines[module_end:module_end] = cells
open(target, "w").write("\n".join(lines))
print(f"equal_start: {len(pairs)} flop pairs, {len(shared)} shared flops")
