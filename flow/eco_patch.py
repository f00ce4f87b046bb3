#!/usr/bin/env python3
"""Functional ECO patch between a routed netlist and a resynthesised one.

    eco_patch.py --liberty LIB... --routed R.v --synth N.v --out DIR [--prefix NAME]

Registers and ports match by name, gates and nets don't. Both netlists are
simulated with the same random values on every register output and input
port (scan_en held low), and a net of one is taken for a net of the other
when their values agree on every pattern. Registers whose next state differs
make the difference. The patch then replaces, for each such register, one
routed net by a net of the resynthesised netlist, chosen so that the fewest
new gates fix the most registers and nothing else that the routed net reaches
changes. The new gates are copied from the resynthesised netlist down to nets
that the routed netlist already has.

The patch is only as good as the simulation, so the sign-off command's
equivalence check of the edited layout against the resynthesised netlist is
the judge.
"""
import argparse
import fnmatch
import gzip
import os
import re
import subprocess
import sys
import zlib

import numpy as np

WORDS = 1024                 # 65,536 patterns
RARE = 64                    # a net this rarely 0 or 1 is never matched
CONE_LIMIT = 3000            # largest fan-out cone re-simulated for a candidate
JOIN_CELLS = ["AND2x2_ASAP7_75t_L", "OR2x2_ASAP7_75t_L", "NAND2x1_ASAP7_75t_L",
              "NOR2x1_ASAP7_75t_L", "XOR2x1_ASAP7_75t_L", "XNOR2x1_ASAP7_75t_L"]
HELD = {"scan_en": 0}


# Liberty: pin directions, combinational functions, sequential cells

