# Net match for a functional ECO

import argparse
import ast
import re
import sys
from pathlib import Path

from netlist_text import instance_pins, tokens

STATES = 5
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
    # The database escapes the brackets of a name that Verilog writes as an escaped identifier.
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

    def simulate(self, registers):
        # Give every net whose support lies within the registers its truth table.
        count = len(registers)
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


# ---- report ----

def tcl_list(items):
    return "{" + " ".join("{" + " ".join("{" + part + "}" for part in item) + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser(description="Find the nets of a netlist that compute given functions of a few registers.")
    parser.add_argument("netlist")
    parser.add_argument("--kit", help="folder of the kit's run-time Liberty copies, read at one corner")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--liberty", action="append", default=[], help="further Liberty files")
    parser.add_argument("--register", action="append", required=True, metavar="NAME=INSTANCE")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=EXPRESSION")
    parser.add_argument("--find", action="append", default=[], metavar="NAME=EXPRESSION",
                        help="exactly one net must match")
    parser.add_argument("--look", action="append", default=[], metavar="NAME=EXPRESSION",
                        help="at most one net may match")
    parser.add_argument("--absent", action="append", default=[], metavar="NAME=EXPRESSION",
                        help="no net may match")
    parser.add_argument("--loads", action="append", default=[], metavar="NAME=split|next|use",
                        help="part the loads of a found net by whether they reach only the next-state pins, and"
                        " require some of the others (split), or that all (next) or none (use) reach only them")
    parser.add_argument("--next-state", default="", metavar="NAME,...",
                        help="registers whose D pins take the next state")
    parser.add_argument("--stop", action="append", default=[], metavar="NAME",
                        help="a found net that counts as a next-state pin when loads are parted")
    parser.add_argument("--tcl", help="write the results as Tcl variables")
    options = parser.parse_args()

    registers = []
    for item in options.register:
        label, _, instance = item.partition("=")
        if not instance:
            raise Failure(f"--register {item}: give NAME=INSTANCE")
        registers.append((label, instance))
    if len(registers) > STATES:
        raise Failure(f"{len(registers)} registers given; the tables hold {STATES}")
    labels = [label for label, _ in registers]

    # read the netlist and the Liberty of its cells
    say(f"reading {options.netlist}")
    netlist = Netlist(options.netlist)
    say(f"{len(netlist.instances)} instances")
    for label, instance in registers:
        if instance not in netlist.instances:
            raise Failure(f"no instance {instance} in {options.netlist}")
    used = {cell for cell, _ in netlist.instances.values()}
    cells = read_liberty(kit_libraries(options.kit, options.corner) + options.liberty, used)
    design = Design(netlist, cells)
    say(f"{len(design.functions)} cell functions parsed")

    # compile the target functions
    definitions = []
    names = set(labels)
    for item in options.define:
        name, _, text = item.partition("=")
        definitions.append((name, compile_expression(text, names)))
        names.add(name)
    targets = []
    for kind in ("find", "look", "absent"):
        for item in getattr(options, kind):
            name, _, text = item.partition("=")
            if not text:
                raise Failure(f"--{kind} {item}: give NAME=EXPRESSION")
            targets.append((kind, name, text, truth_table(compile_expression(text, names), definitions, labels)))

    # simulate and match
    known, sources = design.simulate(registers)
    say(f"{len(known)} nets depend on the {len(registers)} registers alone")
    found = {}
    errors = []
    for kind, name, text, table in targets:
        matches = sorted(net for net, value in known.items() if value == table and design.drivers.get(net))
        say(f"{name} = {text}: {len(matches)} net(s) {' '.join(matches)}")
        if kind == "find" and len(matches) != 1:
            errors.append(f"{name}: {len(matches)} nets match, exactly one must")
        elif kind == "look" and len(matches) > 1:
            errors.append(f"{name}: {len(matches)} nets match ({' '.join(matches)}), at most one may")
        elif kind == "absent" and matches:
            errors.append(f"{name}: {len(matches)} nets match, none may")
        found[name] = matches[0] if len(matches) == 1 else ""
    if errors:
        raise Failure("; ".join(errors))

    # part the loads of the split nets
    next_state = set()
    for label in filter(None, options.next_state.split(",")):
        if label not in dict(registers):
            raise Failure(f"--next-state names {label}, which is no register")
        next_state.add((dict(registers)[label], "D"))
    parts = {}
    for item in options.loads:
        name, _, rule = item.partition("=")
        if rule not in ("split", "next", "use"):
            raise Failure(f"--loads {item}: give NAME=split, NAME=next or NAME=use")
        if not found.get(name):
            raise Failure(f"--loads {name}: no net was found for it")
        stops = set()
        for stop in options.stop:
            if not found.get(stop):
                raise Failure(f"--stop {stop}: no net was found for it")
            stops.add(found[stop])
        kept, moved, mixed = design.split_loads(found[name], next_state, stops)
        for load, pin in kept:
            say(f"{name}: {load}/{pin} reaches only next-state pins{' or stop nets' if stops else ''}")
        for load, pin in moved:
            say(f"{name}: {load}/{pin} is another use")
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

    if options.tcl:
        lines = [f"set eco_net({name}) {{{net}}}" for name, net in found.items()]
        for label, (instance, pin, net, inverted) in sources.items():
            lines.append(f"set eco_register({label}) {{{{{database_name(instance)}}} {pin} {{{net}}} {int(inverted)}}}")
        for name, (kept, moved) in parts.items():
            lines.append(f"set eco_kept({name}) {tcl_list((database_name(i), p) for i, p in kept)}")
            lines.append(f"set eco_moved({name}) {tcl_list((database_name(i), p) for i, p in moved)}")
        Path(options.tcl).write_text("\n".join(lines) + "\n")
        say(f"wrote {options.tcl}")
    say("done")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"eco_match: FAIL {failure}", file=sys.stderr, flush=True)
        sys.exit(1)
