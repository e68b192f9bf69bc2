#!/usr/bin/env python3
import argparse
import random
import re
import sys
from collections import defaultdict

PATTERNS = 16384
HELD_LOW = ("scan_en", "test_mode")
SCAN_PINS = {"SCD", "SCE"}


# LIBERTY
def read_liberty(paths):
    """Output functions and pin directions by cell."""
    functions = defaultdict(dict)
    directions = defaultdict(dict)
    for path in paths:
        cell = None
        pin = None
        with open(path) as channel:
            for line in channel:
                found = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    pin = None
                    continue
                found = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found and cell:
                    pin = found.group(2)
                    continue
                found = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
                if found and cell and pin:
                    directions[cell][pin] = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    functions[cell][pin] = found.group(1)
    return functions, directions


DESCRIPTION = 'Logic of a metal-only ECO, read from the patched synthesis against the released netlist.'
DETAIL = (
    'Both netlists are simulated on the same random patterns, with every register output, input '
    "port and macro output as a free variable, scan enable and test mode held low. A register's "
    'next state is the function at its data pin, taken through the clock gate that clocks it. '
    'The registers whose next state differs between the two netlists, and those that only the '
    'patched one has, are the logic to change. For each net that feeds that logic in the '
    'patched netlist, the released nets with the same function (or its complement) are listed, '
    'nearest to the changed registers first. With --edits, the edit list of the ECO stage is '
    "applied to the released netlist, and every register's next state and every output port "
    "must then equal the patched netlist's. The patterns are random, so this screens the list "
    'before layout; the routed result is proved by the equivalence check. '
)

def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression, text, "eval")


