#!/usr/bin/env python3
import argparse
import re
import sys

# Cells that pass the clock on. Antenna diodes load a net but are not sinks.
TREE_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
DIODE = "sg13g2_antennanp"
UNITS = {"PF": 1.0, "FF": 1e-3}


class SpefError(Exception):
    pass


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.pins = []             # (pin, direction, cell)
        self.ground = 0.0
        self.coupling = {}         # node of another net: capacitance


def read_spef(path):
    names = {}
    nets = {}
    unit = None
    net = None
    section = None
    try:
        channel = open(path)
    except OSError as error:
        raise SpefError(f"{path}: cannot be read ({error.strerror})")

    def name(token):
        return names.get(token, token) if token.startswith("*") else token

    def node(token):
        if ":" in token:
            owner, pin = token.rsplit(":", 1)
            return f"{name(owner)}:{pin}"
        return name(token)

    with channel:
        for number, line in enumerate(channel, 1):
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "*C_UNIT":
                if len(fields) != 3 or fields[2] not in UNITS:
                    raise SpefError(f"{path}:{number}: unknown capacitance unit: {line.strip()}")
                unit = float(fields[1]) * UNITS[fields[2]]
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*PORTS":
                section = "ports"
            elif head == "*D_NET":
                if len(fields) != 3:
                    raise SpefError(f"{path}:{number}: unparsed net heading: {line.strip()}")
                net = Net(name(fields[1]), float(fields[2]))
                nets[net.name] = net
                section = None
            elif head in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    raise SpefError(f"{path}:{number}: {head} outside a net")
                section = head
            elif head == "*END":
                if net is None:
                    raise SpefError(f"{path}:{number}: *END outside a net")
                net = None
                section = None
            elif section == "map":
                if len(fields) != 2:
                    raise SpefError(f"{path}:{number}: unparsed name map line: {line.strip()}")
                names[head] = fields[1]
            elif section == "*CONN":
                if head == "*P" and len(fields) >= 3:
                    net.pins.append((name(fields[1]), fields[2], None))
                elif head == "*I" and len(fields) >= 5 and fields[3] == "*D":
                    net.pins.append((node(fields[1]), fields[2], fields[4]))
                else:
                    raise SpefError(f"{path}:{number}: unparsed connection in {net.name}: {line.strip()}")
            elif section == "*CAP":
                try:
                    if len(fields) == 3:
                        net.ground += float(fields[2])
                    elif len(fields) == 4:
                        partner = node(fields[2])
                        net.coupling[partner] = net.coupling.get(partner, 0.0) + float(fields[3])
                    else:
                        raise ValueError
                except ValueError:
                    raise SpefError(f"{path}:{number}: unparsed capacitance in {net.name}: {line.strip()}")
            elif section in ("*RES", "ports") or head.startswith("*"):
                continue
            else:
                raise SpefError(f"{path}:{number}: unparsed line: {line.strip()}")
    if net is not None:
        raise SpefError(f"{path}: net {net.name} has no *END")
    if unit is None:
        raise SpefError(f"{path}: no *C_UNIT")
    if not nets:
        raise SpefError(f"{path}: no nets")
    return nets, unit


def pin_nets(nets):
    found = {}
    for net in nets.values():
        for pin, direction, cell in net.pins:
            found[pin] = net.name
    return found


# The partner of a coupling capacitance is a node of another net, an instance pin or a port.
def partner_net(node, nets, pins):
    if node in pins:
        return pins[node]
    owner, _, index = node.rpartition(":")
    if owner in nets and index.isdigit():
        return owner
    if node in nets:
        return node
    raise SpefError(f"coupling to {node}, which belongs to no net")


# The clock nets above the leaves: from the clock port through buffers and inverters, every net
# whose loads are all buffers or inverters. A net that drives a register, clock gate, macro or
# partition pin ends its branch.
def trunk_nets(nets, port):
    start = next((net for net in nets.values() if any(pin == port and cell is None for pin, _, cell in net.pins)), None)
    if start is None:
        raise SpefError(f"no net carries port {port}")
    outputs = {}
    for net in nets.values():
        for pin, direction, cell in net.pins:
            if direction == "O" and cell is not None:
                outputs[pin.rsplit(":", 1)[0]] = net.name
    found = []
    queue = [start.name]
    while queue:
        net = nets[queue.pop(0)]
        loads = [(pin, cell) for pin, direction, cell in net.pins if direction == "I" and cell is not None and cell != DIODE]
        if not loads or not all(TREE_CELL.match(cell) for pin, cell in loads):
            continue
        found.append(net.name)
        for pin, cell in loads:
            instance = pin.rsplit(":", 1)[0]
            if instance not in outputs:
                raise SpefError(f"clock cell {instance} ({cell}) drives no net")
            queue.append(outputs[instance])
    if not found:
        raise SpefError(f"port {port} feeds no buffer or inverter")
    return found


def listed_nets(nets, path, pattern):
    if path:
        try:
            with open(path) as channel:
                wanted = [line.split("#")[0].strip() for line in channel]
        except OSError as error:
            raise SpefError(f"{path}: cannot be read ({error.strerror})")
        wanted = [name for name in wanted if name]
        if not wanted:
            raise SpefError(f"{path}: names no net")
        missing = [name for name in wanted if name not in nets]
        if missing:
            raise SpefError(f"{len(missing)} listed nets not in the parasitics: {', '.join(missing[:5])}")
        return wanted
    found = sorted(name for name in nets if re.fullmatch(pattern, name))
    if not found:
        raise SpefError(f"no net matches {pattern}")
    return found


