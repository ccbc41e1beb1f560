#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

SCAN_PINS = {"SE", "SI"}
PATTERNS = 8192
FULL = (1 << PATTERNS) - 1
# A net that is 1, or 0, in under this share of the random patterns is matched by structure only.
RARE = 0.02


class CompareError(Exception):
    pass


# LIBERTY
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.widths = {}


def read_liberty(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        parse_liberty(text, masters)
    return masters


def parse_liberty(text, masters):
    stack = []
    master = None
    pin = None
    for raw in text.split("\n"):
        line = raw.strip()
        group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        if group:
            kind, name = group.group(1), group.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                master = Master(name)
                masters[name] = master
            elif master and len(stack) == 3:
                if kind in ("ff", "latch", "statetable") and master.kind == "comb":
                    master.kind = "seq"
                elif kind == "memory":
                    master.kind = "box"
                elif kind in ("pin", "bus"):
                    pin = {"name": name, "direction": None, "function": None, "clock": False}
                    if kind == "bus":
                        master.kind = "box"
        elif master and len(stack) == 3 and pin is not None:
            attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if attribute:
                key, value = attribute.group(1), attribute.group(2).strip()
                if key == "direction":
                    pin["direction"] = value
                elif key == "function":
                    pin["function"] = value
                elif key in ("clock", "clock_gate_clock_pin") and value == "true":
                    pin["clock"] = True
        elif master and len(stack) == 2 and re.match(r"clock_gating_integrated_cell\s*:", line):
            master.kind = "gate"
        closes = line.count("}")
        for _ in range(closes):
            kind = stack.pop() if stack else None
            if kind in ("pin", "bus") and len(stack) == 2 and pin is not None:
                if pin["direction"] == "input":
                    master.inputs.append(pin["name"])
                    if pin["clock"]:
                        master.clocks.add(pin["name"])
                elif pin["direction"] == "output":
                    master.outputs[pin["name"]] = pin["function"]
                pin = None
            elif kind == "cell" and len(stack) == 1:
                finish_master(master)
                master = None


def finish_master(master):
    if master.kind != "comb":
        return
    if not master.outputs or any(function is None for function in master.outputs.values()):
        master.kind = "box"


# TRUTH TABLES
def truth_table(function, pins):
    count = len(pins)
    full = (1 << (1 << count)) - 1
    values = {}
    for index, pin in enumerate(pins):
        pattern = 0
        for row in range(1 << count):
            if row >> index & 1:
                pattern |= 1 << row
        values[pin] = pattern
    expression = function.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(\w+)'", r"~\1", expression)
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[&|^~()]", expression)
    python = []
    previous = None
    for token in tokens:
        if previous is not None and (previous not in "&|^~(") and token not in "&|^)":
            python.append("&")
        if token == "0":
            python.append("0")
        elif token == "1":
            python.append(str(full))
        elif re.match(r"[A-Za-z_]", token):
            if token not in values:
                raise CompareError(f"function '{function}' names an unknown pin {token}")
            python.append(f"values['{token}']")
        else:
            python.append(token)
        previous = token
    return eval(" ".join(python), {"values": values}) & full


def compiled_function(function, pins):
    expression = function.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(\w+)'", r"~\1", expression)
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[&|^~()]", expression)
    python = []
    previous = None
    for token in tokens:
        if previous is not None and (previous not in "&|^~(") and token not in "&|^)":
            python.append("&")
        if token == "0":
            python.append("0")
        elif token == "1":
            python.append("FULL")
        elif re.match(r"[A-Za-z_]", token):
            python.append(f"v[{pins.index(token)}]")
        else:
            python.append(token)
        previous = token
    return eval("lambda v: (" + " ".join(python) + ") & FULL", {"FULL": FULL})


def symbolic_function(function, pins):
    """The same function over objects with &, |, ^ and ~, such as decision diagrams."""
    expression = function.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(\w+)'", r"~\1", expression)
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[&|^~()]", expression)
    python = []
    previous = None
    for token in tokens:
        if previous is not None and (previous not in "&|^~(") and token not in "&|^)":
            python.append("&")
        if token == "0":
            python.append("zero")
        elif token == "1":
            python.append("one")
        elif re.match(r"[A-Za-z_]", token):
            python.append(f"v[{pins.index(token)}]")
        else:
            python.append(token)
        previous = token
    return eval("lambda v, one, zero: " + " ".join(python))


# DECISION DIAGRAMS
# Candidates that the random patterns pair up are proved equal on a diagram over the nets that both
# designs share by structure. A diagram that outgrows its limit leaves the pair unproved.
class TooLarge(Exception):
    pass


class Diagrams:
    def __init__(self, limit=60000):
        self.limit = limit
        self.nodes = [(1 << 30, 0, 0), (1 << 30, 1, 1)]
        self.unique = {}
        self.cache = {}

    def make(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        node = self.unique.get(key)
        if node is None:
            if len(self.nodes) >= self.limit:
                raise TooLarge()
            node = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = node
        return node

    def apply(self, operation, first, second):
        if operation == "&":
            if first == 0 or second == 0:
                return 0
            if first == 1:
                return second
            if second == 1 or first == second:
                return first
        elif operation == "|":
            if first == 1 or second == 1:
                return 1
            if first == 0:
                return second
            if second == 0 or first == second:
                return first
        else:
            if first == 0:
                return second
            if second == 0:
                return first
            if first == second:
                return 0
        if first > second:
            first, second = second, first
        key = (operation, first, second)
        found = self.cache.get(key)
        if found is not None:
            return found
        level_first, low_first, high_first = self.nodes[first]
        level_second, low_second, high_second = self.nodes[second]
        level = min(level_first, level_second)
        if level_first != level:
            low_first = high_first = first
        if level_second != level:
            low_second = high_second = second
        result = self.make(level, self.apply(operation, low_first, low_second),
                           self.apply(operation, high_first, high_second))
        self.cache[key] = result
        return result


class Edge:
    __slots__ = ("diagrams", "node")

    def __init__(self, diagrams, node):
        self.diagrams = diagrams
        self.node = node

    def __and__(self, other):
        return Edge(self.diagrams, self.diagrams.apply("&", self.node, other.node))

    def __or__(self, other):
        return Edge(self.diagrams, self.diagrams.apply("|", self.node, other.node))

    def __xor__(self, other):
        return Edge(self.diagrams, self.diagrams.apply("^", self.node, other.node))

    def __invert__(self):
        return Edge(self.diagrams, self.diagrams.apply("^", self.node, 1))


def proved_equal(first, first_net, second, second_net, invert=False):
    diagrams = Diagrams()
    levels = {}
    try:
        left = cone_diagram(first, second, first_net, diagrams, levels)
        right = cone_diagram(second, first, second_net, diagrams, levels)
    except TooLarge:
        return False
    return left == (diagrams.apply("^", right, 1) if invert else right)


def cone_diagram(design, other, net, diagrams, levels):
    done = {}
    one = Edge(diagrams, 1)
    zero = Edge(diagrams, 0)
    stack = [net]
    while stack:
        current = stack[-1]
        if current in done:
            stack.pop()
            continue
        signature = design.sign(current)
        driver = design.driver.get(current)
        master = None
        if driver is not None and driver[0] != "port":
            master = design.masters[design.netlist.cells[driver[0]][0]]
        shared = False
        if signature[0] == design.nodes.constant:
            done[current] = signature[1]
        elif shared or master is None or master.kind != "comb":
            level = levels.setdefault(signature[0], len(levels))
            variable = diagrams.make(level, 0, 1)
            done[current] = diagrams.apply("^", variable, 1) if signature[1] else variable
        else:
            inputs = [design.pin_net(driver[0], pin) for pin in master.inputs]
            pending = [item for item in inputs if item is not None and item not in done]
            if pending:
                stack.extend(reversed(pending))
                continue
            values = [Edge(diagrams, done[item] if item is not None else 0) for item in inputs]
            done[current] = symbolic(master, driver[1])(values, one, zero).node
        stack.pop()
    return done[net]


# NETLIST
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)(\s*\[\s*\d+\s*\])?|(\d+'[bhd][0-9a-fA-FxzXZ_]+)|(\d+)|([(){}.,;:\[\]=])|(\S)")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.assigns = []


def tokens_of(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, word, index, number, plain, punct, other = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word + (re.sub(r"\s", "", index) if index else ""))
        elif number is not None:
            yield ("num", number)
        elif plain is not None:
            yield ("int", plain)
        elif punct is not None:
            yield ("p", punct)
        else:
            yield ("p", other)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    netlist = Netlist(path)
    statement = []
    depth = 0
    for token in tokens_of(text):
        statement.append(token)
        if token == ("p", "(") or token == ("p", "{"):
            depth += 1
        elif token == ("p", ")") or token == ("p", "}"):
            depth -= 1
        elif token == ("p", ";") and depth == 0:
            parse_statement(statement, netlist)
            statement = []
    return netlist


def bus_bits(words):
    # [msb:lsb] name or plain name
    if len(words) >= 6 and words[0] == ("p", "["):
        msb = int(words[1][1])
        lsb = int(words[3][1])
        names = [word[1] for word in words[5:] if word[0] == "id"]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for name in names for bit in range(msb, lsb + step, step)]
    return [word[1] for word in words if word[0] == "id"]


def parse_statement(statement, netlist):
    head = statement[0]
    if head[0] != "id":
        return
    keyword = head[1]
    if keyword in ("module", "endmodule"):
        return
    if keyword in ("input", "output", "inout"):
        words = [token for token in statement[1:-1] if token[1] not in (",", "wire")]
        bits = bus_bits(words)
        (netlist.inputs if keyword == "input" else netlist.outputs).extend(bits)
        return
    if keyword in ("wire", "reg", "supply0", "supply1"):
        return
    if keyword == "assign":
        body = [token for token in statement[1:-1]]
        split = body.index(("p", "="))
        netlist.assigns.append((expression_bits(body[:split]), expression_bits(body[split + 1:])))
        return
    master = keyword
    name = statement[1][1]
    connections = {}
    body = statement[3:-2]
    position = 0
    while position < len(body):
        if body[position] == ("p", "."):
            pin = body[position + 1][1]
            depth = 0
            start = position + 3
            end = start
            while end < len(body):
                if body[end] == ("p", "(") or body[end] == ("p", "{"):
                    depth += 1
                elif body[end] == ("p", ")") or body[end] == ("p", "}"):
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            connections[pin] = expression_bits(body[start:end])
            position = end + 1
        else:
            position += 1
    netlist.cells[name] = (master, connections)


def expression_bits(tokens):
    bits = []
    for token in tokens:
        if token[0] == "id":
            bits.append(token[1])
        elif token[0] == "num":
            width, value = token[1].split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0]]
            number = int(value[1:].replace("_", ""), base)
            for bit in reversed(range(int(width))):
                bits.append(f"1'b{number >> bit & 1}")
    return bits