# NETLIST
class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        body = text[text.index("module jtr_top"):]
        header = body[:body.index(";")]
        self.ports = {}
        for kind, rest in re.findall(r"^\s*(input|output)\s+(.*?);", body, re.M):
            found = re.match(r"(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)", rest.strip())
            if not found:
                continue
            name = found.group(3).lstrip("\\")
            if found.group(1) is None:
                self.ports[name] = kind
            else:
                high, low = int(found.group(1)), int(found.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = kind
        del header
        self.cells = {}
        self.assigns = []
        for found in re.finditer(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;", body, re.M):
            self.assigns.append((found.group(1).lstrip("\\"), found.group(2).lstrip("\\")))
        for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.S | re.M):
            master, name, connections = found.groups()
            if master in ("module", "input", "output", "wire", "assign", "endmodule"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections):
                pins[pin] = net.strip().lstrip("\\")
            self.cells[name.lstrip("\\")] = [master, pins]
        self.directions = directions
        self.index()

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_output(self, master, pin):
        table = self.directions.get(master)
        if table is None:
            raise SystemExit(f"eco_table: no Liberty for {master}")
        base = re.sub(r"\[\d+\]$", "", pin)
        direction = table.get(pin, table.get(base))
        if direction is None:
            raise SystemExit(f"eco_table: {master} has no pin {pin} in Liberty")
        return direction == "output"


def is_register(master):
    return re.match(r"sg13g2_s?dfrbpq?_", master) is not None


def is_clock_gate(master):
    return re.match(r"sg13g2_s?lgcp_", master) is not None


def register_key(name):
    """A register's name without the suffix that synthesis adds."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# SIMULATION
class Simulation:
    def __init__(self, netlist, functions, leaves):
        self.netlist = netlist
        self.functions = functions
        self.leaves = leaves
        self.values = {}
        self.mask = (1 << PATTERNS) - 1
        self.compiled = {}
        for net, other in netlist.assigns:
            self.values.setdefault(net, None)
        self.assign_map = dict(netlist.assigns)

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = random.getrandbits(PATTERNS)
        return self.leaves[key]

    def net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values and self.values[current] is not None:
                stack.pop()
                continue
            value, missing = self.try_net(current)
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = value
            stack.pop()
        return self.values[net]

    def try_net(self, net):
        if net in ("1'b0", "1'h0"):
            return 0, []
        if net in ("1'b1", "1'h1"):
            return self.mask, []
        if net in self.assign_map:
            source = self.assign_map[net]
            if source in self.values and self.values[source] is not None:
                return self.values[source], []
            if source in ("1'b0", "1'b1", "1'h0", "1'h1"):
                return self.try_net(source)[0], []
            return None, [source]
        if net in HELD_LOW:
            return 0, []
        if net in self.netlist.ports and self.netlist.ports[net] == "input":
            return self.leaf(("port", net)), []
        if net not in self.netlist.driver:
            return self.leaf(("floating", net)), []
        name, pin = self.netlist.driver[net]
        master, pins = self.netlist.cells[name]
        if is_register(master):
            return self.leaf(("register", register_key(name))), []
        if is_clock_gate(master) or master.startswith("RM_") or master == "jtr_path":
            return self.leaf(("macro", name, pin)), []
        text = self.functions[master].get(pin)
        if text is None or text in ("IQ", "IQN"):
            return self.leaf(("macro", name, pin)), []
        if text.strip() in ("0", "1"):
            return (self.mask if text.strip() == "1" else 0), []
        if text not in self.compiled:
            self.compiled[text] = compile_function(text)
        names, code = self.compiled[text]
        missing = [pins[n] for n in names if pins.get(n) is not None and not self.ready(pins[n])]
        if missing:
            return None, missing
        scope = {n: self.values_of(pins.get(n)) for n in names}
        return eval(code, {}, scope) & self.mask, []

    def ready(self, net):
        if net in ("1'b0", "1'b1", "1'h0", "1'h1") or net in HELD_LOW:
            return True
        return net in self.values and self.values[net] is not None

    def values_of(self, net):
        if net is None:
            return 0
        if net in ("1'b0", "1'h0") or net in HELD_LOW:
            return 0
        if net in ("1'b1", "1'h1"):
            return self.mask
        return self.values[net]

    def clock_enable(self, register):
        """The enable of the clock gate on a register's clock, or all ones."""
        master, pins = self.netlist.cells[register]
        net = pins.get("CLK")
        enable = self.mask
        for _ in range(64):
            if net is None or net not in self.netlist.driver:
                return enable
            name, pin = self.netlist.driver[net]
            gate_master, gate_pins = self.netlist.cells[name]
            if is_clock_gate(gate_master):
                gate = self.net(gate_pins["GATE"])
                test = self.net(gate_pins["SCE"]) if "SCE" in gate_pins else 0
                enable &= gate | test
                net = gate_pins.get("CLK")
                continue
            inputs = [p for p in gate_pins if not self.netlist.is_output(gate_master, p)]
            if len(inputs) != 1:
                return enable
            net = gate_pins[inputs[0]]
        return enable

    def next_states(self):
        states = {}
        for name, (master, pins) in self.netlist.cells.items():
            if not is_register(master):
                continue
            key = register_key(name)
            data = self.net(pins["D"])
            enable = self.clock_enable(name)
            current = self.leaf(("register", key))
            reset = self.net(pins["RESET_B"]) if "RESET_B" in pins else self.mask
            states[key] = ((data & enable) | (current & ~enable & self.mask)) & reset
        for port, kind in self.netlist.ports.items():
            if kind == "output" and not port.startswith("scan_out"):
                states[("port", port)] = self.net(port)
        for name, (master, pins) in self.netlist.cells.items():
            if master.startswith("RM_") or master == "jtr_path":
                for pin, net in pins.items():
                    if not self.netlist.is_output(master, pin) and not pin.startswith("scan"):
                        states[("macro input", name, pin)] = self.net(net)
        return states


# EDITS
def apply_edits(netlist, path):
    """Applies the ECO stage's edit list: connect and move lines, then register names."""
    renames = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] in ("connect", "move") and len(words) == 5:
            cell, pin, before, net = words[1:]
            if cell not in netlist.cells:
                raise SystemExit(f"eco_table: {path}:{number}: no cell {cell}")
            if netlist.cells[cell][1].get(pin, "-") != before:
                raise SystemExit(f"eco_table: {path}:{number}: {cell}/{pin} is on {netlist.cells[cell][1].get(pin, '-')}, not {before}")
            netlist.cells[cell][1][pin] = net
        elif words[0] == "register" and len(words) == 3:
            renames.append((number, words[1], words[2]))
        else:
            raise SystemExit(f"eco_table: {path}:{number}: cannot read '{line}'")
    for number, cell, register in renames:
        if cell not in netlist.cells:
            raise SystemExit(f"eco_table: {path}:{number}: no cell {cell}")
        netlist.cells[register] = netlist.cells.pop(cell)
    netlist.index()


