#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "scan"))
import netlist  # noqa: E402

BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
TEST_GATES = re.compile(r"^AND2")
CLOCK_GATES = re.compile(r"^ICG")
TOKEN = re.compile(r"\\\S+|[^\s,{}]+")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_scandef(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ValueError(f"{path} is missing or empty")
    with open(path) as file:
        text = file.read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"\bSCANCHAINS\s+(\d+)\s*;(.*?)\bEND\s+SCANCHAINS\b", text, re.S)
    if not design or not section:
        raise ValueError(f"{path} names no design or has no SCANCHAINS section")
    chains = []
    for body in re.findall(r"^\s*-\s+(.*?);", section.group(2), re.S | re.M):
        start = re.search(r"\+\s*START\s+PIN\s+(\S+)", body)
        stop = re.search(r"\+\s*STOP\s+PIN\s+(\S+)", body)
        if not start or not stop:
            raise ValueError(f"{path}: chain {body.split()[0]} has no START or STOP pin")
        elements = []
        for line in body.split("\n"):
            element = re.match(r"^\s*(\S+)\s+\(\s*IN\s+(\S+)\s*\)\s+\(\s*OUT\s+(\S+)\s*\)\s+\(\s*BITS\s+(\d+)\s*\)\s*$",
                               line)
            if element:
                name, pin_in, pin_out, bits = element.groups()
                elements.append((unescape(name), pin_in, pin_out, int(bits)))
            elif line.strip() and not re.match(r"^\s*(\+|-)|^\s*\S+\s*$", line):
                raise ValueError(f"{path}: unread line in {body.split()[0]}: {line.strip()}")
        chains.append((start.group(1), stop.group(1), elements))
    if len(chains) != int(section.group(1)):
        raise ValueError(f"{path} declares {section.group(1)} chains and holds {len(chains)}")
    return design.group(1), chains


class Design:
    # One module of the netlists with its pins expanded to single bits

    def __init__(self, modules, texts, name):
        if name not in modules:
            raise ValueError(f"no module {name} in the netlists")
        self.name = name
        self.instances = {instance.name: instance for instance in modules[name].instances}
        self.ports = ports_of(texts[modules[name].path], name)
        self.drivers = {}
        self.loads = {}
        self.bits = {}
        for instance in modules[name].instances:
            block_ports = ports_of(texts[modules[instance.cell].path], instance.cell) \
                if instance.cell in modules else None
            bits = {}
            for pin, text in instance.pins.items():
                nets = [netlist.net_name(token) for token in TOKEN.findall(text)]
                if block_ports and pin in block_ports and block_ports[pin][1] is not None:
                    direction, msb, lsb = block_ports[pin]
                    indices = range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)
                    if len(nets) != len(indices):
                        raise ValueError(f"{instance.name}.{pin} has {len(nets)} bits, {instance.cell} gives "
                                         f"{len(indices)}")
                    for index, net in zip(indices, nets):
                        bits[f"{pin}[{index}]"] = net
                elif len(nets) == 1:
                    bits[pin] = nets[0]
            self.bits[instance.name] = bits
            for pin, net in bits.items():
                if block_ports:
                    output = block_ports[pin.split("[")[0]][0] == "output"
                else:
                    output = pin in netlist.OUTPUT_PINS
                if output:
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def net(self, instance_name, pin):
        if instance_name not in self.instances:
            raise ValueError(f"{self.name} has no instance {instance_name}")
        bits = self.bits[instance_name]
        if pin not in bits:
            raise ValueError(f"{instance_name} has no pin {pin} connected")
        return bits[pin]

    def clock(self, instance_name, pin):
        # The port at the root of the clock, and the inversions on the way
        net = self.net(instance_name, pin)
        inversions = 0
        for _ in range(200):
            if net not in self.drivers:
                return net, inversions
            instance, _ = self.drivers[net]
            if BUFFERS.match(instance.cell):
                net = self.bits[instance.name]["A"]
            elif INVERTERS.match(instance.cell):
                net = self.bits[instance.name]["A"]
                inversions += 1
            elif CLOCK_GATES.match(instance.cell):
                net = self.bits[instance.name]["CLK"]
            else:
                return f"{instance.name} ({instance.cell})", inversions
        raise ValueError(f"clock of {instance_name}/{pin} does not end")

    def link(self, net, target):
        # Inversions from a net through buffers, inverters and test_mode
        # gates to the target (instance, pin), or to an output port
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inversions = queue.pop(0)
            if current in seen:
                continue
            seen.add(current)
            if target == ("port", current):
                return inversions
            for instance, pin in self.loads.get(current, []):
                if (instance.name, pin) == target:
                    return inversions
                if BUFFERS.match(instance.cell) or INVERTERS.match(instance.cell) or \
                        (TEST_GATES.match(instance.cell) and pin in ("A", "B")):
                    step = 1 if INVERTERS.match(instance.cell) else 0
                    queue.append((self.bits[instance.name]["Y"], inversions + step))
        raise ValueError(f"no path from {net} to {target[0]}/{target[1]}")


def ports_of(text, module):
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"no module {module}")
    ports = {}
    for direction, msb, lsb, name in PORT.findall(match.group(1)):
        ports[netlist.net_name(name)] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    return ports