# SIGNATURES
# A signature is (node, polarity). Nodes are interned across every netlist read in one run, so equal
# keys mean equal logic: sources by name, and each gate as its truth table over the sorted nodes of
# its inputs, with input inversions, repeated and constant inputs folded in.
class Nodes:
    def __init__(self):
        self.table = {}
        self.keys = []
        self.constant = self.intern(("C",))
        self.patterns = {}

    def pattern(self, node):
        if node == self.constant:
            return 0
        if node not in self.patterns:
            seed = hashlib.sha256(repr(self.keys[node]).encode()).digest()
            self.patterns[node] = random.Random(seed).getrandbits(PATTERNS)
        return self.patterns[node]

    def intern(self, key):
        node = self.table.get(key)
        if node is None:
            node = len(self.keys)
            self.table[key] = node
            self.keys.append(key)
        return node


_folds = {}


def fold(table, count, inputs, constant):
    # inputs: per original variable, (node, polarity); returns (table, nodes) over the distinct nodes.
    nodes = sorted({node for node, _ in inputs if node != constant})
    position = {node: index for index, node in enumerate(nodes)}
    pattern = tuple((-1 - polarity if node == constant else position[node], polarity) for node, polarity in inputs)
    key = (table, pattern, len(nodes))
    if key not in _folds:
        _folds[key] = fold_pattern(table, pattern, len(nodes))
    result, kept = _folds[key]
    return result, [nodes[index] for index in kept]


