"""Gate-level netlists and cell functions for the functional ECO.

Reads a flat structural Verilog module and the Liberty files of its cells, and simulates the
combinational logic on random values of the registers, ports and macro outputs, so that nets of
two netlists can be compared by their signatures.
"""

import gzip
import random
import re


# liberty

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.area = 0.0


def parse_liberty(paths, wanted=None):
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if wanted is not None and name not in wanted:
                continue
            if name in cells:
                continue
            body = group_body(text, match.end() - 1)
            cell = Cell(name)
            area = re.search(r"\barea\s*:\s*([\d.]+)", body)
            cell.area = float(area.group(1)) if area else 0.0
            if re.search(r"\n\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                cell.sequential = True
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced group")


def compile_function(function, inputs):
    """A Liberty function as a Python expression over a dict v of bit vectors and a mask m."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[()!'*&+|^]|[01]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                left = f"({left} & {parse_unary()})"
            elif token is not None and (token == "(" or token == "!" or token[0].isalnum() or token[0] == "_"):
                left = f"({left} & {parse_unary()})"
            else:
                return left

    def parse_unary():
        token = take()
        if token == "!":
            result = f"(m ^ {parse_unary()})"
        elif token == "(":
            result = parse_or()
            if take() != ")":
                raise ValueError(function)
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "m"
        else:
            if token not in inputs:
                raise ValueError(f"{function}: unknown pin {token}")
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(m ^ {result})"
        return result

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(function)
    return eval(f"lambda v, m: {expression}")


# verilog

class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.buses = {}


def identifier(token):
    """A name as written, escaped names keeping their backslash."""
    return token.strip()


def odb_name(name):
    """The database's spelling of a Verilog name: an escaped name's brackets are escaped."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def split_top(text, separator=","):
    parts = []
    depth = 0
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def net_bits(expression, buses):
    """The bit nets of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(net_bits(part, buses))
        return bits
    if expression.startswith("\\"):
        match = re.match(r"(\\\S+)\s*(\[.*\])?$", expression)
        name = match.group(1)
        if match.group(2):
            return [f"{name} {match.group(2)}"]
        if name in buses:
            high, low = buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]
    match = re.match(r"([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]$", expression)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    match = re.match(r"([A-Za-z_][\w$]*)\s*(\[\d+\])?$", expression)
    if match:
        name = match.group(1)
        if not match.group(2) and name in buses:
            high, low = buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [expression.replace(" ", "")]
    raise ValueError(f"connection not understood: {expression}")


def parse_verilog(path, bus_pins):
    """bus_pins gives the width of each bus pin of a master, for connections written as a list."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    netlist = Netlist()
    body = text[text.index("module"):]
    statements = split_statements(body)
    for statement in statements:
        statement = statement.strip()
        if not statement or statement.startswith("module") or statement == "endmodule":
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "wire", "inout"):
            rest = statement[len(keyword):].strip()
            match = re.match(r"\[(\d+):(\d+)\]\s*(.*)$", rest, re.S)
            names = match.group(3) if match else rest
            for name in split_top(names):
                name = identifier(name)
                if match:
                    netlist.buses[name] = (int(match.group(1)), int(match.group(2)))
                    bits = [f"{name}[{i}]" for i in range(int(match.group(1)), int(match.group(2)) - 1, -1)] \
                        if int(match.group(1)) >= int(match.group(2)) else \
                        [f"{name}[{i}]" for i in range(int(match.group(1)), int(match.group(2)) + 1)]
                else:
                    bits = [name]
                if keyword == "input":
                    netlist.inputs.extend(bits)
                elif keyword == "output":
                    netlist.outputs.extend(bits)
            continue
        if keyword == "assign":
            raise ValueError(f"assign statements are not read: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ValueError(f"statement not understood: {statement[:120]}")
        master, name, connections = match.group(1), identifier(match.group(2)), match.group(3)
        pins = {}
        for connection in split_top(connections):
            connection = connection.strip()
            pin_match = re.match(r"\.([\w\[\]]+)\s*\((.*)\)$", connection, re.S)
            if not pin_match:
                raise ValueError(f"connection not understood in {name}: {connection[:80]}")
            pin, expression = pin_match.group(1), pin_match.group(2)
            bits = net_bits(expression, netlist.buses)
            if not bits:
                continue
            width = bus_pins.get((master, pin))
            if width is None and len(bits) == 1:
                pins[pin] = bits[0]
            else:
                if width is None:
                    width = len(bits)
                if width != len(bits):
                    raise ValueError(f"width of {name}/{pin}: {len(bits)} bits against {width}")
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - offset}]"] = bit
        netlist.instances[name] = Instance(name, master, pins)
    return netlist