def trace(design, chains, blocks):
    # Each chain as a row of the table
    rows = []
    for start, stop, elements in chains:
        if not elements:
            raise ValueError(f"the chain from {start} holds no element")
        net = start
        inversions = 0
        bits = 0
        segments = []
        latches = []
        for name, pin_in, pin_out, count in elements:
            inversions += design.link(net, (name, pin_in))
            instance = design.instances.get(name)
            if instance is None:
                raise ValueError(f"{design.name} has no instance {name}")
            if instance.cell in blocks:
                block_rows = blocks[instance.cell]
                if pin_in not in block_rows:
                    raise ValueError(f"{name} is entered at {pin_in}, which starts no chain of {instance.cell}")
                block_row = block_rows[pin_in]
                if block_row["scan_out"] != pin_out or block_row["bits"] != count:
                    raise ValueError(f"{name} chain from {pin_in}: {pin_out} and {count} bits here, "
                                     f"{block_row['scan_out']} and {block_row['bits']} in its own table")
                inversions += block_row["inversions"]
                clock, _ = design.clock(name, "clk")
            elif instance.cell.startswith("SDF"):
                if count != 1 or pin_out != "QN":
                    raise ValueError(f"{name} ({instance.cell}) is given {count} bits out of {pin_out}")
                inversions += 1
                clock, _ = design.clock(name, "CLK")
            elif instance.cell.startswith("DLL"):
                if count != 0:
                    raise ValueError(f"lockup latch {name} is given {count} bits")
                clock, clock_inversions = design.clock(name, "CLK")
                # DLLx1 is open while its clock pin is low
                phase = "high" if clock_inversions % 2 else "low"
                latches.append(f"{name} ({clock} {phase})")
                net = design.net(name, pin_out)
                continue
            else:
                raise ValueError(f"{name} is a {instance.cell}, not a scan flop, latch or block")
            if segments and segments[-1][0] == clock:
                segments[-1][1] += count
            else:
                segments.append([clock, count])
            bits += count
            net = design.net(name, pin_out)
        inversions += design.link(net, ("port", stop))
        rows.append({
            "scan_in": start, "scan_out": stop, "bits": bits, "segments": segments, "latches": latches,
            "inversions": inversions,
            "blocks": [f"{name}/{pin_in}" for name, pin_in, _, _ in elements
                       if design.instances[name].cell in blocks],
        })
    return rows


def write_table(path, design_name, rows, flops, scandef):
    lines = [
        f"Scan chains of {design_name}, traced through the hand-off netlist along {os.path.basename(scandef)}.",
        "Bits count scan flops. Each SDFHx1 passes its QN on, so every bit inverts, and the buffers,",
        "inverters and test_mode gates of the links are counted too. A lockup latch is open while its",
        "clock is at the level given. scan_out inverted: a bit shifted in at scan_in leaves inverted.",
        "",
        f"{'chain':<6} {'scan_in':<12} {'scan_out':<13} {'bits':>5}  {'clock segments (bits)':<28} "
        f"{'inversions':>10}  {'scan_out':<9}  lockup latches",
    ]
    for index, row in enumerate(rows):
        segments = ", ".join(f"{clock} {count}" for clock, count in row["segments"])
        state = "inverted" if row["inversions"] % 2 else "true"
        lines.append(f"{index:<6} {row['scan_in']:<12} {row['scan_out']:<13} {row['bits']:>5}  {segments:<28} "
                     f"{row['inversions']:>10}  {state:<9}  {'; '.join(row['latches']) or '-'}")
    lengths = [row["bits"] for row in rows]
    lines += [
        "",
        f"{len(rows)} chains of {min(lengths)} to {max(lengths)} bits, {sum(lengths)} bits, "
        f"{flops} scan flops in the netlist, {sum(len(row['latches']) for row in rows)} lockup latches",
    ]
    if any(row["blocks"] for row in rows):
        lines += ["", "Block chains in each chain, in shift order. Each ends on the block's own lockup latch."]
        for index, row in enumerate(rows):
            lines.append(f"{index:<6} {', '.join(row['blocks']) or '-'}")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="scan chain table from a scan DEF and its netlists")
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the design's netlist, then its blocks'")
    parser.add_argument("--scandef", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="CELL=SCANDEF",
                        help="scan DEF of a hardened block, whose netlist is given")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        for path in arguments.netlist:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise ValueError(f"{path} is missing or empty")
        modules = netlist.read(arguments.netlist)
        texts = {}
        for path in arguments.netlist:
            with open(path) as file:
                texts[path] = file.read()
        blocks = {}
        for entry in arguments.block:
            cell, _, path = entry.partition("=")
            scandef_design, chains = read_scandef(path)
            if scandef_design != cell:
                raise ValueError(f"{path} describes {scandef_design}, not {cell}")
            rows = trace(Design(modules, texts, cell), chains, {})
            blocks[cell] = {row["scan_in"]: row for row in rows}
        scandef_design, chains = read_scandef(arguments.scandef)
        if scandef_design != arguments.design:
            raise ValueError(f"{arguments.scandef} describes {scandef_design}, not {arguments.design}")
        rows = trace(Design(modules, texts, arguments.design), chains, blocks)
        flops = netlist.count_cells(modules, arguments.design, netlist.SCAN_FLOPS)
    except (OSError, ValueError) as error:
        print(f"CHAINS FAIL {error}")
        return 1

    # The chain definition must hold every scan flop of the netlist once.
    total = sum(row["bits"] for row in rows)
    if total != flops:
        print(f"CHAINS FAIL the chains hold {total} bits and the netlist has {flops} scan flops")
        return 1
    write_table(arguments.out, arguments.design, rows, flops, arguments.scandef)
    print(f"CHAINS PASS {arguments.design}: {len(rows)} chains, {total} bits, table in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