def fold_pattern(table, pattern, size):
    result = 0
    for row in range(1 << size):
        original = 0
        for variable, (index, polarity) in enumerate(pattern):
            bit = polarity if index < 0 else (row >> index & 1) ^ polarity
            original |= bit << variable
        if table >> original & 1:
            result |= 1 << row
    kept = list(range(size))
    for index in reversed(range(size)):
        low = high = 0
        for row in range(1 << len(kept)):
            bit = result >> row & 1
            if row >> index & 1:
                high |= bit << squeeze(row, index)
            else:
                low |= bit << squeeze(row, index)
        if low == high:
            result = low
            kept.pop(index)
    return result, kept


def squeeze(row, index):
    return (row & ((1 << index) - 1)) | ((row >> (index + 1)) << index)


class Design:
    def __init__(self, netlist, masters, nodes, label):
        self.netlist = netlist
        self.masters = masters
        self.nodes = nodes
        self.label = label
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}
        self.signature = {}
        self.value = {}
        self.registers = {}
        self.gates = {}
        self.boxes = {}
        self.check_masters()
        self.connect()

    def check_masters(self):
        missing = sorted({master for master, _ in self.netlist.cells.values() if master not in self.masters})
        if missing:
            raise CompareError(f"{self.netlist.path}: no Liberty for {', '.join(missing[:5])}")

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def connect(self):
        for left, right in self.netlist.assigns:
            for target, source in zip(left, right):
                self.alias[target] = source
        for port in self.netlist.inputs:
            self.driver[port] = ("port", port)
        for name, (master_name, connections) in self.netlist.cells.items():
            master = self.masters[master_name]
            for pin, bits in connections.items():
                for offset, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    net = self.net(bit)
                    if pin in master.outputs:
                        if net in self.driver and not net.startswith("1'b"):
                            raise CompareError(f"{self.netlist.path}: net {net} has several drivers")
                        self.driver[net] = (name, pin_name)
                    else:
                        self.loads[net].append((name, pin_name))
            if master.kind == "seq":
                self.registers[name] = master
            elif master.kind == "gate":
                self.gates[name] = master
            elif master.kind == "box":
                self.boxes[name] = master

    def pin_net(self, cell, pin):
        bits = self.netlist.cells[cell][1].get(pin)
        if bits == []:
            return None
        if bits is None:
            base, _, index = pin.partition("[")
            bits = self.netlist.cells[cell][1].get(base)
            if bits is None:
                return None
            index = int(index.rstrip("]"))
            return self.net(bits[len(bits) - 1 - index])
        return self.net(bits[0])

    # Clock gates are named by the first register they clock, directly or through other gates, so that
    # a gate keeps its name across netlists whatever synthesis called it.
    def name_gates(self, known):
        self.gate_name = {}
        sinks = {}
        for gate, master in self.gates.items():
            output = next(iter(master.outputs))
            sinks[gate] = self.clock_sinks(self.pin_net(gate, output))
        def name(gate, seen=()):
            if gate in self.gate_name:
                return self.gate_name[gate]
            registers = [cell if cell in self.registers else f"{cell}/{pin}" for cell, pin in sinks[gate]
                         if cell not in self.gates and cell in known]
            below = [name(cell, seen + (gate,)) for cell, pin in sinks[gate] if cell in self.gates and cell not in seen]
            if registers:
                self.gate_name[gate] = min(registers)
            elif below and not min(below).startswith("new:"):
                self.gate_name[gate] = "above " + min(below)
            else:
                self.gate_name[gate] = f"new:{gate}"
            return self.gate_name[gate]
        for gate in self.gates:
            name(gate)
        self.gate_of = {}
        for gate, label in self.gate_name.items():
            if label in self.gate_of:
                raise CompareError(f"{self.netlist.path}: clock gates {self.gate_of[label]} and {gate} clock the same registers")
            self.gate_of[label] = gate

    def clock_sinks(self, net):
        found = []
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in self.loads.get(net, []):
                master = self.masters[self.netlist.cells[cell][0]]
                if master.kind == "comb" and len(master.inputs) == 1:
                    for output in master.outputs:
                        stack.append(self.pin_net(cell, output))
                else:
                    found.append((cell, pin))
        return found

    def clock_driver(self, cell, pin):
        """The clock gate or port behind a clock pin, through buffers and inverters."""
        net = self.pin_net(cell, pin)
        for _ in range(256):
            driver = self.driver.get(net)
            if driver is None:
                return ("none", net)
            if driver[0] == "port":
                return ("port", driver[1])
            master = self.masters[self.netlist.cells[driver[0]][0]]
            if master.kind == "gate":
                return ("gate", driver[0])
            if master.kind != "comb" or len(master.inputs) != 1:
                return ("cell", driver[0])
            net = self.pin_net(driver[0], master.inputs[0])
        return ("none", net)

    def clock_pin(self, cell):
        master = self.masters[self.netlist.cells[cell][0]]
        return sorted(master.clocks)[0] if master.clocks else None

    def source(self, net):
        driver = self.driver.get(net)
        if net in ("1'b0", "1'b1"):
            return (self.nodes.constant, int(net[-1]))
        if driver is None:
            return (self.nodes.intern(("U", self.label, net)), 0)
        cell, pin = driver
        if cell == "port":
            return (self.nodes.intern(("P", pin)), 0)
        master = self.masters[self.netlist.cells[cell][0]]
        if master.kind == "gate":
            return (self.nodes.intern(("G", self.gate_name[cell])), 0)
        if master.kind in ("seq", "box"):
            return (self.nodes.intern(("Q", cell, pin)), 0)
        return None

    def sign(self, net):
        if net in self.signature:
            return self.signature[net]
        stack = [net]
        active = set()
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            found = self.source(current)
            if found is not None:
                self.signature[current] = found
                self.value[current] = self.nodes.pattern(found[0]) ^ (FULL if found[1] else 0)
                stack.pop()
                continue
            cell, pin = self.driver[current]
            master = self.masters[self.netlist.cells[cell][0]]
            pending = [net for net in (self.pin_net(cell, name) for name in master.inputs)
                       if net is not None and net not in self.signature]
            if pending and current not in active:
                active.add(current)
                stack.extend(pending)
                continue
            if pending:
                # a combinational loop: the net is cut here and named
                self.signature[current] = (self.nodes.intern(("L", self.label, current)), 0)
                self.value[current] = self.nodes.pattern(self.signature[current][0])
                stack.pop()
                continue
            self.signature[current] = self.gate_signature(cell, master, pin)
            inputs = [self.value[net] if net is not None else 0
                      for net in (self.pin_net(cell, name) for name in master.inputs)]
            self.value[current] = compiled(master, pin)(inputs)
            stack.pop()
        return self.signature[net]

    def gate_signature(self, cell, master, pin):
        inputs = []
        for name in master.inputs:
            net = self.pin_net(cell, name)
            inputs.append(self.signature[net] if net is not None else (self.nodes.constant, 0))
        table = function_table(master, pin)
        result, nodes = fold(table, len(inputs), inputs, self.nodes.constant)
        if not nodes:
            return (self.nodes.constant, result & 1)
        polarity = result & 1
        if polarity:
            result ^= (1 << (1 << len(nodes))) - 1
        if len(nodes) == 1 and result == 0b10:
            return (nodes[0], polarity)
        return (self.nodes.intern(("F", result, tuple(nodes))), polarity)

    def sign_all(self):
        for net in list(self.driver):
            self.sign(net)
        self.by_signature = {}
        for net, signature in self.signature.items():
            self.by_signature.setdefault(signature, []).append(net)
        self.by_value = {}
        for net, value in self.value.items():
            self.by_value.setdefault(normal(value), []).append(net)

    # COMPARE POINTS
    def points(self):
        found = {}
        for register, master in self.registers.items():
            for pin in master.inputs:
                if pin in master.clocks or pin in SCAN_PINS:
                    continue
                found[("register", register, pin)] = self.pin_net(register, pin)
        for box, master in self.boxes.items():
            for pin, bits in self.netlist.cells[box][1].items():
                if pin in master.outputs or pin in master.clocks:
                    continue
                for offset, bit in enumerate(bits):
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    found[("macro", box, name)] = self.net(bit)
        for port in self.netlist.outputs:
            found[("port", port, "")] = self.net(port)
        return found


