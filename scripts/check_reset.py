#!/usr/bin/env python3
"""Flops that take an asynchronous reset's assertion into D and are not cleared by it.

    check_reset.py --netlist FILE --out FOLDER --macro CELL --reset PORT=LEVEL ...
                   --tie PORT=LEVEL ... --static PORT ... LIBERTY ...
"""
import argparse
import collections
import concurrent.futures
import gzip
import heapq
import re
import sys
import time

UNKNOWN = 2


class CheckError(Exception):
    pass


# Boolean functions of Liberty
# Each function is kept as its truth table. A three-valued evaluation tries
# every completion of the unknown inputs, so X + !X gives 1 and not X.
TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|([!'*&+|^()]))")


class Function:
    def __init__(self, text, negated=None):
        self.text = text
        self.names = []
        self.negated = negated or {}
        self.tokens = self.tokenize(text)
        self.position = 0
        expression = self.parse_or()
        if self.position != len(self.tokens):
            raise CheckError(f"function {text!r} not understood")
        evaluate = eval(f"lambda v: {expression}")
        count = len(self.names)
        self.table = [evaluate([index >> bit & 1 for bit in range(count)]) & 1 for index in range(1 << count)]
        self.memo = {}

    @staticmethod
    def tokenize(text):
        tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match or match.end() == position:
                raise CheckError(f"function {text!r} not understood")
            position = match.end()
            if match.group(1):
                tokens.append(("name", match.group(1)))
            elif match.group(2):
                tokens.append(("constant", match.group(2)))
            else:
                tokens.append(("operator", match.group(3)))
        return tokens

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        expression = self.parse_and()
        while self.peek() in (("operator", "+"), ("operator", "|")):
            self.take()
            expression = f"({expression} | {self.parse_and()})"
        return expression

    def parse_and(self):
        expression = self.parse_xor()
        while True:
            kind, value = self.peek()
            if (kind, value) in (("operator", "*"), ("operator", "&")):
                self.take()
            elif not (kind in ("name", "constant") or value in ("!", "(")):
                return expression
            expression = f"({expression} & {self.parse_xor()})"

    def parse_xor(self):
        expression = self.parse_unary()
        while self.peek() == ("operator", "^"):
            self.take()
            expression = f"({expression} ^ {self.parse_unary()})"
        return expression

    def parse_unary(self):
        if self.peek() == ("operator", "!"):
            self.take()
            return f"(1 ^ {self.parse_unary()})"
        kind, value = self.take()
        if kind == "name":
            if value in self.negated:
                expression = f"(1 ^ {self.variable(self.negated[value])})"
            else:
                expression = self.variable(value)
        elif kind == "constant":
            expression = value
        elif value == "(":
            expression = self.parse_or()
            if self.take() != ("operator", ")"):
                raise CheckError(f"function {self.text!r} not understood")
        else:
            raise CheckError(f"function {self.text!r} not understood")
        while self.peek() == ("operator", "'"):
            self.take()
            expression = f"(1 ^ {expression})"
        return expression

    def variable(self, name):
        if name not in self.names:
            self.names.append(name)
        return f"v[{self.names.index(name)}]"

    def completions(self, values):
        base = 0
        unknown = []
        for bit, value in enumerate(values):
            if value == 1:
                base |= 1 << bit
            elif value == UNKNOWN:
                unknown.append(bit)
        for combination in range(1 << len(unknown)):
            index = base
            for place, bit in enumerate(unknown):
                if combination >> place & 1:
                    index |= 1 << bit
            yield index

    def value(self, values):
        result = self.memo.get(values)
        if result is None:
            seen = {self.table[index] for index in self.completions(values)}
            result = seen.pop() if len(seen) == 1 else UNKNOWN
            self.memo[values] = result
        return result

    def depends_on(self, values, bit):
        """Whether the input at bit can change the result, others as given."""
        values = list(values)
        values[bit] = 0
        return any(self.table[index] != self.table[index | 1 << bit] for index in self.completions(values))


# Liberty cells
CELL_START = re.compile(r'\n[ \t]*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
GROUP = re.compile(r'^(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*(.*?)\s*;\s*$')
PIN_KEYS = {"direction", "function", "state_function", "three_state"}
FF_KEYS = {"clocked_on", "next_state", "clear", "preset", "clear_preset_var1", "clear_preset_var2"}


class Cell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.kind = "logic"
        self.directions = {}
        self.functions = {}
        self.texts = {}
        self.state = None
        self.buses = set()


def read_text(path):
    try:
        with open(path, "rb") as handle:
            data = handle.read()
        return (gzip.decompress(data) if path.endswith(".gz") else data).decode("latin-1")
    except (OSError, EOFError) as error:
        raise CheckError(f"can't read {path}: {getattr(error, 'strerror', None) or error}")


def read_liberty(paths, wanted, macro):
    cells = {}
    # zlib lets go of the interpreter, so the files are read side by side
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        texts = pool.map(read_text, paths)
        for path, text in zip(paths, texts):
            starts = list(CELL_START.finditer(text))
            if not starts:
                raise CheckError(f"no cells in {path}")
            for index, match in enumerate(starts):
                name = match.group(1)
                if name not in wanted or name in cells:
                    continue
                end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
                cells[name] = parse_cell(name, text[match.end():end], path, name == macro)
    return cells


def parse_cell(name, body, path, is_macro):
    cell = Cell(name, path)
    stack = []
    attributes = {}
    for line in body.split("\n"):
        text = line.strip()
        if not text or text.startswith("/*") or text == "\\":
            continue
        group = GROUP.match(text)
        if group:
            arguments = group.group(2).replace('"', "").strip()
            stack.append((group.group(1), arguments))
            if group.group(1) in ("pin", "bus", "ff", "latch", "statetable") and len(stack) == 1:
                attributes[stack[0]] = {}
        elif "{" in text:
            raise CheckError(f"{path}: unparsed line {text[:60]!r} in {name}")
        else:
            attribute = ATTRIBUTE.match(text)
            if len(stack) == 1 and stack[0] in attributes and attribute:
                attributes[stack[0]][attribute.group(1)] = attribute.group(2).strip('"').strip()
            elif len(stack) == 1 and stack[0][0] in ("pin", "ff") and text.split(":")[0].strip() in PIN_KEYS | FF_KEYS:
                raise CheckError(f"{path}: unparsed line {text[:60]!r} in {name}")
        for _ in range(text.count("}")):
            if not stack:
                break
            stack.pop()
        else:
            continue
        break

    for (kind, argument), values in attributes.items():
        if kind == "pin":
            cell.directions[argument] = values.get("direction", "")
            for key in ("function", "state_function"):
                if key in values and "three_state" not in values:
                    cell.texts[argument] = values[key]
        elif kind == "bus":
            cell.buses.add(argument)
            cell.directions[argument] = values.get("direction", "")
        elif kind == "ff":
            variables = [part.strip() for part in argument.split(",")]
            if len(variables) != 2 or "next_state" not in values:
                raise CheckError(f"{path}: ff group of {name} not understood")
            cell.kind = "flop"
            cell.state = {"variables": variables}
            for key in FF_KEYS:
                if key in values:
                    cell.state[key] = values[key]
        else:
            cell.kind = "latch"
    if is_macro:
        cell.kind = "macro"
        return cell

    # Flop outputs are written as functions of the state, the second state
    # variable being the inverse of the first.
    if cell.kind == "flop":
        first, second = cell.state["variables"]
        negated = {second: first}
        for pin, text in cell.texts.items():
            if cell.directions.get(pin) == "output":
                cell.functions[pin] = Function(text, negated)
                if set(cell.functions[pin].names) - {first}:
                    raise CheckError(f"{path}: output {pin} of {name} depends on more than the state")
        for key in ("next_state", "clear", "preset", "clocked_on"):
            if key in cell.state:
                cell.state[key] = Function(cell.state[key])
    elif cell.kind == "logic":
        for pin, text in cell.texts.items():
            if cell.directions.get(pin) == "output":
                cell.functions[pin] = Function(text)
    return cell


# Gate-level netlist
# Nets are named as written, an escaped name without its backslash, and a
# bit of a vector as name[bit]. Assignments join their two sides into one net.
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
SELECT = re.compile(rf"^({NAME})\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$")
CONSTANT = re.compile(r"^(\d+)'b([01xz]+)$")
DECLARATION = re.compile(rf"^(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*({NAME}(?:\s*,\s*{NAME})*)$")
INSTANCE = re.compile(rf"^({NAME})\s+({NAME})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(rf"\s*\.({NAME})\s*\(\s*(\{{[^{{}}]*\}}|[^(){{}},]*?)\s*\)\s*(?:,|$)")
CONSTANT_NETS = {"0": "1'b0", "1": "1'b1"}


class Netlist:
    def __init__(self):
        self.widths = {}
        self.inputs = []
        self.instances = []
        self.aliases = []


def plain(name):
    return name[1:] if name.startswith("\\") else name


def split_top(text):
    parts = []
    depth = 0
    start = 0
    for position, character in enumerate(text):
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    parts.append(text[start:])
    return [part.strip() for part in parts]


def expand(expression, netlist):
    """Bits of an expression, most significant first."""
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(expand(part, netlist))
        return bits
    constant = CONSTANT.match(expression)
    if constant:
        width = int(constant.group(1))
        digits = constant.group(2).rjust(width, "0")[-width:]
        return [CONSTANT_NETS.get(digit, "1'bx") for digit in digits]
    select = SELECT.match(expression)
    if not select:
        raise CheckError(f"expression {expression[:60]!r} not understood")
    name = plain(select.group(1))
    if select.group(2) is None:
        if name in netlist.widths:
            high, low = netlist.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]
    high = int(select.group(2))
    low = int(select.group(3)) if select.group(3) is not None else high
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"can't read netlist {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    netlist = Netlist()
    modules = 0
    unparsed = []
    statements = [statement.strip() for statement in text.split(";")]
    for statement in statements:
        if not statement:
            continue
        if statement.startswith("module ") or statement.startswith("module\\"):
            modules += 1
            continue
        if statement == "endmodule":
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            names = [plain(name.strip()) for name in declaration.group(4).split(",")]
            for name in names:
                if declaration.group(2) is not None:
                    netlist.widths[name] = (int(declaration.group(2)), int(declaration.group(3)))
                if declaration.group(1) == "input":
                    netlist.inputs.append(name)
            continue
        if statement.startswith("assign "):
            left, equals, right = statement[len("assign "):].partition("=")
            left_bits = expand(left, netlist)
            right_bits = expand(right, netlist)
            if not equals or len(left_bits) != len(right_bits):
                unparsed.append(statement)
                continue
            netlist.aliases.extend(zip(left_bits, right_bits))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            unparsed.append(statement)
            continue
        pins = {}
        connections = instance.group(3)
        position = 0
        while position < len(connections):
            connection = CONNECTION.match(connections, position)
            if not connection:
                break
            expression = connection.group(2).strip()
            pins[plain(connection.group(1))] = expand(expression, netlist) if expression else []
            position = connection.end()
        if connections[position:].strip():
            unparsed.append(statement)
            continue
        netlist.instances.append((plain(instance.group(2)), plain(instance.group(1)), pins))
    if text.count("endmodule") != modules or modules != 1:
        raise CheckError(f"{path} holds {modules} modules, not one flat module")
    if unparsed:
        raise CheckError(f"{plural(len(unparsed), 'unparsed statement')} in {path}, such as {unparsed[0][:80]!r}")
    if not netlist.instances:
        raise CheckError(f"no cell instances in {path}")
    return netlist


# Connected design
# Every net is a number. Each logic output is a node, evaluated in
# topological order. Flops, latches and macros end the logic cones.
class Design:
    def __init__(self, netlist, cells):
        self.parent = {}
        for left, right in netlist.aliases:
            self.join(left, right)
        self.numbers = {}
        self.names = []
        self.constant = {self.net("1'b0"): 0, self.net("1'b1"): 1}
        self.unknown_cells = {}
        self.nodes = []
        self.flops = []
        self.latches = []
        self.macros = []
        self.loads = {}
        self.driver = {}
        self.inputs = {plain(name): [self.net(bit) for bit in expand(name, netlist)] for name in netlist.inputs}
        for name, cell_name, pins in netlist.instances:
            cell = cells.get(cell_name)
            if cell is not None:
                for pin in pins:
                    if pin not in cell.directions:
                        raise CheckError(f"{name} connects pin {pin}, which {cell_name} has not in {cell.source}")
            if cell is None or cell.kind == "logic" and any(
                    cell.directions[pin] != "input" and pin not in cell.functions for pin in pins if pins[pin]):
                self.unknown_cells.setdefault(cell_name, []).append(name)
                self.add_unknown(name, cell_name, pins)
            elif cell.kind == "logic":
                self.add_logic(name, cell, pins)
            elif cell.kind == "flop":
                self.add_flop(name, cell, pins)
            elif cell.kind == "latch":
                self.add_latch(name, cell, pins)
            else:
                self.add_macro(name, cell, pins)
        self.order_nodes()

    def find(self, name):
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(name, name) != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        if "'" in left and "'" in right:
            raise CheckError(f"constants {left} and {right} are joined")
        # a constant stays the name of its net
        if "'" in right:
            left, right = right, left
        self.parent[right] = left

    def net(self, name):
        name = self.find(name)
        number = self.numbers.get(name)
        if number is None:
            number = len(self.names)
            self.numbers[name] = number
            self.names.append(name)
        return number

    def pin_net(self, instance, pins, pin):
        bits = pins.get(pin)
        if not bits:
            return self.net(f"{instance}/{pin} (open)")
        if len(bits) != 1:
            raise CheckError(f"pin {pin} of {instance} takes {len(bits)} bits")
        return self.net(bits[0])

    def drive(self, net, what):
        if net in self.driver or net in self.constant:
            raise CheckError(f"net {self.names[net]} has a second driver, {what[0]}/{what[1]}")
        self.driver[net] = what

    def load(self, net, what):
        self.loads.setdefault(net, []).append(what)

    def add_logic(self, name, cell, pins):
        for pin, function in cell.functions.items():
            if pin not in pins or not pins[pin]:
                continue
            node = len(self.nodes)
            inputs = tuple(self.pin_net(name, pins, input_pin) for input_pin in function.names)
            output = self.pin_net(name, pins, pin)
            self.nodes.append((name, cell.name, pin, function, inputs, output))
            self.drive(output, (name, pin))
            for net in set(inputs):
                self.load(net, ("node", node))

    def add_flop(self, name, cell, pins):
        flop = len(self.flops)
        state = cell.state
        record = {"name": name, "cell": cell.name, "state": state, "inputs": {}, "outputs": {}}
        for key in ("next_state", "clear", "preset", "clocked_on"):
            if key in state:
                nets = tuple(self.pin_net(name, pins, pin) for pin in state[key].names)
                record["inputs"][key] = nets
                for pin, net in zip(state[key].names, nets):
                    self.load(net, ("flop", flop, key, pin))
        for pin, function in cell.functions.items():
            if pins.get(pin):
                output = self.pin_net(name, pins, pin)
                record["outputs"][pin] = (function, output)
                self.drive(output, (name, pin))
        self.flops.append(record)

    def add_latch(self, name, cell, pins):
        latch = len(self.latches)
        outputs = []
        for pin, direction in cell.directions.items():
            if not pins.get(pin):
                continue
            net = self.pin_net(name, pins, pin)
            if direction == "output":
                outputs.append((pin, net))
                self.drive(net, (name, pin))
            elif direction == "input":
                self.load(net, ("latch", latch, pin))
        self.latches.append((name, cell.name, outputs))

    def add_macro(self, name, cell, pins):
        macro = len(self.macros)
        for pin, bits in pins.items():
            direction = cell.directions.get(pin)
            if direction is None:
                raise CheckError(f"macro {name} has no pin {pin} in {cell.source}")
            for place, bit in enumerate(bits):
                label = f"{pin}[{len(bits) - 1 - place}]" if pin in cell.buses else pin
                net = self.net(bit)
                if direction == "output":
                    self.drive(net, (name, label))
                else:
                    self.load(net, ("macro", macro, label))
        self.macros.append((name, cell.name))

    def add_unknown(self, name, cell_name, pins):
        for pin, bits in pins.items():
            for bit in bits:
                self.load(self.net(bit), ("unknown", name, cell_name, pin))

    def order_nodes(self):
        users = {}
        node_of = {record[5]: node for node, record in enumerate(self.nodes)}
        self.node_of = node_of
        pending = []
        for node, (_, _, _, _, inputs, _) in enumerate(self.nodes):
            sources = {node_of[net] for net in inputs if net in node_of}
            pending.append(len(sources))
            for source in sources:
                users.setdefault(source, []).append(node)
        ready = [node for node, count in enumerate(pending) if count == 0]
        order = []
        while ready:
            node = ready.pop()
            order.append(node)
            for user in users.get(node, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(self.nodes):
            stuck = [self.nodes[node][0] for node, count in enumerate(pending) if count > 0]
            raise CheckError(f"{len(stuck)} cells on combinational loops, such as {stuck[0]}")
        self.rank = [0] * len(self.nodes)
        for place, node in enumerate(order):
            self.rank[node] = place
        self.order = order


# Nets asserted asynchronously by a reset
# The cone runs through logic and latches, and through flops only from their
# asynchronous clear or preset.
class Cone:
    def __init__(self, design, port):
        self.port = port
        self.came_from = {}
        self.asynchronous = {}
        self.clocked = {}
        self.sampled = {}
        self.macro_pins = []
        self.latches = set()
        self.unknown = []
        queue = collections.deque()
        for net in design.inputs[port]:
            self.came_from[net] = None
            queue.append(net)
        while queue:
            net = queue.popleft()
            for load in design.loads.get(net, []):
                kind = load[0]
                reached = []
                if kind == "node":
                    name, _, pin, _, _, output = design.nodes[load[1]]
                    reached = [(output, name, pin, False)]
                elif kind == "flop":
                    _, flop, key, pin = load
                    record = design.flops[flop]
                    if key in ("clear", "preset"):
                        self.asynchronous.setdefault(flop, (pin, net))
                        reached = [(output, record["name"], output_pin, True)
                                   for output_pin, (_, output) in record["outputs"].items()]
                    elif key == "clocked_on":
                        self.clocked.setdefault(flop, net)
                    else:
                        self.sampled.setdefault(flop, []).append((pin, net))
                elif kind == "latch":
                    name, _, outputs = design.latches[load[1]]
                    self.latches.add(name)
                    reached = [(output, name, pin, False) for pin, output in outputs]
                elif kind == "macro":
                    self.macro_pins.append((design.macros[load[1]][0], load[2], net))
                else:
                    self.unknown.append((load[1], load[2], load[3]))
                for output, name, pin, at_flop in reached:
                    if output not in self.came_from:
                        self.came_from[output] = (name, pin, net, at_flop)
                        queue.append(output)

    def source(self, design, net):
        """The port or flop output that asserts net, and the cells on the way."""
        cells = 0
        while self.came_from.get(net):
            name, pin, previous, at_flop = self.came_from[net]
            if at_flop:
                break
            cells += 1
            net = previous
        if not self.came_from.get(net):
            return self.port, cells
        name, pin = self.came_from[net][:2]
        return f"{name}/{pin} (net {design.names[net]})", cells


# Three-valued simulation
def evaluate(design, fixed):
    values = [UNKNOWN] * len(design.names)
    for net, value in design.constant.items():
        values[net] = value
    for net, value in fixed.items():
        values[net] = value
    for node in design.order:
        _, _, _, function, inputs, output = design.nodes[node]
        if output not in fixed:
            values[output] = function.value(tuple(values[net] for net in inputs))
    return values


def flop_state(record, values):
    state = record["state"]
    inputs = record["inputs"]

    def level(key):
        if key not in inputs:
            return 0
        return state[key].value(tuple(values[net] for net in inputs[key]))

    next_value = level("next_state")
    both = {"L": 0, "H": 1}.get(state.get("clear_preset_var1"), UNKNOWN)
    clear = level("clear")
    preset = level("preset")
    outcomes = set()
    for clear_value in ((0, 1) if clear == UNKNOWN else (clear,)):
        for preset_value in ((0, 1) if preset == UNKNOWN else (preset,)):
            if clear_value and preset_value:
                outcomes.add(both)
            elif clear_value:
                outcomes.add(0)
            elif preset_value:
                outcomes.add(1)
            else:
                outcomes.add(next_value)
    return outcomes.pop() if len(outcomes) == 1 else UNKNOWN


def reset_state(design, fixed):
    """State of every flop that a held reset makes constant."""
    values = evaluate(design, fixed)
    known = {}
    dirty = set(range(len(design.flops)))
    while dirty:
        changed = []
        for flop in dirty:
            record = design.flops[flop]
            value = flop_state(record, values)
            if value == UNKNOWN:
                continue
            known[flop] = value
            for function, net in record["outputs"].values():
                output = function.value(tuple(value for _ in function.names))
                if net not in fixed and values[net] != output:
                    values[net] = output
                    changed.append(net)
        dirty = set()
        heap = []
        queued = set()
        while changed or heap:
            for net in changed:
                for load in design.loads.get(net, []):
                    if load[0] == "node" and load[1] not in queued:
                        queued.add(load[1])
                        heapq.heappush(heap, (design.rank[load[1]], load[1]))
                    elif load[0] == "flop" and load[1] not in known:
                        dirty.add(load[1])
            changed = []
            if heap:
                _, node = heapq.heappop(heap)
                queued.discard(node)
                _, _, _, function, inputs, output = design.nodes[node]
                value = function.value(tuple(values[net] for net in inputs))
                if output not in fixed and values[output] != value:
                    values[output] = value
                    changed.append(output)
    return known, values


def next_with_own_state(design, values, record, state):
    """Next state with the flop's own outputs forced to a state, the rest as held."""
    local = {}
    for function, net in record["outputs"].values():
        local[net] = function.value(tuple(state for _ in function.names))
    nodes = set()
    stack = list(record["inputs"]["next_state"])
    while stack:
        net = stack.pop()
        node = design.node_of.get(net)
        if node is not None and node not in nodes and net not in local:
            nodes.add(node)
            stack.extend(design.nodes[node][4])
    for node in sorted(nodes, key=lambda node: design.rank[node]):
        _, _, _, function, inputs, output = design.nodes[node]
        local[output] = function.value(tuple(local.get(net, values[net]) for net in inputs))
    inputs = tuple(local.get(net, values[net]) for net in record["inputs"]["next_state"])
    return record["state"]["next_state"].value(inputs)



def level_pairs(items):
    pairs = []
    for item in items:
        port, equals, level = item.partition("=")
        if not equals or level not in ("0", "1"):
            raise CheckError(f"{item!r} is not PORT=0 or PORT=1")
        pairs.append((port, int(level)))
    return pairs


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def outputs_text(record, state):
    if state == UNKNOWN:
        return "X"
    return " ".join(f"{pin}={function.value(tuple(state for _ in function.names))}"
                    for pin, (function, _) in sorted(record["outputs"].items()))


def check(arguments):
    resets = level_pairs(arguments.reset)
    ties = level_pairs(arguments.tie)
    if not resets:
        raise CheckError("no reset port given")
    netlist = read_netlist(arguments.netlist)
    wanted = {cell for _, cell, _ in netlist.instances}
    cells = read_liberty(arguments.liberty, wanted, arguments.macro)
    design = Design(netlist, cells)
    for port in [port for port, _ in resets + ties] + arguments.static:
        if len(design.inputs.get(port, [])) != 1:
            raise CheckError(f"no one-bit input port {port} in {arguments.netlist}")

    # one held state for each value of the static inputs
    functional = {design.inputs[port][0]: level for port, level in ties}
    straps = [{}]
    for port in arguments.static:
        straps = [dict(strap, **{port: level}) for strap in straps for level in (0, 1)]
    strap_names = [" ".join(f"{port}={level}" for port, level in strap.items()) or "held" for strap in straps]

    # flop pins that the next state reads in functional mode
    functional_values = evaluate(design, functional)

    def reads(record, pin):
        function = record["state"]["next_state"]
        values = tuple(functional_values[net] for net in record["inputs"]["next_state"])
        return function.depends_on(values, function.names.index(pin))

    lines = [f"netlist {arguments.netlist}",
             f"{len(netlist.instances)} cells, {len(design.flops)} flops, {len(design.latches)} latches, "
             f"{len(design.macros)} macros",
             "functional mode " + " ".join(f"{port}={level}" for port, level in ties)
             + "".join(f", {port} at 0 and 1" for port in arguments.static)]
    if design.unknown_cells:
        lines.append(f"cells without a function: {' '.join(sorted(design.unknown_cells))}")
    lines.append("")

    summaries = []
    failed = False
    for port, asserted in resets:
        cone = Cone(design, port)
        held = []
        for strap in straps:
            fixed = dict(functional)
            fixed[design.inputs[port][0]] = asserted
            for strap_port, level in strap.items():
                fixed[design.inputs[strap_port][0]] = level
            held.append(reset_state(design, fixed))

        # every flop that takes the cone at a next-state pin
        takers = []
        misses = []
        unread = 0
        for flop, pins in sorted(cone.sampled.items(), key=lambda item: design.flops[item[0]]["name"]):
            record = design.flops[flop]
            taken = [(pin, net) for pin, net in pins if reads(record, pin)]
            if not taken:
                unread += 1
                continue
            pin, net = taken[0]
            source, depth = cone.source(design, net)
            states = [known.get(flop, UNKNOWN) for known, _ in held]
            if flop in cone.asynchronous:
                verdict = "asynchronous"
            elif UNKNOWN not in states:
                verdict = "cleared to " + ", ".join(outputs_text(record, state) for state in states)
            else:
                reasons = []
                for (known, values), state in zip(held, states):
                    if state != UNKNOWN:
                        reasons.append("is cleared")
                        continue
                    following = [next_with_own_state(design, values, record, own) for own in (0, 1)]
                    if following == [0, 1]:
                        reasons.append("holds its own value")
                    elif following == [1, 0]:
                        reasons.append("toggles")
                    else:
                        reasons.append("has an unknown next state")
                if len(set(reasons)) == 1:
                    reason = f"{reasons[0]} while {port} is asserted"
                else:
                    reason = ", ".join(f"{reason} with {name}" for reason, name in zip(reasons, strap_names))
                verdict = "NOT CLEARED, " + reason
                misses.append(f"{record['name']} ({record['cell']}) {pin} takes {source} through "
                              f"{plural(depth, 'cell')}, and {reason}")
            takers.append(f"{record['name']} {record['cell']} {pin} {source} {depth} {verdict}")
        with open(f"{arguments.out}/takers_{port}.txt", "w") as handle:
            handle.write("# flop cell pin source cells verdict\n" + "\n".join(takers) + "\n")

        lines.append(f"{port}, asserted at {asserted}")
        rows = [("nets in its asynchronous cone", len(cone.came_from)),
                ("flops cleared asynchronously", len(cone.asynchronous)),
                ("flops clocked from the cone", len(cone.clocked)),
                ("flops constant while it is held", ", ".join(
                    f"{len(known)} ({name})" for (known, _), name in zip(held, strap_names))),
                ("flops taking it at a next-state pin", len(cone.sampled)),
                ("  cleared by it", len(takers) - len(misses)),
                ("  at a pin not read in functional mode", unread),
                ("  not cleared by it", len(misses)),
                ("latches in the cone", len(cone.latches)),
                ("macro input pins in the cone", len(cone.macro_pins)),
                ("cells without a function in the cone", len(cone.unknown))]
        lines.extend(f"  {label:<40} {value}" for label, value in rows)
        lines.append("")
        lines.append("  flops cleared asynchronously")
        for flop in sorted(cone.asynchronous, key=lambda flop: design.flops[flop]["name"]):
            pin, net = cone.asynchronous[flop]
            lines.append(f"    {design.flops[flop]['name']} {pin} from {cone.source(design, net)[0]}")
        if cone.latches:
            lines.append("  latches in the cone")
            lines.extend(f"    {name}" for name in sorted(cone.latches))
        if cone.macro_pins:
            lines.append("  macro input pins in the cone (information)")
            for macro, pin, net in sorted(cone.macro_pins):
                source, depth = cone.source(design, net)
                lines.append(f"    {macro}/{pin} from {source} through {plural(depth, 'cell')}")
        if cone.unknown:
            lines.append("  cells without a function in the cone")
            lines.extend(f"    {name} ({cell_name}) at {pin}" for name, cell_name, pin in sorted(cone.unknown))
        if misses:
            lines.append("  flops that take it and are not cleared by it")
            lines.extend(f"    {miss}" for miss in misses)
        lines.append("")

        if not design.loads.get(design.inputs[port][0]):
            failed = True
            summaries.append(f"{port} drives nothing")
        elif misses or cone.unknown:
            failed = True
            parts = []
            if misses:
                one = len(misses) == 1
                parts.append(f"{plural(len(misses), 'flop')} {'takes' if one else 'take'} it and "
                             f"{'is' if one else 'are'} not cleared by it, such as "
                             + ", ".join(miss.split(" ")[0] for miss in misses[:2]))
            if cone.unknown:
                parts.append(f"{len(cone.unknown)} pins of cells without a function in its cone")
            summaries.append(f"{port}: " + "; ".join(parts))
        else:
            summaries.append(f"{port}: {plural(len(takers), 'flop')} {'takes' if len(takers) == 1 else 'take'} it, "
                             "all cleared")
    verdict = ("FAIL" if failed else "PASS") + " check_reset " + "; ".join(summaries)
    return lines, verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for report.txt and the lists")
    parser.add_argument("--macro", default="")
    parser.add_argument("--reset", action="append", default=[], help="PORT=ASSERTED_LEVEL")
    parser.add_argument("--tie", action="append", default=[], help="PORT=LEVEL in functional mode")
    parser.add_argument("--static", action="append", default=[], help="static input, tried at 0 and at 1")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()
    started = time.time()
    try:
        lines, verdict = check(arguments)
    except CheckError as error:
        lines, verdict = [f"error: {error}"], f"FAIL check_reset - {error}"
    lines.append(f"{time.time() - started:.1f} s")
    with open(f"{arguments.out}/report.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(verdict)
    return 0 if verdict.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
