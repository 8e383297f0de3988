import os
import re
import sys

import pya


# Settings given with klayout -rd
design = globals().get("design", "")
gds = globals().get("gds", "")
lef = globals().get("lef", "")
netlist = globals().get("netlist", "")
blocks = globals().get("blocks", "")
empty = globals().get("empty", "")


def size_of(lef, cell):
    with open(lef) as file:
        text = file.read()
    match = re.search(r"\bMACRO\s+" + re.escape(cell) + r"\b.*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise ValueError(f"{lef} gives no size of {cell}")
    return float(match.group(1)), float(match.group(2))


def check():
    failures = []
    if not design:
        raise ValueError("design is not set")
    for path in (gds, lef):
        if not os.path.isfile(path):
            raise ValueError(f"{path} is missing")
        if os.path.getsize(path) == 0:
            raise ValueError(f"{path} is empty")
    layout = pya.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        raise ValueError(f"{gds} has the top cells {tops}, not {design}")
    top = layout.top_cells()[0]

    # Outline against the abstract
    width, height = size_of(lef, design)
    box = top.dbbox()
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - width) > 1e-3 \
            or abs(box.top - height) > 1e-3:
        failures.append(f"{design} spans {box}, its abstract 0 0 {width} {height}")
    shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
    print(f"checked: {gds}, {design} of {box.width():.3f} x {box.height():.3f} um, {shapes} shapes of its own, "
          f"{layout.cells()} cells")

    # Hardened blocks, with as many instances as the netlist has
    instances = {}
    for instance in top.each_inst():
        instances[instance.cell.name] = instances.get(instance.cell.name, 0) + 1
    text = ""
    if netlist:
        with open(netlist) as file:
            text = file.read()
    for entry in blocks.split():
        cell_name, _, block_lef = entry.partition("=")
        if not layout.has_cell(cell_name):
            failures.append(f"{gds} holds no cell {cell_name}")
            continue
        cell = layout.cell(layout.cell_by_name(cell_name))
        width, height = size_of(block_lef, cell_name)
        box = cell.dbbox()
        if cell.is_empty() or abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
            failures.append(f"{cell_name} spans {box}, its abstract {width} x {height}")
        wanted = len(re.findall(r"^\s*" + re.escape(cell_name) + r"\s+\S+\s*\(", text, re.M))
        if instances.get(cell_name, 0) != wanted:
            failures.append(f"{design} places {instances.get(cell_name, 0)} {cell_name}, the netlist {wanted}")
        print(f"checked: {cell_name} of {box.width():.3f} x {box.height():.3f} um, "
              f"{instances.get(cell_name, 0)} instances")

    # Cells without layout other than the macros known to have none
    allowed = set(empty.split())
    hollow = sorted(name for name in instances
                    if layout.cell(layout.cell_by_name(name)).is_empty() or
                    layout.cell(layout.cell_by_name(name)).dbbox().empty())
    unexpected = [name for name in hollow if name not in allowed]
    if unexpected:
        failures.append(f"cells without layout: {', '.join(unexpected[:5])}")
    if hollow:
        print(f"checked: cells without layout, as the kit gives them: {', '.join(hollow)}")
    return failures


try:
    failures = check()
except (OSError, RuntimeError, ValueError) as error:
    failures = [str(error)]
for failure in failures:
    print(f"READBACK FAIL: {failure}")
if failures:
    sys.exit(1)
print(f"READBACK PASS: {gds}")
