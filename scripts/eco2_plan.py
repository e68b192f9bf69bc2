#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_table import Netlist, read_liberty  # noqa: E402

MAX_FANOUT = 8
PREFIX = "eco2_"
DIODE = "sg13g2_antennanp"

# THE LOGIC
# Kinds are the spare cells of a cluster: flop, mux, nand, nor, inv, aoi, oai, xor, buffer.
# A pin takes a new net (new:NAME), a 1.2 signal through any of its buffer copies (signal:NET), a
# 1.2 net itself (net:NET), the clock leaf of a register (leaf:CELL), or its cluster's tie (tie).
LOGIC = [
    {
        "name": "hold",
        "function": "HOLD register, written by a CTRL write, cleared by the synchronized configuration reset",
        "kind": "flop",
        "near": "u_regfile.run$_DFFE_PP_",
        "pins": {"D": "new:hold_next", "CLK": "leaf:u_regfile.run$_DFFE_PP_", "RESET_B": "signal:_00632_",
                 "Q": "new:hold"},
        "scan_after": "u_regfile.run$_DFFE_PP_",
        "register": "u_regfile.hold",
    },
    {
        "name": "hold_enable",
        "function": "next HOLD: req_wdata[1] at a CTRL write, else HOLD (S is the write's complement)",
        "kind": "mux",
        "with": "hold",
        "pins": {"A0": "signal:u_axi_slave.req_wdata[1]", "A1": "new:hold", "S": "signal:_18434_", "X": "new:hold_next"},
    },
    {
        "name": "loop_update",
        "function": "loop filter update: ea_valid, or 0 while HOLD is 1 (A1 stays on its tie)",
        "kind": "mux",
        "near": "u_decouple.ea_valid$_DFF_PP0_",
        "pins": {"A0": "net:u_decouple.ea_valid", "A1": "tie", "S": "new:hold", "X": "new:loop_update"},
        "loads_from": "u_decouple.ea_valid",
    },
    {
        "name": "ctrl_select_n",
        "function": "not (top register space and index 0)",
        "kind": "nand",
        "near": "u_regfile.ack_rdata[1]$_DFFE_PP_",
        "pins": {"A": "signal:_00674_", "B": "signal:_17754_", "Y": "new:ctrl_select_n"},
    },
    {
        "name": "ctrl_load",
        "function": "a top read of CTRL loads the read data (B is the top load's complement)",
        "kind": "nor",
        "with": "ctrl_select_n",
        "pins": {"A": "new:ctrl_select_n", "B": "signal:_00990_", "Y": "new:ctrl_load"},
    },
    {
        "name": "readback",
        "function": "read data bit 1: HOLD at a CTRL read, else the 1.2 logic",
        "kind": "mux",
        "with": "ctrl_select_n",
        "pins": {"A0": "net:_17818_", "A1": "new:hold", "S": "new:ctrl_load", "X": "new:ack_rdata_1"},
        "loads_from": "_17818_",
    },
]

SPARE_KINDS = {
    "flop": "flop", "mux": "mux", "nand": "nand", "nor": "nor", "inv": "inv", "aoi": "aoi", "oai": "oai",
    "xor": "xor", "buffer": "buffer",
}