def liberty_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            depth = 0
            cell = pin = None
            cell_depth = pin_depth = -1
            for line in handle:
                stripped = line.strip()
                if depth == 1 or (cell is None and depth <= 1):
                    match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', stripped)
                    if match:
                        cell = {"name": match.group(1), "pins": {}, "sequential": False}
                        cells[cell["name"]] = cell
                        cell_depth = depth
                if cell is not None and depth == cell_depth + 1:
                    match = re.match(r'(?:pin|bus)\s*\(\s*"?([\w]+)"?\s*\)', stripped)
                    if match:
                        pin = {"direction": None, "function": None}
                        cell["pins"][match.group(1)] = pin
                        pin_depth = depth
                    elif re.match(r'(ff|latch|statetable|ff_bank|latch_bank)\s*\(', stripped):
                        cell["sequential"] = True
                if pin is not None and depth == pin_depth + 1:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                    if match:
                        pin["function"] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def parse_function(text, tree_only=False):
    """Liberty boolean expression to a Python function of a pin dictionary.
    Precedence: ! and ' first, then ^, then * (or &, or juxtaposition), then + (or |)."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[!'^*&+|()01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = peek()
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(f"unexpected {token!r} in function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek() is not None:
        raise ValueError(f"trailing {peek()!r} in function {text!r}")
    if tree_only:
        return tree

    def evaluate(node, values):
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return constant(node[1])
        if kind == "not":
            return ~evaluate(node[1], values)
        left = evaluate(node[1], values)
        right = evaluate(node[2], values)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    return lambda values: evaluate(tree, values)


def definition(cells, master, pin):
    return cells[master]["pins"][pin.split("[")[0]]


def is_gate(cells, master):
    cell = cells[master]
    outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
    return not cell["sequential"] and outputs and all(pin["function"] for pin in outputs)


# counterexample words, appended to every variable's random words
EXTRA = {"count": 0, "values": {}}


def constant(bit):
    total = WORDS + EXTRA["count"]
    return np.full(total, np.uint64(0xFFFFFFFFFFFFFFFF) if bit else np.uint64(0), dtype=np.uint64)


# structural Verilog, flat

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    if re.fullmatch(r"\d+'[bh]0+", text):
        return "<0>"
    if re.fullmatch(r"\d+'[bh]0*1", text):
        return "<1>"
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.insts = {}          # name -> (master, {pin: net})
        self.inputs = []
        self.outputs = []
        self.aliases = {}        # assigned net -> source net
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout", "wire"):
                match = re.match(r"(\w+)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
                names = [net_name(name) for name in re.split(r",\s*(?=\\|\w)", match.group(5).strip())]
                bits = []
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        step = -1 if high >= low else 1
                        bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
                    else:
                        bits.append(name)
                if keyword == "input":
                    self.inputs += bits
                elif keyword == "output":
                    self.outputs += bits
                elif keyword == "inout":
                    raise SystemExit(f"eco_patch: {path}: inout ports are not handled")
                continue
            if keyword == "assign":
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                self.aliases[net_name(match.group(1))] = net_name(match.group(2))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"eco_patch: {path}: cannot read {statement[:80]!r}")
            master, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()]*?)\s*\)", connections):
                if net.startswith("{"):
                    bits = [bit for bit in re.findall(r"\\\S+\s|[^,\s{}]+", net)]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = net_name(bit)
                elif net.strip():
                    pins[pin] = net_name(net)
            if master not in cells:
                # filler, tap and decap cells have no signal pins
                if pins:
                    raise SystemExit(f"eco_patch: {path}: no Liberty view of {master} ({name})")
                continue
            self.insts[name] = (master, pins)

        self.index(cells)

    def index(self, cells):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                direction = cells[master]["pins"].get(pin.split("[")[0], {}).get("direction")
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco_patch: {self.path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    raise SystemExit(f"eco_patch: {self.path}: {master}/{pin} has no direction")
        for target, source in self.aliases.items():
            self.loads.setdefault(source, []).append(("<assign>", target))


# simulation

def random_word(key):
    """Each 64-pattern word of a variable has its own density (1/2, 1/4, 1/16,
    3/4 or 15/16), so that rare conjunctions such as one register address
    with a valid bit still occur."""
    generator = np.random.default_rng(zlib.crc32(key.encode()))
    words = generator.integers(0, 2**64, size=(4, WORDS), dtype=np.uint64, endpoint=False)
    choices = np.stack([
        words[0],
        words[0] & words[1],
        words[0] & words[1] & words[2] & words[3],
        words[0] | words[1],
        words[0] | words[1] | words[2] | words[3],
    ])
    mode = generator.integers(0, 5, size=WORDS)
    word = choices[mode, np.arange(WORDS)]
    if EXTRA["count"]:
        word = np.concatenate([word, EXTRA["values"].get(key, None) if key in EXTRA["values"]
                               else generator.integers(0, 2**64, size=EXTRA["count"], dtype=np.uint64)])
    return word


def add_counterexamples(models):
    """One word for each model: pattern 0 as found, pattern j with the j-th
    variable of the model's support inverted, so that the search sees which
    nets carry the difference."""
    values = EXTRA["values"]
    start = EXTRA["count"]
    total = start + len(models)
    for key in list(values):
        values[key] = np.concatenate([values[key], np.zeros(len(models), dtype=np.uint64)])
    for index, model in enumerate(models):
        support = sorted(model)
        for position, key in enumerate(support):
            if key not in values:
                generator = np.random.default_rng(zlib.crc32(("extra:" + key).encode()))
                values[key] = generator.integers(0, 2**64, size=total, dtype=np.uint64)
            word = np.uint64(0xFFFFFFFFFFFFFFFF) if model[key] else np.uint64(0)
            flips = np.uint64(0)
            for pattern in range(1, 64):
                if (pattern - 1) % len(support) == position:
                    flips |= np.uint64(1) << np.uint64(pattern)
            values[key][start + index] = word ^ flips
    EXTRA["count"] = total


class Simulator:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.functions = {}
        self.values = {}
        self.registers = {}      # register -> its data pin's net
        for name, (master, pins) in netlist.insts.items():
            cell = cells[master]
            if cell["sequential"] and "D" in pins:
                self.registers[name] = pins["D"]

    def state_key(self, inst, pin):
        return f"state:{inst}:{pin}"

    def reset(self):
        self.values = {}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result, missing = self.try_value(current)
            if missing:
                stack.extend(missing)
                if len(stack) > 2000000:
                    raise SystemExit(f"eco_patch: combinational loop near {current}")
                continue
            self.values[current] = result
            stack.pop()
        return self.values[net]

    def try_value(self, net):
        netlist = self.netlist
        if net == "<0>":
            return constant(0), None
        if net == "<1>":
            return constant(1), None
        if net in netlist.aliases:
            source = netlist.aliases[net]
            if source in self.values:
                return self.values[source], None
            return None, [source]
        if net in netlist.driver:
            inst, pin = netlist.driver[net]
            master, pins = netlist.insts[inst]
            cell = self.cells[master]
            function = definition(self.cells, master, pin)["function"]
            if not is_gate(self.cells, master):
                return random_word(self.state_key(inst, pin)), None
            key = (master, pin)
            if key not in self.functions:
                self.functions[key] = parse_function(function)
            inputs = {}
            missing = []
            for input_pin in re.findall(r"[A-Za-z_]\w*", function):
                input_net = pins.get(input_pin)
                if input_net is None:
                    raise SystemExit(f"eco_patch: {netlist.path}: {inst}/{input_pin} is unconnected")
                if input_net in self.values:
                    inputs[input_pin] = self.values[input_net]
                else:
                    missing.append(input_net)
            if missing:
                return None, missing
            return self.functions[key](inputs), None
        if net in netlist.inputs:
            if net in HELD:
                return constant(HELD[net]), None
            return random_word(f"port:{net}"), None
        raise SystemExit(f"eco_patch: {netlist.path}: {net} has no driver")


def popcount(word):
    return int(np.unpackbits(word.view(np.uint8)).sum())


def signature(word):
    return word.tobytes()


# cones

def fanin_gates(netlist, cells, net, stop):
    """Combinational gates in the fan-in of net, down to nets in stop."""
    gates = []
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen or current in stop:
            continue
        seen.add(current)
        current = netlist.aliases.get(current, current)
        if current not in netlist.driver:
            continue
        inst, pin = netlist.driver[current]
        master, pins = netlist.insts[inst]
        if not is_gate(cells, master):
            continue
        gates.append(inst)
        for input_pin, input_net in pins.items():
            if definition(cells, master, input_pin)["direction"] == "input":
                stack.append(input_net)
    return gates


def fanout_region(netlist, cells, net, limit):
    """Combinational gates that net reaches, and the observed pins where it ends
    (register data pins, macro pins, output ports); None past the limit."""
    gates = []
    observed = []
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in netlist.outputs:
            observed.append(("<port>", current))
        for inst, pin in netlist.loads.get(current, []):
            if inst == "<assign>":
                stack.append(pin)
                continue
            master, pins = netlist.insts[inst]
            if not is_gate(cells, master):
                observed.append((inst, pin))
                continue
            gates.append(inst)
            if len(gates) > limit:
                return None, None
            for output_pin, output_net in pins.items():
                if definition(cells, master, output_pin)["direction"] == "output":
                    stack.append(output_net)
    return gates, observed


def topological(netlist, cells, gates):
    order = []
    members = set(gates)
    placed = set()

    def visit(gate, trail):
        if gate in placed:
            return
        if gate in trail:
            raise SystemExit(f"eco_patch: loop through {gate}")
        trail.add(gate)
        master, pins = netlist.insts[gate]
        for pin, net in pins.items():
            if definition(cells, master, pin)["direction"] == "input":
                source = netlist.aliases.get(net, net)
                if source in netlist.driver and netlist.driver[source][0] in members:
                    visit(netlist.driver[source][0], trail)
        trail.discard(gate)
        placed.add(gate)
        order.append(gate)

    sys.setrecursionlimit(100000)
    for gate in gates:
        visit(gate, set())
    return order


def resimulate(netlist, cells, simulator, order, replaced):
    """Values of the region's nets with some nets replaced."""
    values = dict(replaced)

    def get(net):
        net = netlist.aliases.get(net, net)
        if net in values:
            return values[net]
        return simulator.value(net)

    for gate in order:
        master, pins = netlist.insts[gate]
        for pin, net in pins.items():
            pin_definition = definition(cells, master, pin)
            if pin_definition["direction"] == "output":
                key = (master, pin)
                if key not in simulator.functions:
                    simulator.functions[key] = parse_function(pin_definition["function"])
                inputs = {name: get(pins[name]) for name in re.findall(r"[A-Za-z_]\w*", pin_definition["function"])}
                values[net] = simulator.functions[key](inputs)
    return get