_tables = {}
_compiled = {}


def compiled(master, pin):
    key = (master.name, pin)
    if key not in _compiled:
        _compiled[key] = compiled_function(master.outputs[pin], master.inputs)
    return _compiled[key]


_symbolic = {}


def symbolic(master, pin):
    key = (master.name, pin)
    if key not in _symbolic:
        _symbolic[key] = symbolic_function(master.outputs[pin], master.inputs)
    return _symbolic[key]


def rare(value):
    ones = value.bit_count()
    return min(ones, PATTERNS - ones) < RARE * PATTERNS


def normal(value):
    return value ^ FULL if value & 1 else value


def function_table(master, pin):
    key = (master.name, pin)
    if key not in _tables:
        _tables[key] = truth_table(master.outputs[pin], master.inputs)
    return _tables[key]


def is_buffer(master):
    return master.kind == "comb" and len(master.inputs) == 1 and len(master.outputs) == 1 \
        and function_table(master, next(iter(master.outputs))) == 0b10


def is_inverter(master):
    return master.kind == "comb" and len(master.inputs) == 1 and len(master.outputs) == 1 \
        and function_table(master, next(iter(master.outputs))) == 0b01


def point_text(point):
    kind, name, pin = point
    if kind == "port":
        return f"port {name}"
    if kind == "gate":
        return f"clock gate of {name} {pin}"
    return f"{kind} {name} {pin}"