def driver(net):
    for pin, direction, cell in net.pins:
        if direction == "O" and cell is not None:
            return f"{pin} {cell}"
    for pin, direction, cell in net.pins:
        if cell is None:
            return f"port {pin}"
    return "no driver"


def figures(nets, unit, names, pins):
    rows = {}
    for name in names:
        net = nets[name]
        partners = {}
        for node, value in net.coupling.items():
            other = partner_net(node, nets, pins)
            partners[other] = partners.get(other, 0.0) + value * unit
        coupling = sum(partners.values())
        total = net.total * unit
        if abs(net.ground * unit + coupling - total) > max(1e-6, 1e-3 * total):
            raise SpefError(f"net {name}: ground and coupling add to {net.ground * unit + coupling:.6f} pF, "
                            f"not its total {total:.6f} pF")
        rows[name] = (total, coupling, partners)
    return rows


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


parser = argparse.ArgumentParser()
parser.add_argument("--spef", required=True)
parser.add_argument("--nets", help="a file naming the trunk nets, one a line")
parser.add_argument("--pattern", help="a regular expression that the trunk nets' names match")
parser.add_argument("--port", default="clk", help="the clock port that a traced trunk starts from")
parser.add_argument("--baseline", help="the same layout before a change, to show what coupling it added")
parser.add_argument("--partners", type=int, default=5, help="partner nets shown for each net against the baseline")
parser.add_argument("--out", required=True)
args = parser.parse_args()

lines = []
try:
    nets, unit = read_spef(args.spef)
    pins = pin_nets(nets)
    if args.nets or args.pattern:
        names = listed_nets(nets, args.nets, args.pattern)
        how = f"listed in {args.nets}" if args.nets else f"matching {args.pattern}"
    else:
        names = trunk_nets(nets, args.port)
        how = f"traced from {args.port}, above the leaves"
    rows = figures(nets, unit, names, pins)

    lines.append(f"CLOCK COUPLING {args.spef}")
    lines.append(f"trunk nets: {len(names)}, {how}")
    for name in names:
        total, coupling, partners = rows[name]
        lines.append(f"net {name}: total {total:.4f} pF, coupling {coupling:.4f} pF ({share(coupling, total):.1f}%), "
                     f"{len(partners)} partner nets, driver {driver(nets[name])}")
    total = sum(row[0] for row in rows.values())
    coupling = sum(row[1] for row in rows.values())
    lines.append(f"sum: total {total:.4f} pF, coupling {coupling:.4f} pF ({share(coupling, total):.1f}%)")

    if args.baseline:
        base_nets, base_unit = read_spef(args.baseline)
        base_pins = pin_nets(base_nets)
        common = [name for name in names if name in base_nets]
        base_rows = figures(base_nets, base_unit, common, base_pins)
        lines.append(f"AGAINST {args.baseline}")
        lines.append(f"trunk nets in both: {len(common)} of {len(names)}")
        for name in common:
            total, coupling, partners = rows[name]
            base_total, base_coupling, base_partners = base_rows[name]
            lines.append(f"net {name}: total {base_total:.4f} to {total:.4f} pF ({total - base_total:+.4f}), "
                         f"coupling {base_coupling:.4f} to {coupling:.4f} pF ({coupling - base_coupling:+.4f})")
            gains = sorted(((value - base_partners.get(other, 0.0), other) for other, value in partners.items()), reverse=True)
            for gain, other in gains[:args.partners]:
                if gain <= 0:
                    break
                what = "a net of the baseline" if other in base_nets else "new net"
                lines.append(f"  partner {other}: {partners[other]:.4f} pF ({gain:+.4f}), {what}, driver {driver(nets[other])}")
        # Coupling gained from partner nets that the baseline lacks and from nets of the baseline that moved.
        gained = {"new": [0.0, set()], "baseline": [0.0, set()]}
        for name in common:
            partners = rows[name][2]
            base_partners = base_rows[name][2]
            for other, value in partners.items():
                gain = value - base_partners.get(other, 0.0)
                if gain > 0:
                    kind = "baseline" if other in base_nets else "new"
                    gained[kind][0] += gain
                    gained[kind][1].add(other)
        lines.append(f"gained: {gained['new'][0]:+.4f} pF from {len(gained['new'][1])} new nets, "
                     f"{gained['baseline'][0]:+.4f} pF from {len(gained['baseline'][1])} nets of the baseline")
        base_total = sum(row[0] for row in base_rows.values())
        base_coupling = sum(row[1] for row in base_rows.values())
        now_total = sum(rows[name][0] for name in common)
        now_coupling = sum(rows[name][1] for name in common)
        lines.append(f"sum: total {base_total:.4f} to {now_total:.4f} pF ({now_total - base_total:+.4f}), "
                     f"coupling {base_coupling:.4f} to {now_coupling:.4f} pF ({now_coupling - base_coupling:+.4f})")
    lines.append("END")
except SpefError as error:
    lines.append(f"FAIL {error}")
    print("\n".join(lines))
    with open(args.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    sys.exit(1)

with open(args.out, "w") as channel:
    channel.write("\n".join(lines) + "\n")
print("\n".join(lines))
