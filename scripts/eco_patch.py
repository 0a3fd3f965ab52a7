#!/usr/bin/env python3
"""Functional patch between the base database's netlist and the ECO netlist."""

import argparse
import gzip
import os
import random
import re
import sys
from pathlib import Path

# Pattern width. Patterns come in blocks, and in each block every leaf has
# a share of ones of its own: 1/2, or 2^-k or 1 - 2^-k from a word of k
# random words AND-ed or OR-ed. Skewed leaves make wide compares (stream,
# page, entry) come out equal, and rare conjunctions of them occur, often
# enough that a change behind them shows in the signatures.
WIDTH = int(os.environ.get("ECO_WIDTH", "8192"))
BLOCK = 256
SKEWS = [1, 1, 2, 3, 4, 6]
MASK = (1 << WIDTH) - 1

# Inputs held in the functional mode
HELD_PORTS = {"scan_en": 0, "test_mode": 0}
CLOCK_PORTS = {"core_clk", "fabric_clk"}

# Scan pins carry no function; the flow stitches them
SCAN_PINS = {"SI", "SE"}


def fail(message):
    print(f"eco_patch: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty

def liberty_groups(text):
    """Cells of a Liberty file: name -> (sequential, {pin: (direction, function)})."""
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        depth = 0
        position = match.end() - 1
        end = position
        for end in range(position, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        body = text[position:end]
        sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
        pins = {}
        for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
            rest = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", rest.split("pin (")[0].split("pin(")[0])
            if pin.group(2) in pins:
                continue
            pins[pin.group(2)] = (direction.group(1) if direction else "input",
                                  function.group(1) if function else None)
        cells[name] = (sequential, pins)
    return cells


def read_liberty(folder):
    cells = {}
    files = sorted(Path(folder).glob("asap7sc7p5t_*_SS_nldm_*.lib*"))
    files = [f for f in files if "FAKE" not in f.name and "SRAM" not in f.name]
    files += sorted(Path(folder).glob("fakeram*.lib"))
    if not files:
        fail(f"no Liberty files in {folder}")
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            for name, cell in liberty_groups(handle.read()).items():
                cells.setdefault(name, cell)
    return cells


def compile_function(expression, inputs):
    """A Liberty function as a Python expression over the signature table."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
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
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(expression)
            result = inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        else:
            if token not in inputs:
                raise ValueError(f"{expression}: {token}")
            result = f"v[{inputs.index(token)}]"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def xor_term():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = xor_term()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {xor_term()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    code = disjunction()
    return eval(f"lambda v: {code}", {"MASK": MASK})


# Netlist

class Netlist:
    def __init__(self, path, liberty):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}  # name -> (master, {pin: [nets]})
        self.driver = {}     # net -> (instance, pin, bit) or ("port", name)
        self.loads = {}      # net -> [(instance, pin, bit)]
        self.aliases = {}
        self.read(path, liberty)

    @staticmethod
    def clean(name):
        """A Verilog name as the database spells it: escaped names keep their
        brackets escaped."""
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:].strip().replace("[", "\\[").replace("]", "\\]")
        return name

    def expand(self, declaration):
        match = re.match(r"\s*(?:\[(\d+):(\d+)\])?\s*(.*)", declaration)
        names = [self.clean(n) for n in match.group(3).split(",") if n.strip()]
        if match.group(1) is None:
            return names
        high, low = int(match.group(1)), int(match.group(2))
        step = -1 if high >= low else 1
        return [f"{n}[{i}]" for n in names for i in range(high, low + step, step)]

    def read(self, path, liberty):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.split(body):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output"):
                ports = self.expand(statement[len(keyword):])
                (self.inputs if keyword == "input" else self.outputs).extend(ports)
            elif keyword in ("wire", "inout"):
                continue
            elif keyword == "assign":
                left, right = statement[len(keyword):].split("=", 1)
                self.aliases[self.clean(left)] = self.clean(right)
            else:
                self.instance(statement, liberty)

    @staticmethod
    def split(body):
        # Statements end at ';' outside escaped identifiers
        statements = []
        current = []
        escaped = False
        for character in body:
            if escaped:
                current.append(character)
                if character.isspace():
                    escaped = False
                continue
            if character == "\\":
                escaped = True
                current.append(character)
            elif character == ";":
                statements.append("".join(current))
                current = []
            else:
                current.append(character)
        return statements

    def instance(self, statement, liberty):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{self.path}: cannot read '{statement[:80]}'")
        master, name, connections = match.group(1), self.clean(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
            value = pin.group(2).strip()
            if value.startswith("{"):
                nets = [self.clean(n) for n in self.split_concat(value[1:-1])]
            elif value:
                nets = [self.clean(value)]
            else:
                nets = []
            pins[pin.group(1)] = nets
        self.instances[name] = (master, pins)

    @staticmethod
    def split_concat(text):
        parts = []
        current = []
        escaped = False
        for character in text:
            if escaped:
                current.append(character)
                if character.isspace():
                    escaped = False
                continue
            if character == "\\":
                escaped = True
                current.append(character)
            elif character == ",":
                parts.append("".join(current))
                current = []
            else:
                current.append(character)
        parts.append("".join(current))
        return [p for p in parts if p.strip()]

    def connect(self, liberty):
        for port in self.inputs:
            self.driver[port] = ("port", port, 0)
        for name, (master, pins) in self.instances.items():
            if master not in liberty:
                continue
            cell_pins = liberty[master][1]
            for pin, nets in pins.items():
                direction = cell_pins.get(pin, ("input", None))[0]
                width = len(nets)
                for position, net in enumerate(nets):
                    bit = width - 1 - position
                    net = self.aliases.get(net, net)
                    if direction == "output":
                        if net in self.driver:
                            fail(f"{self.path}: net {net} has two drivers")
                        self.driver[net] = (name, pin, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, bit))
        for port in self.outputs:
            net = self.aliases.get(port, port)
            self.loads.setdefault(net, []).append(("port", port, 0))


REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


def is_combinational(liberty, master):
    if master not in liberty:
        return False
    sequential, pins = liberty[master]
    if sequential:
        return False
    outputs = [p for p, (d, f) in pins.items() if d == "output"]
    return bool(outputs) and all(pins[p][1] is not None for p in outputs)


class Signatures:
    """Signatures of every net of a netlist from the values of its leaves."""

    def __init__(self, netlist, liberty, functions):
        self.netlist = netlist
        self.liberty = liberty
        self.functions = functions
        self.order = self.topological()

    def leaf_of(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return None
        instance, pin, bit = driver
        if instance == "port":
            return ("port", pin)
        master = self.netlist.instances[instance][0]
        if is_combinational(self.liberty, master):
            return None
        return ("cell", instance, pin, bit)

    def topological(self):
        netlist = self.netlist
        comb = [n for n, (m, _) in netlist.instances.items() if is_combinational(self.liberty, m)]
        pending = {}
        users = {}
        for name in comb:
            master, pins = netlist.instances[name]
            inputs = [netlist.aliases.get(nets[0], nets[0]) for pin, nets in pins.items()
                      if self.liberty[master][1].get(pin, ("input",))[0] != "output" and nets]
            count = 0
            for net in inputs:
                driver = netlist.driver.get(net)
                if driver and driver[0] != "port" and is_combinational(self.liberty, netlist.instances[driver[0]][0]):
                    count += 1
                    users.setdefault(driver[0], []).append(name)
            pending[name] = count
        ready = [n for n in comb if pending[n] == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(comb):
            fail(f"{netlist.path}: combinational loop through {len(comb) - len(order)} cells")
        return order

    def evaluate(self, leaf_value):
        """leaf_value(leaf) gives a leaf's signature or None (unknown)."""
        netlist = self.netlist
        value = {}
        level = {}
        for net, driver in netlist.driver.items():
            leaf = self.leaf_of(net)
            if leaf is not None:
                signature = leaf_value(leaf)
                if signature is not None:
                    value[net] = signature
                    level[net] = 0
        for name in self.order:
            master, pins = netlist.instances[name]
            cell_pins = self.liberty[master][1]
            for pin, nets in pins.items():
                direction, function = cell_pins.get(pin, ("input", None))
                if direction != "output" or not nets:
                    continue
                inputs, compiled = self.functions[(master, pin)]
                arguments = []
                depth = 0
                for input_pin in inputs:
                    input_nets = pins.get(input_pin, [])
                    net = netlist.aliases.get(input_nets[0], input_nets[0]) if input_nets else None
                    if net not in value:
                        arguments = None
                        break
                    arguments.append(value[net])
                    depth = max(depth, level[net])
                if arguments is None:
                    continue
                output = netlist.aliases.get(nets[0], nets[0])
                value[output] = compiled(arguments)
                level[output] = depth + 1
        return value, level


def function_table(liberty, masters):
    table = {}
    for master in masters:
        if not is_combinational(liberty, master):
            continue
        pins = liberty[master][1]
        inputs = sorted(p for p, (d, f) in pins.items() if d != "output")
        for pin, (direction, function) in pins.items():
            if direction == "output":
                used = [p for p in inputs if re.search(rf"\b{p}\b", function)]
                table[(master, pin)] = (used, compile_function(function, used))
    return table


def random_signature(generator):
    signature = 0
    for block in range(WIDTH // BLOCK):
        count = generator.choice(SKEWS)
        operation = generator.random() < 0.5
        bits = generator.getrandbits(BLOCK)
        for _ in range(count - 1):
            word = generator.getrandbits(BLOCK)
            bits = bits & word if operation else bits | word
        signature |= bits << (block * BLOCK)
    return signature & MASK


class Leaves:
    """Shared random values for leaves that match by name in both netlists."""

    def __init__(self, seed):
        self.generator = random.Random(seed)
        self.values = {}

    def get(self, key):
        if key not in self.values:
            self.values[key] = random_signature(self.generator)
        return self.values[key]


INVERTER = "INVx1_ASAP7_75t_R"


def popcount(value):
    return bin(value).count("1")


class Patch:
    """The start netlist with the patch applied so far, and the patch itself."""

    def __init__(self, base, eco, liberty, functions, leaf_values):
        self.base = base
        self.eco = eco
        self.liberty = liberty
        self.functions = functions
        self.leaf_values = leaf_values
        self.new_cells = []
        self.new_registers = []
        self.moves = []
        self.rewires = []
        self.mapped = {}
        self.register_outputs = {}
        self.counter = {"cell": 0, "net": 0}
        self.forbidden = set()
        self.simulate()

    def simulate(self):
        self.sim = Signatures(self.base, self.liberty, self.functions)
        self.values, self.levels = self.sim.evaluate(self.leaf_values)
        self.position = {name: index for index, name in enumerate(self.sim.order)}
        self.by_signature = {}
        for net, signature in self.values.items():
            if signature not in (0, MASK):
                self.by_signature.setdefault(signature, []).append(net)
        for nets in self.by_signature.values():
            nets.sort(key=lambda net: (self.levels[net], net))
        self.mapped = {}

    def reusable(self, signature):
        """The net nearest the leaves with this signature, outside the forbidden cone."""
        for net in self.by_signature.get(signature, []):
            if net not in self.forbidden:
                return net
        return None

    def new_net(self):
        self.counter["net"] += 1
        return f"eco_net_{self.counter['net']}"

    def add_cell(self, name, master, pins, source):
        base = self.base
        base.instances[name] = (master, {pin: [net] for pin, net in pins.items()})
        for pin, net in pins.items():
            if self.liberty[master][1].get(pin, ("input",))[0] == "output":
                base.driver[net] = (name, pin, 0)
            else:
                base.loads.setdefault(net, []).append((name, pin, 0))
        if source is not None:
            self.new_cells.append((name, master, source, pins))

    def move_loads(self, old, new):
        """Every load of old moves to new, but for the cell that drives new."""
        base = self.base
        own = base.driver.get(new, (None,))[0]
        kept = [load for load in base.loads.get(old, []) if load[0] == own]
        for instance, pin, bit in base.loads.get(old, []):
            if instance == own:
                continue
            if instance == "port":
                base.aliases[pin] = new
            else:
                nets = base.instances[instance][1][pin]
                nets[len(nets) - 1 - bit] = new
            base.loads.setdefault(new, []).append((instance, pin, bit))
        base.loads[old] = kept
        self.moves.append((old, new))

    # ECO nets onto the patched start netlist
    def eco_leaf(self, net):
        instance, pin, bit = self.eco.driver[net]
        if instance == "port":
            return net
        master = self.eco.instances[instance][0]
        if is_combinational(self.liberty, master):
            return None
        partner = self.partner(instance)
        if partner is None:
            key = (instance, pin, bit)
            if key not in self.register_outputs:
                self.register_outputs[key] = self.new_net()
                self.add_cell(instance, master, {pin: self.register_outputs[key]}, None)
            return self.register_outputs[key]
        nets = self.base.instances[partner][1].get(pin)
        if not nets:
            fail(f"{partner}/{pin} is unconnected in the start netlist")
        return self.base.aliases.get(nets[len(nets) - 1 - bit], nets[len(nets) - 1 - bit])

    def cost(self, net, seen):
        if net in seen or net in self.mapped:
            return 0
        seen.add(net)
        signature = self.eco_values.get(net)
        if signature is not None and self.reusable(signature) is not None:
            return 0
        if self.eco.driver.get(net) is None:
            fail(f"ECO net {net} has no driver")
        instance = self.eco.driver[net][0]
        if instance == "port" or not is_combinational(self.liberty, self.eco.instances[instance][0]):
            return 0
        total = 1
        master, pins = self.eco.instances[instance]
        for pin, nets in pins.items():
            if nets and self.liberty[master][1].get(pin, ("input",))[0] != "output":
                total += self.cost(self.eco.aliases.get(nets[0], nets[0]), seen)
                if total > 5000:
                    return total
        return total

    def map_net(self, net):
        if net in self.mapped:
            return self.mapped[net]
        signature = self.eco_values.get(net)
        if signature is not None and self.reusable(signature) is not None:
            self.mapped[net] = self.reusable(signature)
            return self.mapped[net]
        leaf = self.eco_leaf(net)
        if leaf is not None:
            self.mapped[net] = leaf
            return leaf
        instance = self.eco.driver[net][0]
        master, pins = self.eco.instances[instance]
        output = self.new_net()
        self.mapped[net] = output
        connections = {}
        for pin, nets in pins.items():
            if not nets:
                continue
            if self.liberty[master][1].get(pin, ("input",))[0] == "output":
                if self.eco.aliases.get(nets[0], nets[0]) == net:
                    connections[pin] = output
            else:
                connections[pin] = self.map_net(self.eco.aliases.get(nets[0], nets[0]))
        self.counter["cell"] += 1
        self.add_cell(f"eco_cell_{self.counter['cell']}", master, connections, instance)
        return output

    def rewire(self, sink, old, new):
        instance, pin, bit = sink
        base = self.base
        base.loads[old] = [load for load in base.loads.get(old, []) if load != sink]
        if instance == "port":
            base.aliases[pin] = new
        else:
            nets = base.instances[instance][1][pin]
            nets[len(nets) - 1 - bit] = new
        base.loads.setdefault(new, []).append(sink)
        self.rewires.append((sink, old, new))

    def gate(self, master, pins):
        output = self.new_net()
        self.counter["cell"] += 1
        connections = dict(pins)
        connections["Y"] = output
        self.add_cell(f"eco_cell_{self.counter['cell']}", master, connections, master)
        return output

    def inverted(self, net):
        output = self.new_net()
        self.counter["cell"] += 1
        self.add_cell(f"eco_cell_{self.counter['cell']}", INVERTER, {"A": net, "Y": output}, "inverter")
        return output


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="netlist of the start database")
    parser.add_argument("eco", help="scan-swapped netlist of the ECO RTL")
    parser.add_argument("--liberty", required=True, help="folder of the kit's NLDM Liberty files")
    parser.add_argument("--patch", required=True, help="Tcl patch to write")
    parser.add_argument("--report", required=True, help="text report to write")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--candidates", type=int, default=40,
                        help="points tried in each round of the search")
    parser.add_argument("--clean-sets", type=int, default=4,
                        help="fresh pattern sets in a row that must show no difference")
    parser.add_argument("--rounds", type=int, default=20, help="rounds of the point search")
    parser.add_argument("--least-gain", type=int, default=64,
                        help="input-patterns that a point must mend")
    arguments = parser.parse_args()

    liberty = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, liberty)
    eco = Netlist(arguments.eco, liberty)
    for netlist in (base, eco):
        unknown = sorted({m for m, _ in netlist.instances.values() if m not in liberty})
        physical = [m for m in unknown if re.match(r"(TAPCELL|FILLER|DECAP)", m)]
        if set(unknown) - set(physical):
            fail(f"{netlist.path}: no Liberty view of {sorted(set(unknown) - set(physical))[:5]}")
        netlist.connect(liberty)
    masters = {m for n in (base, eco) for m, _ in n.instances.values()} | {INVERTER} | set(TWO_INPUT.values())
    functions = function_table(liberty, masters)
    eco_sim = Signatures(eco, liberty, functions)

    def sequential_names(netlist):
        return {n for n, (m, _) in netlist.instances.items()
                if m in liberty and not is_combinational(liberty, m) and
                any(d == "output" for d, f in liberty[m][1].values())}

    base_cells = sequential_names(base)
    eco_cells = sequential_names(eco)
    base_keys = {register_key(n): n for n in base_cells}
    eco_keys = {register_key(n): n for n in eco_cells}
    if len(base_keys) != len(base_cells) or len(eco_keys) != len(eco_cells):
        fail("two registers share a name once their type suffix is dropped")

    # Leaves: registers and macros by name, ports by name. Registers without
    # a name of their own (_123_) pair up by next-state signature, repeated
    # while new pairs appear.
    leaves = Leaves(arguments.seed)
    base_pairing = {}
    eco_pairing = {}

    def leaf_values(netlist, pairing, side, leaves=leaves):
        other_keys = eco_keys if side == "base" else base_keys

        def value(leaf):
            if leaf[0] == "port":
                if leaf[1] in CLOCK_PORTS:
                    return None
                if leaf[1] in HELD_PORTS:
                    return MASK if HELD_PORTS[leaf[1]] else 0
                return leaves.get(("port", leaf[1]))
            _, instance, pin, bit = leaf
            key = pairing.get(instance, register_key(instance))
            if side == "base" and key not in other_keys and not key.startswith("pair:"):
                return leaves.get((side, key, pin, bit))
            return leaves.get(("cell", key, pin, bit))
        return value

    def data_signature(netlist, values, instance):
        master, pins = netlist.instances[instance]
        signature = []
        for pin, nets in sorted(pins.items()):
            direction = liberty[master][1].get(pin, ("input", None))[0]
            if direction == "output" or pin in SCAN_PINS or pin.upper() in ("CLK", "CLOCK"):
                continue
            for net in nets:
                signature.append(values.get(netlist.aliases.get(net, net)))
        return tuple(signature)

    base_sim = Signatures(base, liberty, functions)
    unnamed = re.compile(r"^_\d+_$")
    for _ in range(4):
        base_values, _ = base_sim.evaluate(leaf_values(base, base_pairing, "base"))
        eco_values, _ = eco_sim.evaluate(leaf_values(eco, eco_pairing, "eco"))
        lone_base = {}
        for name in base_cells:
            if register_key(name) not in eco_keys and name not in base_pairing:
                lone_base.setdefault(data_signature(base, base_values, name), []).append(name)
        found = 0
        for name in sorted(eco_cells):
            if register_key(name) in base_keys or name in eco_pairing:
                continue
            candidates = lone_base.get(data_signature(eco, eco_values, name))
            if candidates:
                partner = candidates.pop()
                key = f"pair:{partner}"
                base_pairing[partner] = key
                eco_pairing[name] = key
                found += 1
        if found == 0:
            break

    # A register that feeds itself pairs only on trial: both get one value
    # and their next states must then agree (synthesis may keep a pointer's
    # top bit under its Gray or its binary name)
    lone_base = [n for n in sorted(base_cells) if register_key(n) not in eco_keys and n not in base_pairing]
    lone_eco = [n for n in sorted(eco_cells) if register_key(n) not in base_keys and n not in eco_pairing]
    if len(lone_base) * len(lone_eco) <= 64:
        for partner in lone_base:
            for name in lone_eco:
                if name in eco_pairing:
                    continue
                key = f"pair:{partner}"
                base_pairing[partner] = key
                eco_pairing[name] = key
                trial_base, _ = base_sim.evaluate(leaf_values(base, base_pairing, "base"))
                trial_eco, _ = eco_sim.evaluate(leaf_values(eco, eco_pairing, "eco"))
                if data_signature(base, trial_base, partner) == data_signature(eco, trial_eco, name):
                    base_values, eco_values = trial_base, trial_eco
                    break
                del base_pairing[partner]
                del eco_pairing[name]

    # The rest pair up by the nearest next state, since the change can reach
    # their data inputs too
    def distance(first, second):
        if len(first) != len(second) or None in first or None in second:
            return WIDTH * len(first) + 1
        return sum(popcount(a ^ b) for a, b in zip(first, second))

    lone_base = [n for n in base_cells if unnamed.match(n) and n not in base_pairing]
    lone_eco = [n for n in eco_cells if unnamed.match(n) and n not in eco_pairing]
    if lone_base and lone_eco:
        base_data = {n: data_signature(base, base_values, n) for n in lone_base}
        eco_data = {n: data_signature(eco, eco_values, n) for n in lone_eco}
        options = sorted((distance(base_data[b], eco_data[e]), b, e) for b in lone_base for e in lone_eco)
        for gap, partner, name in options:
            if gap > WIDTH // 4 or partner in base_pairing or name in eco_pairing:
                continue
            key = f"pair:{partner}"
            base_pairing[partner] = key
            eco_pairing[name] = key
        base_values, _ = base_sim.evaluate(leaf_values(base, base_pairing, "base"))
        eco_values, _ = eco_sim.evaluate(leaf_values(eco, eco_pairing, "eco"))

    def partner_in_base(eco_name):
        key = eco_pairing.get(eco_name)
        if key:
            return key[len("pair:"):]
        return base_keys.get(register_key(eco_name))

    # Sinks: every data input of a register or macro, and every output port
    def sink_pins(netlist, cells):
        result = []
        for name in sorted(cells):
            master, pins = netlist.instances[name]
            for pin, nets in sorted(pins.items()):
                direction = liberty[master][1].get(pin, ("input", None))[0]
                if direction == "output" or pin in SCAN_PINS or pin in ("CLK", "clk"):
                    continue
                for position in range(len(nets)):
                    result.append((name, pin, len(nets) - 1 - position))
        return result

    def sink_net(netlist, sink):
        name, pin, bit = sink
        if name == "port":
            return netlist.aliases.get(pin, pin)
        nets = netlist.instances[name][1][pin]
        net = nets[len(nets) - 1 - bit]
        return netlist.aliases.get(net, net)

    # Targets: the ECO value of each sink of the start netlist
    targets = {}
    eco_sink_of = {}
    added_registers = []
    for sink in sink_pins(eco, eco_cells):
        partner = partner_in_base(sink[0])
        if partner is None:
            if sink[0] not in added_registers:
                added_registers.append(sink[0])
            continue
        if sink[1] not in base.instances[partner][1]:
            fail(f"{partner} has no pin {sink[1]} in the start netlist")
        targets[(partner, sink[1], sink[2])] = eco_values.get(sink_net(eco, sink))
        eco_sink_of[(partner, sink[1], sink[2])] = sink
    for port in eco.outputs:
        if not port.startswith("scan_out"):
            targets[("port", port, 0)] = eco_values.get(sink_net(eco, ("port", port, 0)))
            eco_sink_of[("port", port, 0)] = ("port", port, 0)
    removed_registers = sorted(n for n in base_cells if partner_in_base_name(n, base_pairing, eco_keys) is None)

    patch = Patch(base, eco, liberty, functions, leaf_values(base, base_pairing, "base"))
    patch.eco_values = eco_values
    patch.partner = partner_in_base

    def changed_sinks():
        return [sink for sink, target in targets.items()
                if patch.values.get(sink_net(base, sink)) != target]

    first_changed = changed_sinks()
    print(f"eco_patch: {len(first_changed)} register, macro and port inputs differ")
    # Rectification. Each round replaces the driver of one net of the patched
    # start netlist by a new function, made of an existing net, an ECO net,
    # or the net itself combined with one of them by one gate. The net is
    # forced to 0 and to 1 in every pattern, which tells where it must be 1,
    # where 0, and where either value serves. The point and function that
    # put the most input-patterns right for the fewest new cells win. The
    # rounds stop when no point mends many patterns at once; the inputs
    # left then take the ECO netlist's own data cones.
    points = []
    for round_number in range(arguments.rounds):
        changed = changed_sinks()
        if not changed:
            break
        index = {sink: position for position, sink in enumerate(changed)}
        cover = {}
        for sink, position in index.items():
            net = sink_net(base, sink)
            cover[net] = cover.get(net, 0) | (1 << position)
        for name in reversed(patch.sim.order):
            master, pins = base.instances[name]
            reach = 0
            for pin, nets in pins.items():
                if nets and liberty[master][1].get(pin, ("input",))[0] == "output":
                    reach |= cover.get(base.aliases.get(nets[0], nets[0]), 0)
            if not reach:
                continue
            for pin, nets in pins.items():
                if nets and liberty[master][1].get(pin, ("input",))[0] != "output":
                    net = base.aliases.get(nets[0], nets[0])
                    cover[net] = cover.get(net, 0) | reach

        def driven_by_gate(net):
            driver = base.driver.get(net)
            return (driver is not None and driver[0] != "port" and
                    is_combinational(liberty, base.instances[driver[0]][0]) and
                    patch.values.get(net) not in (None, 0, MASK))

        candidates = sorted((net for net in cover if driven_by_gate(net)),
                            key=lambda net: (-popcount(cover[net]), -patch.levels.get(net, 0), net))
        best = None
        for net in candidates[:arguments.candidates]:
            trial = try_point(patch, base, liberty, functions, net, targets, sink_net)
            if trial is None:
                continue
            _, _, sinks, reached = trial
            fits_low = MASK
            fits_high = MASK
            for sink, net_low, net_high, target, now in sinks:
                fits_low &= MASK ^ (net_low ^ target)
                fits_high &= MASK ^ (net_high ^ target)
            care = fits_low ^ fits_high
            required = fits_high & care
            if care == 0:
                continue
            patch.forbidden = reached
            for function, recipe, cost in compose(patch, net, required, care):
                gain = 0
                for sink, net_low, net_high, target, now in sinks:
                    after = (net_high & function) | (net_low & (MASK ^ function))
                    gain += popcount(target ^ now) - popcount(target ^ after)
                score = gain / (1 + cost)
                if gain > 0 and (best is None or score > best[0]):
                    best = (score, net, recipe, cost, gain)
            patch.forbidden = set()
        if best is None or best[4] < arguments.least_gain:
            break
        _, net, recipe, cost, gain = best
        patch.forbidden = try_point(patch, base, liberty, functions, net, targets, sink_net)[3]
        new = build(patch, net, recipe)
        patch.forbidden = set()
        patch.move_loads(net, new)
        points.append((net, recipe, cost, gain))
        print(f"eco_patch: round {round_number}: {len(changed)} inputs differ; {net} takes "
              f"{describe(recipe)}, {cost} new cells, {gain} input-patterns mended")
        patch.simulate()

    # New registers, their data inputs still open
    for name in added_registers:
        master, pins = eco.instances[name]
        if "QN" not in pins or not pins["QN"]:
            fail(f"new register {name} has no QN")
        output = patch.eco_leaf(eco.aliases.get(pins["QN"][0], pins["QN"][0]))
        clock = eco.aliases.get(pins["CLK"][0], pins["CLK"][0]) if pins.get("CLK") else None
        if clock not in CLOCK_PORTS:
            fail(f"new register {name} is clocked from {clock}, not from a clock port")
        patch.new_registers.append((name, master, clock, {"QN": output}))
        for pin, nets in pins.items():
            if nets and pin not in SCAN_PINS and pin not in ("CLK", "QN"):
                open_net = patch.new_net()
                base.instances[name][1][pin] = [open_net]
                base.loads.setdefault(open_net, []).append((name, pin, 0))
                targets[(name, pin, 0)] = eco_values.get(sink_net(eco, (name, pin, 0)))
                eco_sink_of[(name, pin, 0)] = (name, pin, 0)
    patch.simulate()

    def use_patterns(leaves_object):
        patch.leaf_values = leaf_values(base, base_pairing, "base", leaves_object)
        patch.simulate()
        values, _ = eco_sim.evaluate(leaf_values(eco, eco_pairing, "eco", leaves_object))
        patch.eco_values = values
        for sink in targets:
            targets[sink] = values.get(sink_net(eco, eco_sink_of[sink]))

    # Inputs left, the new registers' among them: each takes the ECO
    # netlist's data cone, built from nets that the patched netlist already
    # has wherever it can. The patched netlist is then simulated with fresh
    # patterns, and what they show is mended the same way, until two fresh
    # sets in a row show nothing.
    seed = arguments.seed
    clean = 0
    rare = set()
    for attempt in range(24):
        left = changed_sinks()
        if attempt > 0:
            rare |= {re.sub(r"\\\[\d+\\\]", "", register_key(sink[0])) for sink in left}
        for sink in left:
            eco_sink = eco_sink_of[sink]
            old = sink_net(base, sink)
            new = patch.map_net(sink_net(eco, eco_sink))
            patch.rewire(sink, old, new)
            points.append((old, ("cone", sink_net(eco, eco_sink)), None, None))
        if left:
            patch.simulate()
            if changed_sinks():
                fail(f"{len(changed_sinks())} inputs still differ after their cones were copied")
        if attempt > 0:
            clean = 0 if left else clean + 1
            print(f"eco_patch: fresh patterns {attempt}: {len(left)} inputs mended")
        if clean == arguments.clean_sets:
            break
        seed += 1
        use_patterns(Leaves(seed))
    else:
        fail("fresh patterns kept finding differences")
    # A register array with one entry that fresh patterns caught can hide
    # the same rare difference in its other entries. Every entry takes the
    # ECO data cone, reusing only nets outside the points' fan-out, whose
    # functions the patch did not touch.
    behind_points = set()
    for _, net in patch.moves:
        if net in base.driver:
            trial = try_point(patch, base, liberty, functions, net, targets, sink_net)
            if trial is not None:
                behind_points |= trial[3]
    siblings = [sink for sink in targets if sink[0] != "port" and
                re.sub(r"\\\[\d+\\\]", "", register_key(sink[0])) in rare and
                not any(done == sink for done, _, _ in patch.rewires)]
    patch.forbidden = behind_points
    for sink in siblings:
        old = sink_net(base, sink)
        new = patch.map_net(sink_net(eco, eco_sink_of[sink]))
        if new != old:
            patch.rewire(sink, old, new)
            points.append((old, ("cone", sink_net(eco, eco_sink_of[sink])), None, None))
    patch.forbidden = set()
    patch.simulate()
    if changed_sinks():
        fail(f"{len(changed_sinks())} inputs differ after the register arrays' cones were copied")
    print(f"eco_patch: {len(siblings)} entries of {sorted(rare)} take their ECO data cones")

    for name, master, clock, connections in patch.new_registers:
        for pin, nets in base.instances[name][1].items():
            connections[pin] = nets[0]
    print(f"eco_patch: {len(points)} points, {len(patch.new_cells)} new cells; "
          "the patched start netlist matches the ECO netlist at every register, macro and port")

    # Sweep: cells of the start netlist whose outputs lost every load
    removed = []
    work = [old for old, _ in patch.moves] + [old for _, old, _ in patch.rewires]
    while work:
        net = work.pop()
        if base.loads.get(net):
            continue
        driver = base.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] in removed:
            continue
        instance = driver[0]
        master, pins = base.instances[instance]
        if not is_combinational(liberty, master) or instance.startswith("eco_cell_"):
            continue
        outputs = [nets[0] for pin, nets in pins.items()
                   if nets and liberty[master][1].get(pin, ("input",))[0] == "output"]
        if any(base.loads.get(n) for n in outputs):
            continue
        removed.append(instance)
        for pin, nets in pins.items():
            if nets and liberty[master][1].get(pin, ("input",))[0] != "output":
                input_net = base.aliases.get(nets[0], nets[0])
                base.loads[input_net] = [load for load in base.loads.get(input_net, [])
                                         if load[0] != instance]
                work.append(input_net)

    write_patch(arguments.patch, patch, removed)
    write_report(arguments.report, base, eco, first_changed, points, patch, removed,
                 removed_registers, base_pairing)


def partner_in_base_name(name, base_pairing, eco_keys):
    if name in base_pairing:
        return base_pairing[name]
    return eco_keys.get(register_key(name))


TWO_INPUT = {"or": "OR2x2_ASAP7_75t_R", "and": "AND2x2_ASAP7_75t_R"}


def compose(patch, point, required, care):
    """Functions for a point that meet the required values: (signature, recipe, new cells)."""
    own = patch.values[point]
    found = {}
    pools = (("base", patch.values), ("eco", patch.eco_values))
    for pool, values in pools:
        for net, signature in values.items():
            if signature in (0, MASK) or net == point or (pool == "base" and net in patch.forbidden):
                continue
            if pool == "base" and (net not in patch.base.driver or net in HELD_PORTS):
                continue
            inverse = MASK ^ signature
            options = (
                ("net", False, signature),
                ("net", True, inverse),
                ("or", False, own | signature),
                ("or", True, own | inverse),
                ("and", False, own & signature),
                ("and", True, own & inverse),
            )
            for operation, invert, function in options:
                if (function ^ required) & care:
                    continue
                key = (operation, invert)
                if key in found and found[key][0] == "base":
                    continue
                if pool == "base":
                    cost = int(invert) + int(operation != "net")
                else:
                    cost = None
                if key not in found or pool == "base":
                    found[key] = (pool, net, function, cost)
    result = []
    for (operation, invert), (pool, net, function, cost) in found.items():
        if cost is None:
            cost = patch.cost(net, set()) + int(invert) + int(operation != "net")
        result.append((function, (operation, invert, pool, net), cost))
    return result


def build(patch, point, recipe):
    operation, invert, pool, net = recipe
    new = net if pool == "base" else patch.map_net(net)
    if invert:
        new = patch.inverted(new)
    if operation != "net":
        new = patch.gate(TWO_INPUT[operation], {"A": point, "B": new})
    return new


def describe(recipe):
    operation, invert, pool, net = recipe
    term = f"{'not ' if invert else ''}{pool} net {net}"
    return term if operation == "net" else f"itself {operation} {term}"


def try_point(patch, base, liberty, functions, point, targets, sink_net):
    """Inputs behind a point with their values for the point at 0 and at 1."""
    values = patch.values
    gates = []
    seen = set()
    sinks = []
    work = [point]
    reached = {point}
    while work:
        net = work.pop()
        for instance, pin, bit in base.loads.get(net, []):
            if instance == "port":
                sinks.append(("port", pin, 0))
                continue
            master = base.instances[instance][0]
            if not is_combinational(liberty, master):
                sinks.append((instance, pin, bit))
                continue
            if instance in seen:
                continue
            seen.add(instance)
            gates.append(instance)
            if len(gates) > 20000:
                return None
            for output_pin, nets in base.instances[instance][1].items():
                if nets and liberty[master][1].get(output_pin, ("input",))[0] == "output":
                    output = base.aliases.get(nets[0], nets[0])
                    if output not in reached:
                        reached.add(output)
                        work.append(output)
    gates.sort(key=lambda name: patch.position[name])
    sinks = [sink for sink in sinks if sink in targets]

    def run(forced):
        local = {point: forced}
        for name in gates:
            master, pins = base.instances[name]
            for pin, nets in pins.items():
                if not nets or liberty[master][1].get(pin, ("input",))[0] != "output":
                    continue
                inputs, compiled = functions[(master, pin)]
                arguments = []
                for input_pin in inputs:
                    net = base.aliases.get(pins[input_pin][0], pins[input_pin][0])
                    value = local.get(net, values.get(net))
                    if value is None:
                        return None
                    arguments.append(value)
                local[base.aliases.get(nets[0], nets[0])] = compiled(arguments)
        return local

    low = run(0)
    high = run(MASK)
    if low is None or high is None:
        return None
    result = []
    for sink in set(sinks):
        net = sink_net(base, sink)
        if targets[sink] is None:
            return None
        now = values.get(net)
        result.append((sink, low.get(net, now), high.get(net, now), targets[sink], now))
    return low, high, result, reached


def tcl(name):
    return "{" + name + "}"


def write_patch(path, patch, removed):
    lines = ["# Generated by scripts/eco_patch.py; do not edit", ""]
    lines.append("# New nets")
    nets = set(patch.register_outputs.values())
    for _, _, _, connections in patch.new_cells:
        nets |= {n for n in connections.values() if n.startswith("eco_net_")}
    for net in sorted(nets, key=lambda n: int(n.rsplit("_", 1)[1])):
        lines.append(f"eco_net {net}")
    lines.append("")
    lines.append("# New cells: name, master, connections, cell of the ECO netlist")
    for name, master, source, connections in patch.new_cells:
        pairs = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(connections.items()))
        lines.append(f"eco_cell {name} {master} {{{pairs}}} {tcl(source)}")
    lines.append("")
    lines.append("# New registers: name, master, clock port, connections")
    for name, master, clock, connections in patch.new_registers:
        pairs = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(connections.items()))
        lines.append(f"eco_register {tcl(name)} {master} {clock} {{{pairs}}}")
    lines.append("")
    lines.append("# Loads moved from a net of the start netlist to its new function")
    for old, new in patch.moves:
        lines.append(f"eco_move {tcl(old)} {tcl(new)}")
    lines.append("")
    lines.append("# Inputs that take the ECO netlist's data cone: cell, pin, bit, new net, old net")
    registers = {name for name, _, _, _ in patch.new_registers}
    for (instance, pin, bit), old, new in patch.rewires:
        if instance in registers:
            continue
        lines.append(f"eco_rewire {tcl(instance)} {pin} {bit} {tcl(new)} {tcl(old)}")
    lines.append("")
    lines.append("# Cells left without a load")
    for instance in removed:
        lines.append(f"eco_remove {tcl(instance)}")
    Path(path).write_text("\n".join(lines) + "\n")


