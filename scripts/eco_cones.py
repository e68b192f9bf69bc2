#!/usr/bin/env python3
"""Fan-in cones of the changed registers and ports, from the released and the patched synthesis.

Writes the cones of the patched netlist as a Tcl edit list for the ECO stage, and a summary that
compares them with the released netlist's cones of the same endpoints.
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

DIRECTIONS = {}
SEQUENTIAL = re.compile(r"sg13g2_(s?dfrbp|dlh|dll|dfrbpq|sdfrbpq|slgcp|lgcp)")
TIE = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}


# LIBERTY
def read_directions(paths):
    """Pin directions by cell, with each bus bit and the bus name itself."""
    directions = defaultdict(dict)
    for path in paths:
        cell = None
        pending = []
        with open(path) as channel:
            for line in channel:
                found = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    pending = []
                    continue
                found = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found and cell:
                    pending = [found.group(2)]
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and cell and pending:
                    for name in pending:
                        directions[cell][name] = found.group(1)
                    pending = []
    return directions


def direction(directions, cell, pin):
    pins = directions.get(cell)
    if pins is None:
        raise SystemExit(f"eco_cones: no Liberty for cell {cell}")
    if pin in pins:
        return pins[pin]
    base = re.sub(r"\[\d+\]$", "", pin)
    if base in pins:
        return pins[base]
    raise SystemExit(f"eco_cones: cell {cell} has no pin {pin} in Liberty")


# NETLIST
class Netlist:
    def __init__(self, path):
        self.ports = {}          # bit name -> input or output
        self.vectors = {}        # name -> (msb, lsb)
        self.cells = {}          # instance -> cell
        self.pins = {}           # instance -> {pin bit: net bit}
        self.order = []
        self.read(path)

    def read(self, path):
        with open(path) as channel:
            text = channel.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "wire", "inout"):
                self.declare(words[0], words[1] if len(words) > 1 else "")
            elif words[0] == "assign":
                raise SystemExit(f"eco_cones: {path}: assign statements are not handled: {statement[:80]}")
            else:
                self.instance(statement)

    @staticmethod
    def statements(body):
        """Statements split at semicolons outside escaped names."""
        current = []
        index = 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                current.append(body[index:end] + " ")
                index = end
                continue
            if char == ";":
                yield "".join(current).strip()
                current = []
            else:
                current.append(char)
            index += 1

    def declare(self, kind, rest):
        found = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest.strip())
        names = found.group(3) if found else rest
        for name in [name.strip() for name in names.split(",") if name.strip()]:
            name = name.lstrip("\\").strip()
            if found:
                msb, lsb = int(found.group(1)), int(found.group(2))
                self.vectors[name] = (msb, lsb)
                bits = [f"{name}[{bit}]" for bit in self.range(msb, lsb)]
            else:
                bits = [name]
            if kind in ("input", "output"):
                for bit in bits:
                    self.ports[bit] = kind

    @staticmethod
    def range(msb, lsb):
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def expression(self, text):
        """Net bits of a connection, most significant first."""
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            bits = []
            for item in self.split_items(text[1:text.rindex("}")]):
                bits += self.expression(item)
            return bits
        if text.startswith("\\"):
            return [text[1:].strip()]
        if re.match(r"\d+'[bh]", text):
            raise SystemExit(f"eco_cones: constant connections are not handled: {text}")
        found = re.match(r"([A-Za-z_][\w$]*)\s*\[(\d+)\]$", text)
        if found:
            return [f"{found.group(1)}[{found.group(2)}]"]
        found = re.match(r"([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]$", text)
        if found:
            return [f"{found.group(1)}[{bit}]" for bit in self.range(int(found.group(2)), int(found.group(3)))]
        if text in self.vectors:
            msb, lsb = self.vectors[text]
            return [f"{text}[{bit}]" for bit in self.range(msb, lsb)]
        return [text]

    @staticmethod
    def split_items(text):
        items = []
        current = ""
        index = 0
        while index < len(text):
            char = text[index]
            if char == "\\":
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                current += text[index:end] + " "
                index = end
                continue
            if char == ",":
                items.append(current)
                current = ""
            else:
                current += char
            index += 1
        items.append(current)
        return [item for item in items if item.strip()]

    def instance(self, statement):
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not found:
            raise SystemExit(f"eco_cones: unparsed statement: {statement[:100]}")
        cell, name, connections = found.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)", connections):
            bits = self.expression(expression)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        self.cells[name] = cell
        self.pins[name] = pins
        self.order.append(name)

    def connectivity(self, directions):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("port", port)
        for name in self.order:
            cell = self.cells[name]
            for pin, net in self.pins[name].items():
                if direction(directions, cell, pin) == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco_cones: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, kind in self.ports.items():
            if kind == "output":
                self.loads[port].append(("port", port))


# CONES
def kind_of(netlist, name):
    cell = netlist.cells[name]
    if cell in TIE:
        return "tie"
    if SEQUENTIAL.match(cell):
        return "register"
    if not cell.startswith("sg13g2_"):
        return "macro"
    return "gate"


def cone(netlist, net):
    """Gates of the cone behind a net, and its leaves: (kind, instance or port, pin, net)."""
    gates = []
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in netlist.driver:
            raise SystemExit(f"eco_cones: net {net} has no driver")
        name, pin = netlist.driver[net]
        if name == "port":
            leaves.add(("port", pin, "", net))
            continue
        kind = kind_of(netlist, name)
        if kind in ("register", "macro"):
            leaves.add((kind, name, pin, net))
            continue
        if kind == "tie":
            leaves.add(("tie", name, pin, net))
            continue
        gates.append(name)
        for input_pin, input_net in netlist.pins[name].items():
            if input_net != net and netlist.driver.get(input_net) != (name, input_pin):
                stack.append(input_net)
    return gates, leaves


def signature(netlist, gates, leaves, root):
    """A digest of a cone's structure with gate and internal net names left out."""
    names = {}
    for kind, name, pin, net in leaves:
        names[net] = f"{kind}:{name}:{pin}"
    digests = {}

    def walk(net):
        if net in names:
            return names[net]
        if net in digests:
            return digests[net]
        name, pin = netlist.driver[net]
        digests[net] = "loop"
        inputs = sorted((input_pin, walk(input_net)) for input_pin, input_net in netlist.pins[name].items()
                        if (name, input_pin) != netlist.driver.get(input_net))
        text = f"{netlist.cells[name]}.{pin}({','.join(f'{p}={n}' for p, n in inputs)})"
        digests[net] = hashlib.sha1(text.encode()).hexdigest()
        return digests[net]
    return walk(root)