# PATCH
class Patch:
    """New cells from the new netlist, with their inputs resolved in a reference design."""

    def __init__(self, new, reference, prefix, inverter):
        self.new = new
        self.reference = reference
        self.prefix = prefix
        self.inverter = inverter
        self.cells = {}
        self.order = []
        self.nets = {}
        self.inverted = {}
        self.buffers_skipped = 0
        self.matched_by_value = 0
        self.depth = {}

    def inverse(self, net):
        if net not in self.inverted:
            name = f"{self.prefix}inv_{len(self.inverted)}"
            output = f"{self.prefix}net_inv_{len(self.inverted)}"
            self.inverted[net] = output
            self.cells[name] = {"master": self.inverter, "pins": {"A": ("net", net), "Y": ("new", output)}, "source": None}
            self.order.append(name)
        return self.inverted[net]

    def reference_net(self, signature):
        nets = self.reference.by_signature.get(signature)
        if not nets:
            return None
        return min(nets, key=lambda net: self.rank(net))

    def rank(self, net):
        # The net nearest its source comes first. Counting buffers alone, a copy two inverters down a
        # repair chain tied with the logic output ahead of it, and the shorter name won.
        return (self.repeater_depth(net), len(net), net)

    def repeater_depth(self, net):
        start = net
        if start in self.depth:
            return self.depth[start]
        depth = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.reference.driver.get(net)
            if not driver or driver[0] == "port":
                break
            master = self.reference.masters[self.reference.netlist.cells[driver[0]][0]]
            if not (is_buffer(master) or is_inverter(master)):
                break
            depth += 1
            net = self.reference.pin_net(driver[0], master.inputs[0])
        self.depth[start] = depth
        return depth

    def resolve(self, net):
        """Returns a reference to the logic of a net of the new netlist in the reference design."""
        signature = self.new.sign(net)
        if signature[0] == self.new.nodes.constant:
            return ("tie", signature[1])
        found = self.reference_net(signature)
        if found is not None:
            return ("net", found)
        complement = self.reference_net((signature[0], 1 - signature[1]))
        if complement is not None:
            return ("new", self.inverse(complement))
        value = self.new.value[net]
        candidates = sorted(self.reference.by_value.get(normal(value), []), key=self.rank)
        if rare(value):
            candidates = candidates[:8]
        for found in candidates[:32]:
            invert = self.reference.value[found] != value
            if not rare(value) or proved_equal(self.new, net, self.reference, found, invert):
                self.matched_by_value += 1
                if invert:
                    return ("new", self.inverse(found))
                return ("net", found)
        driver = self.new.driver.get(net)
        if driver is None or driver[0] == "port":
            raise CompareError(f"{net} of the new netlist has no counterpart and no driver to copy")
        cell, pin = driver
        master = self.new.masters[self.new.netlist.cells[cell][0]]
        if master.kind == "seq":
            if cell in self.reference.registers:
                raise CompareError(f"register {cell} exists in both netlists but its output {pin} does not match")
            return ("new", self.add_register(cell))
        if master.kind != "comb":
            raise CompareError(f"{net} is driven by {cell} ({master.name}), which has no counterpart")
        if is_buffer(master):
            self.buffers_skipped += 1
            return self.resolve(self.new.pin_net(cell, master.inputs[0]))
        return ("new", self.add_gate(cell, pin))

    def add_register(self, cell):
        name = cell
        output_pin = next(iter(self.new.masters[self.new.netlist.cells[cell][0]].outputs))
        output = f"{self.prefix}net_{self.sanitise(cell)}_{output_pin}"
        if name not in self.cells:
            master = self.new.masters[self.new.netlist.cells[cell][0]]
            entry = {"master": master.name, "pins": {}, "source": cell, "register": True}
            self.cells[name] = entry
            self.order.append(name)
            entry["pins"][output_pin] = ("new", output)
            for pin in master.inputs:
                if pin in master.clocks:
                    entry["pins"][pin] = ("clock", self.clock_siblings(cell))
                else:
                    entry["pins"][pin] = self.resolve(self.new.pin_net(cell, pin))
        return output

    def clock_siblings(self, cell):
        clock = self.new.clock_driver(cell, self.new.clock_pin(cell))
        siblings = []
        for other in sorted(self.new.registers):
            if other != cell and other in self.reference.registers \
                    and self.new.clock_driver(other, self.new.clock_pin(other)) == clock:
                siblings.append(other)
        if not siblings:
            raise CompareError(f"new register {cell} has no existing register on its clock")
        return siblings

    def add_gate(self, cell, pin):
        name = f"{self.prefix}{self.sanitise(cell)}"
        master = self.new.masters[self.new.netlist.cells[cell][0]]
        if name not in self.cells:
            entry = {"master": master.name, "pins": {}, "source": cell}
            self.cells[name] = entry
            for output in master.outputs:
                net = self.new.pin_net(cell, output)
                if net is not None:
                    entry["pins"][output] = ("new", f"{self.prefix}net_{self.sanitise(cell)}_{output}")
            for input_pin in master.inputs:
                entry["pins"][input_pin] = self.resolve(self.new.pin_net(cell, input_pin))
            self.order.append(name)
        return self.cells[name]["pins"][pin][1]

    @staticmethod
    def sanitise(name):
        return re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")


