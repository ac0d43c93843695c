#!/usr/bin/env python3
# Scan chain trace and shift bench

import argparse
import glob
import json
import os
import re
import sys
import time

# Register that holds the first stage of each synchronizer module
SYNC_FIRST_STAGE = {"sync_2ff": "first_stage", "reset_sync": "stage[0]"}

SHIFT_MARGIN = 64


def progress(message):
    print(f"scan: {message}", flush=True)


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.ff = None
        self.latch = None
        self.gate = {}
        self.is_gate = False

    def kind(self):
        if self.is_gate:
            return "gate"
        if self.ff is not None:
            return "scanflop" if "SI" in self.inputs and "SE" in self.inputs else "flop"
        if self.latch is not None:
            return "latch"
        if len(self.inputs) == 1 and len(self.outputs) == 1:
            function = self.functions.get(self.outputs[0], "").replace(" ", "")
            source = self.inputs[0]
            if function in (source, f"({source})"):
                return "buffer"
            if function in (f"!{source}", f"(!{source})", f"{source}'"):
                return "inverter"
        return "logic"


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        group = None
        depth = 0
        with open(path) as stream:
            for line in stream:
                text = line.strip()
                opened = text.count("{")
                closed = text.count("}")
                match = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", text)
                if match:
                    kind, argument = match.group(1), match.group(2).strip().strip('"')
                    if kind == "cell" and depth == 1:
                        cell = cells.get(argument)
                        if cell is None:
                            cell = Cell(argument)
                            cells[argument] = cell
                        else:
                            cell = None
                    elif cell is not None and depth == 2:
                        if kind == "pin":
                            pin = {"name": argument}
                        elif kind in ("ff", "latch"):
                            group = {"kind": kind, "vars": [name.strip() for name in argument.split(",")]}
                else:
                    match = re.match(r"(\w+)\s*:\s*(.*?)\s*;?\s*$", text)
                    if match and cell is not None:
                        key, value = match.group(1), match.group(2).strip('"')
                        if depth == 2 and key == "clock_gating_integrated_cell":
                            cell.is_gate = True
                        elif depth == 3 and pin is not None:
                            pin[key] = value
                        elif depth == 3 and group is not None:
                            group[key] = value
                depth += opened - closed
                if cell is not None and depth == 2:
                    if pin is not None:
                        finish_pin(cell, pin)
                        pin = None
                    if group is not None:
                        if group["kind"] == "ff":
                            cell.ff = group
                        else:
                            cell.latch = group
                        group = None
                if depth <= 1:
                    cell = None
    return cells


def finish_pin(cell, pin):
    name = pin["name"]
    direction = pin.get("direction")
    if direction == "input":
        cell.inputs.append(name)
    elif direction == "output":
        cell.outputs.append(name)
    else:
        return
    if "function" in pin:
        cell.functions[name] = pin["function"]
    for role in ("clock", "enable", "test", "out"):
        if pin.get(f"clock_gate_{role}_pin") == "true":
            cell.gate[role] = name


def to_python(expression):
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"values['\1']", expression)
    return text.replace("!", " not ").replace("*", " and ").replace("+", " or ")


def evaluate(expression, values):
    return int(bool(eval(to_python(expression), {}, {"values": values})))


def to_verilog(expression):
    return expression.replace("!", "~").replace("*", "&").replace("+", "|")


def shift_inversion(cell):
    """Whether each output of a scan flop shows SI inverted after a shift edge."""
    state, other = cell.ff["vars"]
    result = {}
    for output in cell.outputs:
        seen = set()
        for data in (0, 1):
            for scan in (0, 1):
                values = {name: 0 for name in cell.inputs}
                values.update(SE=1, SI=scan, D=data)
                value = evaluate(cell.ff["next_state"], values)
                values = {state: value, other: 1 - value}
                seen.add((scan, evaluate(cell.functions[output], values)))
        if seen == {(0, 0), (1, 1)}:
            result[output] = 0
        elif seen == {(0, 1), (1, 0)}:
            result[output] = 1
        else:
            raise ValueError(f"{cell.name}: {output} does not follow SI in shift mode")
    return result