def split_statements(text):
    statements = []
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
        if text.startswith("endmodule", index) and not "".join(current).strip():
            statements.append("endmodule")
            break
    return statements


# simulation

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def register_key(name):
    return REGISTER_SUFFIX.sub("", plain_name(name))


class Simulation:
    """Signatures of every net from random values of the sources.

    Sources are input ports, register state (keyed by the register's name without the synthesis
    suffix, so that both netlists share it), macro outputs and the outputs of other sequential
    cells. held gives ports that take a constant (scan_en, scan_mode low).
    """

    def __init__(self, netlist, cells, width, seed, held):
        self.netlist = netlist
        self.cells = cells
        self.mask = (1 << width) - 1
        self.width = width
        self.seed = seed
        self.held = held
        self.values = {}
        self.driver = {}
        self.loads = {}
        self.functions = {}
        self.netlist_inputs = set(netlist.inputs)
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            for pin, net in instance.pins.items():
                if cell is not None and pin in cell.outputs or cell is None and self.is_output(instance.master, pin):
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))

    def is_output(self, master, pin):
        base = pin.split("[")[0]
        return base in ("rd_out",)

    def source(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(self.width)

    def run(self):
        values = self.values
        mask = self.mask
        for port in self.netlist.inputs:
            base = port.split("[")[0]
            if base in self.held:
                values[port] = mask if self.held[base] else 0
            else:
                values[port] = self.source(f"port:{port}")
        order = []
        pending = {}
        for instance in self.netlist.instances.values():
            cell = self.cells.get(instance.master)
            if cell is None or cell.sequential:
                for pin, net in instance.pins.items():
                    if net in self.driver and self.driver[net] == (instance.name, pin):
                        values[net] = self.sequential_value(instance, cell, pin)
                continue
            pending[instance.name] = instance
        # combinational cells in order of their inputs
        waiting = {}
        ready = []
        for instance in pending.values():
            cell = self.cells[instance.master]
            missing = 0
            for pin in cell.inputs:
                net = instance.pins.get(pin)
                if net is not None and net not in values and net in self.driver:
                    missing += 1
                    waiting.setdefault(net, []).append(instance.name)
            if missing == 0:
                ready.append(instance.name)
        counts = {}
        for net, names in waiting.items():
            for name in names:
                counts[name] = counts.get(name, 0) + 1
        while ready:
            name = ready.pop()
            instance = pending[name]
            cell = self.cells[instance.master]
            inputs = {}
            for pin in cell.inputs:
                net = instance.pins.get(pin)
                inputs[pin] = values.get(net, 0) if net is not None else 0
            for pin, function in cell.outputs.items():
                net = instance.pins.get(pin)
                if net is None:
                    continue
                if pin not in self.functions.setdefault(instance.master, {}):
                    self.functions[instance.master][pin] = compile_function(function, cell.inputs) if function else None
                compiled = self.functions[instance.master][pin]
                values[net] = compiled(inputs, mask) & mask if compiled else self.source(f"undefined:{name}:{pin}")
                for waiter in waiting.get(net, []):
                    counts[waiter] -= 1
                    if counts[waiter] == 0:
                        ready.append(waiter)
            order.append(name)
        unresolved = [name for name in pending if counts.get(name, 0) > 0]
        if unresolved:
            raise ValueError(f"{len(unresolved)} cells in a combinational loop or on an undriven net, e.g. {unresolved[:3]}")
        return values

    def sequential_value(self, instance, cell, pin):
        if cell is None:
            return self.source(f"macro:{instance.name}:{pin}")
        master = instance.master
        if master.startswith(("DFF", "SDF")):
            state = self.source(f"register:{register_key(instance.name)}")
            return (self.mask ^ state) if pin in ("QN",) else state
        return self.source(f"cell:{instance.name}:{pin}")



# satisfiability

class Formula:
    """Tseitin clauses of gates built from Liberty functions, sources shared by name."""

    def __init__(self):
        self.clauses = []
        self.count = 1
        self.true = self.variable()
        self.clauses.append([self.true])
        self.sources = {}

    def variable(self):
        self.count += 1
        return self.count

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = self.variable()
        return self.sources[key]

    def lit(self, value):
        if isinstance(value, Node):
            return value.literal
        return self.true if value else -self.true

    def gate_and(self, a, b):
        out = self.variable()
        self.clauses += [[-out, a], [-out, b], [out, -a, -b]]
        return out

    def gate_or(self, a, b):
        out = self.variable()
        self.clauses += [[out, -a], [out, -b], [-out, a, b]]
        return out

    def gate_xor(self, a, b):
        out = self.variable()
        self.clauses += [[-out, a, b], [-out, -a, -b], [out, -a, b], [out, a, -b]]
        return out


class Node:
    __slots__ = ("formula", "literal")

    def __init__(self, formula, literal):
        self.formula = formula
        self.literal = literal

    def _other(self, other):
        if isinstance(other, Node):
            return other.literal
        return self.formula.lit(other)

    def __and__(self, other):
        return Node(self.formula, self.formula.gate_and(self.literal, self._other(other)))

    __rand__ = __and__

    def __or__(self, other):
        return Node(self.formula, self.formula.gate_or(self.literal, self._other(other)))

    __ror__ = __or__

    def __xor__(self, other):
        if isinstance(other, One):
            return Node(self.formula, -self.literal)
        return Node(self.formula, self.formula.gate_xor(self.literal, self._other(other)))

    __rxor__ = __xor__


class One:
    """The all-ones mask of the simulation, standing for logic 1 in a formula."""

    def __init__(self, formula):
        self.formula = formula

    def __xor__(self, other):
        if isinstance(other, Node):
            return Node(self.formula, -other.literal)
        return 0 if other else self

    __rxor__ = __xor__

    def __and__(self, other):
        return other

    __rand__ = __and__

    def __or__(self, other):
        return self

    __ror__ = __or__


class Encoder:
    """Encodes the fan-in cone of a net of one netlist into a shared formula."""

    def __init__(self, simulation, formula, tag):
        self.simulation = simulation
        self.formula = formula
        self.tag = tag
        self.literals = {}

    def source_literal(self, instance, cell, pin):
        simulation = self.simulation
        if cell is None:
            return self.formula.source(f"macro:{plain_name(instance.name)}:{pin}")
        if instance.master.startswith(("DFF", "SDF")):
            literal = self.formula.source(f"register:{register_key(instance.name)}")
            return -literal if pin == "QN" else literal
        return self.formula.source(f"cell:{self.tag}:{instance.name}:{pin}")

    def literal(self, net):
        simulation = self.simulation
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.literals:
                stack.pop()
                continue
            if current in simulation.netlist_inputs:
                base = current.split("[")[0]
                if base in simulation.held:
                    self.literals[current] = self.formula.lit(simulation.held[base])
                else:
                    self.literals[current] = self.formula.source(f"port:{current}")
                stack.pop()
                continue
            driver = simulation.driver.get(current)
            if driver is None:
                self.literals[current] = self.formula.lit(0)
                stack.pop()
                continue
            instance = simulation.netlist.instances[driver[0]]
            cell = simulation.cells.get(instance.master)
            if cell is None or cell.sequential or cell.outputs.get(driver[1]) is None:
                self.literals[current] = self.source_literal(instance, cell, driver[1])
                stack.pop()
                continue
            missing = [instance.pins[pin] for pin in cell.inputs
                       if pin in instance.pins and instance.pins[pin] not in self.literals]
            if missing:
                stack.extend(missing)
                continue
            values = {}
            for pin in cell.inputs:
                if pin in instance.pins:
                    values[pin] = Node(self.formula, self.literals[instance.pins[pin]])
                else:
                    values[pin] = 0
            function = simulation.functions.setdefault(instance.master, {})
            if driver[1] not in function:
                function[driver[1]] = compile_function(cell.outputs[driver[1]], cell.inputs)
            result = function[driver[1]](values, One(self.formula))
            self.literals[current] = self.formula.lit(result) if not isinstance(result, Node) else result.literal
            stack.pop()
        return self.literals[net]