def same_logic(first, first_net, second, second_net):
    """Equal by structure, or equal on the random patterns and then proved."""
    if first.sign(first_net) == second.sign(second_net):
        return True
    value = first.value[first_net]
    if value != second.value[second_net]:
        return False
    return not rare(value) or proved_equal(first, first_net, second, second_net)


def map_gates(old, new):
    """For each clock gate of the old netlist, the gates of the new netlist that clock its registers."""
    counterpart = {}

    def gates_for(gate, seen):
        if gate in counterpart:
            return counterpart[gate]
        found = set()
        output = next(iter(old.gates[gate].outputs))
        for cell, pin in old.clock_sinks(old.pin_net(gate, output)):
            if cell in old.gates:
                if cell not in seen:
                    for other in gates_for(cell, seen + (gate,)):
                        found.add(new.clock_driver(other, new.clock_pin(other)))
            elif cell in new.netlist.cells:
                found.add(new.clock_driver(cell, pin))
            else:
                raise CompareError(f"{cell}, clocked by gate {gate}, is missing from {new.netlist.path}")
        if not found or any(kind != "gate" for kind, _ in found):
            raise CompareError(f"the registers of clock gate {gate} are no longer gated in {new.netlist.path}")
        counterpart[gate] = sorted(driver for _, driver in found)
        return counterpart[gate]

    for gate in old.gates:
        gates_for(gate, ())
    covered = {other for gates in counterpart.values() for other in gates}
    extra = sorted(set(new.gates) - covered)
    if extra:
        raise CompareError(f"clock gates without a counterpart in {old.netlist.path}: {', '.join(extra[:5])}")
    return counterpart