def edge_of(expression):
    text = expression.replace(" ", "")
    match = re.fullmatch(r"\(?(!?)(\w+)\)?", text)
    if not match:
        raise ValueError(f"unsupported asynchronous control {expression}")
    return ("negedge" if match.group(1) else "posedge", match.group(2))


def write_models(cells, names, path):
    lines = ["// Cell models written from the kit's Liberty", ""]
    for name in sorted(names):
        cell = cells[name]
        ports = ", ".join([f"output {pin}" for pin in cell.outputs] + [f"input {pin}" for pin in cell.inputs])
        lines.append(f"module {name} ({ports});")
        kind = cell.kind()
        if kind == "gate":
            clock, enable, test, out = (cell.gate[role] for role in ("clock", "enable", "test", "out"))
            lines += ["  reg enable_latched;",
                      "  always @(*)",
                      f"    if (!{clock})",
                      f"      enable_latched = {enable} | {test};",
                      f"  assign {out} = {clock} & enable_latched;"]
        elif kind in ("flop", "scanflop"):
            state, other = cell.ff["vars"]
            events = [edge_of(cell.ff["clocked_on"])]
            controls = []
            for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if key in cell.ff:
                    events.append(edge_of(cell.ff[key]))
                    controls.append((cell.ff[key], value))
            lines.append(f"  reg {state};")
            lines.append(f"  wire {other} = ~{state};")
            lines.append("  always @(" + " or ".join(f"{edge} {signal}" for edge, signal in events) + ")")
            branch = "if"
            for condition, value in controls:
                lines.append(f"    {branch} ({to_verilog(condition)}) {state} <= {value};")
                branch = "else if"
            prefix = "    else " if controls else "    "
            lines.append(f"{prefix}{state} <= {to_verilog(cell.ff['next_state'])};")
        elif kind == "latch":
            state, other = cell.latch["vars"]
            lines += [f"  reg {state};",
                      f"  wire {other} = ~{state};",
                      "  always @(*)",
                      f"    if ({to_verilog(cell.latch['enable'])})",
                      f"      {state} = {to_verilog(cell.latch['data_in'])};"]
        for output in cell.outputs:
            if output in cell.functions:
                lines.append(f"  assign {output} = {to_verilog(cell.functions[output])};")
            elif kind != "gate":
                raise ValueError(f"{name}: output {output} has no function")
        lines += ["endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\S")
EMPTY_INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\(\s*\)\s*;\s*$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(token):
    match = re.fullmatch(r"(\d+)'[sS]?([bBoOdDhH])([\w?]+)", token)
    width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xXzZ" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xXzZ" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xXzZ" else "0")
    return [f"'{bit.lower()}" for bit in bits]


def read_netlist(path):
    """Modules of a flat structural netlist, without the instances that have
    no connection."""
    text_lines = []
    with open(path) as stream:
        for line in stream:
            match = EMPTY_INSTANCE.match(line)
            if match and match.group(1) not in ("module", "assign"):
                continue
            text_lines.append(line)
    tokens = TOKEN.findall("".join(text_lines))
    del text_lines
    modules = {}
    module = None
    position = 0
    count = len(tokens)

    def expression(position):
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                part, position = expression(position)
                bits += part
                if tokens[position] == ",":
                    position += 1
            return bits, position + 1
        if token[0].isdigit():
            return constant_bits(token), position + 1
        if tokens[position + 1] == "[" if position + 1 < count else False:
            high = int(tokens[position + 2])
            if tokens[position + 3] == ":":
                low = int(tokens[position + 4])
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)], position + 6
            return [f"{token}[{high}]"], position + 4
        return module.port_bits(token), position + 1

    def statement_end(position):
        while tokens[position] != ";":
            position += 1
        return position + 1

    while position < count:
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position += 2
            if tokens[position] == "(":
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        module.ports.append(tokens[position])
                    position += 1
            position = statement_end(position)
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            bus = None
            if tokens[position] == "[":
                bus = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                name = tokens[position]
                if name != ",":
                    if bus is not None:
                        module.ranges[name] = bus
                    if token != "wire":
                        module.directions[name] = token
                position += 1
            position += 1
        elif token == "assign":
            left, position = expression(position + 1)
            right, position = expression(position + 1)
            module.assigns.append((left, right))
            position = statement_end(position)
        else:
            cell = token
            name = tokens[position + 1]
            position += 2
            if tokens[position] != "(":
                raise ValueError(f"{path}: cannot read the statement at {cell} {name}")
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        bits = []
                    else:
                        bits, position = expression(position)
                    pins[pin] = bits
                position += 1
            module.instances.append((cell, name, pins))
            position = statement_end(position)
    return modules