def observed_value(netlist, cells, get, point):
    inst, pin = point
    if inst == "<port>":
        return get(pin)
    return get(netlist.insts[inst][1][pin])


# SMT-LIB cones for z3: counterexamples and proofs

def smt_symbol(name):
    return "|" + name.replace("|", "/").replace("\\", "/") + "|"


def smt_tree(node, pins):
    kind = node[0]
    if kind == "pin":
        return pins[node[1]]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {smt_tree(node[1], pins)})"
    return f"({kind} {smt_tree(node[1], pins)} {smt_tree(node[2], pins)})"


TREES = {}


def function_tree(text):
    if text not in TREES:
        TREES[text] = parse_function(text, tree_only=True)
    return TREES[text]


def smt_cone(netlist, cells, roots, prefix, variables):
    """Definitions of the roots' fan-in down to registers, macros and ports.
    Cut points are shared variables, named as the simulation keys name them."""
    lines = []
    defined = {}

    def term(net):
        net = netlist.aliases.get(net, net)
        if net == "<0>":
            return "false"
        if net == "<1>":
            return "true"
        if net in defined:
            return defined[net]
        if net in netlist.driver:
            inst, pin = netlist.driver[net]
            master = netlist.insts[inst][0]
            if not is_gate(cells, master):
                key = f"state:{inst}:{pin}"
                variables.add(key)
                return smt_symbol(key)
            return None
        if net in netlist.inputs:
            if net in HELD:
                return "true" if HELD[net] else "false"
            key = f"port:{net}"
            variables.add(key)
            return smt_symbol(key)
        raise SystemExit(f"eco_patch: {netlist.path}: {net} has no driver")

    stack = list(roots)
    while stack:
        net = netlist.aliases.get(stack[-1], stack[-1])
        if term(net) is not None:
            stack.pop()
            continue
        inst, pin = netlist.driver[net]
        master, pins = netlist.insts[inst]
        function = definition(cells, master, pin)["function"]
        inputs = {}
        missing = []
        for name in re.findall(r"[A-Za-z_]\w*", function):
            value = term(pins[name])
            if value is None:
                missing.append(pins[name])
            else:
                inputs[name] = value
        if missing:
            stack.extend(missing)
            continue
        symbol = smt_symbol(f"{prefix}:{net}")
        lines.append(f"(define-fun {symbol} () Bool {smt_tree(function_tree(function), inputs)})")
        defined[net] = symbol
        stack.pop()
    return lines, {root: term(root) for root in roots}