def unused(netlist, key):
    """A register of the released netlist whose output reads nothing, such as a spare flop."""
    if not isinstance(key, str):
        return False
    cells = [n for n in netlist.cells if register_key(n) == key and is_register(netlist.cells[n][0])]
    return bool(cells) and all(not netlist.loads.get(netlist.cells[n][1].get("Q"), []) for n in cells)


# REPORT
def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, epilog=DETAIL)
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--edits")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=13)
    arguments = parser.parse_args()

    random.seed(arguments.seed)
    functions, directions = read_liberty(arguments.liberty)
    released = Netlist(arguments.released, directions)
    patched = Netlist(arguments.patched, directions)
    if arguments.edits:
        apply_edits(released, arguments.edits)

    leaves = {}
    released_sim = Simulation(released, functions, leaves)
    patched_sim = Simulation(patched, functions, leaves)
    released_states = released_sim.next_states()
    patched_states = patched_sim.next_states()

    lines = []
    changed = sorted((k for k in patched_states if k in released_states and patched_states[k] != released_states[k]), key=str)
    added = sorted((k for k in patched_states if k not in released_states), key=str)
    dropped = sorted((k for k in released_states if k not in patched_states and not unused(released, k)), key=str)
    lines.append(f"patterns {PATTERNS}, seed {arguments.seed}")
    lines.append(f"released {arguments.released}{' with ' + arguments.edits if arguments.edits else ''}")
    lines.append(f"patched {arguments.patched}")
    lines.append(f"compared {len(patched_states)} next states and outputs")
    for key in changed:
        lines.append(f"changed {key}")
    for key in added:
        lines.append(f"added {key}")
    for key in dropped:
        lines.append(f"only released {key}")

    if not arguments.edits:
        # Functions that feed the changed logic in the patched netlist, matched to released nets.
        signature_nets = defaultdict(list)
        mask = released_sim.mask
        for net in list(released.driver) + [p for p, k in released.ports.items() if k == "input"]:
            value = released_sim.net(net)
            signature_nets[value].append((net, "same"))
            signature_nets[value ^ mask].append((net, "complement"))
        targets = []
        for key in changed + added:
            if isinstance(key, str):
                register = next(n for n in patched.cells if register_key(n) == key and is_register(patched.cells[n][0]))
                targets.append((key, patched.cells[register][1]["D"]))
        seen = set()
        for key, net in targets:
            stack = [(net, 0)]
            while stack:
                current, depth = stack.pop()
                if current in seen or depth > 4:
                    continue
                seen.add(current)
                value = patched_sim.net(current)
                matches = signature_nets.get(value, [])
                shown = ", ".join(f"{n}{'' if how == 'same' else ' (complement)'}" for n, how in matches[:6])
                more = f" and {len(matches) - 6} more" if len(matches) > 6 else ""
                lines.append(f"feeds {key} depth {depth}: {current} = {shown or 'no released net'}{more}")
                if current in patched.driver and not matches:
                    cell, pin = patched.driver[current]
                    master, pins = patched.cells[cell]
                    if not is_register(master):
                        for other_pin, other in pins.items():
                            if not patched.is_output(master, other_pin):
                                stack.append((other, depth + 1))

    verdict = "PASS" if not (changed or added or dropped) else "DIFFERS"
    if arguments.edits:
        lines.append(f"eco-table: {verdict}: the edited released netlist {'equals' if verdict == 'PASS' else 'differs from'} the patched synthesis on every pattern")
    with open(arguments.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines[:80]))
    if arguments.edits and verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
