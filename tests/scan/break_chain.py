#!/usr/bin/env python3

import argparse
import re
import sys

import netlist

DAMAGES = {
    "skip": "SI of the flop at the position moved to the flop two places before it",
    "remove": "flop at the position removed, the next flop's SI joined to its SI net",
    "invert": "inverter put in front of the SI of the flop at the position",
    "hold": "SE of the flop at the position tied low",
}


def set_pin(text, instance, pin, connection):
    span = text[instance.start:instance.end]
    pattern = re.compile(r"\." + pin + r"\s*\(\s*(?:\\\S+\s|[^()\\])*?\s*\)")
    changed, count = pattern.subn(lambda _: f".{pin}({connection})", span)
    if count != 1:
        raise ValueError(f"{instance.name} has {count} {pin} connections")
    return text[:instance.start] + changed + text[instance.end:]


def main():
    parser = argparse.ArgumentParser(description="copy of a flat netlist with one scan chain damaged")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", default="mle_tile")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True, help="flop index from scan_in, from 0")
    parser.add_argument("--damage", choices=sorted(DAMAGES), required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = netlist.read([arguments.netlist])
    module = modules[arguments.design]
    order = netlist.trace_chains(module, arguments.chains)[arguments.chain]
    position = arguments.position
    if not 2 <= position < len(order) - 1:
        raise ValueError(f"position {position} is not inside chain {arguments.chain} of {len(order)} flops")
    target = order[position]

    with open(arguments.netlist) as file:
        text = file.read()

    # Edits go from the end of the file backwards, so that spans stay valid.
    if arguments.damage == "skip":
        text = set_pin(text, target, "SI", order[position - 2].pins["QN"])
    elif arguments.damage == "remove":
        follower = order[position + 1]

        def remove(text):
            end = text.index(";", target.end) + 1
            return text[:target.start] + "\n" + text[end:]

        def join(text):
            return set_pin(text, follower, "SI", target.pins["SI"])

        for _, edit in sorted([(target.start, remove), (follower.start, join)], key=lambda item: -item[0]):
            text = edit(text)
    elif arguments.damage == "invert":
        end = text.rindex("endmodule")
        suffix = re.search(r"_ASAP7_75t_\w+$", target.cell).group(0)
        text = (text[:end]
                + f" wire scan_damage_inverted;\n"
                + f" INVx1{suffix} scan_damage_inverter (.A({order[position - 1].pins['QN']}),\n"
                + f"    .Y(scan_damage_inverted));\n"
                + text[end:])
        text = set_pin(text, target, "SI", "scan_damage_inverted")
    elif arguments.damage == "hold":
        text = set_pin(text, target, "SE", "1'b0")

    with open(arguments.out, "w") as file:
        file.write(text)
    print(f"chain {arguments.chain} of {len(order)} flops: {DAMAGES[arguments.damage]}, {target.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