# LAYOUT
def read_def(path):
    text = open(path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for found in re.finditer(r"-\s+(\S+)\s+(\S+)((?:\s+\+\s+\w+(?:\s+\w+)?)*?)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
        name = found.group(1).replace("\\", "")
        places[name] = (found.group(2), int(found.group(4)) / 1000.0, int(found.group(5)) / 1000.0)
    return places


DESCRIPTION = 'Spare cells and nets for the loop hold ECO, chosen on the routed 1.2 top.'
DETAIL = (
    'The logic below comes from comparing the synthesis of the patched RTL with the 1.2 netlist '
    "(scripts/eco_table.py): one new register, the gating of the loop filter's update, and bit "
    "1 of the register file's read data. Each function is given here with the 1.2 signals it "
    'reads. For each one the script picks the nearest spare cluster that still has the cells, '
    'and for each signal the copy (the net or a buffer of it) nearest to the spare pin with '
    'room for one more load. It writes the edit list that the ECO stage applies and the table '
    'for the plan. '
)

def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, epilog=DETAIL)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    functions, directions = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist, directions)
    places = read_def(arguments.def_path)

    def place(cell):
        if cell not in places:
            raise SystemExit(f"eco2_plan: {cell} is not placed in {arguments.def_path}")
        return places[cell][1:]

    def loads(net):
        return [(c, p) for c, p in netlist.loads.get(net, []) if netlist.cells[c][0] != DIODE]

    # SPARE CLUSTERS
    clusters = defaultdict(dict)
    for cell in netlist.cells:
        found = re.match(r"spare_(\d+)_([a-z]+)(\d?)$", cell)
        if found and found.group(2) != "tie":
            clusters[int(found.group(1))].setdefault(found.group(2), []).append(cell)
    centres = {}
    for number, kinds in clusters.items():
        points = [place(c) for cells in kinds.values() for c in cells]
        centres[number] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    if not clusters:
        raise SystemExit("eco2_plan: no spare clusters in the netlist")

    taken = set()
    chosen = {}
    cluster_of = {}

    def take(kind, cluster):
        for cell in sorted(clusters[cluster].get(kind, [])):
            if cell not in taken:
                taken.add(cell)
                return cell
        return None

    for item in LOGIC:
        if "with" in item:
            cluster = cluster_of[item["with"]]
            cell = take(item["kind"], cluster)
            if cell is None:
                raise SystemExit(f"eco2_plan: cluster {cluster} has no free {item['kind']} for {item['name']}")
        else:
            target = place(item["near"])
            cell = None
            for _, cluster in sorted((distance(centres[n], target), n) for n in clusters):
                needed = [other["kind"] for other in LOGIC if other.get("with") == item["name"]] + [item["kind"]]
                free = defaultdict(int)
                for kind in needed:
                    free[kind] += 1
                if all(len([c for c in clusters[cluster].get(k, []) if c not in taken]) >= count for k, count in free.items()):
                    cell = take(item["kind"], cluster)
                    break
            if cell is None:
                raise SystemExit(f"eco2_plan: no cluster holds the cells for {item['name']}")
        chosen[item["name"]] = cell
        cluster_of[item["name"]] = int(re.match(r"spare_(\d+)_", cell).group(1))

    # SIGNAL COPIES
    def copies(net):
        """The net and every buffer copy of it, through chains of buffers."""
        found = [net]
        stack = [net]
        while stack:
            current = stack.pop()
            for cell, pin in netlist.loads.get(current, []):
                master, pins = netlist.cells[cell]
                if re.match(r"sg13g2_buf_\d+$", master) and pin == "A":
                    stack.append(pins["X"])
                    found.append(pins["X"])
        return found

    def driver_place(net):
        if net in netlist.driver:
            return place(netlist.driver[net][0])
        raise SystemExit(f"eco2_plan: net {net} has no driver")

    added_loads = defaultdict(int)

    def with_room(nets, point, what):
        best = None
        for net in nets:
            count = len(loads(net)) + added_loads[net]
            if count >= MAX_FANOUT:
                continue
            key = (distance(driver_place(net), point), count, net)
            if best is None or key < best:
                best = key
        if best is None:
            raise SystemExit(f"eco2_plan: no copy of {what} has room for another load")
        added_loads[best[2]] += 1
        return best[2]

    edits = []
    rows = []
    cut = []
    for item in LOGIC:
        cell = chosen[item["name"]]
        point = place(cell)
        master, pins = netlist.cells[cell]
        for pin, source in item["pins"].items():
            kind, _, name = source.partition(":")
            before = pins.get(pin)
            if kind == "new":
                net = PREFIX + name
            elif kind == "net":
                net = name
                added_loads[net] += 1
            elif kind == "signal":
                net = with_room(copies(name), point, name)
            elif kind == "leaf":
                leaf = netlist.cells[name][1]["CLK"]
                net = with_room([leaf], point, f"the clock leaf of {name}")
            elif kind == "tie":
                if not (before or "").endswith("_net") or "tie" not in before:
                    raise SystemExit(f"eco2_plan: {cell}/{pin} is not on a tie")
                rows.append((item["name"], cell, pin, before, "kept on its tie"))
                continue
            else:
                raise SystemExit(f"eco2_plan: unknown source {source}")
            edits.append(f"connect {cell} {pin} {before or '-'} {net}")
            rows.append((item["name"], cell, pin, before or "open", net))
        if "register" in item:
            edits.append(f"register {cell} {item['register']}")
        if "loads_from" in item:
            moved = [(c, p) for c, p in loads(item["loads_from"]) if p not in ("SCD",) and c != cell]
            for load_cell, load_pin in moved:
                new_net = PREFIX + item["pins"]["X"].partition(":")[2]
                edits.append(f"move {load_cell} {load_pin} {item['loads_from']} {new_net}")
                cut.append((item["loads_from"], load_cell, load_pin, new_net))

    # SCAN
    hold_cell = chosen["hold"]
    after = next(item["scan_after"] for item in LOGIC if "scan_after" in item)
    after_q = netlist.cells[after][1]["Q"]
    successors = [(c, p) for c, p in netlist.loads.get(after_q, []) if p == "SCD"]
    if len(successors) != 1:
        raise SystemExit(f"eco2_plan: {after} feeds {len(successors)} scan inputs, not one")
    successor = successors[0][0]
    enable = with_room(copies(netlist.cells[after][1]["SCE"]), place(hold_cell), "the scan enable")
    for pin, net in (("SCD", after_q), ("SCE", enable)):
        edits.append(f"connect {hold_cell} {pin} {netlist.cells[hold_cell][1].get(pin)} {net}")
        rows.append(("hold", hold_cell, pin, netlist.cells[hold_cell][1].get(pin), net))
    edits.append(f"move {successor} SCD {after_q} {PREFIX}hold")
    cut.append((after_q, successor, "SCD", PREFIX + "hold"))
    chain_text = open(arguments.chains).read()
    if re.search(r"^\s+" + re.escape(after.replace("[", "\\[").replace("]", "\\]")) + r"\s*$", chain_text, re.M) is None:
        raise SystemExit(f"eco2_plan: {after} is not in {arguments.chains}")

    # EDIT LIST
    with open(arguments.edits, "w") as channel:
        channel.write("# Generated by scripts/eco2_plan.py (make top13-plan) from the routed 1.2 top. Do not edit.\n")
        channel.write("# connect CELL PIN FROM TO: a spare pin leaves its tie (or, for an output, no net: -) for net TO;\n")
        channel.write("# move CELL PIN FROM TO: a pin of the 1.2 logic leaves net FROM for net TO;\n")
        channel.write("# register CELL NAME: the spare flop stands for the RTL's register NAME.\n")
        channel.write(f"# scan: {hold_cell} follows {after} in its chain\n")
        for line in edits:
            channel.write(line + "\n")

    # TABLE
    lines = [".. Generated by scripts/eco2_plan.py (make top13-plan) from the routed 1.2 top. Do not edit.", ""]
    lines += [".. list-table:: Spare cells of the loop hold ECO", "   :header-rows: 1", "",
              "   * - Function", "     - Spare cell", "     - Cluster, distance", "     - What it does"]
    for item in LOGIC:
        cell = chosen[item["name"]]
        near = item.get("near") or next(i["near"] for i in LOGIC if i["name"] == item["with"])
        lines += [f"   * - ``{item['name']}``", f"     - ``{cell}`` ({netlist.cells[cell][0]})",
                  f"     - {cluster_of[item['name']]}, {distance(place(cell), place(near)):.0f} um from ``{near}``",
                  f"     - {item['function']}"]
    # Loads of each 1.2 net that gains or loses pins, before and after, antenna diodes aside.
    change = defaultdict(int)
    for line in edits:
        words = line.split()
        if words[0] == "register":
            continue
        if words[3] != "-":
            change[words[3]] -= 1
        change[words[4]] += 1

    def load_text(net):
        if net.startswith(PREFIX) or net == "open":
            return ""
        before = len(loads(net))
        return f" ({before} to {before + change[net]} loads)"

    lines += ["", ".. list-table:: Pins joined", "   :header-rows: 1", "",
              "   * - Function", "     - Pin", "     - 1.2 net", "     - ECO net"]
    for name, cell, pin, before, after_net in rows:
        lines += [f"   * - ``{name}``", f"     - ``{cell}/{pin}``", f"     - ``{before}``",
                  f"     - ``{after_net}``{load_text(after_net) if after_net != 'kept on its tie' else ''}"]
    lines += ["", ".. list-table:: Pins moved off 1.2 nets", "   :header-rows: 1", "",
              "   * - 1.2 net", "     - Pin", "     - ECO net"]
    for net, cell, pin, new_net in cut:
        lines += [f"   * - ``{net}``{load_text(net)}", f"     - ``{cell}/{pin}``", f"     - ``{new_net}``"]
    touched = set()
    for line in edits:
        words = line.split()
        if words[0] == "register":
            continue
        touched.add(words[4])
        if words[3] != "-":
            touched.add(words[3])
    lines += ["", f"Nets whose pins change: {len(touched)} ({len([n for n in touched if n.startswith(PREFIX)])} new).", ""]
    with open(arguments.table, "w") as channel:
        channel.write("\n".join(lines))
    print("\n".join(edits))
    print(f"eco2_plan: {len(edits)} edits, {len(touched)} nets whose pins change: {' '.join(sorted(touched))}")


if __name__ == "__main__":
    main()