def read_model_ports(paths):
    """Port directions and ranges of the behavioural models."""
    models = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S):
            module = Module(match.group(1))
            for port in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?"
                                    r"(?:\[(\d+):(\d+)\]\s*)?(\w+)", match.group(2)):
                module.ports.append(port.group(4))
                module.directions[port.group(4)] = port.group(1)
                if port.group(2) is not None:
                    module.ranges[port.group(4)] = (int(port.group(2)), int(port.group(3)))
            models[module.name] = module
    return models


def synchronizer_patterns(rtl_dir):
    patterns = []
    for path in sorted(glob.glob(os.path.join(rtl_dir, "*.v"))):
        text = open(path).read()
        for module, stage in SYNC_FIRST_STAGE.items():
            for match in re.finditer(rf"^\s*{module}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", text, re.M):
                patterns.append(rf"(^|\.){match.group(1)}\.{re.escape(stage)}$")
    return [re.compile(pattern) for pattern in patterns]


def clean_name(name):
    return re.sub(r"\$_.*$", "", name.lstrip("\\"))


# Connectivity of one level

class Level:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.parent = {}
        self.driver = {}
        self.loads = {}
        self.output_ports = {}
        self.instances = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.union(a, b)
        for port in module.ports:
            direction = module.directions[port]
            for bit in module.port_bits(port):
                net = self.find(bit)
                if direction == "input":
                    self.driver[net] = ("port", bit)
                elif direction == "output":
                    self.output_ports.setdefault(net, []).append(bit)
        for cell_name, name, pins in module.instances:
            self.instances[name] = (cell_name, pins)
            outputs, inputs = self.pin_roles(cell_name)
            for pin, bits in pins.items():
                for pin_bit, bit in zip(self.pin_bits(cell_name, pin), bits):
                    if bit.startswith("'"):
                        continue
                    net = self.find(bit)
                    if pin in outputs:
                        self.driver[net] = (name, pin_bit)
                    elif pin in inputs:
                        self.loads.setdefault(net, []).append((name, pin_bit))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def pin_roles(self, cell_name):
        if cell_name in self.cells:
            cell = self.cells[cell_name]
            return set(cell.outputs), set(cell.inputs)
        block = self.blocks.get(cell_name)
        if block is None:
            raise ValueError(f"no Liberty cell or model for {cell_name}")
        outputs = {port for port in block.ports if block.directions[port] == "output"}
        inputs = {port for port in block.ports if block.directions[port] == "input"}
        return outputs, inputs

    def pin_bits(self, cell_name, pin):
        block = self.blocks.get(cell_name)
        if block is not None and pin in block.ranges:
            return block.port_bits(pin)
        return [pin]

    def net_of(self, instance, pin_bit):
        cell_name, pins = self.instances[instance]
        pin = pin_bit.split("[")[0]
        bits = pins.get(pin, [])
        for candidate, bit in zip(self.pin_bits(cell_name, pin), bits):
            if candidate == pin_bit and not bit.startswith("'"):
                return self.find(bit)
        return None

    def kind(self, instance):
        cell_name = self.instances[instance][0]
        if cell_name in self.cells:
            return self.cells[cell_name].kind()
        return "block"

    def source(self, net, through_gates):
        """Input port that drives a net through buffers and inverters (and clock
        gates when asked), with the inversion on the way."""
        inversion = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None, inversion, "undriven net"
            instance, pin = driver
            if instance == "port":
                return pin, inversion, None
            kind = self.kind(instance)
            cell = self.cells.get(self.instances[instance][0])
            if kind in ("buffer", "inverter"):
                inversion ^= kind == "inverter"
                net = self.net_of(instance, cell.inputs[0])
            elif kind == "gate" and through_gates:
                net = self.net_of(instance, cell.gate["clock"])
            else:
                return None, inversion, f"driven by {instance} ({self.instances[instance][0]})"
        return None, inversion, "loop"