def z3_run(script):
    result = subprocess.run(["z3", "-in", "-T:600"], input=script, capture_output=True, text=True)
    if result.returncode not in (0, 1) and not result.stdout:
        raise SystemExit(f"eco_patch: z3 failed: {result.stderr[:400]}")
    return result.stdout



def variable_declarations(variables):
    return [f"(declare-const {smt_symbol(key)} Bool)" for key in sorted(variables)]


def counterexamples(routed, synth, cells, pairs, limit):
    """Up to limit input assignments under which the routed and the
    resynthesised net of each pair differ; None for a pair proved equal."""
    results = []
    for routed_net, synth_net in pairs:
        variables = set()
        routed_lines, routed_roots = smt_cone(routed, cells, [routed_net], "r", variables)
        synth_lines, synth_roots = smt_cone(synth, cells, [synth_net], "n", variables)
        script = "\n".join(variable_declarations(variables) + routed_lines + synth_lines)
        script += f"\n(assert (not (= {routed_roots[routed_net]} {synth_roots[synth_net]})))\n"
        symbols = " ".join(smt_symbol(key) for key in sorted(variables))
        models = []
        while len(models) < limit:
            output = z3_run(script + f"(check-sat)\n(get-value ({symbols}))\n")
            verdict = output.split("\n", 1)[0].strip()
            if verdict == "unsat":
                break
            if verdict != "sat":
                raise SystemExit(f"eco_patch: z3 gave '{verdict}' for {routed_net} against {synth_net}")
            model = {key.strip("|"): value == "true"
                     for key, value in re.findall(r"\((\|[^|]*\|)\s+(true|false)\)", output)}
            if len(model) != len(variables):
                raise SystemExit(f"eco_patch: z3 model for {routed_net} is incomplete")
            models.append(model)
            script += "(assert (or " + " ".join(
                f"(not (= {smt_symbol(key)} {'true' if value else 'false'}))" for key, value in sorted(model.items())) + "))\n"
        results.append(models if models else None)
    return results


