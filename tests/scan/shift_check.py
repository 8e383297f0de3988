#!/usr/bin/env python3

import argparse
import math
import random
import re
import sys

import netlist


def read_scandef(path):
    # chain lengths by scan_in index
    with open(path) as file:
        text = file.read()
    section = re.search(r"\bSCANCHAINS\s+(\d+)\s*;(.*?)\bEND\s+SCANCHAINS\b", text, re.S)
    if not section:
        raise ValueError(f"{path} has no SCANCHAINS section")
    lengths = {}
    for body in re.findall(r"^\s*-\s+(.*?);", section.group(2), re.S | re.M):
        name = body.split()[0]
        start = re.search(r"\+\s*START\s+PIN\s+scan_in\[(\d+)\]", body)
        stop = re.search(r"\+\s*STOP\s+PIN\s+scan_out\[(\d+)\]", body)
        if not start or not stop or start.group(1) != stop.group(1):
            raise ValueError(f"{path}: {name} does not run from scan_in[i] to scan_out[i]")
        index = int(start.group(1))
        bits = 0
        for element in re.finditer(r"^\s*([^+\s(][^\s(]*)\s+(\(.*)$", body, re.M):
            count = re.search(r"\(\s*BITS\s+(\d+)\s*\)", element.group(2))
            if not count:
                raise ValueError(f"{path}: {element.group(1)} in {name} gives no BITS")
            bits += int(count.group(1))
        lengths[index] = bits
    if len(lengths) != int(section.group(1)):
        raise ValueError(f"{path} declares {section.group(1)} chains and holds {len(lengths)}")
    return lengths


def scan_flops(paths, design):
    return netlist.count_cells(netlist.read(paths), design, netlist.SCAN_FLOPS)


# STIMULUS
# Each chain gets alternating bits, then random bits, then alternating bits
# again, every part as long as the longest chain that is searched for. A
# chain of up to that length then shows the whole of the first two parts at
# scan_out, and the random part allows one length and polarity only.

def stimulus(arguments):
    flops = scan_flops(arguments.netlist, arguments.design)
    limit = 2 * math.ceil(flops / arguments.chains) + 64
    generator = random.Random(arguments.seed)
    streams = []
    for chain in range(arguments.chains):
        phase = chain % 2
        alternating = [(t + phase) % 2 for t in range(limit)]
        streams.append(alternating + [generator.getrandbits(1) for _ in range(limit)] + alternating)
    with open(arguments.out, "w") as file:
        for t in range(3 * limit):
            file.write("".join(str(streams[chain][t]) for chain in reversed(range(arguments.chains))) + "\n")
    print(f"{flops} scan flops, chains searched up to {limit} bits, {3 * limit} shift cycles")


# VERDICT

def read_bits(path, chains):
    # Per chain, the stream as an integer with cycle t at bit t and the mask
    # of its known bits
    with open(path) as file:
        lines = [line.strip() for line in file if line.strip()]
    values = [0] * chains
    known = [0] * chains
    for t, line in enumerate(lines):
        if len(line) != chains:
            raise ValueError(f"{path} line {t + 1}: {len(line)} bits, not {chains}")
        for chain in range(chains):
            bit = line[chains - 1 - chain]
            if bit in "01":
                known[chain] |= 1 << t
                values[chain] |= int(bit) << t
    return values, known, len(lines)


def measure(driven, seen, known, cycles, limit):
    # every (length, inverted) at which scan_out repeats scan_in exactly
    everything = (1 << cycles) - 1
    found = []
    closest = None
    for length in range(1, limit + 1):
        window = everything & ~((1 << length) - 1)
        delayed = (driven << length) & everything
        for inverted in (0, 1):
            wrong = ((seen ^ delayed ^ (window if inverted else 0)) | ~known) & window
            misses = wrong.bit_count()
            if misses == 0:
                found.append((length, inverted))
            elif closest is None or misses < closest[2]:
                closest = (length, inverted, misses, cycles - length)
    return found, closest