def trace_level(level, block_chains, sync_patterns, report):
    module = level.module
    failures = []
    cells = level.cells

    # Clock domain of a flop, memoized by clock net
    domains = {}

    def domain_of(net):
        if net not in domains:
            port, _, problem = level.source(net, True) if net is not None else (None, 0, "unconnected")
            domains[net] = port if port is not None else f"unknown ({problem})"
        return domains[net]

    def flop_domain(name):
        cell = cells[level.instances[name][0]]
        group = cell.ff if cell.ff is not None else cell.latch
        clock = edge_of(group["clocked_on"] if "clocked_on" in group else group["enable"])[1]
        return domain_of(level.net_of(name, clock))

    # Scan flops and their shift behaviour
    inversion_of = {}
    scan_flops = []
    plain_flops = []
    for name, (cell_name, pins) in level.instances.items():
        kind = level.kind(name)
        if kind == "scanflop":
            scan_flops.append(name)
            if cell_name not in inversion_of:
                inversion_of[cell_name] = shift_inversion(cells[cell_name])
        elif kind in ("flop", "latch"):
            plain_flops.append(name)

    # Scan enable of every scan flop, clock gate and block
    enable_faults = []
    for name, (cell_name, pins) in level.instances.items():
        kind = level.kind(name)
        if kind == "scanflop":
            pin = "SE"
        elif kind == "gate":
            pin = cells[cell_name].gate["test"]
        elif kind == "block" and "scan_en" in pins:
            pin = "scan_en"
        else:
            continue
        net = level.net_of(name, pin)
        port, inversion, problem = level.source(net, False) if net is not None else (None, 0, "unconnected")
        if port is None:
            enable_faults.append(f"{name} {pin} is {problem}")
        elif port != "scan_en" or inversion:
            enable_faults.append(f"{name} {pin} comes from {'inverted ' if inversion else ''}{port}")
    if enable_faults:
        failures.append(f"{len(enable_faults)} scan enables not on scan_en, first: {enable_faults[0]}")

    # Scan input and output ports
    chain_inputs = []
    for port in module.ports:
        if module.directions[port] == "input" and re.fullmatch(r"scan(_\w+)?_in", port):
            counterpart = port[:-3] + "_out"
            if module.directions.get(counterpart) != "output":
                failures.append(f"{port} has no output port {counterpart}")
                continue
            for bit, out_bit in zip(module.port_bits(port), module.port_bits(counterpart)):
                chain_inputs.append((port, bit, out_bit))
    chain_inputs.sort(key=lambda entry: (entry[0], int(re.search(r"\[(\d+)\]$", entry[1]).group(1))
                                         if "[" in entry[1] else 0))

    # Next links from a net: scan inputs and scan output ports reached through
    # buffers and inverters
    scan_outputs = {out_bit for _, _, out_bit in chain_inputs}

    def next_links(net, parity):
        found = []
        stack = [(net, parity, 0)]
        visited = set()
        while stack:
            net, parity, buffers = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for bit in level.output_ports.get(net, []):
                if bit in scan_outputs:
                    found.append(("port", bit, None, parity, buffers))
            for instance, pin in level.loads.get(net, []):
                kind = level.kind(instance)
                if kind in ("buffer", "inverter"):
                    output = level.net_of(instance, cells[level.instances[instance][0]].outputs[0])
                    if output is not None:
                        stack.append((output, parity ^ (kind == "inverter"), buffers + 1))
                elif kind == "scanflop" and pin == "SI":
                    found.append(("flop", instance, None, parity, buffers))
                elif kind == "block" and pin.startswith("scan_in["):
                    index = int(pin[8:-1])
                    found.append(("block", instance, index, parity, buffers))
        return found

    # Walk each chain
    chains = []
    owner = {}
    for port, in_bit, out_bit in chain_inputs:
        chain = {"in": in_bit, "out": out_bit, "group": port, "flops": [], "length": 0,
                 "inversion": 0, "buffers": 0, "domains": set(), "segments": [], "end": None, "last": None}
        net = level.find(in_bit)
        parity = 0
        problem = None
        while True:
            links = next_links(net, parity)
            if len(links) != 1:
                where = chain["flops"][-1] if chain["flops"] else in_bit
                if links:
                    problem = f"forks after {where} to " + ", ".join(str(link[1]) for link in links[:4])
                else:
                    problem = f"stops after {where}"
                break
            kind, target, index, parity, buffers = links[0]
            chain["buffers"] += buffers
            if kind == "port":
                chain["end"] = target
                break
            if kind == "flop":
                if target in owner:
                    problem = f"reaches {target} again, which {owner[target]} holds"
                    break
                owner[target] = in_bit
                chain["flops"].append(target)
                chain["last"] = target
                chain["length"] += 1
                chain["domains"].add(flop_domain(target))
                cell_name = level.instances[target][0]
                outputs = [(pin, inv) for pin, inv in inversion_of[cell_name].items()
                           if level.net_of(target, pin) is not None]
                if len(outputs) != 1:
                    problem = f"{target} drives {len(outputs)} outputs"
                    break
                pin, inversion = outputs[0]
                parity ^= inversion
                net = level.net_of(target, pin)
            else:
                cell_name = level.instances[target][0]
                inner = block_chains.get(cell_name, {}).get(index)
                if inner is None:
                    problem = f"enters {target} scan_in[{index}], which has no traced chain"
                    break
                key = (target, index)
                if key in owner:
                    problem = f"enters {target} scan_in[{index}] again"
                    break
                owner[key] = in_bit
                chain["segments"].append(f"{target}:{index}")
                chain["last"] = None
                chain["length"] += inner["length"]
                chain["buffers"] += inner["buffers"]
                parity ^= inner["inversion"]
                for inner_domain in inner["domains"]:
                    chain["domains"].add(domain_of(level.net_of(target, inner_domain)))
                net = level.net_of(target, f"scan_out[{index}]")
                if net is None:
                    problem = f"{target} scan_out[{index}] is unconnected"
                    break
        chain["inversion"] = parity
        if problem:
            failures.append(f"chain {in_bit} {problem}")
        elif chain["end"] != out_bit:
            failures.append(f"chain {in_bit} ends at {chain['end']}, not {out_bit}")
        if chain["length"] == 0 and not problem:
            failures.append(f"chain {in_bit} holds no flop")
        chain["broken"] = problem is not None
        chains.append(chain)

    # Every scan flop in one chain
    loose = [name for name in scan_flops if name not in owner]
    if loose:
        failures.append(f"{len(loose)} scan flops in no chain, first: " + ", ".join(loose[:5]))

    # Blocks whose chains were left out
    for name, (cell_name, pins) in level.instances.items():
        for index in block_chains.get(cell_name, {}):
            if (name, index) not in owner:
                failures.append(f"{name} scan_in[{index}] is in no chain")

    # One clock domain a chain
    for chain in chains:
        if len(chain["domains"]) > 1:
            failures.append(f"chain {chain['in']} mixes clock domains: " + ", ".join(sorted(chain["domains"])))
        for domain in chain["domains"]:
            if domain.startswith("unknown"):
                failures.append(f"chain {chain['in']} has a flop whose clock is {domain}")

    # Balance within each group of one port bus and one domain
    groups = {}
    for chain in chains:
        key = (chain["group"], ",".join(sorted(chain["domains"])))
        groups.setdefault(key, []).append(chain)
    for (port, domain), members in sorted(groups.items()):
        lengths = [chain["length"] for chain in members]
        if max(lengths) - min(lengths) > 1:
            failures.append(f"chains of {port} on {domain} are unbalanced: {min(lengths)} to {max(lengths)} flops")

    # No chain ends on a synchronizer's first stage
    for chain in chains:
        if chain["last"] is not None:
            last = clean_name(chain["last"])
            if any(pattern.search(last) for pattern in sync_patterns):
                failures.append(f"chain {chain['in']} ends on the synchronizer stage {last}")
    synchronizers = [f"{clean_name(name)} ({'in ' + owner[name] if name in owner else 'in no chain'})"
                     for name in scan_flops + plain_flops
                     if any(pattern.search(clean_name(name)) for pattern in sync_patterns)]

    # Report
    report.append(f"level {module.name}: {len(scan_flops)} scan flops, {len(plain_flops)} other flops and latches")
    report.append(f"{'chain':<22}{'output':<22}{'domain':<12}{'flops':>7}{'buffers':>9}  inverting")
    for chain in chains:
        domain = ",".join(sorted(chain["domains"])) or "-"
        report.append(f"{chain['in']:<22}{chain['out']:<22}{domain:<12}{chain['length']:>7}{chain['buffers']:>9}"
                      f"  {'yes' if chain['inversion'] else 'no'}")
    for (port, domain), members in sorted(groups.items()):
        lengths = [chain["length"] for chain in members]
        report.append(f"group {port} on {domain or '-'}: {len(members)} chains, {min(lengths)} to {max(lengths)} flops")
    if plain_flops:
        report.append(f"flops outside the chains: {len(plain_flops)}")
        for name in sorted(plain_flops):
            report.append(f"  {clean_name(name)} ({level.instances[name][0]}, {flop_domain(name)})")
    if synchronizers:
        report.append("synchronizer first stages: " + ", ".join(sorted(synchronizers)))
    return chains, failures