def prove(routed, synth, cells, pairs):
    """Each pair's nets proved equal (True), or not (False)."""
    variables = set()
    routed_lines, routed_roots = smt_cone(routed, cells, [pair[0] for pair in pairs], "r", variables)
    synth_lines, synth_roots = smt_cone(synth, cells, [pair[1] for pair in pairs], "n", variables)
    script = "\n".join(variable_declarations(variables) + routed_lines + synth_lines) + "\n"
    for routed_net, synth_net in pairs:
        script += f"(push)\n(assert (not (= {routed_roots[routed_net]} {synth_roots[synth_net]})))\n(check-sat)\n(pop)\n"
    verdicts = [line.strip() for line in z3_run(script).split("\n") if line.strip()]
    if len(verdicts) != len(pairs) or any(verdict not in ("sat", "unsat") for verdict in verdicts):
        raise SystemExit(f"eco_patch: z3 left a proof undecided: {verdicts[:5]}")
    return [verdict == "unsat" for verdict in verdicts]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--rtl-status", required=True,
                        help="equiv_status of the RTL comparison (flow/eco_rtl_diff.tcl)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="ports that only the routed netlist drives (scan outputs), not compared")
    parser.add_argument("--rounds", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    cells = liberty_cells(args.liberty)
    routed = Netlist(args.routed, cells)
    synth = Netlist(args.synth, cells)
    report = open(os.path.join(args.out, "differences.txt"), "w")

    def say(line):
        print(line)
        report.write(line + "\n")

    routed_sim = Simulator(routed, cells)
    synth_sim = Simulator(synth, cells)
    say(f"routed netlist {args.routed}: {len(routed.insts)} instances, {len(routed_sim.registers)} registers")
    say(f"resynthesised netlist {args.synth}: {len(synth.insts)} instances, {len(synth_sim.registers)} registers")
    only_synth = sorted(set(synth_sim.registers) - set(routed_sim.registers))
    only_routed = sorted(set(routed_sim.registers) - set(synth_sim.registers))
    for name in only_routed:
        say(f"register only in the routed netlist: {name}")
    if only_synth:
        for name in only_synth:
            say(f"register only in the resynthesised netlist: {name}")
        raise SystemExit("eco_patch: a new register needs a new flop, which this patch does not place")

    # registers that differ: the RTL comparison's list, and any that the
    # random patterns tell apart, each settled by z3
    # Each unproven RTL signal bit names its flop as synthesis does; a signal
    # with no instance of that name in either netlist is a wire.
    with open(args.rtl_status) as handle:
        unproven = re.findall(r"Unproven \$equiv \S+ \\(\S+?)_(?:gold|released)(?: \[(\d+)\])?", handle.read())
    listed = []
    for signal, bit in sorted(set(unproven)):
        name = f"{signal}[{bit}]_reg" if bit else f"{signal}_reg"
        if name in routed_sim.registers and name in synth_sim.registers:
            listed.append(name)
        elif name in routed.insts or name in synth.insts:
            raise SystemExit(f"eco_patch: {name} of the RTL comparison is not a register of both netlists")
        else:
            say(f"RTL wire left unproven: {signal}{'[' + bit + ']' if bit else ''}")
    say(f"RTL comparison: {len(unproven)} signal bits unproven, {len(listed)} of them registers")
    simulated = [name for name in sorted(synth_sim.registers) if name in routed_sim.registers and
                 signature(synth_sim.value(synth_sim.registers[name])) !=
                 signature(routed_sim.value(routed_sim.registers[name]))]
    say(f"random patterns: {WORDS * 64}, held inputs {HELD}; registers told apart: {len(simulated)}")
    for name in simulated:
        if name not in listed:
            raise SystemExit(f"eco_patch: {name} differs in simulation but the RTL comparison did not list it")
    for port in sorted(set(synth.outputs) & set(routed.outputs)):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted):
            continue
        if signature(synth_sim.value(port)) != signature(routed_sim.value(port)):
            raise SystemExit(f"eco_patch: output {port} differs, which this patch does not mend")

    found = counterexamples(routed, synth, cells,
                            [(routed_sim.registers[name], synth_sim.registers[name]) for name in listed], 8)
    differing = []
    models = []
    for name, result in zip(listed, found):
        if result is None:
            say(f"equal: register {name}, proved by z3 (listed by the RTL comparison)")
            continue
        differing.append(name)
        models += result
        say(f"differs: register {name}, {len(result)} counterexamples")
    say(f"registers that differ: {len(differing)}")

    for round_number in range(1, args.rounds + 1):
        add_counterexamples(models)
        routed_sim.reset()
        synth_sim.reset()
        chosen = search(routed, synth, cells, routed_sim, synth_sim, differing, say)
        patched, copied, names = apply_patch(routed, synth, cells, chosen, args.prefix)

        # proof: every differing register and every point that a replaced net reaches
        points = {name: (patched.insts[name][1]["D"], synth_sim.registers[name]) for name in differing}
        for old_net, new_net, fixed, gates, leaves, join in chosen:
            _, observed = fanout_region(routed, cells, old_net, CONE_LIMIT)
            for inst, pin in observed:
                if inst == "<port>":
                    points[f"<port>:{pin}"] = (pin, pin)
                else:
                    points[f"{inst}:{pin}"] = (patched.insts[inst][1][pin], synth.insts[inst][1][pin])
        keys = sorted(points)
        verdicts = prove(patched, synth, cells, [points[key] for key in keys])
        failed = [key for key, verdict in zip(keys, verdicts) if not verdict]
        say(f"round {round_number}: {len(copied)} cells copied, {len(chosen)} nets replaced, "
            f"{len(keys) - len(failed)} of {len(keys)} points proved equal by z3")
        if not failed:
            break
        for key in failed:
            say(f"round {round_number}: not equal after the patch: {key}")
        more = counterexamples(patched, synth, cells, [points[key] for key in failed], 4)
        models = [model for result in more if result for model in result]
    else:
        raise SystemExit("eco_patch: no proved patch within the rounds")

    lines = []
    new_prefixes = (args.prefix + "_net", args.prefix + "_joined")
    for gate in copied:
        master, pins = patched.insts[names[gate]]
        source = gate if gate in synth.insts else "join"
        lines.append(f"cell {names[gate]} {master} {source}")
        for pin, net in sorted(pins.items()):
            kind = "new" if net.startswith(new_prefixes) else "old"
            lines.append(f"pin {names[gate]} {pin} {kind} {net}")
    for old_net, new_net, fixed, gates, leaves, join in chosen:
        replacement = patched.replacements[old_net]
        kind = "new" if replacement.startswith(new_prefixes) else "old"
        lines.append(f"replace {old_net} {kind} {replacement}")
        say(f"replace {old_net} by {replacement}: {len(gates)} gates copied"
            f"{' and a ' + join if join else ''}, registers {', '.join(fixed)}")
    with open(os.path.join(args.out, "patch.txt"), "w") as handle:
        handle.write("# written by flow/eco_patch.py\n")
        handle.write("# cell NAME MASTER SOURCE; pin CELL PIN old|new NET; replace NET old|new NET (its loads move)\n")
        handle.write("\n".join(lines) + "\n")
    say(f"patch: {len(copied)} cells added, {len(chosen)} routed nets replaced")
    report.close()


