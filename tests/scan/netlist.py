import re

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
    "supply0", "supply1", "tri", "parameter", "localparam", "defparam",
}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_FLOPS = re.compile(r"^SDF")

INSTANCE = re.compile(
    r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$",
    re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.instances = []


def _strip_comments(text):
    # Keep offsets unchanged, so that spans point into the original text.
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    text = re.sub(r"/\*.*?\*/", blank, text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", blank, text, flags=re.S)
    return re.sub(r"//[^\n]*", blank, text)


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as file:
            original = file.read()
        text = _strip_comments(original)
        for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
            module = Module(net_name(match.group(1)), path)
            body_start = match.start(2)
            body = match.group(2)
            offset = 0
            for statement in body.split(";"):
                start = body_start + offset
                offset += len(statement) + 1
                parsed = INSTANCE.match(statement)
                if not parsed or parsed.group(1) in KEYWORDS:
                    continue
                pins = {pin: net for pin, net in CONNECTION.findall(parsed.group(3))}
                module.instances.append(Instance(parsed.group(1), net_name(parsed.group(2)), pins,
                                                 start, start + len(statement)))
            if module.name in modules:
                raise ValueError(f"module {module.name} is defined twice ({modules[module.name].path}, {path})")
            modules[module.name] = module
    return modules


def count_cells(modules, top, pattern):
    memo = {}

    def count(name):
        if name in memo:
            return memo[name]
        total = 0
        for instance in modules[name].instances:
            if instance.cell in modules:
                total += count(instance.cell)
            elif pattern.match(instance.cell):
                total += 1
        memo[name] = total
        return total

    if top not in modules:
        raise ValueError(f"no module {top} in the netlists")
    return count(top)


def trace_chains(module, chains):
    # From scan_in[i] through buffers and inverters to each SI pin in turn,
    # until the chain reaches its lockup latch
    loads = {}
    for instance in module.instances:
        for pin, net in instance.pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net_name(net), []).append((instance, pin))

    result = []
    for index in range(chains):
        order = []
        net = f"scan_in[{index}]"
        while True:
            queue = [net]
            sinks = []
            while queue:
                current = queue.pop()
                for instance, pin in loads.get(current, []):
                    if SCAN_FLOPS.match(instance.cell) and pin == "SI":
                        sinks.append(instance)
                    elif instance.cell.startswith("DLL") and pin == "D":
                        sinks.append(instance)
                    elif BUFFERS.match(instance.cell):
                        queue.append(net_name(instance.pins["Y"]))
            if len(sinks) != 1:
                raise ValueError(f"chain {index} has {len(sinks)} scan loads after {net}")
            sink = sinks[0]
            if not SCAN_FLOPS.match(sink.cell):
                break
            order.append(sink)
            net = net_name(sink.pins["QN"])
        result.append(order)
    return result
