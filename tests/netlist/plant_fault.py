#!/usr/bin/env python3

import argparse
import re
import sys

MACROS = {"fakeregfile_128x64": "fault_regfile_128x64", "fakeram_256x64": "fault_ram_256x64"}


def main():
    parser = argparse.ArgumentParser(description="copy of a netlist with one SRAM macro bound to a fault model")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True, help="macro instance name, such as u_list_ram5.u_macro")
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the fault model")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as file:
        text = file.read()

    pattern = re.compile(r"^(\s*)(" + "|".join(MACROS) + r")(\s+)(\\?" + re.escape(arguments.instance) + r")(?=\s|\()",
                         re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        print(f"FAULT FAIL {len(found)} macro instances named {arguments.instance} in {arguments.netlist}")
        return 1
    model = MACROS[found[0][1]]
    parameters = ", ".join(f".{name}({value})" for name, value in
                           (item.split("=", 1) for item in arguments.parameter))
    binding = f"{model} #({parameters})" if parameters else model
    text = pattern.sub(lambda match: f"{match.group(1)}{binding}{match.group(3)}{match.group(4)}", text)

    with open(arguments.out, "w") as file:
        file.write(text)
    print(f"{arguments.instance}: {found[0][1]} replaced by {binding}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