def search(routed, synth, cells, routed_sim, synth_sim, differing, say):
    """Replacements of routed nets by resynthesised nets that fix every
    differing register, fewest new gates first."""
    by_value = {}
    for net in list(routed.driver) + routed.inputs:
        if net in HELD:
            continue
        word = routed_sim.value(net)
        count = popcount(word)
        if count < RARE or count > len(word) * 64 - RARE:
            continue
        by_value.setdefault(signature(word), []).append(net)
    match_cache = {}

    def matched(net):
        if net not in match_cache:
            word = synth_sim.value(net)
            count = popcount(word)
            candidates = None
            if RARE <= count <= len(word) * 64 - RARE:
                candidates = by_value.get(signature(word))
            # the trunk: a driven net before a port, then the most loads, ties by name
            match_cache[net] = min(candidates, key=lambda name: (
                name not in routed.driver, -len(routed.loads.get(name, [])), name)) if candidates else None
        return match_cache[net]

    def copy_cone(net):
        gates = []
        leaves = {}
        seen = set()
        stack = [net]
        while stack:
            current = synth.aliases.get(stack[-1], stack[-1])
            stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in ("<0>", "<1>"):
                raise SystemExit(f"eco_patch: a constant reaches the patch at {net}")
            twin = matched(current)
            if twin is not None:
                leaves[current] = twin
                continue
            if current not in synth.driver:
                if current in routed.inputs:
                    leaves[current] = current
                    continue
                raise SystemExit(f"eco_patch: {current} has no driver and no routed twin")
            inst, pin = synth.driver[current]
            master, pins = synth.insts[inst]
            if not is_gate(cells, master):
                if inst in routed.insts and pin in routed.insts[inst][1]:
                    leaves[current] = routed.insts[inst][1][pin]
                    continue
                raise SystemExit(f"eco_patch: output {inst}/{pin} has no routed twin")
            gates.append(inst)
            for input_pin, input_net in pins.items():
                if definition(cells, master, input_pin)["direction"] == "input":
                    stack.append(input_net)
        return gates, leaves

    differences = {name: synth_sim.value(synth_sim.registers[name]) ^ routed_sim.value(routed_sim.registers[name])
                   for name in differing}
    for name in differing:
        if not differences[name].any():
            raise SystemExit(f"eco_patch: no pattern tells {name} apart")
    routed_candidates = {}
    for name in differing:
        routed_candidates.setdefault(routed_sim.registers[name], set()).add(name)
        for gate in fanin_gates(routed, cells, routed_sim.registers[name], set()):
            for pin, net in routed.insts[gate][1].items():
                if definition(cells, routed.insts[gate][0], pin)["direction"] == "output":
                    routed_candidates.setdefault(net, set()).add(name)
    synth_candidates = set()
    for name in differing:
        synth_candidates.add(synth_sim.registers[name])
        for gate in fanin_gates(synth, cells, synth_sim.registers[name], set()):
            for pin, net in synth.insts[gate][1].items():
                if definition(cells, synth.insts[gate][0], pin)["direction"] == "output":
                    synth_candidates.add(net)
    synth_candidates = sorted(synth_candidates)
    synth_words = {net: synth_sim.value(net) for net in synth_candidates}

    options = []
    regions = {}
    cones = {}
    for old_net, reached in sorted(routed_candidates.items()):
        old_word = routed_sim.value(old_net)
        for new_net in synth_candidates:
            change = old_word ^ synth_words[new_net]
            if not change.any():
                continue
            # a register's next state can change only where the net changes
            fixable = [name for name in reached if not (differences[name] & ~change).any()]
            if not fixable:
                continue
            if old_net not in regions:
                gates, observed = fanout_region(routed, cells, old_net, CONE_LIMIT)
                regions[old_net] = (topological(routed, cells, gates), observed) if gates is not None else None
            if regions[old_net] is None:
                continue
            order, observed = regions[old_net]
            get = resimulate(routed, cells, routed_sim, order, {old_net: synth_words[new_net]})
            fixed = []
            broken = False
            for inst, pin in observed:
                after = observed_value(routed, cells, get, (inst, pin))
                if inst == "<port>":
                    target = synth_sim.value(pin)
                elif inst in synth.insts and pin in synth.insts[inst][1]:
                    target = synth_sim.value(synth.insts[inst][1][pin])
                else:
                    broken = True
                    break
                if signature(after) != signature(target):
                    broken = True
                    break
                if inst in differences and pin == "D":
                    fixed.append(inst)
            if broken or not fixed:
                continue
            if new_net not in cones:
                cones[new_net] = copy_cone(new_net)
            gates, leaves = cones[new_net]
            options.append((old_net, new_net, sorted(set(fixed)), gates, leaves, None))

    # one new two-input gate between a register's old next state and a
    # resynthesised net, where that gives the new next state
    for name in differing:
        old_net = routed_sim.registers[name]
        old_word = routed_sim.value(old_net)
        target = signature(synth_sim.value(synth_sim.registers[name]))
        if old_net not in regions:
            gates, observed = fanout_region(routed, cells, old_net, CONE_LIMIT)
            regions[old_net] = (topological(routed, cells, gates), observed) if gates is not None else None
        if regions[old_net] is None or len(regions[old_net][1]) != 1:
            continue
        for master in JOIN_CELLS:
            function = parse_function(definition(cells, master, "Y")["function"])
            for new_net in synth_candidates:
                if signature(function({"A": old_word, "B": synth_words[new_net]})) != target:
                    continue
                if new_net not in cones:
                    cones[new_net] = copy_cone(new_net)
                gates, leaves = cones[new_net]
                options.append((old_net, new_net, [name], gates, leaves, master))

    chosen = []
    left = set(differing)
    used_gates = set()
    while left:
        best = None
        for option in options:
            old_net, new_net, fixed, gates, leaves, join = option
            gain = len(left & set(fixed))
            if gain == 0 or any(old_net == other[0] for other in chosen):
                continue
            cost = len(set(gates) - used_gates) + (1 if join else 0)
            key = (cost / gain, cost, old_net, new_net, join or "")
            if best is None or key < best[0]:
                best = (key, option)
        if best is None:
            for name in sorted(left):
                say(f"no replacement found for {name}")
            raise SystemExit("eco_patch: some registers have no patch")
        option = best[1]
        chosen.append(option)
        used_gates |= set(option[3])
        left -= set(option[2])
    return chosen


