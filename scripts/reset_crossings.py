#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{what} {path} is missing")
    try:
        return path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRun(f"{what} {path} is unreadable: {error}")


# LIBERTY

LIBERTY_TOKEN = re.compile(r'(\s+|\\\r?\n)|(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"\\]+)', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def flag(self, name):
        return self.attrs.get(name, "").strip().lower() == "true"


def liberty_tokens(text, path):
    tokens = []
    line = 1
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise CannotRun(f"{path}:{line}: unreadable text {text[position:match.start()][:20]!r}")
        position = match.end()
        _, _, string, punct, word = match.groups()
        if string is not None:
            tokens.append(("str", string[1:-1], line))
        elif punct is not None:
            tokens.append(("punct", punct, line))
        elif word is not None:
            tokens.append(("word", word, line))
        line += match.group(0).count("\n")
    if position != len(text):
        raise CannotRun(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
    tokens.append(("end", "", line))
    return tokens


def parse_liberty_body(tokens, index, group, path, outermost):
    while True:
        kind, text, line = tokens[index]
        if kind == "end":
            if outermost:
                return index
            raise CannotRun(f"{path}:{line}: group {group.kind} ({', '.join(group.args)}) of line {group.line} "
                            f"is not closed")
        if kind == "punct" and text == "}":
            if outermost:
                raise CannotRun(f"{path}:{line}: '}}' closes no group")
            return index + 1
        if kind != "word":
            raise CannotRun(f"{path}:{line}: unparsed {text!r}")
        name = text
        next_kind, next_text, _ = tokens[index + 1]
        if next_kind == "punct" and next_text == ":":
            # A simple attribute ends at its semicolon or, in some macro libraries, at the end of its line.
            index += 2
            value = []
            while not (tokens[index][0] == "punct" and tokens[index][1] == ";"):
                item_kind, item, item_line = tokens[index]
                if value and item_line > line:
                    break
                if item_kind == "end" or (item_kind == "punct" and item in "{}") or item_line > line:
                    raise CannotRun(f"{path}:{line}: attribute {name} has no value")
                value.append(item)
                index += 1
            else:
                index += 1
            group.attrs[name] = " ".join(value)
        elif next_kind == "punct" and next_text == "(":
            index += 2
            args = []
            current = []
            while True:
                item_kind, item, _ = tokens[index]
                if item_kind == "end" or (item_kind == "punct" and item in "{};("):
                    raise CannotRun(f"{path}:{line}: {name} has no closing ')'")
                if item_kind == "punct" and item == ")":
                    break
                if item_kind == "punct" and item == ",":
                    args.append("".join(current))
                    current = []
                else:
                    current.append(item)
                index += 1
            if current or args:
                args.append("".join(current))
            index += 1
            item_kind, item, _ = tokens[index]
            if item_kind == "punct" and item == "{":
                child = Group(name, args, line)
                group.groups.append(child)
                index = parse_liberty_body(tokens, index + 1, child, path, False)
            else:
                group.complex.setdefault(name, []).append(args)
                if item_kind == "punct" and item == ";":
                    index += 1
        else:
            raise CannotRun(f"{path}:{line}: unparsed {name!r} {next_text!r}")


# Liberty's order: ! and ' first, then ^, then & * and juxtaposition, then | +.
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])\b|([!'^&*|+()]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise ValueError(f"function {text!r} does not parse at {text[position:]!r}")
        name, constant, operator = match.groups()
        tokens.append(("var", name) if name else ("const", int(constant)) if constant else ("op", operator))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(("end", None))
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_operand(token):
        return token[0] in ("var", "const") or token == ("op", "(") or token == ("op", "!")

    def unary():
        token = take()
        if token == ("op", "!"):
            node = ("not", unary())
        elif token == ("op", "("):
            node = either()
            if take() != ("op", ")"):
                raise ValueError(f"function {text!r} misses ')'")
        elif token[0] in ("var", "const"):
            node = token
        else:
            raise ValueError(f"function {text!r} has {token[1]!r} where an operand belongs")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = unary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, unary())
        return node

    def both():
        node = exclusive()
        while True:
            if peek() in (("op", "&"), ("op", "*")):
                take()
                node = ("and", node, exclusive())
            elif starts_operand(peek()):
                node = ("and", node, exclusive())
            else:
                return node

    def either():
        node = both()
        while peek() in (("op", "|"), ("op", "+")):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if peek()[0] != "end":
        raise ValueError(f"function {text!r} has trailing {peek()[1]!r}")
    return tree


def function_vars(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(function_vars(child) for child in tree[1:]))


def truth_table(tree, inputs):
    rows = 1 << len(inputs)
    full = (1 << rows) - 1
    masks = {}
    for position, name in enumerate(inputs):
        masks[name] = sum(1 << row for row in range(rows) if row >> position & 1)

    def value(node):
        kind = node[0]
        if kind == "var":
            return masks[node[1]]
        if kind == "const":
            return full if node[1] else 0
        if kind == "not":
            return full ^ value(node[1])
        left, right = value(node[1]), value(node[2])
        return left & right if kind == "and" else left | right if kind == "or" else left ^ right

    return value(tree)


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.problem = None
        self.bits = {}                     # pin -> bit names, most significant first
        self.direction = {}                # bit -> input or output
        self.functions = {}                # output -> (inputs, truth table)
        self.data = []
        self.clock = []
        self.asserted = {}                 # asynchronous pin -> value that asserts it
        self.outputs = []
        self.cache = {}

    def evaluate(self, output, known_mask, known_value):
        key = (output, known_mask, known_value)
        if key in self.cache:
            return self.cache[key]
        inputs, table = self.functions[output]
        rows = [row for row in range(1 << len(inputs)) if row & known_mask == known_value]
        values = {table >> row & 1 for row in rows}
        if len(values) == 1:
            result = (values.pop(), ())
        else:
            depends = tuple(position for position in range(len(inputs))
                            if not known_mask >> position & 1
                            and any(table >> row & 1 != table >> (row | 1 << position) & 1
                                    for row in rows if not row >> position & 1))
            result = (None, depends)
        self.cache[key] = result
        return result


def bus_bits(name, group, types, path):
    type_name = group.attrs.get("bus_type")
    if type_name not in types:
        raise CannotRun(f"{path}:{group.line}: bus {name} has no known bus_type")
    first, last = types[type_name]
    step = 1 if last >= first else -1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def build_cell(group, types, path):
    cell = Cell(group.args[0])
    functions = {}
    pin_groups = {}
    for child in group.groups:
        if child.kind == "pin":
            for name in child.args:
                direction = child.attrs.get("direction", "").strip()
                if direction == "internal":
                    continue
                cell.bits[name] = [name]
                cell.direction[name] = direction
                pin_groups[name] = child
                text = child.attrs.get("function")
                if direction == "output" and text is not None:
                    functions[name] = text
        elif child.kind == "bus":
            name = child.args[0]
            direction = child.attrs.get("direction", "").strip()
            cell.bits[name] = bus_bits(name, child, types, path)
            for bit in cell.bits[name]:
                cell.direction[bit] = direction
            pin_groups[name] = child
    for name, direction in cell.direction.items():
        if direction not in ("input", "output"):
            cell.problem = f"pin {name} has direction {direction or 'none'}"
            return cell
    inputs = sorted(bit for bit, direction in cell.direction.items() if direction == "input")
    outputs = sorted(bit for bit, direction in cell.direction.items() if direction == "output")
    sequential = [child for child in group.groups if child.kind in ("ff", "latch")]
    if "clock_gating_integrated_cell" in group.attrs:
        cell.kind = "gate"
        cell.data = [name for name, pin in pin_groups.items()
                     if pin.flag("clock_gate_enable_pin") or pin.flag("clock_gate_test_pin")]
        cell.clock = [name for name, pin in pin_groups.items() if pin.flag("clock_gate_clock_pin")]
        cell.outputs = [name for name, pin in pin_groups.items() if pin.flag("clock_gate_out_pin")]
        if len(cell.clock) != 1 or len(cell.outputs) != 1 or not cell.data:
            cell.problem = "clock gate without one clock pin, one output and an enable"
        return cell
    if any(child.kind == "memory" for child in group.groups):
        cell.kind = "macro"
        return cell
    if len(sequential) > 1:
        cell.problem = "more than one ff or latch group"
        return cell
    if sequential:
        state = sequential[0]
        states = set(state.args)
        roles = {"ff": ("next_state", "clocked_on"), "latch": ("data_in", "enable")}[state.kind]
        try:
            data = parse_function(state.attrs[roles[0]])
            clock = parse_function(state.attrs[roles[1]])
            cell.data = sorted(function_vars(data))
            cell.clock = sorted(function_vars(clock))
            for role in ("clear", "preset"):
                if role not in state.attrs:
                    continue
                tree = parse_function(state.attrs[role])
                names = sorted(function_vars(tree))
                table = truth_table(tree, names)
                for position, name in enumerate(names):
                    forced = [value for value in (0, 1)
                              if all(table >> row & 1 for row in range(1 << len(names))
                                     if (row >> position & 1) == value)]
                    cell.asserted[name] = forced[0] if len(forced) == 1 else None
            for name in outputs:
                if name not in functions or not function_vars(parse_function(functions[name])) <= states:
                    cell.problem = f"output {name} is not a function of the state alone"
                    return cell
        except (KeyError, ValueError) as error:
            cell.problem = f"state group does not parse: {error}"
            return cell
        cell.kind = "register"
        cell.outputs = outputs
        return cell
    if any(child.kind == "statetable" for child in group.groups):
        cell.problem = "state table without a clock gate attribute"
        return cell
    for name in outputs:
        if name not in functions:
            cell.problem = f"output {name} has no function"
            return cell
        try:
            tree = parse_function(functions[name])
        except ValueError as error:
            cell.problem = str(error)
            return cell
        names = sorted(function_vars(tree))
        if not set(names) <= set(inputs):
            cell.problem = f"output {name} is a function of {', '.join(sorted(set(names) - set(inputs)))}"
            return cell
        cell.functions[name] = (tuple(names), truth_table(tree, names))
    cell.kind = "logic" if outputs else "passive"
    cell.outputs = outputs
    return cell


def read_liberty(paths):
    cells = {}
    for path in paths:
        tokens = liberty_tokens(read_text(path, "Liberty"), path)
        root = Group("", [], 0)
        parse_liberty_body(tokens, 0, root, path, True)
        libraries = [group for group in root.groups if group.kind == "library"]
        if len(libraries) != 1:
            raise CannotRun(f"{path} holds {len(libraries)} library groups")
        types = {}
        for group in libraries[0].groups:
            if group.kind == "type":
                try:
                    types[group.args[0]] = (int(group.attrs["bit_from"]), int(group.attrs["bit_to"]))
                except (KeyError, ValueError):
                    raise CannotRun(f"{path}:{group.line}: type {group.args[0]} has no bit_from and bit_to")
        count = 0
        for group in libraries[0].groups:
            if group.kind == "cell":
                cells[group.args[0]] = build_cell(group, types, path)
                count += 1
        if not count:
            raise CannotRun(f"{path} holds no cells")
    return cells


# NETLIST

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=\#])
""", re.S | re.X)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1",
            "tri", "always", "initial", "generate", "parameter", "localparam", "function", "task", "specify"}


def verilog_name(name):
    return name if SIMPLE_NAME.match(name) and name not in KEYWORDS else f"\\{name} "


def constant_bits(text, where):
    match = re.match(r"^(\d*)'[sS]?([bBoOdDhH])(.+)$", text)
    if not match:
        raise CannotRun(f"{where}: plain number {text} where a net belongs")
    width = int(match.group(1)) if match.group(1) else 32
    digits = match.group(3).replace("_", "").lower()
    if any(digit in "xz?" for digit in digits):
        raise CannotRun(f"{where}: constant {text} is not 0 or 1")
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
    return [value >> position & 1 for position in range(width - 1, -1, -1)]


class Netlist:
    def __init__(self, path):
        self.path = str(path)
        self.text = read_text(path, "netlist")
        self.digest = hashlib.sha256(self.text.encode()).hexdigest()[:12]
        self.tokens = []
        line = 1
        position = 0
        for match in VERILOG_TOKEN.finditer(self.text):
            if match.start() != position:
                raise CannotRun(f"{self.path}:{line}: unparsed text {self.text[position:match.start()][:30]!r}")
            position = match.end()
            kind = match.lastgroup
            if kind not in ("space", "comment"):
                value = match.group(0)
                if kind == "escaped":
                    value = value[1:]
                self.tokens.append((kind, value, line, match.start(), match.end()))
            line += match.group(0).count("\n")
        if position != len(self.text):
            raise CannotRun(f"{self.path}:{line}: unparsed text {self.text[position:position + 30]!r}")
        self.tokens.append(("end", "", line, len(self.text), len(self.text)))
        self.index = 0
        self.name = None
        self.vectors = {}
        self.scalars = set()
        self.direction = {}
        self.port_order = []
        self.instances = []                # (type, name, [(pin, expression)], line, start, end)
        self.assigns = []
        self.parse()

    def where(self, token=None):
        token = token or self.tokens[self.index]
        return f"{self.path}:{token[2]}"

    def cut_short(self):
        module = f"the module {self.name}" if self.name else "the netlist"
        return CannotRun(f"{self.where()}: {module} has no endmodule")

    def take(self, expected=None):
        token = self.tokens[self.index]
        if token[0] == "end":
            raise self.cut_short()
        if expected is not None and token[1] != expected:
            raise CannotRun(f"{self.where(token)}: unparsed, {expected!r} expected, {token[1]!r} found")
        self.index += 1
        return token

    def take_name(self):
        token = self.tokens[self.index]
        if token[0] == "end":
            raise self.cut_short()
        if token[0] not in ("name", "escaped") or (token[0] == "name" and token[1] in KEYWORDS):
            raise CannotRun(f"{self.where(token)}: unparsed, a name expected, {token[1]!r} found")
        self.index += 1
        return token[1]

    def peek(self):
        if self.tokens[self.index][0] == "end":
            raise self.cut_short()
        return self.tokens[self.index][1]

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.tokens[self.index]
        self.index += 1
        self.take(":")
        low = self.tokens[self.index]
        self.index += 1
        self.take("]")
        if high[0] != "number" or low[0] != "number" or not high[1].isdigit() or not low[1].isdigit():
            raise CannotRun(f"{self.where(high)}: unparsed range")
        return int(high[1]), int(low[1])

    def declare(self, name, span, line):
        if span is None:
            if name in self.vectors:
                raise CannotRun(f"{self.path}:{line}: {name} declared as a vector and a scalar")
            self.scalars.add(name)
        else:
            if name in self.scalars or self.vectors.get(name, span) != span:
                raise CannotRun(f"{self.path}:{line}: {name} declared twice with different widths")
            self.vectors[name] = span

    def parse(self):
        if self.tokens[0][1] != "module":
            raise CannotRun(f"{self.where()}: unparsed, the netlist does not begin with a module")
        self.take("module")
        self.name = self.take_name()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                self.port_order.append(self.take_name())
                if self.peek() != ")":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.tokens[self.index]
            if token[0] == "end":
                raise self.cut_short()
            word = token[1] if token[0] == "name" else None
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout"):
                self.take()
                if self.peek() == "wire":
                    self.take()
                span = self.parse_range()
                while True:
                    name = self.take_name()
                    self.declare(name, span, token[2])
                    self.direction[name] = word
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif word == "wire":
                self.take()
                span = self.parse_range()
                while True:
                    self.declare(self.take_name(), span, token[2])
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif word == "assign":
                self.take()
                while True:
                    left = self.parse_expression()
                    self.take("=")
                    right = self.parse_expression()
                    self.assigns.append((left, right, token[2]))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif token[0] in ("name", "escaped") and word not in KEYWORDS:
                self.parse_instance()
            else:
                raise CannotRun(f"{self.where(token)}: unparsed statement beginning {token[1]!r}")
        if self.tokens[self.index][0] != "end":
            raise CannotRun(f"{self.where()}: text after endmodule (one module a netlist)")
        for name in self.port_order:
            if name not in self.direction:
                raise CannotRun(f"{self.path}: port {name} has no direction")
        for name, span in self.vectors.items():
            for key in self.vector_bits(name, span):
                if key in self.scalars:
                    raise CannotRun(f"{self.path}: net {key} is both a bit of {name} and a name of its own")

    def parse_instance(self):
        start_token = self.tokens[self.index]
        cell = self.take_name()
        if self.peek() == "#":
            raise CannotRun(f"{self.where()}: unparsed, instance parameters")
        name = self.take_name()
        self.take("(")
        connections = []
        while self.peek() != ")":
            if self.peek() != ".":
                raise CannotRun(f"{self.where()}: unparsed, connection by position in {name}")
            self.take(".")
            pin = self.take_name()
            self.take("(")
            expression = None if self.peek() == ")" else self.parse_expression()
            self.take(")")
            connections.append((pin, expression))
            if self.peek() != ")":
                self.take(",")
        self.take(")")
        end_token = self.take(";")
        self.instances.append((cell, name, connections, start_token[2], start_token[3], end_token[4]))

    def parse_expression(self):
        token = self.tokens[self.index]
        if token[1] == "{" and token[0] == "punct":
            self.take("{")
            first = self.tokens[self.index]
            if first[0] == "number" and self.tokens[self.index + 1][1] == "{":
                self.index += 1
                self.take("{")
                parts = [self.parse_expression()]
                while self.peek() == ",":
                    self.take(",")
                    parts.append(self.parse_expression())
                self.take("}")
                self.take("}")
                return ("repeat", int(first[1]), parts, token[2])
            parts = [self.parse_expression()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.parse_expression())
            self.take("}")
            return ("join", parts, token[2])
        if token[0] == "number":
            self.index += 1
            return ("const", constant_bits(token[1], self.where(token)), token[2])
        name = self.take_name()
        select = None
        if self.peek() == "[":
            self.take("[")
            high = self.take()
            low = None
            if self.peek() == ":":
                self.take(":")
                low = self.take()
            self.take("]")
            if high[0] != "number" or not high[1].isdigit() or (low and (low[0] != "number" or not low[1].isdigit())):
                raise CannotRun(f"{self.where(token)}: unparsed select of {name}")
            select = (int(high[1]), int(low[1]) if low else int(high[1]), low is not None)
        return ("ref", name, select, token[2])

    @staticmethod
    def vector_bits(name, span):
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def resolve(self, expression):
        kind = expression[0]
        if kind == "const":
            return list(expression[1])
        if kind == "join":
            return [bit for part in expression[1] for bit in self.resolve(part)]
        if kind == "repeat":
            return [bit for _ in range(expression[1]) for part in expression[2] for bit in self.resolve(part)]
        _, name, select, line = expression
        if name in self.vectors:
            span = self.vectors[name]
            if select is None:
                return self.vector_bits(name, span)
            high, low, _ = select
            if not (min(span) <= high <= max(span) and min(span) <= low <= max(span)):
                raise CannotRun(f"{self.path}:{line}: {name}[{high}:{low}] is outside [{span[0]}:{span[1]}]")
            return self.vector_bits(name, (high, low))
        if select is not None:
            raise CannotRun(f"{self.path}:{line}: select of {name}, which is no vector")
        if name not in self.scalars:
            raise CannotRun(f"{self.path}:{line}: net {name} is not declared")
        return [name]

    def port_bits(self):
        bits = []
        for name in self.port_order:
            keys = self.vector_bits(name, self.vectors[name]) if name in self.vectors else [name]
            bits.extend((key, self.direction[name]) for key in keys)
        return bits

    def text_of(self, key):
        match = re.match(r"^(.*)\[(\d+)\]$", key)
        if match and match.group(1) in self.vectors:
            return f"{verilog_name(match.group(1))}[{match.group(2)}]"
        return verilog_name(key)


def partition_cell(netlist):
    cell = Cell(netlist.name)
    cell.kind = "partition"
    for name in netlist.port_order:
        if netlist.direction[name] == "inout":
            raise CannotRun(f"{netlist.path}: port {name} is inout")
        keys = netlist.vector_bits(name, netlist.vectors[name]) if name in netlist.vectors else [name]
        cell.bits[name] = keys
        for key in keys:
            cell.direction[key] = netlist.direction[name]
    return cell


# DESIGN

class Instance:
    def __init__(self, name, cell, line):
        self.name = name
        self.cell = cell
        self.line = line
        self.pins = {}                     # bit -> net


BUFFER = Cell("assign")
BUFFER.kind = "logic"
BUFFER.bits = {"A": ["A"], "Y": ["Y"]}
BUFFER.direction = {"A": "input", "Y": "output"}
BUFFER.functions = {"Y": (("A",), 0b10)}
BUFFER.outputs = ["Y"]


def register_name(instance):
    return re.sub(r"\$_[A-Za-z0-9_]*_$", "", instance)


class Design:
    def __init__(self, netlist, cells, blackboxes):
        self.netlist = netlist
        self.name = netlist.name
        self.nets = []
        self.net_index = {}
        self.instances = []
        self.driver = {}                   # net -> (instance, bit); instance None for an input port or constant
        self.loads = {}                    # net -> [(instance, bit)]; instance None for an output port
        self.inputs = {}                   # port bit -> net
        self.outputs = {}
        self.constant = {}                 # net -> 0 or 1 from the netlist's own constants
        for key, direction in netlist.port_bits():
            if direction == "inout":
                raise CannotRun(f"{netlist.path}: port {key} is inout")
            net = self.net(key)
            if direction == "input":
                self.drive(net, None, key, netlist.path)
                self.inputs[key] = net
            else:
                self.loads.setdefault(net, []).append((None, key))
                self.outputs[key] = net
        for cell_name, name, connections, line, _, _ in netlist.instances:
            where = f"{netlist.path}:{line}"
            cell = cells.get(cell_name) or blackboxes.get(cell_name)
            if cell is None:
                raise CannotRun(f"{where}: cell {cell_name} of {name} is in no Liberty read")
            if cell.problem:
                raise CannotRun(f"{where}: cell {cell_name} of {name} can't be modelled: {cell.problem}")
            instance = Instance(name, cell, line)
            index = len(self.instances)
            self.instances.append(instance)
            seen = set()
            for pin, expression in connections:
                if pin not in cell.bits:
                    raise CannotRun(f"{where}: {cell_name} has no pin {pin}")
                if pin in seen:
                    raise CannotRun(f"{where}: pin {pin} of {name} connected twice")
                seen.add(pin)
                if expression is None:
                    continue
                bits = netlist.resolve(expression)
                if len(bits) != len(cell.bits[pin]):
                    raise CannotRun(f"{where}: pin {pin} of {name} takes {len(cell.bits[pin])} bits, {len(bits)} given")
                for bit, item in zip(cell.bits[pin], bits):
                    net = self.constant_net(item) if isinstance(item, int) else self.net(item)
                    if cell.direction[bit] == "output":
                        if isinstance(item, int):
                            raise CannotRun(f"{where}: output {bit} of {name} tied to a constant")
                        self.drive(net, index, bit, where)
                    else:
                        self.loads.setdefault(net, []).append((index, bit))
                    instance.pins[bit] = net
            if cell.kind == "logic":
                for output in cell.outputs:
                    for bit in cell.functions[output][0]:
                        if bit not in instance.pins:
                            raise CannotRun(f"{where}: input {bit} of {name} is not connected")
            if cell.kind in ("register", "gate"):
                for bit in cell.data + cell.clock + list(cell.asserted):
                    if bit not in instance.pins:
                        raise CannotRun(f"{where}: pin {bit} of {name} is not connected")
        for left, right, line in netlist.assigns:
            where = f"{netlist.path}:{line}"
            left_bits, right_bits = netlist.resolve(left), netlist.resolve(right)
            if len(left_bits) != len(right_bits) or any(isinstance(bit, int) for bit in left_bits):
                raise CannotRun(f"{where}: assign with unequal widths or a constant on the left")
            for target, source in zip(left_bits, right_bits):
                instance = Instance(f"assign {target}", BUFFER, line)
                index = len(self.instances)
                self.instances.append(instance)
                source_net = self.constant_net(source) if isinstance(source, int) else self.net(source)
                target_net = self.net(target)
                instance.pins = {"A": source_net, "Y": target_net}
                self.loads.setdefault(source_net, []).append((index, "A"))
                self.drive(target_net, index, "Y", where)
        for net, loads in self.loads.items():
            if net not in self.driver:
                instance, bit = loads[0]
                reader = "an output port" if instance is None else f"{self.instances[instance].name}/{bit}"
                raise CannotRun(f"{netlist.path}: net {self.nets[net]} has no driver and is read by {reader}")
        self.order_logic()
        self.assign_sources()

    def net(self, key):
        if key not in self.net_index:
            self.net_index[key] = len(self.nets)
            self.nets.append(key)
        return self.net_index[key]

    def constant_net(self, value):
        key = f"1'b{value}"
        if key not in self.net_index:
            net = self.net(key)
            self.driver[net] = (None, key)
            self.constant[net] = value
        return self.net_index[key]

    def drive(self, net, instance, bit, where):
        if net in self.driver:
            raise CannotRun(f"{where}: net {self.nets[net]} has more than one driver")
        self.driver[net] = (instance, bit)

    def order_logic(self):
        logic = [index for index, instance in enumerate(self.instances) if instance.cell.kind == "logic"]
        waiting = {}
        readers = {}
        for index in logic:
            instance = self.instances[index]
            count = 0
            for bit, net in instance.pins.items():
                if instance.cell.direction[bit] != "input":
                    continue
                source = self.driver[net][0]
                if source is not None and self.instances[source].cell.kind == "logic":
                    count += 1
                    readers.setdefault(source, []).append(index)
            waiting[index] = count
        ready = [index for index in logic if waiting[index] == 0]
        self.logic_order = []
        while ready:
            index = ready.pop()
            self.logic_order.append(index)
            for reader in readers.get(index, []):
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(self.logic_order) != len(logic):
            stuck = sorted(self.instances[index].name for index in logic if waiting[index] > 0)
            raise CannotRun(f"{self.netlist.path}: combinational loop through {len(stuck)} cells, "
                            f"among them {', '.join(stuck[:5])}")

    def assign_sources(self):
        self.source_bit = {}
        self.source_name = []
        for net, (instance, bit) in sorted(self.driver.items()):
            if net in self.constant:
                continue
            if instance is None:
                name = bit
            else:
                cell = self.instances[instance].cell
                if cell.kind == "logic":
                    continue
                if cell.kind == "register":
                    name = register_name(self.instances[instance].name)
                else:
                    name = f"{self.instances[instance].name}/{bit}"
            self.source_bit[net] = len(self.source_name)
            self.source_name.append(name)
        self.registers = [index for index, instance in enumerate(self.instances) if instance.cell.kind == "register"]
        self.gates = [index for index, instance in enumerate(self.instances) if instance.cell.kind == "gate"]

    def register(self, index):
        return register_name(self.instances[index].name)

    def q_bits(self, index):
        instance = self.instances[index]
        bits = 0
        for bit in instance.cell.outputs:
            net = instance.pins.get(bit)
            if net is not None and net in self.source_bit:
                bits |= 1 << self.source_bit[net]
        return bits

    def names_of(self, bits):
        names = []
        position = 0
        while bits:
            if bits & 1:
                names.append(self.source_name[position])
            bits >>= 1
            position += 1
        return names


class Analysis:
    """Values and cone sources of every net, with the given nets held at constants."""

    def __init__(self, design, constants):
        self.design = design
        count = len(design.nets)
        self.value = [None] * count
        self.sources = [0] * count
        for net, bit in design.source_bit.items():
            self.sources[net] = 1 << bit
        for net, value in design.constant.items():
            self.value[net] = value
        for net, value in constants.items():
            self.value[net] = value
            self.sources[net] = 0
        for index in design.logic_order:
            instance = design.instances[index]
            cell = instance.cell
            for output in cell.outputs:
                out = instance.pins.get(output)
                if out is None or out in constants:
                    continue
                inputs = [instance.pins[bit] for bit in cell.functions[output][0]]
                known_mask = known_value = 0
                for position, net in enumerate(inputs):
                    value = self.value[net]
                    if value is not None:
                        known_mask |= 1 << position
                        known_value |= value << position
                value, depends = cell.evaluate(output, known_mask, known_value)
                self.value[out] = value
                bits = 0
                for position in depends:
                    bits |= self.sources[inputs[position]]
                self.sources[out] = bits
        self.gate_memo = {}

    def gates_on_clock(self, net, seen=None):
        if net in self.gate_memo:
            return self.gate_memo[net]
        seen = seen or set()
        if net in seen:
            return frozenset()
        seen.add(net)
        found = set()
        instance, _ = self.design.driver.get(net, (None, None))
        if instance is not None:
            item = self.design.instances[instance]
            if item.cell.kind == "logic":
                for bit, pin_net in item.pins.items():
                    if item.cell.direction[bit] == "input" and self.value[pin_net] is None:
                        found |= self.gates_on_clock(pin_net, seen)
            elif item.cell.kind == "gate":
                found.add(instance)
                found |= self.gates_on_clock(item.pins[item.cell.clock[0]], seen)
        self.gate_memo[net] = frozenset(found)
        return self.gate_memo[net]

    def cone(self, index):
        """Sources that a register samples: its data pins and the enables of its clock gates."""
        instance = self.design.instances[index]
        bits = 0
        for bit in instance.cell.data:
            bits |= self.sources[instance.pins[bit]]
        for clock in instance.cell.clock:
            for gate in self.gates_on_clock(instance.pins[clock]):
                gate_instance = self.design.instances[gate]
                for bit in gate_instance.cell.data:
                    bits |= self.sources[gate_instance.pins[bit]]
        return bits

    def clear_sources(self, index):
        instance = self.design.instances[index]
        bits = 0
        for bit in instance.cell.asserted:
            bits |= self.sources[instance.pins[bit]]
        return bits

    def sinks(self):
        """Every pin that samples or passes on a value: (instance, pin, net, role)."""
        design = self.design
        found = []
        for index, instance in enumerate(design.instances):
            cell = instance.cell
            if cell.kind == "register":
                roles = [(bit, "data") for bit in cell.data] + [(bit, "clock") for bit in cell.clock] \
                    + [(bit, "clear") for bit in cell.asserted]
            elif cell.kind == "gate":
                roles = [(bit, "gate") for bit in cell.data] + [(bit, "clock") for bit in cell.clock]
            elif cell.kind in ("macro", "partition", "passive"):
                roles = [(bit, cell.kind) for bit, direction in cell.direction.items()
                         if direction == "input" and bit in instance.pins]
            else:
                continue
            for bit, role in roles:
                found.append((index, bit, instance.pins[bit], role))
        for key, net in design.outputs.items():
            found.append((None, key, net, "port"))
        return found


def popcount(bits):
    return bin(bits).count("1")


def domain(design, analysis, roots):
    """Registers cleared or preset from the roots, or from the output of a register so cleared."""
    members = set()
    bits = roots
    changed = True
    while changed:
        changed = False
        for index in design.registers:
            if index not in members and analysis.clear_sources(index) & bits:
                members.add(index)
                bits |= design.q_bits(index)
                changed = True
    return members, bits


def trace_back(design, analysis, net):
    """The one source that a net follows through buffers, inverters and gates held open by constants."""
    seen = set()
    while net not in seen:
        seen.add(net)
        instance, bit = design.driver[net]
        if net in design.source_bit:
            return net
        if instance is None:
            return None
        item = design.instances[instance]
        inputs = [item.pins[name] for name in item.cell.functions[bit][0]]
        live = [pin for pin in inputs if analysis.sources[pin]]
        if analysis.value[net] is not None or len(live) != 1 or popcount(analysis.sources[net]) != 1:
            return None
        net = live[0]
    return None


# NAMES

def compress(indices):
    ordered = sorted(indices, reverse=True)
    runs = []
    for index in ordered:
        if runs and runs[-1][1] == index + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in runs)


def group_names(names):
    groups = {}
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            groups.setdefault(match.group(1), set()).add(int(match.group(2)))
        else:
            groups.setdefault(name, set()).add(None)
    result = []
    for base in sorted(groups):
        indices = groups[base]
        if None in indices:
            result.append(base)
            indices = indices - {None}
        if indices:
            result.append(f"{base}[{compress(indices)}]")
    return result


def listed(names, limit=8):
    groups = group_names(names)
    text = ", ".join(groups[:limit])
    if len(groups) > limit:
        text += f" and {len(groups) - limit} more groups"
    return text


def by_register(design, items):
    merged = {}
    for index, bits in items:
        name = design.register(index)
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base = match.group(1) if match else name
        entry = merged.setdefault(base, [[], 0])
        entry[0].append(name)
        entry[1] |= bits
    return [(", ".join(group_names(names)), bits) for _, (names, bits) in sorted(merged.items())]


# CHECK

class Level:
    def __init__(self, design, constants, kept):
        self.design = design
        self.constants = constants
        self.kept_patterns = kept
        self.function = Analysis(design, constants)
        self.kept = [index for index in design.registers
                     if any(design.register(index).startswith(pattern) for pattern in kept)]
        for pattern in kept:
            if not any(design.register(index).startswith(pattern) for index in design.registers):
                raise CannotRun(f"{design.netlist.path}: no register of {design.name} begins with {pattern}")


def function_constants(design, settings, required):
    constants = {}
    applied = []
    for name, value in settings:
        if name in design.inputs:
            constants[design.inputs[name]] = value
            applied.append(f"{name} = {value}")
        elif required:
            raise CannotRun(f"{design.netlist.path}: {design.name} has no input {name} to hold at {value}")
    return constants, applied


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def add(self, text=""):
        self.lines.append(text)

    def fail(self, text):
        self.failures.append(f"FAIL {text}")


def raw_judgement(level, raw_members, raw_bits, report, label):
    design, analysis = level.design, level.function
    sinks = analysis.sinks()
    failing = []
    first_stages = []
    reached = {}
    for index in design.registers:
        if index in raw_members:
            continue
        cone = analysis.cone(index)
        hit = cone & raw_bits
        if not hit:
            continue
        second = first_stage(design, analysis, index, cone, raw_bits, sinks)
        if second is not None:
            first_stages.append((index, second))
        else:
            failing.append((index, hit))
    for instance, bit, net, role in sinks:
        hit = analysis.sources[net] & raw_bits
        if not hit or role in ("data", "clear", "gate"):
            continue
        where = bit if instance is None else f"{design.instances[instance].name}/{bit}"
        reached.setdefault(role, []).append((where, hit))
    for name, bits in by_register(design, failing):
        report.fail(f"raw crossing: {label} {name} takes the raw domain's {listed(design.names_of(bits))}")
    for where, bits in reached.get("clock", []):
        report.fail(f"raw clock: {label} {where} is clocked through the raw domain's {listed(design.names_of(bits))}")
    return first_stages, reached


def first_stage(design, analysis, index, cone, raw_bits, sinks):
    """The second stage, where the register is a synchronizer's first stage."""
    if popcount(cone) != 1 or not cone & raw_bits:
        return None
    q_bits = design.q_bits(index)
    if popcount(q_bits) != 1:
        return None
    readers = [(instance, bit, role) for instance, bit, net, role in sinks if analysis.sources[net] & q_bits]
    if len(readers) != 1 or readers[0][2] != "data":
        return None
    second = readers[0][0]
    if analysis.cone(second) != q_bits or analysis.clear_sources(second) & raw_bits:
        return None
    return second


def asserted(design, analysis, index):
    instance = design.instances[index]
    return any(value is not None and analysis.value[instance.pins[bit]] == value
               for bit, value in instance.cell.asserted.items())


def asserted_value(design, constants, root, members, where):
    """The value of the root that asserts the clear or preset of every member."""
    found = []
    for value in (0, 1):
        analysis = Analysis(design, {**constants, root: value})
        if all(asserted(design, analysis, index) for index in members):
            found.append((value, analysis))
    if len(found) != 1:
        raise CannotRun(f"{where}: no single value of {design.nets[root]} asserts the clear of all "
                        f"{len(members)} registers it clears")
    return found[0]


def kept_judgement(level, reset_root, value, forced, datapath_bits, report, label):
    design = level.design
    failing = []
    qualified = []
    untouched = []
    for index in level.kept:
        before = level.function.cone(index) & datapath_bits
        after = forced.cone(index) & datapath_bits
        if after:
            failing.append((index, after))
        elif before:
            qualified.append((index, before))
        else:
            untouched.append((index, 0))
    for name, bits in by_register(design, failing):
        report.fail(f"unqualified: {label} {name} still takes {listed(design.names_of(bits))} "
                    f"with {design.nets[reset_root]} held at {value}")
    return qualified, untouched


def check(args):
    report = Report()
    cells = read_liberty(args.liberty)
    partition_netlist = Netlist(args.partition)
    top_netlist = Netlist(args.top)
    partition = Design(partition_netlist, cells, {})
    top = Design(top_netlist, cells, {partition_netlist.name: partition_cell(partition_netlist)})
    settings = [(name, int(value)) for name, value in (item.split("=") for item in args.function_mode)]
    top_constants, top_applied = function_constants(top, settings, True)
    partition_constants, partition_applied = function_constants(partition, settings, False)
    top_level = Level(top, top_constants, args.top_kept)
    partition_level = Level(partition, partition_constants, args.partition_kept)
    placements = [index for index, instance in enumerate(top.instances) if instance.cell.kind == "partition"]
    if not placements:
        raise CannotRun(f"{args.top}: {top.name} holds no {partition.name}")
    if args.reset not in top.inputs:
        raise CannotRun(f"{args.top}: {top.name} has no input {args.reset}")
    if args.partition_reset not in partition.inputs:
        raise CannotRun(f"{args.partition}: {partition.name} has no input {args.partition_reset}")
    feedthrough = partition_feedthrough(partition_level)
    if feedthrough:
        name, bits = feedthrough[0]
        raise CannotRun(f"{args.partition}: output {name} follows the inputs {listed(partition.names_of(bits))} "
                        f"without a register, which the top's model of {partition.name} does not carry")

    # RAW DOMAIN, BOTH LEVELS UNTIL NOTHING NEW CROSSES
    raw_inputs = set()
    while True:
        partition_roots = 0
        for key in raw_inputs:
            partition_roots |= 1 << partition.source_bit[partition.inputs[key]]
        partition_raw, partition_raw_bits = domain(partition, partition_level.function, partition_roots)
        raw_outputs = {key for key, net in partition.outputs.items()
                       if partition_level.function.sources[net] & partition_raw_bits}
        # The port itself counts as raw, so that only a synchronizer's first stage may sample it.
        top_roots = 1 << top.source_bit[top.inputs[args.reset]]
        for index in placements:
            instance = top.instances[index]
            for bit, net in instance.pins.items():
                if bit in raw_outputs and net in top.source_bit:
                    top_roots |= 1 << top.source_bit[net]
        top_raw, top_raw_bits = domain(top, top_level.function, top_roots)
        crossing = set()
        for index in placements:
            instance = top.instances[index]
            for bit, net in instance.pins.items():
                if instance.cell.direction[bit] == "input" and top_level.function.sources[net] & top_raw_bits:
                    crossing.add(bit)
        if crossing == raw_inputs:
            break
        raw_inputs = crossing

    top_stages, top_reached = raw_judgement(top_level, top_raw, top_raw_bits, report, top.name)
    partition_stages, partition_reached = raw_judgement(partition_level, partition_raw, partition_raw_bits, report,
                                                        partition.name)

    # PARTITION DATAPATH RESET
    partition_root = partition.inputs[args.partition_reset]
    partition_root_bit = 1 << partition.source_bit[partition_root]
    partition_datapath = [index for index in partition.registers
                          if partition_level.function.clear_sources(index) & partition_root_bit]
    if not partition_datapath:
        raise CannotRun(f"{args.partition}: {args.partition_reset} clears no register")
    partition_value, partition_forced = asserted_value(partition, partition_constants, partition_root,
                                                       partition_datapath, args.partition)
    partition_datapath_bits = 0
    for index in partition_datapath:
        partition_datapath_bits |= partition.q_bits(index)
    datapath_outputs = {key for key, net in partition.outputs.items()
                        if partition_level.function.sources[net] & partition_datapath_bits}

    # TOP DATAPATH RESET
    reset_nets = {top.instances[index].pins.get(args.partition_reset) for index in placements}
    if None in reset_nets:
        raise CannotRun(f"{args.top}: a {partition.name} has no {args.partition_reset} connected")
    roots = {trace_back(top, top_level.function, net) for net in reset_nets}
    if len(roots) != 1 or None in roots:
        raise CannotRun(f"{args.top}: the {args.partition_reset} pins of {partition.name} follow no single "
                        f"register or port")
    top_root = roots.pop()
    top_root_bit = 1 << top.source_bit[top_root]
    top_value = None
    for value in (0, 1):
        analysis = Analysis(top, {**top_constants, top_root: value})
        if all(analysis.value[net] == partition_value for net in reset_nets):
            top_value, top_forced = value, analysis
    if top_value is None:
        raise CannotRun(f"{args.top}: no value of {top.nets[top_root]} asserts {args.partition_reset} "
                        f"of {partition.name}")
    top_datapath = [index for index in top.registers if top_level.function.clear_sources(index) & top_root_bit]
    top_unasserted = [index for index in top_datapath if not asserted(top, top_forced, index)]
    top_datapath_bits = 0
    for index in top_datapath:
        top_datapath_bits |= top.q_bits(index)
    for index in placements:
        instance = top.instances[index]
        for bit in datapath_outputs:
            net = instance.pins.get(bit)
            if net is not None and net in top.source_bit:
                top_datapath_bits |= 1 << top.source_bit[net]
    datapath_inputs = set()
    for index in placements:
        instance = top.instances[index]
        for bit, net in instance.pins.items():
            if instance.cell.direction[bit] == "input" and bit != args.partition_reset \
                    and top_level.function.sources[net] & top_datapath_bits:
                datapath_inputs.add(bit)
    for key in datapath_inputs:
        partition_datapath_bits |= 1 << partition.source_bit[partition.inputs[key]]

    # KEPT REGISTERS
    top_qualified, top_untouched = kept_judgement(top_level, top_root, top_value, top_forced, top_datapath_bits,
                                                  report, top.name)
    partition_qualified, partition_untouched = kept_judgement(
        partition_level, partition_root, partition_value, partition_forced, partition_datapath_bits, report,
        partition.name)

    # AXI RESET, LISTED ONLY
    if args.axi_reset not in top.inputs:
        raise CannotRun(f"{args.top}: {top.name} has no input {args.axi_reset}")
    axi_members, axi_bits = domain(top, top_level.function, 1 << top.source_bit[top.inputs[args.axi_reset]])
    top_sinks = top_level.function.sinks()
    axi_readers = []
    axi_synchronized = 0
    for index in top.registers:
        cone = top_level.function.cone(index)
        if index in axi_members or not cone & axi_bits:
            continue
        second = first_stage(top, top_level.function, index, cone, axi_bits, top_sinks)
        if second is None:
            axi_readers.append(index)
        else:
            axi_synchronized |= top.q_bits(second)
    axi_unreset = [index for index in axi_readers if not (top_level.function.cone(index)
                                                          | top_level.function.clear_sources(index)) & axi_synchronized]

    # REPORT
    add = report.add
    add(f"RESET CROSSINGS of {top.name} and {partition.name}, {args.label}")
    add(f"top: {args.top} (sha256 {top_netlist.digest}), {len(top.instances)} cells, {len(top.registers)} registers, "
        f"{len(top.gates)} clock gates, {len(placements)} placements of {partition.name}")
    add(f"partition: {args.partition} (sha256 {partition_netlist.digest}), {len(partition.instances)} cells, "
        f"{len(partition.registers)} registers, {len(partition.gates)} clock gates")
    for path in args.liberty:
        add(f"liberty: {path}")
    add(f"function mode: {', '.join(top_applied)} in {top.name}; "
        f"{', '.join(partition_applied) or 'none of them'} in {partition.name}")
    add()
    add("RAW DOMAIN")
    add(f"{top.name}: {len(top_raw)} registers cleared or preset from {args.reset} at once: "
        f"{listed([top.register(index) for index in top_raw], 20)}")
    if raw_inputs:
        add(f"{partition.name}: inputs driven from the raw domain in the top: {listed(sorted(raw_inputs), 20)}")
        add(f"{partition.name}: {len(partition_raw)} registers in the raw domain: "
            f"{listed([partition.register(index) for index in partition_raw], 20)}")
    else:
        add(f"{partition.name}: no input is driven from the raw domain, so its registers are outside it")
    for level, stages in ((top_level, top_stages), (partition_level, partition_stages)):
        design = level.design
        for first, second in stages:
            add(f"{design.name}: synchronizer {design.register(first)} -> {design.register(second)}, "
                f"its first stage takes {listed(design.names_of(level.function.cone(first)))} alone")
    for level, members, bits in ((top_level, top_raw, top_raw_bits),
                                 (partition_level, partition_raw, partition_raw_bits)):
        design = level.design
        gated = [(index, level.function.clear_sources(index) & ~bits) for index in sorted(members)
                 if level.function.clear_sources(index) & ~bits]
        for name, others in by_register(design, gated):
            add(f"{design.name}: {name} is cleared from the raw domain through logic that also takes "
                f"{listed(design.names_of(others))}; counted in the raw domain")
    add()
    add("DATAPATH RESET")
    add(f"{top.name}: {args.partition_reset} of every {partition.name} follows {top.names_of(top_root_bit)[0]}, "
        f"asserted with it at {top_value}; it clears {len(top_datapath)} registers of the top")
    if any(top.q_bits(index) & top_root_bit for index in top_raw):
        add(f"{top.name}: note that {top.names_of(top_root_bit)[0]} is itself in the raw domain, so the "
            f"datapath reset is asserted between clk edges")
    if top_unasserted:
        add(f"{top.name}: note that {listed([top.register(index) for index in top_unasserted])} take their clear "
            f"from {top.names_of(top_root_bit)[0]} through logic that does not assert it at {top_value}; their "
            f"outputs still count as datapath state")
    add(f"{partition.name}: {args.partition_reset} asserted at {partition_value} clears "
        f"{len(partition_datapath)} registers; "
        f"outputs they drive: {listed(sorted(datapath_outputs), 12) or 'none'}")
    add(f"{partition.name}: inputs that the top drives from its datapath registers: "
        f"{listed(sorted(datapath_inputs), 12) or 'none'}")
    add()
    add("KEPT REGISTERS")
    for label, level, qualified, untouched in ((top.name, top_level, top_qualified, top_untouched),
                                               (partition.name, partition_level, partition_qualified,
                                                partition_untouched)):
        add(f"{label}: {len(level.kept)} registers under {', '.join(level.kept_patterns)}; "
            f"{len(qualified)} take datapath state through a qualifier, {len(untouched)} take none")
        for name, bits in by_register(level.design, qualified):
            add(f"{label}: qualified {name}: {listed(level.design.names_of(bits), 6)} drop out")
    add()
    add("NOT JUDGED")
    add(f"{args.axi_reset}: {len(axi_members)} registers are cleared from it at once "
        f"({listed([top.register(index) for index in axi_members], 6)}). The AXI reset is not judged, because the "
        f"slave that it clears at once is taken to feed only registers that its synchronized form resets two edges "
        f"later. Of the {len(axi_readers)} registers that take the slave's state, {len(axi_unreset)} never see the "
        f"synchronized form ({listed(top.names_of(axi_synchronized)) or 'none found'}), so it does not reset them: "
        f"{listed([top.register(index) for index in axi_unreset], 10) or 'none'}. That their state is reloaded "
        f"before it is read is not shown here.")
    for label, level, datapath_bits in ((top.name, top_level, top_datapath_bits),
                                        (partition.name, partition_level, partition_datapath_bits)):
        design = level.design
        members = set(top_datapath if design is top else partition_datapath)
        others = [index for index in design.registers
                  if index not in members and index not in level.kept and level.function.cone(index) & datapath_bits]
        add(f"{label}: {len(others)} registers that the datapath reset does not clear, outside the kept set, take "
            f"datapath state ({listed([design.register(index) for index in others], 6) or 'none'}). The kept-register "
            f"rule does not judge them, because their contents are not read again after a restart before new data "
            f"replace them.")
    for label, design, reached in ((top.name, top, top_reached), (partition.name, partition, partition_reached)):
        for role, items in sorted(reached.items()):
            if role == "clock":
                continue
            places = listed([where for where, _ in items], 10)
            if role == "port" and design is partition:
                reason = "the top takes them as the partition's raw outputs"
            else:
                reason = {"port": "they leave the block, and what samples them lies outside these netlists",
                          "macro": "the SRAMs' contents are not read again after a restart",
                          "partition": "the partition is judged with them as its raw inputs",
                          "passive": "the cell has no output"}[role]
            add(f"{label}: the raw domain reaches the {role} pins {places}. They are not judged here, "
                f"because {reason}.")
    for label, design in ((top.name, top), (partition.name, partition)):
        macros = [instance.name for instance in design.instances if instance.cell.kind == "macro"]
        if macros:
            add(f"{label}: the inputs of {len(macros)} SRAMs ({listed(macros, 4)}) are not judged, because their "
                f"contents are not read again after a restart")
    add("Test mode and scan shift are not judged: the netlists are taken in function mode, and scan is stitched "
        "after synthesis.")
    add("Constants are carried through each cell on its own, so a source that only cancels across cells still "
        "counts as reaching a register.")
    add()
    add("FAILURES")
    for line in report.failures:
        add(line)
    if not report.failures:
        add("none")
    add()
    if report.failures:
        verdict = f"reset-crossings: FAIL, {len(report.failures)} failing register groups"
    else:
        verdict = (f"reset-crossings: PASS, {len(top_qualified) + len(partition_qualified)} kept registers qualified, "
                   f"{len(top_stages) + len(partition_stages)} synchronizer first stages")
    add(verdict)
    return report, verdict


def partition_feedthrough(level):
    design = level.design
    input_bits = 0
    for net in design.inputs.values():
        input_bits |= 1 << design.source_bit[net]
    found = []
    for key, net in design.outputs.items():
        bits = level.function.sources[net] & input_bits
        if bits:
            found.append((key, bits))
    return found


def run_check(args):
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    try:
        report, verdict = check(args)
        text = "\n".join(report.lines) + "\n"
        status = 1 if report.failures else 0
        shown = report.failures + [verdict]
    except CannotRun as error:
        verdict = f"reset-crossings: FAIL, cannot run: {error}"
        text = verdict + "\n"
        status = 1
        shown = [verdict]
    out.write_text(text)
    for line in shown:
        print(line)
    return status


# SPOILT INPUTS FOR THE SELFTEST

def spoil(args):
    cells = read_liberty(args.liberty)
    netlist = Netlist(args.netlist)
    blackboxes = {}
    if args.partition:
        partition_netlist = Netlist(args.partition)
        blackboxes[partition_netlist.name] = partition_cell(partition_netlist)
    design = Design(netlist, cells, blackboxes)
    settings = [(name, int(value)) for name, value in (item.split("=") for item in args.function_mode)]
    constants, _ = function_constants(design, settings, False)
    analysis = Analysis(design, constants)
    edits = {}

    for register, pin, net_key in args.reconnect:
        matches = [index for index in design.registers if design.register(index) == register]
        if len(matches) != 1:
            raise CannotRun(f"{len(matches)} registers named {register}")
        if net_key not in design.net_index:
            raise CannotRun(f"no net {net_key}")
        edits.setdefault(matches[0], {})[pin] = netlist.text_of(net_key)

    if args.unqualify:
        if args.reset_port:
            if args.reset_port not in design.inputs:
                raise CannotRun(f"no input {args.reset_port}")
            root = design.inputs[args.reset_port]
        elif args.reset_pin:
            nets = {instance.pins.get(args.reset_pin) for instance in design.instances
                    if instance.cell.kind == "partition"}
            roots = {trace_back(design, analysis, net) for net in nets if net is not None}
            if len(roots) != 1 or None in roots:
                raise CannotRun(f"the placements' {args.reset_pin} follow no single source")
            root = roots.pop()
        else:
            raise CannotRun("--unqualify needs --reset-port or --reset-pin")
        root_bit = 1 << design.source_bit[root]
        members = [index for index in design.registers if analysis.clear_sources(index) & root_bit]
        value, forced = asserted_value(design, constants, root, members, args.netlist)
        tree = {net for net in range(len(design.nets)) if analysis.sources[net] == root_bit}
        kept = [index for index in design.registers
                if any(design.register(index).startswith(pattern) for pattern in args.unqualify)]
        cone_cells = set()
        pending = []
        for index in kept:
            instance = design.instances[index]
            pending.extend(instance.pins[bit] for bit in instance.cell.data)
            for clock in instance.cell.clock:
                for gate in analysis.gates_on_clock(instance.pins[clock]):
                    gate_instance = design.instances[gate]
                    pending.extend(gate_instance.pins[bit] for bit in gate_instance.cell.data)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            instance, _ = design.driver[net]
            if instance is None or design.instances[instance].cell.kind != "logic":
                continue
            cone_cells.add(instance)
            item = design.instances[instance]
            pending.extend(pin_net for bit, pin_net in item.pins.items() if item.cell.direction[bit] == "input")
        for index in sorted(cone_cells):
            item = design.instances[index]
            if any(item.pins.get(output) in tree for output in item.cell.outputs):
                continue
            for bit, net in item.pins.items():
                if item.cell.direction[bit] == "input" and net in tree:
                    edits.setdefault(index, {})[bit] = f"1'b{1 - forced.value[net]}"
        if not any(index in cone_cells for index in edits):
            raise CannotRun(f"no gate on {design.nets[root]} feeds the registers under {', '.join(args.unqualify)}")

    spans = {}
    for cell_name, name, connections, line, start, end in netlist.instances:
        spans[name] = (start, end)
    text = netlist.text
    pieces = []
    position = 0
    for index in sorted(edits, key=lambda index: spans[design.instances[index].name][0]):
        name = design.instances[index].name
        start, end = spans[name]
        block = text[start:end]
        for pin, replacement in sorted(edits[index].items()):
            block, count = re.subn(rf"(\.{re.escape(pin)}\s*\()[^()]*(\))",
                                   lambda match: match.group(1) + replacement + match.group(2), block)
            if count != 1:
                raise CannotRun(f"pin {pin} of {name} not found once in its text")
            print(f"spoil: {name} pin {pin} -> {replacement}")
        pieces.append(text[position:start])
        pieces.append(block)
        position = end
    pieces.append(text[position:])
    Path(args.out).write_text("".join(pieces))
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="Checks the synthesized top and partition for registers that sample the core reset's "
                    "asynchronous clear, and for kept registers that take datapath state without a qualifier.")
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check", help="judge the two netlists and write the report")
    checking.add_argument("--top", required=True)
    checking.add_argument("--partition", required=True)
    checking.add_argument("--liberty", action="append", required=True)
    checking.add_argument("--reset", default="rst_n", help="the top's asynchronous core reset")
    checking.add_argument("--axi-reset", default="s_axi_aresetn")
    checking.add_argument("--partition-reset", default="rst_n", help="the partition's datapath reset port")
    checking.add_argument("--top-kept", action="append", required=True, help="register name prefix, repeatable")
    checking.add_argument("--partition-kept", action="append", required=True)
    checking.add_argument("--function-mode", action="append", default=[], help="INPUT=VALUE, repeatable")
    checking.add_argument("--label", default="synthesized netlists", help="the run, for the report's first line")
    checking.add_argument("--out", required=True)
    spoiling = commands.add_parser("spoil", help="write a spoilt copy of a netlist for the selftest")
    spoiling.add_argument("--netlist", required=True)
    spoiling.add_argument("--partition", help="the partition's netlist, for the top's placements of it")
    spoiling.add_argument("--liberty", action="append", required=True)
    spoiling.add_argument("--function-mode", action="append", default=[])
    resets = spoiling.add_mutually_exclusive_group()
    resets.add_argument("--reset-port", help="the datapath reset as an input of this netlist")
    resets.add_argument("--reset-pin", help="the datapath reset as the pin of the partition's placements")
    spoiling.add_argument("--unqualify", action="append", default=[],
                          help="tie the datapath reset's qualifiers open in the cones of registers with this prefix")
    spoiling.add_argument("--reconnect", nargs=3, action="append", default=[], metavar=("REGISTER", "PIN", "NET"))
    spoiling.add_argument("--out", required=True)
    args = parser.parse_args()
    for item in args.function_mode:
        if not re.match(r"^\w+=[01]$", item):
            parser.error(f"--function-mode {item}: INPUT=0 or INPUT=1 expected")
    if args.command == "check":
        return run_check(args)
    try:
        return spoil(args)
    except CannotRun as error:
        print(f"spoil: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
