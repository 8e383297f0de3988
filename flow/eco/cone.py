"""Functional ECO patch from two synthesized netlists of the top.

The released and the patched RTL are synthesized by the same script. Every
register, and every clock gate enable, whose next state differs between the
two netlists is listed with the patched netlist's cone, down to registers,
ports and macro pins, which keep their names in the routed database.

Synthesis of the whole top does not keep the structure of unchanged logic
(ABC reorders gates and inputs), so the cones are compared by value: both
netlists are evaluated on the same random words at their registers, ports
and macro outputs. A cone that differs on one bit is changed. One that
agrees on all of them is taken as unchanged; the sign-off equivalence check
of the final netlist against the patched synthesis then proves it.
"""

import argparse
import fnmatch
import gzip
import hashlib
import re
import subprocess
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


BITS = 4096
MASK = (1 << BITS) - 1


def word(edge):
    """The random word of a register, port or macro pin, the same in both
    netlists. Its eighths have densities of ones from 1/64 to 63/64, so that
    wide ANDs and ORs are also seen both ways."""
    if edge[0] == "const":
        return MASK if edge[1] == "1" else 0
    stream = hashlib.shake_256(repr(edge).encode()).digest(6 * BITS // 8)
    parts = [int.from_bytes(stream[i * BITS // 8:(i + 1) * BITS // 8], "little") for i in range(6)]
    eighth = BITS // 8
    result = 0
    for index, (kind, count) in enumerate([("and", 1), ("and", 2), ("or", 2), ("and", 4), ("or", 4),
                                           ("and", 6), ("or", 6), ("and", 1)]):
        value = parts[0]
        for extra in parts[1:count]:
            value = value & extra if kind == "and" else value | extra
        result |= ((value >> (index * eighth)) & ((1 << eighth) - 1)) << (index * eighth)
    return result


def cell_functions(paths):
    """Each standard cell output's Liberty function, as a Python expression."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)|\bpin\s*\(\s*\"?(\w+)\"?\s*\)"
                                 r"|\bfunction\s*:\s*\"([^\"]*)\"", text):
            if match.group(1):
                cell, pin = match.group(1), None
            elif match.group(2):
                pin = match.group(2)
            elif cell and pin:
                expression = match.group(3).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(cell, pin)] = (compile(expression, f"{cell}/{pin}", "eval"), match.group(3))
    return functions


def smt_expression(text, pins):
    """A Liberty function as an SMT-LIB term over the pins' terms."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = alternation()
            take()
            return term
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return pins[token]

    def product():
        terms = [primary()]
        while peek() == "*" or (peek() not in (None, "+", "^", ")")):
            if peek() == "*":
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        term = terms[0]
        for other in terms[1:]:
            term = f"(xor {term} {other})"
        return term

    def alternation():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    return alternation()


def equivalent(first, first_net, second, second_net):
    """Proof by z3 that two nets of two netlists have the same function of
    the registers, ports and macro pins; an unknown answer fails."""
    lines = ["(set-logic QF_UF)"]
    variables = {}
    for tag, netlist, top in (("a", first, first_net), ("b", second, second_net)):
        order = []
        seen = set()
        stack = [(top, False)]
        while stack:
            net, expanded = stack.pop()
            if net in seen:
                continue
            edge = netlist.boundary(net)
            if edge is not None:
                seen.add(net)
                if edge[0] == "const":
                    continue
                key = "v" + hashlib.sha1(repr(edge).encode()).hexdigest()[:16]
                if key not in variables:
                    variables[key] = True
                    lines.append(f"(declare-const {key} Bool)")
                continue
            name, pin = netlist.driver[net]
            inputs = [n for p, n in netlist.cells[name][1].items() if p not in OUTPUTS]
            if expanded:
                seen.add(net)
                order.append(net)
            else:
                stack.append((net, True))
                stack.extend((n, False) for n in inputs if n not in seen)
        for net in order:
            name, pin = netlist.driver[net]
            master, pins = netlist.cells[name]
            terms = {}
            for p, n in pins.items():
                edge = netlist.boundary(n)
                if edge is None:
                    terms[p] = f"{tag}{abs(hash(n))}"
                elif edge[0] == "const":
                    terms[p] = "true" if edge[1] == "1" else "false"
                else:
                    terms[p] = "v" + hashlib.sha1(repr(edge).encode()).hexdigest()[:16]
            function = netlist.texts.get((master, pin))
            lines.append(f"(define-fun {tag}{abs(hash(net))} () Bool {smt_expression(function, terms)})")

    def term(tag, netlist, net):
        edge = netlist.boundary(net)
        if edge is None:
            return f"{tag}{abs(hash(net))}"
        if edge[0] == "const":
            return "true" if edge[1] == "1" else "false"
        return "v" + hashlib.sha1(repr(edge).encode()).hexdigest()[:16]

    lines.append(f"(assert (not (= {term('a', first, first_net)} {term('b', second, second_net)})))")
    lines.append("(check-sat)")
    result = subprocess.run(["z3", "-in", "-T:60"], input="\n".join(lines), capture_output=True, text=True)
    answer = result.stdout.strip()
    if answer not in ("sat", "unsat"):
        sys.exit(f"cone: z3 gave no answer ({answer or result.stderr.strip()})")
    return answer == "unsat"


def def_places(path):
    """Each component's place in a DEF, by its netlist name."""
    places = {}
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for match in re.finditer(r"-\s+(\S+)\s+\S+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section.group(1)):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


def liberty_outputs(paths):
    """Output pins of the macros' Liberty views, by cell."""
    outputs = {}
    for path in paths:
        text = open(path).read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            name = cell.group(1)
            start = cell.end()
            following = re.search(r"\bcell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            pins = set()
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[pin.end():pin.end() + 400])
                if direction and direction.group(1) == "output":
                    pins.add(pin.group(2))
            outputs[name] = pins
    return outputs


def signals(text):
    """Bits of a port expression, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    bits = []
    for match in re.finditer(r"\\(\S+)\s|([A-Za-z_][\w$]*(?:\[\d+\])?)|(1'b[01])", text + " "):
        if match.group(1):
            bits.append(match.group(1))
        elif match.group(2):
            bits.append(match.group(2))
        elif match.group(3):
            bits.append("const" + match.group(3)[-1])
    return bits


class Netlist:
    def __init__(self, path, macro_outputs, functions):
        self.functions = {key: value[0] for key, value in functions.items()}
        self.texts = {key: value[1] for key, value in functions.items()}
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text)
        module = re.search(r"\bmodule\s+mle_top\b(.*?)\bendmodule\b", text, re.S)
        if not module:
            sys.exit(f"cone: no module mle_top in {path}")
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.ports = {}
        for statement in module.group(1).split(";"):
            statement = statement.strip()
            declaration = re.match(r"^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if declaration:
                direction, msb, lsb, name = declaration.groups()
                if msb is None:
                    self.ports[name] = direction
                else:
                    for bit in range(int(lsb), int(msb) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                continue
            instance = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not instance or instance.group(1) in ("wire", "input", "output", "assign", "module"):
                if statement.startswith("assign"):
                    sys.exit(f"cone: assign statements are not handled: {statement[:80]}")
                continue
            master, name, body = instance.groups()
            name = name.lstrip("\\")
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                bits = signals(pin.group(2))
                if len(bits) == 1:
                    pins[pin.group(1)] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit
            self.cells[name] = (master, pins)
            macro = macro_outputs.get(master)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                is_output = (base in macro or pin in macro) if macro is not None else pin in OUTPUTS
                if is_output:
                    if net in self.driver:
                        sys.exit(f"cone: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.macro_masters = set(macro_outputs)

        # Registers that synthesis left without a name are known by the
        # cone of their data input, found with such registers unnamed.
        self.alias = {}
        self.memo = {}
        anonymous = [n for n in self.cells if self.kind(n) == "register" and re.match(r"^_\d+_$", n)]
        keys = {}
        for name in anonymous:
            key = "anonymous:%x" % (self.value(self.cells[name][1]["D"]) & 0xFFFFFFFFFFFFFFFF)
            if key in keys:
                sys.exit(f"cone: registers {keys[key]} and {name} have the same unnamed cone")
            keys[key] = name
        self.alias = {name: key for key, name in keys.items()}
        self.memo = {}

    def kind(self, name):
        master = self.cells[name][0]
        if master in self.macro_masters:
            return "macro"
        if SEQUENTIAL.match(master):
            return "gate" if master.startswith("ICG") else "register"
        return "logic"

    def boundary(self, net):
        """What a net is in the other netlist's terms, or None inside a cone."""
        if net.startswith("const"):
            return ("const", net[-1])
        if net not in self.driver:
            if self.ports.get(net) == "input":
                return ("port", net)
            sys.exit(f"cone: net {net} has no driver")
        name, pin = self.driver[net]
        kind = self.kind(name)
        if kind == "register":
            return ("register", self.register_name(name), pin)
        if kind == "macro":
            return ("macro", name, pin)
        if kind == "gate":
            return ("gate", name, pin)
        return None

    def value(self, net):
        """The net's value on the random words, as one integer."""
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            edge = self.boundary(current)
            if edge is not None:
                self.memo[current] = word(edge)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            inputs = {p: n for p, n in pins.items() if p not in OUTPUTS}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get((master, pin))
            if function is None:
                sys.exit(f"cone: no function for {master} pin {pin}")
            values = {p: self.memo[n] for p, n in inputs.items()}
            self.memo[current] = eval(function, {}, values) & MASK
            stack.pop()
        return self.memo[net]

    def cone(self, net, cells):
        """Logic cells of a net's fan-in cone, into cells."""
        stack = [net]
        while stack:
            current = stack.pop()
            if self.boundary(current) is not None:
                continue
            name, _ = self.driver[current]
            if name in cells:
                continue
            cells.add(name)
            stack.extend(n for p, n in self.cells[name][1].items() if p not in OUTPUTS)

    def clock_source(self, net):
        """The clock gate or port behind a clock net, through the tree's buffers."""
        while net in self.driver:
            name, _ = self.driver[net]
            if self.kind(name) == "gate":
                return name
            if not self.cells[name][0].startswith("BUF"):
                return None
            net = self.cells[name][1]["A"]
        return None

    def gated(self, gate):
        """Registers behind a clock gate, through the tree's buffers."""
        registers = set()
        stack = [self.cells[gate][1]["GCLK"]]
        while stack:
            for name, pin in self.loads.get(stack.pop(), []):
                if self.cells[name][0].startswith("BUF"):
                    if "Y" in self.cells[name][1]:
                        stack.append(self.cells[name][1]["Y"])
                elif self.kind(name) == "register" and pin == "CLK":
                    registers.add(self.register_name(name))
        return registers

    def sinks(self):
        """Each register's data pins and its clock gate, by register. Scan
        inputs are left out, because the compare is in functional mode."""
        result = {}
        for name, (master, pins) in self.cells.items():
            if self.kind(name) != "register":
                continue
            entry = {p: n for p, n in pins.items() if p not in OUTPUTS and p not in ("CLK", "SE", "SI")}
            gate = self.clock_source(pins.get("CLK"))
            if gate:
                entry["gate"] = gate
            result[self.register_name(name)] = (name, master, entry)
        return result

    def register_name(self, name):
        if re.match(r"^_\d+_$", name):
            return self.alias.get(name, "anonymous")
        return name.split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="the routed database's netlist")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="the macros' views")
    parser.add_argument("--cells", nargs="+", required=True, help="the standard cells' views")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed database's DEF")
    parser.add_argument("--inserted", nargs="*", default=[], help="registers that layout added")
    parser.add_argument("--patch", required=True, help="Tcl list of the changes, for the ECO script")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    macros = liberty_outputs(arguments.liberty)
    functions = cell_functions(arguments.cells)
    released = Netlist(arguments.released, macros, functions)
    patched = Netlist(arguments.patched, macros, functions)
    old_sinks = released.sinks()
    new_sinks = patched.sinks()
    for register in list(old_sinks):
        if any(fnmatch.fnmatchcase(register, pattern) for pattern in arguments.inserted):
            del old_sinks[register]
    if set(old_sinks) != set(new_sinks):
        sys.exit("cone: the registers differ: "
                 + " ".join(sorted(set(old_sinks) ^ set(new_sinks))[:20]))

    # CHANGED SINKS
    changes = []
    gates_done = set()
    for register in sorted(new_sinks):
        old_name, old_master, old_entry = old_sinks[register]
        new_name, new_master, new_entry = new_sinks[register]
        if set(old_entry) != set(new_entry):
            sys.exit(f"cone: register {register} changed its pins ({old_master}, {new_master})")
        for pin in sorted(new_entry):
            if pin == "gate":
                old_gate, new_gate = old_entry["gate"], new_entry["gate"]
                if new_gate in gates_done:
                    continue
                gates_done.add(new_gate)
                if released.gated(old_gate) != patched.gated(new_gate):
                    sys.exit(f"cone: the clock gate of {register} gates other registers after the patch")
                new_net = patched.cells[new_gate][1]["ENA"]
                if released.value(released.cells[old_gate][1]["ENA"]) != patched.value(new_net):
                    changes.append(("gate", old_gate, "ENA", new_net, register))
            elif released.value(old_entry[pin]) != patched.value(new_entry[pin]):
                changes.append(("register", old_name, pin, new_entry[pin], register))

    # REUSE
    # A net of the patched cone whose function a net of the database already
    # has is taken from there, so only the logic that is new is added. Equal
    # values on the random words propose a net and z3 must prove it. Of
    # several, the one whose driver lies nearest the changed pins is tried
    # first.
    places = def_places(arguments.def_file)
    anchors = [places[c[1]] for c in changes if c[1] in places]
    if len(anchors) != len(changes):
        sys.exit("cone: a changed pin's cell is not in the DEF")
    anchor_x = sum(x for x, _ in anchors) / max(len(anchors), 1)
    anchor_y = sum(y for _, y in anchors) / max(len(anchors), 1)

    def distance(net):
        name = released.driver[net][0] if net in released.driver else None
        if name not in places:
            return float("inf")
        x, y = places[name]
        return abs(x - anchor_x) + abs(y - anchor_y)

    existing = {}
    for net in released.driver:
        name, _ = released.driver[net]
        if released.kind(name) in ("logic", "register", "macro"):
            existing.setdefault(released.value(net), []).append(net)
    for candidates in existing.values():
        candidates.sort(key=lambda n: (distance(n), n))
    proofs = {"proved": 0, "refuted": 0}

    def reuse(net):
        for candidate in existing.get(patched.value(net), [])[:8]:
            if equivalent(released, candidate, patched, net):
                proofs["proved"] += 1
                return candidate
            proofs["refuted"] += 1
        return None

    # CONES
    cells = set()
    edges = {}
    stack = [change[3] for change in changes]
    while stack:
        net = stack.pop()
        if net in edges:
            continue
        edge = patched.boundary(net)
        if not net.startswith("const"):
            candidate = reuse(net)
            if candidate is not None:
                edges[net] = ("net", candidate)
                continue
        if edge is not None:
            if edge[0] == "register":
                edge = ("register", old_sinks[edge[1]][0], edge[2])
            edges[net] = edge
            continue
        name, _ = patched.driver[net]
        if name in cells:
            continue
        cells.add(name)
        stack.extend(n for p, n in patched.cells[name][1].items() if p not in OUTPUTS)
    nets = set(edges)
    for name in cells:
        nets.update(patched.cells[name][1].values())

    with open(arguments.patch, "w") as out:
        for kind, instance, pin, net, register in changes:
            out.write(f"sink {{{instance}}} {pin} {{{net}}}\n")
        for net, edge in sorted(edges.items()):
            out.write(f"boundary {{{net}}} {edge[0]} " + " ".join(f"{{{e}}}" for e in edge[1:]) + "\n")
        for name in sorted(cells):
            master, pins = patched.cells[name]
            connections = " ".join(f"{p} {{{n}}}" for p, n in sorted(pins.items()))
            out.write(f"cell {{{name}}} {master} {{{connections}}}\n")

    synthesized = set()
    for change in changes:
        patched.cone(change[3], synthesized)
    masters = {}
    for name in cells:
        masters[patched.cells[name][0]] = masters.get(patched.cells[name][0], 0) + 1
    with open(arguments.report, "w") as out:
        registers = sorted({c[4] for c in changes})
        out.write(f"reuse: {proofs['proved']} nets proved equal by z3, {proofs['refuted']} refuted\n")
        out.write(f"changed sinks {len(changes)}, registers {len(registers)}, "
                  f"synthesized cone {len(synthesized)} cells, new cells {len(cells)}, "
                  f"nets {len(nets)}, boundary nets {len(edges)}\n")
        for kind, instance, pin, net, register in changes:
            out.write(f"  sink {kind} {instance}/{pin} ({register})\n")
        for net, edge in sorted(edges.items()):
            out.write(f"  boundary {' '.join(edge)}\n")
        for master, count in sorted(masters.items()):
            out.write(f"  cells {master} {count}\n")
    print(open(arguments.report).read().splitlines()[0])


if __name__ == "__main__":
    main()
