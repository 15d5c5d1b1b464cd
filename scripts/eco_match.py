# Net match for a functional ECO

import argparse
import ast
import random
import re
import sys
from pathlib import Path

from netlist_text import instance_pins, tokens

STATES = 16
RANDOM_PATTERNS = 4096
KIT_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
KIT_VTS = ("LVT", "SLVT", "RVT")


class Failure(Exception):
    pass


def say(message):
    print(f"eco_match: {message}", flush=True)


# ---- Liberty ----

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}();:,]|\\\n|[^\s{}();:,"\\]+|\\', re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.opaque = False

    def is_register(self):
        return self.state is not None


def liberty_groups(text):
    # Yield (path of group names and arguments, attribute, value) for every simple attribute.
    stack = []
    words = []
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token in ("\\", "\\\n"):
            continue
        if token == "{":
            head = words[0] if words else ""
            arguments = [w.strip('"') for w in words[1:] if w not in ("(", ")", ",")]
            stack.append((head, arguments))
            words = []
        elif token == "}":
            if not stack:
                raise Failure("a closing brace without its group")
            stack.pop()
            words = []
        elif token == ";":
            if len(words) >= 3 and words[1] == ":":
                yield stack, words[0], " ".join(words[2:]).strip('"')
            words = []
        else:
            words.append(token)
    if stack:
        raise Failure(f"the file ends inside group {stack[-1][0]}")


def read_liberty(paths, wanted):
    # Keep the pins, functions and state of the cells that the netlist uses.
    cells = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        say(f"reading {path}")
        cell = None
        for stack, attribute, value in liberty_groups(text):
            if len(stack) < 2 or stack[1][0] != "cell" or not stack[1][1]:
                continue
            name = stack[1][1][0]
            if name not in wanted:
                continue
            if cell is None or cell.name != name:
                cell = cells.setdefault(name, Cell(name))
            group, arguments = stack[-1]
            if group in ("pin", "bus") and len(stack) >= 3:
                pin = arguments[0]
                if attribute == "direction":
                    cell.directions[pin] = value
                elif attribute == "function":
                    cell.functions[pin] = value
            elif group in ("ff", "latch") and len(stack) == 3:
                if group == "latch":
                    cell.opaque = True
                cell.state = cell.state or {"variables": arguments, "next_state": None}
                if attribute == "next_state":
                    cell.state["next_state"] = value
            elif group == "statetable":
                cell.opaque = True
    return cells


def kit_libraries(folder, corner):
    # Take one file of each group and flavour, as the flow does: the kit ships one twice.
    if folder is None:
        return []
    libraries = []
    for group in KIT_GROUPS:
        for flavour in KIT_VTS:
            found = sorted(Path(folder).glob(f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib"))
            if not found:
                raise Failure(f"no {group} {flavour} Liberty at {corner} in {folder}")
            libraries.append(found[0])
    return libraries + sorted(Path(folder).glob("fakeram_*.lib"))


# ---- Boolean functions ----

class Function:
    """A Liberty function as a tree, evaluated on truth tables held as integers."""

    TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")

    def __init__(self, text, pins, cell):
        self.text = text
        self.cell = cell
        self.tokens = []
        for name, constant, other in self.TOKEN.findall(text):
            if name:
                self.tokens.append(("name", name))
            elif constant:
                self.tokens.append(("constant", int(constant)))
            elif other.strip():
                if other not in "!'^*&+|()":
                    raise Failure(f"{cell}: cannot parse function \"{text}\" at '{other}'")
                self.tokens.append(("operator", other))
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise Failure(f"{cell}: cannot parse function \"{text}\": trailing {self.tokens[self.position][1]}")
        self.inputs = sorted(self.names(self.tree))
        unknown = [name for name in self.inputs if name not in pins]
        if unknown:
            raise Failure(f"{cell}: function \"{text}\" names {', '.join(unknown)}, which is no pin or state")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        tree = self.parse_and()
        while self.peek() in (("operator", "+"), ("operator", "|")):
            self.take()
            tree = ("or", tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_xor()
        while True:
            kind, value = self.peek()
            if (kind, value) in (("operator", "*"), ("operator", "&")):
                self.take()
            elif not (kind in ("name", "constant") or (kind, value) in (("operator", "("), ("operator", "!"))):
                return tree
            tree = ("and", tree, self.parse_xor())

    def parse_xor(self):
        tree = self.parse_unary()
        while self.peek() == ("operator", "^"):
            self.take()
            tree = ("xor", tree, self.parse_unary())
        return tree

    def parse_unary(self):
        kind, value = self.take()
        if (kind, value) == ("operator", "!"):
            tree = ("not", self.parse_unary())
        elif (kind, value) == ("operator", "("):
            tree = self.parse_or()
            if self.take() != ("operator", ")"):
                raise Failure(f"{self.cell}: cannot parse function \"{self.text}\": unbalanced parentheses")
        elif kind in ("name", "constant"):
            tree = (kind, value)
        else:
            raise Failure(f"{self.cell}: cannot parse function \"{self.text}\" at '{value}'")
        while self.peek() == ("operator", "'"):
            self.take()
            tree = ("not", tree)
        return tree

    def names(self, tree):
        if tree[0] == "name":
            return {tree[1]}
        if tree[0] == "constant":
            return set()
        return set().union(*(self.names(branch) for branch in tree[1:]))

    def evaluate(self, values, ones, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "name":
            return values[tree[1]]
        if kind == "constant":
            return ones if tree[1] else 0
        if kind == "not":
            return ones & ~self.evaluate(values, ones, tree[1])
        left = self.evaluate(values, ones, tree[1])
        right = self.evaluate(values, ones, tree[2])
        return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# ---- netlist ----

class Netlist:
    def __init__(self, path):
        self.items = tokens(Path(path).read_text())
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.root = {}
        self.read(path)

    def find(self, bit):
        while self.root.get(bit, bit) != bit:
            bit = self.root[bit]
        return bit

    def read(self, path):
        position = 0
        items = self.items
        modules = 0
        while position < len(items):
            try:
                end = items.index(";", position)
            except ValueError:
                end = len(items)
            words = items[position:end]
            position = end + 1
            if not words:
                continue
            if words[0] == "endmodule":
                words = words[1:]
                if not words:
                    continue
            if words[0] == "module":
                modules += 1
                if modules > 1:
                    raise Failure(f"{path}: more than one module; write the netlist flat")
            elif words[0] in ("input", "output", "inout", "wire"):
                self.declare(words)
            elif words[0] == "assign":
                split = words.index("=")
                left, right = self.bits(words[1:split]), self.bits(words[split + 1:])
                if len(left) != len(right):
                    raise Failure(f"{path}: assign of {len(right)} bits to {len(left)}")
                for a, b in zip(left, right):
                    self.root[self.find(a)] = self.find(b)
            else:
                self.instance(path, words)

    def declare(self, words):
        kind = words[0]
        rest = words[1:]
        width = None
        if rest and rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in (plain(w) for w in rest if w != ","):
            if width:
                self.widths[name] = width
            for bit in self.expand(name):
                if kind == "input":
                    self.inputs.add(bit)
                elif kind == "output":
                    self.outputs.add(bit)

    def expand(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def bits(self, words):
        bits = []
        k = 0
        while k < len(words):
            word = words[k]
            if word in ("{", "}", ","):
                k += 1
            elif "'" in word:
                size, value = word.split("'")
                digits = re.sub(r"^[sS]?[bB]", "", value)
                if not re.fullmatch(r"[01_]+", digits):
                    raise Failure(f"constant {word} is not plain binary")
                digits = digits.replace("_", "").rjust(int(size), "0")
                bits += [f"1'b{d}" for d in digits[-int(size):]]
                k += 1
            elif k + 1 < len(words) and words[k + 1] == "[":
                close = words.index("]", k)
                inside = words[k + 2:close]
                name = plain(word)
                if ":" in inside:
                    high, low = int(inside[0]), int(inside[2])
                    step = -1 if high >= low else 1
                    bits += [f"{name}[{i}]" for i in range(high, low + step, step)]
                else:
                    bits.append(f"{name}[{inside[0]}]")
                k = close + 1
            else:
                bits += self.expand(plain(word))
                k += 1
        return bits

    def instance(self, path, words):
        cell, name, pins = instance_pins(words, self.bits, lambda message: Failure(f"{path}: {message}"))
        name = plain(name)
        if name in self.instances:
            raise Failure(f"{path}: instance {name} is declared twice")
        self.instances[name] = (cell, pins)


def plain(word):
    return word[1:] if word.startswith("\\") else word


def database_name(name):
    # The database escapes the brackets of a name that Verilog writes as an escaped identifier,
    # instance or net.
    return name.replace("[", "\\[").replace("]", "\\]")


# ---- target expressions ----

ALLOWED = (ast.Expression, ast.BinOp, ast.UnaryOp, ast.Compare, ast.BoolOp, ast.Name, ast.Load, ast.Constant,
           ast.Add, ast.Sub, ast.Mult, ast.FloorDiv, ast.Mod, ast.BitAnd, ast.BitOr, ast.BitXor, ast.LShift,
           ast.RShift, ast.Invert, ast.Not, ast.USub, ast.And, ast.Or, ast.Eq, ast.NotEq, ast.Lt, ast.LtE,
           ast.Gt, ast.GtE, ast.IfExp)


def compile_expression(text, names):
    try:
        tree = ast.parse(text, mode="eval")
    except SyntaxError as error:
        raise Failure(f"cannot parse expression '{text}': {error.msg}")
    for node in ast.walk(tree):
        if not isinstance(node, ALLOWED):
            raise Failure(f"expression '{text}' uses {type(node).__name__}, which is not allowed")
        if isinstance(node, ast.Name) and node.id not in names:
            raise Failure(f"expression '{text}' names {node.id}, which is no register or definition")
        if isinstance(node, ast.Constant) and not isinstance(node.value, int):
            raise Failure(f"expression '{text}' holds a constant that is no integer")
    return compile(tree, "<expression>", "eval")


def truth_table(code, definitions, registers):
    # Return the expression's value on every combination of the register states as a table.
    table = 0
    for minterm in range(1 << len(registers)):
        values = {name: (minterm >> index) & 1 for index, name in enumerate(registers)}
        for name, definition in definitions:
            values[name] = int(eval(definition, {"__builtins__": {}}, dict(values)))
        value = eval(code, {"__builtins__": {}}, values)
        if value not in (0, 1):
            raise Failure(f"an expression gives {value} at state {values}, not 0 or 1: mask it")
        table |= int(value) << minterm
    return table


# ---- simulation ----

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        self.functions = {}
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                raise Failure(f"cell {cell_name} of {name} is in no Liberty file given")
            for pin, bits in pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise Failure(f"cell {cell_name} has no pin {pin}, which {name} connects")
                for bit in bits:
                    net = netlist.find(bit)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((name, pin))
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        self.ports = {netlist.find(bit): bit for bit in netlist.outputs}

        # parse every function of every cell in use
        for cell in cells.values():
            names = set(cell.directions)
            if cell.state:
                names |= set(cell.state["variables"])
            for pin, text in cell.functions.items():
                self.functions[(cell.name, pin)] = Function(text, names, cell.name)
            if cell.state and not cell.opaque:
                if not cell.state["next_state"]:
                    raise Failure(f"{cell.name}: its ff group has no next_state")
                self.functions[(cell.name, "next_state")] = Function(cell.state["next_state"], names, cell.name)

    def combinational(self, cell):
        return not cell.is_register() and not cell.opaque

    def register_outputs(self, instance, table, ones):
        # Return the tables of a register's outputs, where table is the value that it takes from D.
        cell_name, pins = self.netlist.instances[instance]
        cell = self.cells[cell_name]
        if not cell.is_register() or cell.opaque:
            raise Failure(f"{instance} ({cell_name}) is no flip-flop")
        next_state = self.functions[(cell_name, "next_state")]
        captured = {}
        for data in (0, 1):
            values = {name: 0 for name in next_state.inputs}
            if "D" not in values:
                raise Failure(f"{cell_name}: next_state \"{next_state.text}\" does not read D")
            values["D"] = data
            captured[data] = next_state.evaluate(values, 1)
        if captured == {0: 0, 1: 1}:
            stored = table
        elif captured == {0: 1, 1: 0}:
            stored = ones & ~table
        else:
            raise Failure(f"{cell_name}: next_state \"{next_state.text}\" does not take D with the other inputs low")
        first, second = cell.state["variables"]
        outputs = {}
        for pin, bits in pins.items():
            if cell.directions[pin] != "output":
                continue
            function = self.functions.get((cell_name, pin))
            if function is None:
                raise Failure(f"{cell_name}: output {pin} has no function")
            values = {first: stored, second: ones & ~stored}
            if set(function.inputs) - set(values):
                raise Failure(f"{cell_name}: output {pin} reads more than its state")
            outputs[self.netlist.find(bits[0])] = (pin, function.evaluate(values, ones))
        return outputs

    def simulate(self, registers, nets=(), inverted=()):
        # Give every net whose support lies within the registers and the cut nets its truth table.
        # An inverted cut net takes the complement of its variable.
        count = len(registers) + len(nets)
        ones = (1 << (1 << count)) - 1
        known = {}
        for constant, value in (("1'b0", 0), ("1'b1", ones)):
            known[self.netlist.find(constant)] = value
        for name, instance in self.netlist.instances.items():
            cell = self.cells[instance[0]]
            if not self.combinational(cell):
                continue
            for pin, bits in instance[1].items():
                function = self.functions.get((cell.name, pin))
                if function is not None and not function.inputs and bits:
                    known[self.netlist.find(bits[0])] = function.evaluate({}, ones)
        sources = {}
        for index, (label, instance) in enumerate(registers):
            variable = sum(1 << m for m in range(1 << count) if (m >> index) & 1)
            for net, (pin, table) in self.register_outputs(instance, variable, ones).items():
                known[net] = table
                sources[label] = (instance, pin, net, table == ones & ~variable)
        for index, (label, net) in enumerate(nets, len(registers)):
            known[net] = sum(1 << m for m in range(1 << count) if (m >> index) & 1)
            if net in inverted:
                known[net] = ones & ~known[net]
        # A copy of a cut net's driver on the same input nets carries the cut net's value, or its
        # complement where the copy has the complementary function.
        for _, net in nets:
            driver = self.driver_cell(net)
            if driver is None:
                continue
            order = sorted(set(self.input_nets(driver)))
            if not order:
                continue
            reference, local_ones = self.local_table(driver, net, order)
            for name, _ in self.loads.get(order[0], []):
                cell_name, pins = self.netlist.instances[name]
                if name == driver or not self.combinational(self.cells[cell_name]):
                    continue
                if sorted(set(self.input_nets(name))) != order:
                    continue
                for pin, bits in pins.items():
                    if not bits or self.cells[cell_name].directions[pin] != "output":
                        continue
                    copy = self.netlist.find(bits[0])
                    table, _ = self.local_table(name, copy, order)
                    if table == reference:
                        known[copy] = known[net]
                    elif table == local_ones & ~reference:
                        known[copy] = ones & ~known[net]
        work = list(known)
        done = set()
        while work:
            net = work.pop()
            for name, _ in self.loads.get(net, []):
                if name in done:
                    continue
                cell_name, pins = self.netlist.instances[name]
                cell = self.cells[cell_name]
                if not self.combinational(cell):
                    continue
                nets = {pin: self.netlist.find(bits[0]) for pin, bits in pins.items() if bits}
                outputs = [pin for pin in pins if cell.directions[pin] == "output"]
                readable = True
                for pin in outputs:
                    function = self.functions.get((cell_name, pin))
                    if function is None or any(nets.get(p) not in known for p in function.inputs):
                        readable = False
                if not readable:
                    continue
                done.add(name)
                for pin in outputs:
                    function = self.functions[(cell_name, pin)]
                    table = function.evaluate({p: known[nets[p]] for p in function.inputs}, ones)
                    if nets.get(pin) is not None and nets[pin] not in known:
                        known[nets[pin]] = table
                        work.append(nets[pin])
        return known, sources

    def endpoints(self, instance, stops):
        # Return what a cell's outputs reach through combinational cells: register and macro pins, ports,
        # and the stop nets, beyond which the trace does not go.
        reached = set()
        seen = {instance}
        work = [instance]
        while work:
            name = work.pop()
            cell_name, pins = self.netlist.instances[name]
            for pin, bits in pins.items():
                if self.cells[cell_name].directions[pin] != "output":
                    continue
                for bit in bits:
                    net = self.netlist.find(bit)
                    if net in stops:
                        reached.add(("net", net))
                        continue
                    if net in self.ports:
                        reached.add(("port", self.ports[net]))
                    for load, load_pin in self.loads.get(net, []):
                        if not self.combinational(self.cells[self.netlist.instances[load][0]]):
                            reached.add((load, load_pin))
                        elif load not in seen:
                            seen.add(load)
                            work.append(load)
        return reached

    def split_loads(self, net, next_state, stops):
        # Part a net's loads into those that reach only the next-state pins or stop nets, and the others.
        kept, moved, mixed = [], [], []
        next_state = next_state | {("net", stop) for stop in stops}
        for name, pin in sorted(self.loads.get(net, [])):
            cell = self.cells[self.netlist.instances[name][0]]
            reached = {(name, pin)} if not self.combinational(cell) else self.endpoints(name, stops)
            inside = reached & next_state
            if inside and inside == reached:
                kept.append((name, pin))
            elif inside:
                mixed.append((name, pin, sorted(reached - next_state)[:3]))
            else:
                moved.append((name, pin))
        if net in self.ports:
            moved.append(("port", self.ports[net]))
        return kept, moved, mixed

    def driver_cell(self, net):
        # Return the combinational cell that drives a net, or None at a register, port or constant.
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        name = drivers[0][0]
        if not self.combinational(self.cells[self.netlist.instances[name][0]]):
            return None
        return name

    def input_nets(self, name):
        cell_name, pins = self.netlist.instances[name]
        cell = self.cells[cell_name]
        return [self.netlist.find(bits[0]) for pin, bits in pins.items() if bits and cell.directions[pin] != "output"]

    def local_table(self, name, output_net, order):
        # Return a cell's table for one output over the given input nets, as variables in that
        # order, and the table of all ones.
        cell_name, pins = self.netlist.instances[name]
        nets = {pin: self.netlist.find(bits[0]) for pin, bits in pins.items() if bits}
        pin = next(p for p, n in nets.items() if n == output_net and self.cells[cell_name].directions[p] == "output")
        function = self.functions.get((cell_name, pin))
        size = 1 << len(order)
        ones = (1 << size) - 1
        variables = {net: sum(1 << m for m in range(size) if (m >> index) & 1) for index, net in enumerate(order)}
        if function is None or any(nets.get(p) not in variables for p in function.inputs):
            return None, ones
        return function.evaluate({p: variables[nets[p]] for p in function.inputs}, ones), ones

    def evaluate_cut(self, net, cuts, ones, memo):
        # Return a net's table with the cut nets as variables.
        if net in cuts:
            return cuts[net]
        if net in memo:
            return memo[net]
        name = self.driver_cell(net)
        if name is None:
            raise Failure(f"net {net} lies outside the cut")
        cell_name, pins = self.netlist.instances[name]
        nets = {pin: self.netlist.find(bits[0]) for pin, bits in pins.items() if bits}
        pin = next(p for p, n in nets.items() if n == net and self.cells[cell_name].directions[p] == "output")
        function = self.functions[(cell_name, pin)]
        values = {p: self.evaluate_cut(nets[p], cuts, ones, memo) for p in function.inputs}
        memo[net] = function.evaluate(values, ones)
        return memo[net]

    def taken(self, target, select, depth):
        # Return the nets, each with whether it is inverted, that target equals while select is set
        # and ignores while select is clear: the input of a multiplexer, however synthesis built it.
        # The search looks up to depth cells back from target and takes the nets there as free
        # variables, over all their values where the tables hold them and else over random ones.
        for limit in range(1, depth + 1):
            inner = set()
            frontier = set()
            level = {target}
            for step in range(limit + 1):
                following = set()
                for net in level:
                    if net == select or net in inner:
                        continue
                    name = self.driver_cell(net)
                    if name is None or step == limit:
                        frontier.add(net)
                        continue
                    inner.add(net)
                    following.update(self.input_nets(name))
                level = following - inner
            frontier -= inner
            frontier.discard(select)
            found = []
            exhaustive = len(frontier) + 2 <= STATES
            for candidate in sorted((inner | frontier) - {target}):
                variables = [select, candidate] + sorted(frontier - {candidate})
                if exhaustive:
                    size = 1 << len(variables)
                    tables = [sum(1 << m for m in range(size) if (m >> index) & 1) for index in range(len(variables))]
                else:
                    size = RANDOM_PATTERNS
                    generator = random.Random(len(variables))
                    tables = [generator.getrandbits(size) for _ in variables]
                ones = (1 << size) - 1
                cuts = dict(zip(variables, tables))
                chosen = cuts[select]
                value = cuts[candidate]
                table = self.evaluate_cut(target, cuts, ones, {})
                cuts[candidate] = ones & ~value
                flipped = self.evaluate_cut(target, cuts, ones, {})
                if (table ^ flipped) & ~chosen & ones:
                    continue
                if table & chosen == value & chosen:
                    found.append((candidate, False))
                elif table & chosen == ~value & chosen & ones:
                    found.append((candidate, True))
            if found:
                return found, limit, exhaustive
        return [], depth, True

    def depends_on(self, net, other):
        # Whether other lies in the combinational fan-in of net.
        seen = {net}
        work = [net]
        while work:
            current = work.pop()
            if current == other:
                return True
            name = self.driver_cell(current)
            if name is None:
                continue
            for following in self.input_nets(name):
                if following not in seen:
                    seen.add(following)
                    work.append(following)
        return False


# ---- report ----

def tcl_list(items):
    return "{" + " ".join("{" + " ".join("{" + part + "}" for part in item) + "}" for item in items) + "}"


def parse_options():
    parser = argparse.ArgumentParser(description="Find the nets of a netlist that compute given functions of a few registers.")
    parser.add_argument("netlist")
    parser.add_argument("--kit", help="folder of the kit's run-time Liberty copies, read at one corner")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--liberty", action="append", default=[], help="further Liberty files")
    parser.add_argument("--register", action="append", required=True, metavar="NAME=INSTANCE")
    parser.add_argument("--net", action="append", default=[], metavar="NAME=NET",
                        help="a net that counts as a variable, as a register's output does")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=EXPRESSION")
    parser.add_argument("--find", action="append", default=[], metavar="NAME=EXPRESSION",
                        help="exactly one net must match")
    parser.add_argument("--look", action="append", default=[], metavar="NAME=EXPRESSION",
                        help="at most one net may match")
    parser.add_argument("--absent", action="append", default=[], metavar="NAME=EXPRESSION",
                        help="no net may match")
    parser.add_argument("--taken", action="append", default=[], metavar="NAME=TARGET@SELECT",
                        help="find the net that TARGET (a register's D pin or a net) takes while the found net"
                        " SELECT is set and ignores while it is clear")
    parser.add_argument("--depth", type=int, default=3, help="cells that --taken looks back")
    parser.add_argument("--loads", action="append", default=[], metavar="NAME=split|next|use",
                        help="part the loads of a found net by whether they reach only the next-state pins, and"
                        " require some of the others (split), or that all (next) or none (use) reach only them")
    parser.add_argument("--next-state", default="", metavar="NAME,...",
                        help="registers whose D pins take the next state")
    parser.add_argument("--stop", action="append", default=[], metavar="NAME",
                        help="a found net that counts as a next-state pin when loads are parted")
    parser.add_argument("--next", action="append", default=[], metavar="NAME=EXPRESSION",
                        help="the D pin of register NAME (a label, or an instance that need not be a variable) must"
                        " compute EXPRESSION, in which found nets count as variables")
    parser.add_argument("--each", action="append", default=[], metavar="KEY=VALUE,...",
                        help="repeat the match for each value, with {KEY} replaced in every other option; several"
                        " keys take their values in step, and the Tcl names take the first key's value")
    parser.add_argument("--tcl", help="write the results as Tcl variables")
    return parser.parse_args()


def pairs(items, option):
    result = []
    for item in items:
        name, _, value = item.partition("=")
        if not name or not value:
            raise Failure(f"--{option} {item}: give NAME=VALUE")
        result.append((name, value))
    return result


def value_sets(each):
    # Return one replacement table for each round of the match.
    keys = []
    columns = []
    for key, values in pairs(each, "each"):
        keys.append(key)
        columns.append(values.split(","))
    if not keys:
        return [{}]
    if len({len(column) for column in columns}) != 1:
        raise Failure("--each: every key needs the same number of values")
    return [dict(zip(keys, row)) for row in zip(*columns)]


def substitute(items, values):
    result = []
    for item in items:
        for key, value in values.items():
            item = item.replace("{" + key + "}", value)
        result.append(item)
    return result


def match(design, options, values):
    # One round of the match: return its Tcl lines.
    netlist = design.netlist
    # Results of a round go under the value of the first key.
    first = next(iter(values.items()), None)
    prefix = f"{first[1]}," if first else ""
    say_prefix = f"{first[0]} {first[1]}: " if first else ""
    option = {name: substitute(getattr(options, name), values)
              for name in ("register", "net", "define", "find", "look", "absent", "taken", "loads", "stop", "next")}
    registers = pairs(option["register"], "register")
    for label, instance in registers:
        if instance not in netlist.instances:
            raise Failure(f"no instance {instance} in {options.netlist}")
    nets = []
    for label, name in pairs(option["net"], "net"):
        net = netlist.find(name)
        if not design.drivers.get(net):
            raise Failure(f"--net {label}: no driven net {name}")
        nets.append((label, net))
    if len(registers) + len(nets) > STATES:
        raise Failure(f"{len(registers) + len(nets)} variables given; the tables hold {STATES}")
    labels = [label for label, _ in registers + nets]

    # compile the target functions
    definitions = []
    names = set(labels)
    for name, text in pairs(option["define"], "define"):
        definitions.append((name, compile_expression(text, names)))
        names.add(name)
    targets = []
    for kind in ("find", "look", "absent"):
        for name, text in pairs(option[kind], kind):
            targets.append((kind, name, text, truth_table(compile_expression(text, names), definitions, labels)))

    # simulate and match
    known, sources = design.simulate(registers, nets)
    say(f"{say_prefix}{len(known)} nets depend on the {len(labels)} variables alone")
    found = {}
    inversions = {}
    errors = []
    for kind, name, text, table in targets:
        matches = sorted(net for net, value in known.items() if value == table and design.drivers.get(net))
        say(f"{say_prefix}{name} = {text}: {len(matches)} net(s) {' '.join(matches)}")
        if kind == "find" and len(matches) != 1:
            errors.append(f"{name}: {len(matches)} nets match, exactly one must")
        elif kind == "look" and len(matches) > 1:
            errors.append(f"{name}: {len(matches)} nets match ({' '.join(matches)}), at most one may")
        elif kind == "absent" and matches:
            errors.append(f"{name}: {len(matches)} nets match, none may")
        found[name] = matches[0] if len(matches) == 1 else ""
    if errors:
        raise Failure(say_prefix + "; ".join(errors))

    # Find the multiplexer inputs. Of several nets in a chain of buffers the earliest is taken, and
    # it must not depend on the select, so that it holds its value whatever the select is.
    for name, text in pairs(option["taken"], "taken"):
        target, _, select = text.partition("@")
        if not found.get(select):
            raise Failure(f"--taken {name}: no net was found for {select}")
        if target in dict(registers):
            pins = netlist.instances[dict(registers)[target]][1]
            if "D" not in pins:
                raise Failure(f"--taken {name}: register {target} has no D pin")
            target_net = netlist.find(pins["D"][0])
        else:
            target_net = netlist.find(target)
            if not design.drivers.get(target_net):
                raise Failure(f"--taken {name}: no driven net {target}")
        candidates, limit, exhaustive = design.taken(target_net, found[select], options.depth)
        candidate_nets = [net for net, _ in candidates]
        candidates = [(net, inverted) for net, inverted in candidates
                      if not any(other != net and design.depends_on(net, other) for other in candidate_nets)]
        say(f"{say_prefix}{name} = {target_net} while {found[select]}: {len(candidates)} net(s) "
            + " ".join(f"{'~' if inverted else ''}{net}" for net, inverted in candidates) + f" within {limit} cells"
            + ("" if exhaustive else f", over {RANDOM_PATTERNS} random values of the cut"))
        if len(candidates) != 1:
            raise Failure(f"{say_prefix}{name}: {len(candidates)} nets are taken by {target_net} while {select} is"
                          " set, exactly one must be")
        net, inverted = candidates[0]
        if design.depends_on(net, found[select]):
            raise Failure(f"{say_prefix}{name}: {net} depends on {select}")
        found[name] = net
        inversions[name] = inverted

    # part the loads of the split nets
    next_state = set()
    for label in filter(None, substitute([options.next_state], values)[0].split(",")):
        if label not in dict(registers):
            raise Failure(f"--next-state names {label}, which is no register")
        next_state.add((dict(registers)[label], "D"))
    parts = {}
    for name, rule in pairs(option["loads"], "loads"):
        if rule not in ("split", "next", "use"):
            raise Failure(f"--loads {name}={rule}: give NAME=split, NAME=next or NAME=use")
        if not found.get(name):
            raise Failure(f"--loads {name}: no net was found for it")
        stops = set()
        for stop in option["stop"]:
            if not found.get(stop):
                raise Failure(f"--stop {stop}: no net was found for it")
            stops.add(found[stop])
        kept, moved, mixed = design.split_loads(found[name], next_state, stops)
        for load, pin in kept:
            say(f"{say_prefix}{name}: {load}/{pin} reaches only next-state pins{' or stop nets' if stops else ''}")
        for load, pin in moved:
            say(f"{say_prefix}{name}: {load}/{pin} is another use")
        if mixed:
            raise Failure(f"{name}: {len(mixed)} loads reach next-state pins and other pins, so none can move alone: "
                          + "; ".join(f"{load}/{pin} also reaches {reached}" for load, pin, reached in mixed))
        if rule == "split" and not moved:
            raise Failure(f"{name}: every load of {found[name]} reaches only next-state pins")
        if rule == "split" and any(load == "port" for load, _ in moved):
            raise Failure(f"{name}: {found[name]} drives an output port, which a new net cannot take over here")
        if rule == "next" and moved:
            raise Failure(f"{name}: {len(moved)} loads of {found[name]} reach more than next-state pins")
        if rule == "use" and (kept or not moved):
            raise Failure(f"{name}: {len(kept)} of the {len(kept) + len(moved)} loads of {found[name]} reach only"
                          " next-state pins, and none may")
        parts[name] = (kept, moved)

    # Check the next state of registers, with the found nets that the expressions name as further variables.
    checks = pairs(option["next"], "next")
    if checks:
        named = set()
        for _, text in checks:
            named |= {node.id for node in ast.walk(ast.parse(text, mode="eval")) if isinstance(node, ast.Name)}
        extra = [(name, found[name]) for name in sorted(named) if found.get(name) and name not in labels]
        check_labels = labels + [name for name, _ in extra]
        if len(check_labels) > STATES:
            raise Failure(f"--next: {len(check_labels)} variables; the tables hold {STATES}")
        known, _ = design.simulate(registers, nets + extra, {found[name] for name, _ in extra if inversions.get(name)})
        failed = []
        for label, text in checks:
            instance = dict(registers).get(label, label)
            if instance not in netlist.instances or "D" not in netlist.instances[instance][1]:
                raise Failure(f"--next {label}: no register of that label or instance name")
            net = netlist.find(netlist.instances[instance][1]["D"][0])
            table = truth_table(compile_expression(text, names | {n for n, _ in extra}), definitions, check_labels)
            if known.get(net) == table:
                say(f"{say_prefix}{label}: D on {net} is {text}")
            else:
                say(f"{say_prefix}{label}: D on {net} is not {text}")
                failed.append(label)
        if failed:
            raise Failure(f"{say_prefix}{len(failed)} registers take another next state: {' '.join(failed)}")

    lines = [f"set eco_net({prefix}{name}) {{{database_name(net)}}}" for name, net in found.items()]
    lines += [f"set eco_inverted({prefix}{name}) {int(inverted)}" for name, inverted in inversions.items()]
    for label, (instance, pin, net, inverted) in sources.items():
        lines.append(f"set eco_register({prefix}{label}) {{{{{database_name(instance)}}} {pin} {{{database_name(net)}}}"
                     f" {int(inverted)}}}")
    for name, (kept, moved) in parts.items():
        lines.append(f"set eco_kept({prefix}{name}) {tcl_list((database_name(i), p) for i, p in kept)}")
        lines.append(f"set eco_moved({prefix}{name}) {tcl_list((database_name(i), p) for i, p in moved)}")
    return lines


def main():
    options = parse_options()
    rounds = value_sets(options.each)

    # read the netlist and the Liberty of its cells
    say(f"reading {options.netlist}")
    netlist = Netlist(options.netlist)
    say(f"{len(netlist.instances)} instances")
    used = {cell for cell, _ in netlist.instances.values()}
    cells = read_liberty(kit_libraries(options.kit, options.corner) + options.liberty, used)
    design = Design(netlist, cells)
    say(f"{len(design.functions)} cell functions parsed")

    lines = []
    for values in rounds:
        lines += match(design, options, values)

    if options.tcl:
        Path(options.tcl).write_text("\n".join(lines) + "\n")
        say(f"wrote {options.tcl}")
    say("done")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"eco_match: FAIL {failure}", file=sys.stderr, flush=True)
        sys.exit(1)