def apply_patch(routed, synth, cells, chosen, prefix):
    """The routed netlist with the chosen replacements: copied gates get new
    names, their inputs read the matched routed nets, and every load of a
    replaced net moves to its new driver."""
    copied = []
    for option in chosen:
        for gate in option[3]:
            if gate not in copied:
                copied.append(gate)
    names = {gate: f"{prefix}_cell{index}" for index, gate in enumerate(copied)}
    leaves = {}
    for option in chosen:
        leaves.update(option[4])
    new_nets = {}

    def routed_net(net):
        net = synth.aliases.get(net, net)
        if net in leaves:
            return leaves[net]
        inst = synth.driver[net][0]
        if inst not in names:
            raise SystemExit(f"eco_patch: {net} is neither copied nor matched")
        if net not in new_nets:
            new_nets[net] = f"{prefix}_net{len(new_nets)}"
        return new_nets[net]

    patched = Netlist.__new__(Netlist)
    patched.path = routed.path + " (patched)"
    patched.inputs = routed.inputs
    patched.outputs = routed.outputs
    patched.aliases = dict(routed.aliases)
    patched.insts = {name: (master, dict(pins)) for name, (master, pins) in routed.insts.items()}
    for gate in copied:
        master, pins = synth.insts[gate]
        patched.insts[names[gate]] = (master, {pin: routed_net(net) for pin, net in pins.items()})
    patched.replacements = {}
    joins = 0
    for old_net, new_net, fixed, gates, leaves_of_option, join in chosen:
        replacement = routed_net(new_net)
        if join:
            name = f"{prefix}_join{joins}"
            joins += 1
            output = f"{prefix}_joined{joins - 1}"
            patched.insts[name] = (join, {"A": old_net, "B": replacement, "Y": output})
            names[name] = name
            copied.append(name)
            replacement = output
        patched.replacements[old_net] = replacement
        for inst, pin in routed.loads.get(old_net, []):
            if inst == "<assign>":
                raise SystemExit(f"eco_patch: replaced net {old_net} drives port {pin}")
            patched.insts[inst][1][pin] = replacement
    patched.index(cells)
    return patched, copied, names


if __name__ == "__main__":
    main()