def matches(name, pattern):
    """A name against a pattern whose only wildcard is *."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def endpoints(netlist, patterns, directions, strict=True):
    """Data inputs of the named registers and the named output ports, as (label, instance, pin, net)."""
    found = []
    for pattern in patterns:
        matched = False
        for name in netlist.order:
            if kind_of(netlist, name) != "register" or netlist.cells[name].startswith("sg13g2_slgcp"):
                continue
            source = name.split("$")[0]
            if matches(source, pattern):
                found.append((source, name, "D", netlist.pins[name]["D"]))
                matched = True
        for port, kind in netlist.ports.items():
            if kind == "output" and matches(port, pattern):
                found.append((port, "port", port, port))
                matched = True
        if not matched and strict:
            raise SystemExit(f"eco_cones: {pattern} matches no register or output port")
    return found


def similar(name, candidates):
    """Candidates by the length of the name they share with name, longest first."""
    def shared(candidate):
        length = 0
        for a, b in zip(name, candidate):
            if a != b:
                break
            length += 1
        return (-length, candidate)
    return sorted(set(candidates), key=shared)


def tcl_word(text):
    return "{" + text + "}"


def db_name(name):
    """A hierarchical name as the layout database holds it, with its brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


# SPLICED NETLIST
def verilog_name(netlist, name):
    base = re.match(r"(.*)\[(\d+)\]$", name)
    if base and base.group(1) in netlist.vectors:
        return name
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def splice(released, patched, new_ends, old_ends, gates, added_registers, prefix, header, path):
    """The released netlist with the patched cones in place of the released ones, and the gates that
    these leave driving nothing swept: the reference of the layout after the same edits."""
    cells = dict(released.cells)
    pins = {name: dict(connections) for name, connections in released.pins.items()}
    order = list(released.order)
    internal = set()
    for gate in gates:
        for pin, net in patched.pins[gate].items():
            if patched.driver.get(net) == (gate, pin):
                internal.add(net)
    for name in added_registers:
        internal.add(patched.pins[name]["Q"])

    def mapped(net):
        if net in internal:
            return prefix + net
        name, pin = patched.driver[net]
        if name == "port":
            return net
        kind = kind_of(patched, name)
        if kind == "tie":
            raise SystemExit(f"eco_cones: constant leaf {net} is not handled")
        if name not in released.pins:
            raise SystemExit(f"eco_cones: leaf {name} is not in the released netlist")
        return released.pins[name][pin]

    for gate in gates:
        cells[prefix + gate] = patched.cells[gate]
        pins[prefix + gate] = {pin: mapped(net) for pin, net in patched.pins[gate].items()}
        order.append(prefix + gate)
    for name in added_registers:
        connections = {}
        for pin, net in patched.pins[name].items():
            if pin in ("D", "Q"):
                connections[pin] = mapped(net)
                continue
            siblings = similar(name, [load[0] for load in patched.loads[net] if load[1] == pin
                                      and load[0] != "port" and load[0] not in added_registers])
            connections[pin] = released.pins[siblings[0]][pin]
        cells[name] = patched.cells[name]
        pins[name] = connections
        order.append(name)
    old_nets = []
    for label, name, pin, net in new_ends:
        if name == "port":
            driver, driver_pin = released.driver[label]
            if not released.cells[driver].startswith("sg13g2_buf_"):
                raise SystemExit(f"eco_cones: output port {label} has no port buffer")
            old_nets.append(pins[driver]["A"])
            pins[driver]["A"] = mapped(net)
        elif label in old_ends:
            old_nets.append(pins[name]["D"])
            pins[name]["D"] = mapped(net)

    # SWEEP
    drivers = {}
    loads = defaultdict(set)
    for name in order:
        for pin, net in pins[name].items():
            if direction(DIRECTIONS, cells[name], pin) == "output":
                drivers[net] = name
            else:
                loads[net].add(name)
    outputs = {port for port, kind in released.ports.items() if kind == "output"}
    removed = set()
    stack = list(old_nets)
    while stack:
        net = stack.pop()
        if loads[net] - removed or net in outputs or net not in drivers:
            continue
        name = drivers[net]
        if name in removed or kind_of_cell(cells[name]) != "gate":
            continue
        if any(loads[other] - removed or other in outputs for pin, other in pins[name].items()
               if direction(DIRECTIONS, cells[name], pin) == "output"):
            continue
        removed.add(name)
        stack += [other for pin, other in pins[name].items() if direction(DIRECTIONS, cells[name], pin) != "output"]

    # WRITE
    used = set()
    lines = [header.rstrip()]
    body = []
    for name in order:
        if name in removed:
            continue
        groups = defaultdict(dict)
        for pin, net in pins[name].items():
            used.add(net)
            found = re.match(r"(\w+)\[(\d+)\]$", pin)
            if found:
                groups[found.group(1)][int(found.group(2))] = net
            else:
                groups[pin] = net
        texts = []
        for pin, net in groups.items():
            if isinstance(net, dict):
                bits = ", ".join(verilog_name(released, net[index]) for index in sorted(net, reverse=True))
                texts.append(f"    .{pin}({{ {bits} }})")
            else:
                texts.append(f"    .{pin}({verilog_name(released, net)})")
        body.append(f"  {cells[name]} {verilog_name(released, name)} (\n" + ",\n".join(texts) + "\n  );")
    for net in sorted(used):
        if net in released.ports:
            continue
        lines.append(f"  wire {verilog_name(released, net)};")
    with open(path, "w") as channel:
        channel.write("\n".join(lines + body) + "\nendmodule\n")
    return len(removed)