# Bench files

def write_dut(module, chains, clocks, test_ports, path):
    chain_index = {chain["in"]: index for index, chain in enumerate(chains)}
    out_index = {chain["out"]: index for index, chain in enumerate(chains)}
    lines = ["// Shift wrapper of the netlist under test", "",
             "module scan_dut (",
             "  input  wire clock,",
             "  input  wire scan_enable,",
             f"  input  wire [{len(chains) - 1}:0] chain_in,",
             f"  output wire [{len(chains) - 1}:0] chain_out",
             ");", "",
             f"  {module.name} netlist ("]
    connections = []
    for port in module.ports:
        bits = module.port_bits(port)
        direction = module.directions[port]
        if direction == "input":
            if port in clocks:
                value = ["clock"]
            elif port == "scan_en":
                value = ["scan_enable"]
            elif port in test_ports or re.search(r"rst_n$", port):
                value = ["1'b1"] * len(bits)
            elif all(bit in chain_index for bit in bits):
                value = [f"chain_in[{chain_index[bit]}]" for bit in bits]
            else:
                value = ["1'bx"] * len(bits)
        elif direction == "output" and all(bit in out_index for bit in bits):
            value = [f"chain_out[{out_index[bit]}]" for bit in bits]
        else:
            value = []
        if len(value) > 1 and len(set(value)) == 1:
            text = f"{{{len(value)}{{{value[0]}}}}}"
        elif len(value) > 1:
            text = "{" + ", ".join(value) + "}"
        else:
            text = value[0] if value else ""
        connections.append(f"    .{port}({text})")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def write_parameters(chains, path):
    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inversions = ", ".join(str(chain["inversion"]) for chain in chains)
    names = ", ".join(f'"{chain["in"]}"' for chain in chains)
    with open(path, "w") as stream:
        stream.write(f"localparam int CHAINS = {count};\n")
        stream.write(f"localparam int CYCLES = {longest + SHIFT_MARGIN};\n")
        stream.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        stream.write(f"localparam bit INVERTED [CHAINS] = '{{{inversions}}};\n")
        stream.write(f"localparam string NAME [CHAINS] = '{{{names}}};\n")