# TARGET POINTS
def rewire_pin(design, cell, pin):
    """Steps back from a pin through buffers that drive nothing else, so that hold buffers stay in the path."""
    net = design.pin_net(cell, pin)
    while True:
        driver = design.driver.get(net)
        if driver is None or driver[0] == "port":
            break
        master = design.masters[design.netlist.cells[driver[0]][0]]
        if not is_buffer(master) or len(design.loads.get(net, [])) != 1 or net in design.netlist.outputs:
            break
        cell, pin = driver[0], master.inputs[0]
        net = design.pin_net(cell, pin)
    return cell, pin


def target_point(design, point):
    kind, name, pin = point
    if kind == "register":
        if name not in design.registers:
            raise CompareError(f"register {name} is missing from {design.netlist.path}")
        return ("pin",) + rewire_pin(design, name, pin)
    if kind == "macro":
        if name not in design.boxes:
            raise CompareError(f"macro {name} is missing from {design.netlist.path}")
        return ("pin",) + rewire_pin(design, name, pin)
    if kind == "gate":
        gate = design.gate_of.get(name)
        if gate is None:
            raise CompareError(f"no clock gate of {name} in {design.netlist.path}")
        return ("pin",) + rewire_pin(design, gate, pin)
    net = design.net(name)
    driver = design.driver.get(net)
    if driver is None:
        raise CompareError(f"port {name} has no driver in {design.netlist.path}")
    master = design.masters[design.netlist.cells[driver[0]][0]]
    if is_buffer(master):
        return ("pin",) + rewire_pin(design, driver[0], master.inputs[0])
    # a port held by a tie cell, or driven straight by logic, gets a port buffer of its own
    return ("port", name, driver[0])


# OUTPUT
def tcl_word(text):
    text = str(text)
    if re.fullmatch(r"[A-Za-z0-9_.:/\-]+", text):
        return text
    if "{" in text or "}" in text or "\\" in text:
        raise CompareError(f"name {text} cannot be written as a Tcl word")
    return "{" + text + "}"


def tcl_ref(reference):
    kind, value = reference
    if kind == "clock":
        return "{clock {" + " ".join(tcl_word(name) for name in value) + "}}"
    return "{" + kind + " " + tcl_word(value) + "}"


def write_patch(path, patch, rewires):
    with open(path, "w") as handle:
        handle.write("# ECO patch: new cells, then the pins that move to new logic\n")
        handle.write("set eco_cells {\n")
        for name in patch.order:
            entry = patch.cells[name]
            pins = " ".join(f"{tcl_word(pin)} {tcl_ref(reference)}" for pin, reference in sorted(entry["pins"].items()))
            kind = "register" if entry.get("register") else "gate"
            handle.write(f"    {{{tcl_word(name)} {entry['master']} {kind} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_rewires {\n")
        for (kind, first, second), reference, point in rewires:
            handle.write(f"    {{{kind} {tcl_word(first)} {tcl_word(second)} {tcl_ref(reference)} {tcl_word(point)}}}\n")
        handle.write("}\n")


# MAIN
def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser(description="Finds the logic that changed between two netlists and writes it as a patch.")
    parser.add_argument("--old", required=True, help="netlist of the earlier synthesis")
    parser.add_argument("--new", required=True, help="netlist of the new synthesis")
    parser.add_argument("--target", help="netlist of the layout that the patch goes into (default: --old)")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="Tcl data file of the patch")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    args = parser.parse_args()
    try:
        run(args)
    except CompareError as error:
        print(f"eco compare: ERROR {error}", file=sys.stderr)
        sys.exit(1)