def kind_of_cell(cell):
    if cell in TIE:
        return "tie"
    if SEQUENTIAL.match(cell):
        return "register"
    if not cell.startswith("sg13g2_"):
        return "macro"
    return "gate"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--endpoint", action="append", required=True, help="register source name or port, * allowed")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--splice", help="also write the released netlist with the patched cones in place")
    args = parser.parse_args()
    global DIRECTIONS

    directions = read_directions(args.liberty)
    DIRECTIONS = directions
    released = Netlist(args.released)
    patched = Netlist(args.patched)
    released.connectivity(directions)
    patched.connectivity(directions)

    new_ends = endpoints(patched, args.endpoint, directions)
    old_ends = {label: end for end in endpoints(released, args.endpoint, directions, strict=False) for label in [end[0]]}

    # PATCHED CONES
    gates = []
    leaves = set()
    rows = []
    for label, name, pin, net in new_ends:
        cone_gates, cone_leaves = cone(patched, net)
        gates += [gate for gate in cone_gates if gate not in gates]
        leaves |= cone_leaves
        old = old_ends.get(label)
        if old is None:
            status = "added"
            old_size = 0
        else:
            old_gates, old_leaves = cone(released, old[3])
            same = signature(released, old_gates, old_leaves, old[3]) == signature(patched, cone_gates, cone_leaves, net)
            status = "same" if same else "changed"
            old_size = len(old_gates)
        rows.append((label, status, old_size, len(cone_gates)))

    added_registers = [name for label, name, pin, net in new_ends if pin == "D" and label not in old_ends]
    for name in added_registers:
        for pin, net in patched.pins[name].items():
            if pin in ("D", "Q", "CLK"):
                continue
            driver = patched.driver.get(net)
            if driver is None:
                raise SystemExit(f"eco_cones: {name}/{pin} is undriven")

    # RELEASED CONES
    # Gates of the released cones that nothing outside them reads: the sweep's lower bound, since the
    # layout adds its own buffers to them.
    old_gates = set()
    for label, end in old_ends.items():
        old_gates |= set(cone(released, end[3])[0])
    exclusive = set()
    changed = True
    while changed:
        changed = False
        for gate in old_gates - exclusive:
            outputs = [net for pin, net in released.pins[gate].items() if released.driver.get(net) == (gate, pin)]
            readers = [load for net in outputs for load in released.loads[net]]
            ends = {(end[1], end[2]) for end in old_ends.values()}
            if all(load[0] in exclusive or (load[0], load[1]) in ends or
                   (load[0] == "port" and load[1] in old_ends) for load in readers):
                exclusive.add(gate)
                changed = True
    removed_ties = [label for label, end in old_ends.items() if end[1] == "port"
                    and released.driver.get(end[3], ("", ""))[0] in released.cells
                    and kind_of(released, released.driver[end[3]][0]) == "tie"]

    # EDIT LIST
    lines = ["# Generated by scripts/eco_cones.py from", f"# {args.released} and {args.patched}"]
    internal = set()
    for gate in gates:
        for pin, net in patched.pins[gate].items():
            if patched.driver.get(net) == (gate, pin):
                internal.add(net)
    for name in added_registers:
        internal.add(patched.pins[name]["Q"])
    for name in added_registers:
        lines.append(f"eco_register {tcl_word(db_name(name))} {patched.cells[name]}")
    for gate in gates:
        lines.append(f"eco_gate {tcl_word(db_name(args.prefix + gate))} {patched.cells[gate]}")
    for kind, name, pin, net in sorted(leaves):
        if net in internal:
            continue
        lines.append(f"eco_leaf {tcl_word(db_name(net))} {kind} {tcl_word(name if kind == 'port' else db_name(name))} {tcl_word(pin)}")
    clock_siblings = {}
    for name in added_registers:
        for pin, net in sorted(patched.pins[name].items()):
            if pin in ("D", "Q"):
                continue
            siblings = similar(name, [load[0] for load in patched.loads[net] if load[1] == pin
                                      and load[0] != "port" and load[0] not in added_registers])
            if not siblings:
                raise SystemExit(f"eco_cones: {name}/{pin} has no released register on its net")
            if pin == "CLK":
                # The added registers of one clock net share one sibling, and so one new leaf.
                sibling = clock_siblings.setdefault(net, siblings[0])
                lines.append(f"eco_clock {tcl_word(db_name(name))} {tcl_word(db_name(sibling))}")
            else:
                lines.append(f"eco_sibling {tcl_word(db_name(name))} {pin} {{{' '.join(tcl_word(db_name(sibling)) for sibling in siblings[:12])}}}")
    for gate in gates:
        for pin, net in sorted(patched.pins[gate].items()):
            lines.append(f"eco_connect {tcl_word(db_name(args.prefix + gate))} {pin} {tcl_word(db_name(net))}")
    for name in added_registers:
        lines.append(f"eco_connect {tcl_word(db_name(name))} D {tcl_word(db_name(patched.pins[name]['D']))}")
        lines.append(f"eco_connect {tcl_word(db_name(name))} Q {tcl_word(db_name(patched.pins[name]['Q']))}")
    for label, name, pin, net in new_ends:
        if name == "port":
            lines.append(f"eco_port {tcl_word(label)} {tcl_word(db_name(net))}")
        elif label in old_ends:
            lines.append(f"eco_endpoint {tcl_word(db_name(name))} D {tcl_word(db_name(net))}")
    with open(args.tcl, "w") as channel:
        channel.write("\n".join(lines) + "\n")

    swept = None
    if args.splice:
        with open(args.released) as channel:
            text = channel.read()
        first = re.search(r"^\s*(wire|sg13g2_|RM_|jtr_path)", text, re.M)
        header = text[:first.start()]
        swept = splice(released, patched, new_ends, old_ends, gates, added_registers, args.prefix, header, args.splice)

    # SUMMARY
    counts = defaultdict(int)
    for row in rows:
        counts[row[1]] += 1
    with open(args.summary, "w") as channel:
        channel.write(f"endpoints: {len(rows)} ({counts['added']} added, {counts['changed']} changed, {counts['same']} same)\n")
        channel.write(f"patched cones: {len(gates)} gates, {len(added_registers)} added registers, "
                      f"{len([leaf for leaf in leaves if leaf[3] not in internal])} leaves\n")
        channel.write(f"released cones: {len(old_gates)} gates, {len(exclusive)} read by nothing else, "
                      f"{len(removed_ties)} tied ports\n")
        if swept is not None:
            channel.write(f"spliced netlist: {len(gates)} gates and {len(added_registers)} registers added, {swept} gates swept\n")
        for label, status, old_size, new_size in rows:
            channel.write(f"endpoint {label}: {status}, released cone {old_size} gates, patched cone {new_size} gates\n")
    print(open(args.summary).read().split("endpoint ")[0].strip())


if __name__ == "__main__":
    sys.exit(main())