def write_report(path, base, eco, first_changed, points, patch, removed, removed_registers, base_pairing):
    lines = []
    lines.append(f"start netlist   {base.path}")
    lines.append(f"ECO netlist     {eco.path}: {len(eco.instances)} instances")
    lines.append(f"unnamed registers paired by next state: {len(base_pairing)}")
    lines.append(f"inputs that differ before the patch: {len(first_changed)}")
    for instance, pin, bit in first_changed[:40]:
        lines.append(f"  {instance}/{pin}" + (f"[{bit}]" if bit else ""))
    if len(first_changed) > 40:
        lines.append(f"  ... {len(first_changed) - 40} more")
    lines.append(f"points replaced: {len(points)}")
    for net, recipe, cost, gain in points:
        if recipe[0] == "cone":
            lines.append(f"  {net}: input takes the ECO data cone of {recipe[1]}")
        else:
            lines.append(f"  {net} <- {describe(recipe)}: {cost} new cells, {gain} input-patterns mended")
    lines.append(f"new registers: {len(patch.new_registers)}")
    for name, master, clock, _ in patch.new_registers:
        lines.append(f"  {name} ({master}, {clock})")
    lines.append(f"registers of the start netlist missing in the ECO netlist: {len(removed_registers)}")
    for name in removed_registers[:20]:
        lines.append(f"  {name}")
    lines.append(f"new cells: {len(patch.new_cells)} and {len(patch.new_registers)} registers")
    masters = {}
    for _, master, _, _ in patch.new_cells:
        masters[master] = masters.get(master, 0) + 1
    for master, count in sorted(masters.items()):
        lines.append(f"  {count:4d} {master}")
    lines.append(f"removed cells: {len(removed)}")
    for instance in removed:
        lines.append(f"  {instance}")
    Path(path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