def run(args):
    masters = read_liberty(args.liberty)
    nodes = Nodes()
    old = Design(read_netlist(args.old), masters, nodes, "old")
    new = Design(read_netlist(args.new), masters, nodes, "new")
    target = Design(read_netlist(args.target), masters, nodes, "target") if args.target else old

    # Registers keep their names, so every register of the old netlist must still be there.
    missing = sorted(set(old.registers) - set(new.registers))
    if missing:
        raise CompareError(f"{len(missing)} registers of {args.old} are missing from {args.new}, such as "
                           + ", ".join(missing[:5]))
    if target is not old:
        missing = sorted(set(old.registers) - set(target.registers))
        if missing:
            raise CompareError(f"{len(missing)} registers of {args.old} are missing from {args.target}, such as "
                               + ", ".join(missing[:5]))
    for port in old.netlist.inputs + old.netlist.outputs:
        if port not in new.netlist.inputs + new.netlist.outputs:
            raise CompareError(f"port {port} is missing from {args.new}")
    if set(new.netlist.inputs) != set(old.netlist.inputs) or set(new.netlist.outputs) != set(old.netlist.outputs):
        raise CompareError("the ports differ between the netlists")

    known = set(old.registers) | set(old.boxes)
    old.name_gates(known)
    if target is not old:
        target.name_gates(known)
    counterpart = map_gates(old, new)
    new.gate_name = {}
    for gate, gates in counterpart.items():
        for other in gates:
            new.gate_name.setdefault(other, old.gate_name[gate])
    for register in sorted(set(old.registers) & set(new.registers)):
        before = old.clock_driver(register, old.clock_pin(register))
        after = new.clock_driver(register, new.clock_pin(register))
        if before[0] != after[0] or (before[0] == "gate" and after[1] not in counterpart[before[1]]) \
                or (before[0] != "gate" and before != after):
            raise CompareError(f"register {register} changed its clock, which the patch cannot follow")
    for design in (old, new) + ((target,) if target is not old else ()):
        design.sign_all()

    # CHANGED POINTS
    old_points = old.points()
    new_points = new.points()
    changed = []
    added = []
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            added.append(point)
        elif not same_logic(new, net, old, old_points[point]):
            changed.append(point)
    for gate in sorted(old.gates, key=lambda gate: old.gate_name[gate]):
        master = old.gates[gate]
        for pin in master.inputs:
            if pin in master.clocks or pin in SCAN_PINS:
                continue
            enables = {new.sign(new.pin_net(other, pin)) for other in counterpart[gate]}
            if len(enables) != 1:
                raise CompareError(f"the registers of clock gate {gate} take different enables in {args.new}")
            point = ("gate", old.gate_name[gate], pin)
            new_points[point] = new.pin_net(counterpart[gate][0], pin)
            if not same_logic(new, new_points[point], old, old.pin_net(gate, pin)):
                changed.append(point)

    # NEW GATES AGAINST THE OLD NETLIST
    against_old = Patch(new, old, args.prefix, args.inverter)
    for point in changed:
        against_old.resolve(new_points[point])
    for register in sorted(set(new.registers) - set(old.registers)):
        against_old.add_register(register)

    # PATCH AGAINST THE TARGET
    patch = against_old
    if target is not old:
        patch = Patch(new, target, args.prefix, args.inverter)
    rewires = []
    for point in changed:
        reference = patch.resolve(new_points[point])
        rewires.append((target_point(target, point), reference, point_text(point)))
    for register in sorted(set(new.registers) - set(old.registers)):
        patch.add_register(register)
    if target is old:
        patch = against_old

    write_patch(args.patch, patch, rewires)

    # REPORT
    kinds = defaultdict(int)
    for point in changed:
        kinds[point[0]] += 1
    def cell_counts(found):
        counts = defaultdict(int)
        for entry in found.cells.values():
            counts[entry["master"]] += 1
        return ", ".join(f"{master} {count}" for master, count in sorted(counts.items()))
    gates_old = [entry for entry in against_old.cells.values() if not entry.get("register")]
    gates_patch = [entry for entry in patch.cells.values() if not entry.get("register")]
    registers_new = sorted(set(new.registers) - set(old.registers))
    lines = [
        f"old netlist: {args.old} ({len(old.netlist.cells)} cells, {len(old.registers)} registers)",
        f"new netlist: {args.new} ({len(new.netlist.cells)} cells, {len(new.registers)} registers)",
    ]
    if target is not old:
        lines.append(f"target netlist: {args.target} ({len(target.netlist.cells)} cells, {len(target.registers)} registers)")
    lines += [
        f"compare points: {len(new_points)} in the new netlist, {len(changed)} changed, {len(added)} new",
        "changed by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())),
        f"new registers: {len(registers_new)}",
        f"new gates against the old netlist: {len(gates_old)} ({cell_counts(against_old)})",
    ]
    if target is not old:
        lines.append(f"new gates against the target: {len(gates_patch)} ({cell_counts(patch)})")
    lines.append(f"inputs matched by function, not structure: {patch.matched_by_value}")
    lines.append(f"buffers of the new netlist left to timing repair: {patch.buffers_skipped}")
    lines.append(f"pins rewired: {len(rewires)}")
    lines.append("")
    lines.append("changed points:")
    for point in changed:
        lines.append(f"  {point_text(point)}")
    lines.append("new registers:")
    for register in registers_new:
        lines.append(f"  {register}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:9 if target is not old else 8]))


if __name__ == "__main__":
    main()