def check(arguments):
    failures = []
    flops = scan_flops(arguments.netlist, arguments.design)
    expected = {}
    if arguments.scandef == "none":
        print("note: no chain definition given, lengths are checked against the scan flop count only")
    else:
        try:
            expected = read_scandef(arguments.scandef)
        except (OSError, ValueError) as error:
            failures.append(f"chain definition: {error}")

    driven, _, cycles = read_bits(arguments.stimulus, arguments.chains)
    seen, known, seen_cycles = read_bits(arguments.response, arguments.chains)
    if seen_cycles != cycles:
        failures.append(f"the bench recorded {seen_cycles} cycles of {cycles}")
        cycles = min(cycles, seen_cycles)
    limit = cycles // 3

    print(f"{'chain':>5} {'length':>7} {'inverted':>8} {'defined':>7}  result")
    total = 0
    lengths = []
    for chain in range(arguments.chains):
        found, closest = measure(driven[chain], seen[chain], known[chain], cycles, limit)
        defined = expected.get(chain)
        defined_text = "-" if defined is None else str(defined)
        if len(found) != 1:
            steady = known[chain] == (1 << cycles) - 1 and seen[chain] in (0, (1 << cycles) - 1)
            if found:
                result = f"{len(found)} lengths fit: " + ", ".join(str(length) for length, _ in found)
            elif steady:
                result = f"scan_out does not follow scan_in, it stays at {seen[chain] & 1}"
            else:
                result = (f"scan_out does not follow scan_in at any length up to {limit}; closest is "
                          f"{closest[0]} bits{' inverted' if closest[1] else ''} with {closest[2]} of "
                          f"{closest[3]} bits wrong")
            failures.append(f"chain {chain} {result}")
            print(f"{chain:>5} {'-':>7} {'-':>8} {defined_text:>7}  {result}")
            continue
        length, inverted = found[0]
        total += length
        lengths.append(length)
        problems = []
        if expected and defined is None:
            problems.append("missing from the chain definition")
        elif defined is not None and length != defined:
            problems.append(f"is {length} bits long, the chain definition gives {defined}")
        # Every scan flop passes QN on, so a chain inverts once per bit.
        if inverted != length % 2:
            problems.append(f"scan_out is {'inverted' if inverted else 'not inverted'} after "
                            f"{length} QN-only flops")
        for problem in problems:
            failures.append(f"chain {chain} {problem}")
        print(f"{chain:>5} {length:>7} {'yes' if inverted else 'no':>8} {defined_text:>7}  "
              f"{'; '.join(problems) if problems else 'ok'}")

    if len(lengths) == arguments.chains and total != flops:
        failures.append(f"the chains hold {total} bits and the netlist has {flops} scan flops")
    for chain in expected:
        if chain >= arguments.chains:
            failures.append(f"the chain definition has chain {chain}, beyond scan_out[{arguments.chains - 1}]")

    if lengths:
        print(f"measured: {len(lengths)} chains of {min(lengths)} to {max(lengths)} bits, "
              f"{total} bits, {flops} scan flops in the netlist, {cycles} shift cycles")
    for failure in failures:
        print(f"SCAN FAIL {failure}")
    if failures:
        return 1
    print(f"SCAN PASS {arguments.design}: {arguments.chains} chains, {min(lengths)} to {max(lengths)} bits")
    return 0


def main():
    parser = argparse.ArgumentParser(description="scan shift stimulus and verdict for scan_tb.sv")
    commands = parser.add_subparsers(dest="command", required=True)

    make = commands.add_parser("stimulus", help="write the scan_in stream")
    make.add_argument("--design", required=True)
    make.add_argument("--netlist", nargs="+", required=True)
    make.add_argument("--chains", type=int, default=16)
    make.add_argument("--seed", type=int, default=1)
    make.add_argument("--out", required=True)

    judge = commands.add_parser("check", help="compare scan_out with scan_in")
    judge.add_argument("--design", required=True)
    judge.add_argument("--netlist", nargs="+", required=True)
    judge.add_argument("--scandef", required=True, help="chain definition, or none")
    judge.add_argument("--chains", type=int, default=16)
    judge.add_argument("--stimulus", required=True)
    judge.add_argument("--response", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "stimulus":
            stimulus(arguments)
            return 0
        return check(arguments)
    except (OSError, ValueError) as error:
        print(f"SCAN FAIL {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