def copy_netlist(source, target, connected):
    """Copy a netlist without its fill, tap and decap cells, which are the
    cells that no instance connects."""
    dropped = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            match = EMPTY_INSTANCE.match(line)
            if match and match.group(1) not in connected and match.group(1) not in ("module", "assign"):
                dropped += 1
                continue
            writer.write(line)
    return dropped


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write its shift bench.")
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="netlist of a hardened block instantiated at this level")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="behavioural models of memories and clock gates")
    parser.add_argument("--rtl", default="rtl", help="RTL folder, for the synchronizer instances")
    parser.add_argument("--simulate", help="netlist to simulate in place of --netlist (keeps the traced chains)")
    parser.add_argument("--bench", default="tests/scan/scan_shift_tb.sv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    started = time.time()

    # Read the kit and the models
    progress(f"reading {len(args.liberty)} Liberty files")
    cells = read_liberty(args.liberty)
    models = read_model_ports(args.models)
    sync_patterns = synchronizer_patterns(args.rtl)
    progress(f"{len(cells)} cells, models of {', '.join(sorted(models))}, {len(sync_patterns)} synchronizers")

    # Trace each block, then the level
    report = []
    failures = []
    block_chains = {}
    block_modules = dict(models)
    used = set()
    netlists = []
    for entry in args.block:
        name, path = entry.split("=", 1)
        progress(f"reading block {name} from {path}")
        modules = read_netlist(path)
        module = modules[name]
        block_modules[name] = module
        level = Level(module, cells, models)
        progress(f"tracing block {name}")
        chains, block_failures = trace_level(level, {}, sync_patterns, report)
        failures += [f"{name}: {failure}" for failure in block_failures]
        report.append("")
        block_chains[name] = {}
        for chain in chains:
            index = int(re.search(r"\[(\d+)\]$", chain["in"]).group(1))
            block_chains[name][index] = {"length": chain["length"], "inversion": chain["inversion"],
                                         "buffers": chain["buffers"], "domains": chain["domains"]}
        used |= {cell for cell, _, _ in module.instances}
        netlists.append(path)

    progress(f"reading {args.netlist}")
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"scan: {args.top} is not in {args.netlist}")
    module = modules[args.top]
    level = Level(module, cells, block_modules)
    progress(f"tracing {args.top}: {len(module.instances)} instances")
    chains, level_failures = trace_level(level, block_chains, sync_patterns, report)
    failures += level_failures
    used |= {cell for cell, _, _ in module.instances}
    netlists.append(args.simulate or args.netlist)

    # Every cell needs a model
    missing = sorted(name for name in used if name not in cells and name not in block_modules)
    if missing:
        failures.append("no model for " + ", ".join(missing))
    clocks = sorted({domain for chain in chains for domain in chain["domains"] if not domain.startswith("unknown")})
    if not clocks:
        failures.append("no clock reaches a chain")

    # Write the report
    report.append("")
    if failures:
        report.append(f"{len(failures)} faults:")
        report += [f"  {failure}" for failure in failures]
    else:
        report.append("no faults")
    with open(os.path.join(args.out, "chains.txt"), "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report), flush=True)
    with open(os.path.join(args.out, "chains.json"), "w") as stream:
        json.dump([{key: (sorted(value) if isinstance(value, set) else value) for key, value in chain.items()}
                   for chain in chains], stream, indent=1)

    # Write models, netlist copies, wrapper and file list
    generated = {name for name in used if name in cells and name not in models}
    write_models(cells, generated, os.path.join(args.out, "cells.v"))
    files = [os.path.join(args.out, "cells.v")] + list(args.models)
    for index, path in enumerate(netlists):
        copy = os.path.join(args.out, f"netlist_{index}.v")
        dropped = copy_netlist(path, copy, used)
        progress(f"{path}: {dropped} fill, tap and decap cells left out of the copy")
        files.append(copy)
    test_ports = [port for port in module.ports if port == "test_mode"]
    write_dut(module, chains, clocks, test_ports, os.path.join(args.out, "scan_dut.sv"))
    write_parameters(chains, os.path.join(args.out, "scan_chains.svh"))
    files += [os.path.join(args.out, "scan_dut.sv"), args.bench, f"+incdir+{args.out}"]
    with open(os.path.join(args.out, "files.f"), "w") as stream:
        stream.write("\n".join(files) + "\n")

    progress(f"{len(chains)} chains traced in {time.time() - started:.0f} s")
    if failures:
        progress(f"FAIL, {len(failures)} faults")
        sys.exit(1)
    progress("traced chains are complete")


if __name__ == "__main__":
    main()
