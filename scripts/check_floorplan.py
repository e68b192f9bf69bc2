#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
SRAM_CELL = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef", SRAM_CELL + ".lef")
PARTITION_LEF = "build/jtr_path/views/jtr_path.lef"
SCAN_FLOP = "sg13g2_sdfrbp*"

# FLOORPLAN AND SCAN TARGETS
PLAN = {
    "jtr_path": {
        "utilization": (52.0, 1.0),
        "sram_orient": "FS",
        "signal_layers": "Metal1-Metal5",
        "supply_layers": {"Metal1", "Metal5", "TopMetal1"},
        "pin_layers": {"Metal3", "Metal5"},
        "chains": 2,
    },
    "jtr_top": {
        "aspect_ratio": 1.6,
        "edge_margin": 30.0,
        "channel_max": 30.0,
        "column_min": 850.0,
        "partition_orients": ["N", "FS", "N", "FS"],
        "signal_layers": "Metal1-TopMetal1",
        "supply_layers": {"Metal1", "TopMetal1", "TopMetal2"},
        "chains": 8,
    },
}
BALANCE = 0.10
ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S", "R90": "W", "R270": "E"}


class Check:
    def __init__(self):
        self.faults = []
        self.passed = 0

    def expect(self, condition, text):
        if condition:
            self.passed += 1
        else:
            self.faults.append(text)
        return condition


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if found:
                value = found.group(2).strip("{}").split()
                settings[found.group(1)] = value if len(value) != 1 else value[0]
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as text:
            macro = None
            for line in text:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special = []
        self.rows = []
        self.blockages = []
        section = None
        body = defaultdict(list)
        with open(path) as text:
            for line in text:
                word = line.split()[0] if line.split() else ""
                if word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = word
                    continue
                if word == "END" and section and line.split()[1:2] == [section]:
                    section = None
                    continue
                if section:
                    body[section].append(line)
                elif word == "UNITS":
                    self.dbu = float(line.split()[3])
                elif word == "DIEAREA":
                    numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                    self.die = [n / self.dbu for n in numbers]
                elif word == "ROW":
                    fields = line.split()
                    self.rows.append((float(fields[3]) / self.dbu, float(fields[4]) / self.dbu,
                                      int(fields[7]) * float(fields[11]) / self.dbu))
        for item in statements(body["COMPONENTS"]):
            found = re.match(r"- (\S+) (\S+)(.*)", item)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
            x, y, orient = (float(place.group(2)) / self.dbu, float(place.group(3)) / self.dbu, place.group(4)) if place else (None, None, None)
            self.components[found.group(1)] = {"cell": found.group(2), "x": x, "y": y, "orient": orient}
        for item in statements(body["PINS"]):
            name = item.split()[1]
            layer = re.search(r"\+ LAYER (\S+)", item)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
            special = "+ SPECIAL" in item
            self.pins[name] = {"layer": layer.group(1) if layer else None, "special": special,
                               "x": float(place.group(1)) / self.dbu if place else None,
                               "y": float(place.group(2)) / self.dbu if place else None}
        for item in statements(body["NETS"]):
            name = item.split()[1]
            self.nets[name] = {"pins": re.findall(r"\( (\S+) (\S+) \)", item),
                               "layers": set(re.findall(r"(?:ROUTED|NEW) (\S+)", item))}
        for item in statements(body["SPECIALNETS"]):
            for layer, width, shape, x1, y1, x2, y2 in re.findall(
                    r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \)(?: \( (-?\d+|\*) (-?\d+|\*) \))?", item):
                length = 0.0
                if x2:
                    length = (abs(float(x2.replace("*", x1)) - float(x1)) + abs(float(y2.replace("*", y1)) - float(y1))) / self.dbu
                self.special.append((layer, float(width) / self.dbu, shape, length))
        for item in statements(body["BLOCKAGES"]):
            numbers = [float(n) / self.dbu for n in re.findall(r"-?\d+", item)]
            self.blockages.append(numbers)

    def core(self):
        return (min(x for x, _, _ in self.rows), min(y for _, y, _ in self.rows),
                max(x + width for x, _, width in self.rows), max(y for _, y, _ in self.rows) + 3.78)


def box(component, sizes):
    width, height = sizes[component["cell"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second, slack=1e-3):
    return (first[0] + slack < second[2] and second[0] + slack < first[2]
            and first[1] + slack < second[3] and second[1] + slack < first[3])


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def layer_index(layer):
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    return order.index(layer) if layer in order else -1


def check_common(layout, settings, sizes, plan, check, legalized):
    macros = {name: c for name, c in layout.components.items() if c["cell"] in (SRAM_CELL, "jtr_path")}
    for name, component in layout.components.items():
        check.expect(component["cell"] in sizes, f"{name}: no LEF size for {component['cell']}")
        check.expect(component["x"] is not None, f"{name} is not placed")

    # routing layers
    check.expect(settings.get("signal_layers") == plan["signal_layers"],
                 f"signal layers {settings.get('signal_layers')} in the settings, {plan['signal_layers']} planned")
    top_layer = layer_index(plan["signal_layers"].split("-")[1])
    for name, net in layout.nets.items():
        above = [layer for layer in net["layers"] if layer_index(layer) > top_layer]
        check.expect(not above, f"net {name} is routed on {above}")
    for name, pin in layout.pins.items():
        if not pin["special"]:
            check.expect(0 <= layer_index(pin["layer"]) <= top_layer, f"pin {name} on {pin['layer']}")
    # Short fill under a via stack is a landing, not a wire.
    stray = {layer for layer, width, shape, length in layout.special
             if width > 0 and layer not in plan["supply_layers"] and not (shape == "DRCFILL" and length <= 5.0)}
    check.expect(not stray, f"supply wires on {sorted(stray)}, only {sorted(plan['supply_layers'])} planned")

    # keep-outs
    halo_x, halo_y = (float(v) for v in (settings.get("sram_halo") or settings.get("macro_halo")))
    check.expect(halo_x > 0 and halo_y > 0, "macro halos are not set")
    keepouts = {name: (b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y)
                for name, b in ((name, box(c, sizes)) for name, c in macros.items())}
    if legalized:
        intruders = [name for name, c in layout.components.items() if name not in macros and c["x"] is not None
                     and any(overlaps(box(c, sizes), keepout) for keepout in keepouts.values())]
        check.expect(not intruders, f"{len(intruders)} cells inside macro keep-outs, such as {intruders[:3]}")
    row_hits = [(x, y) for x, y, width in layout.rows
                if any(overlaps((x, y, x + width, y + 3.78), keepout) for keepout in keepouts.values())]
    check.expect(not row_hits, f"{len(row_hits)} rows run into macro keep-outs")
    return macros


def check_path(layout, start, settings, sizes, plan, check, legalized):
    macros = check_common(layout, settings, sizes, plan, check, legalized)
    core = layout.core()
    rows, sites = int(settings["core_rows"]), int(settings["core_sites"])
    check.expect(abs((core[3] - core[1]) - rows * 3.78) < 0.01 and abs((core[2] - core[0]) - sites * 0.48) < 0.01,
                 f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um is not {sites} sites by {rows} rows")

    # utilization at the start of placement
    start_core = start.core()
    area = sum(sizes[c["cell"]][0] * sizes[c["cell"]][1] for c in start.components.values())
    utilization = 100.0 * area / ((start_core[2] - start_core[0]) * (start_core[3] - start_core[1]))
    target, tolerance = plan["utilization"]
    print(f"utilization at the start of placement: {utilization:.2f}%")
    check.expect(abs(utilization - target) <= tolerance, f"utilization {utilization:.2f}% is not within {tolerance} of {target}%")
    check.expect(float(settings["target_utilization"]) == target, "the settings' target utilization differs from the plan")

    # history SRAM
    srams = [name for name, c in macros.items() if c["cell"] == SRAM_CELL]
    if check.expect(len(srams) == 1, f"{len(srams)} history SRAMs"):
        sram = macros[srams[0]]
        check.expect(sram["orient"] == plan["sram_orient"] and ORIENT.get(settings["sram_orient"]) == plan["sram_orient"],
                     f"SRAM orientation {sram['orient']}, {plan['sram_orient']} planned (pins facing north)")
        check.expect(abs(sram["x"] - core[0]) < 0.01 and abs(sram["y"] - core[1]) < 0.01, "the SRAM is not in the core's south-west corner")

    # pin sides
    west = settings["west_pins"] if isinstance(settings["west_pins"], list) else [settings["west_pins"]]
    for name, pin in layout.pins.items():
        if pin["special"]:
            continue
        check.expect(pin["layer"] in plan["pin_layers"], f"pin {name} on {pin['layer']}")
        if matches(name, west):
            check.expect(abs(pin["x"] - layout.die[0]) < 1.0, f"pin {name} is not on the west edge")
            if srams:
                check.expect(pin["y"] > box(macros[srams[0]], sizes)[3], f"pin {name} is not above the SRAM")
        else:
            check.expect(abs(pin["x"] - layout.die[2]) < 1.0, f"pin {name} is not on the east edge")
    check_chains(layout, settings, plan, check, None)


def check_top(layout, settings, sizes, plan, check, legalized):
    macros = check_common(layout, settings, sizes, plan, check, legalized)
    die = layout.die
    width, height = die[2] - die[0], die[3] - die[1]
    check.expect(abs(width / height - plan["aspect_ratio"]) < 0.01 * plan["aspect_ratio"],
                 f"die {width:.2f} x {height:.2f} um is not {plan['aspect_ratio']}:1")

    # partition column
    paths = sorted((name for name, c in macros.items() if c["cell"] == "jtr_path"), key=natural)
    check.expect(len(paths) == 4, f"{len(paths)} partitions")
    boxes = [box(macros[name], sizes) for name in paths]
    for index, name in enumerate(paths):
        component = macros[name]
        check.expect(component["orient"] == plan["partition_orients"][index],
                     f"{name} orientation {component['orient']}, {plan['partition_orients'][index]} planned")
        check.expect(abs(component["x"] - plan["edge_margin"]) <= 0.5, f"{name} is {component['x']:.2f} um from the west edge")
        if index:
            gap = boxes[index - 1][1] - boxes[index][3]
            check.expect(0 < gap <= plan["channel_max"], f"channel of {gap:.2f} um above {name}")
    if len(boxes) == 4:
        check.expect(abs(die[3] - boxes[0][3] - plan["edge_margin"]) <= 0.5, "u_path0 is not at the north margin")
        check.expect(abs(boxes[3][1] - die[1] - plan["edge_margin"]) <= 0.5, "u_path3 is not at the south margin")
        column = die[2] - max(b[2] for b in boxes)
        check.expect(column >= plan["column_min"], f"top column {column:.2f} um wide")

    # delay-line SRAMs
    srams = sorted((name for name, c in macros.items() if c["cell"] == SRAM_CELL), key=natural)
    check.expect(len(srams) == 4, f"{len(srams)} delay-line SRAMs")
    for index, name in enumerate(srams[:len(boxes)]):
        component = macros[name]
        sram_box = box(component, sizes)
        band = boxes[index]
        check.expect(component["orient"] in ("N", "FS"), f"{name} is turned ({component['orient']})")
        check.expect(component["orient"] == ORIENT.get(settings["sram_orients"][index]), f"{name} orientation differs from the settings")
        check.expect(sram_box[0] > band[2] and band[1] - 0.01 <= sram_box[1] and sram_box[3] <= band[3] + 0.01,
                     f"{name} is not east of the spine at u_path{index}'s height")
        at_bottom = abs(sram_box[1] - band[1]) < abs(band[3] - sram_box[3])
        check.expect(component["orient"] == ("FS" if at_bottom else "N"), f"{name} pins do not face its row's logic")

    # pin sides
    north, south = settings["north_pins"], settings["south_pins"]
    for name, pin in layout.pins.items():
        if pin["special"]:
            continue
        if re.match(r"ant(\d)_", name):
            index = int(name[3])
            check.expect(abs(pin["x"] - die[0]) < 1.0, f"pin {name} is not on the west edge")
            if index < len(boxes):
                check.expect(boxes[index][1] <= pin["y"] <= boxes[index][3], f"pin {name} is not beside u_path{index}")
        elif re.match(r"str(\d)_", name):
            index = int(name[3])
            check.expect(abs(pin["x"] - die[2]) < 1.0, f"pin {name} is not on the east edge")
            if index < len(boxes):
                check.expect(boxes[index][1] <= pin["y"] <= boxes[index][3], f"pin {name} is not at u_path{index}'s height")
        elif matches(name, north):
            check.expect(abs(pin["y"] - die[3]) < 1.0, f"pin {name} is not on the north edge")
        elif matches(name, south):
            check.expect(abs(pin["y"] - die[1]) < 1.0, f"pin {name} is not on the south edge")
        else:
            check.expect(False, f"pin {name} has no planned side")
    check_chains(layout, settings, plan, check, paths)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_chains(layout, settings, plan, check, paths):
    net_of = {}
    loads = defaultdict(list)
    for net, data in layout.nets.items():
        for inst, pin in data["pins"]:
            net_of[(inst, pin)] = net
            loads[net].append((inst, pin))
    # Spare flops have their scan pins tied and belong to no chain.
    flops = {name for name, c in layout.components.items()
             if fnmatch.fnmatchcase(c["cell"], SCAN_FLOP) and not name.startswith("spare_")}
    buffers = {name: ("X" if c["cell"].startswith("sg13g2_buf_") else "Y") for name, c in layout.components.items()
               if re.match(r"sg13g2_(buf|inv)_", c["cell"])}

    # The scan flops and the nets that a net reaches, through buffers and inverters that repair put in.
    def follow(net):
        found, nets, seen = [], [net], set()
        while nets:
            current = nets.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if pin == "SCD" and inst in flops:
                    found.append(inst)
                elif pin == "A" and inst in buffers:
                    nets.append(net_of.get((inst, buffers[inst])))
        return found, seen

    sync = settings.get("sync_pattern", "*sync*")
    count = int(settings["scan_chains"])
    check.expect(count == plan["chains"], f"{count} chains in the settings, {plan['chains']} planned")
    lengths = []
    for index in range(count):
        # At the top, chain 2p + c enters partition p's chain c from its scan input, and the top
        # segment follows the partition's scan output.
        start = net_of.get(("PIN", f"scan_in[{index}]"))
        if paths is not None:
            path = paths[index // 2] if index // 2 < len(paths) else None
            found, reached = follow(start)
            entered = any((path, f"scan_in[{index % 2}]") in loads[net] for net in reached)
            check.expect(entered and not found, f"chain {index} does not enter {path} chain {index % 2} from scan_in[{index}]")
            start = net_of.get((path, f"scan_out[{index % 2}]"))
        chain = []
        found, reached = follow(start)
        while len(found) == 1 and len(chain) <= len(flops):
            chain.append(found[0])
            found, reached = follow(net_of.get((found[0], "Q")))
        check.expect(len(found) == 0, f"chain {index} branches after {chain[-1] if chain else 'its input'}")
        check.expect(chain, f"chain {index} is not stitched")
        lengths.append(len(chain))
        check.expect(any(("PIN", f"scan_out[{index}]") in loads[net] for net in reached), f"chain {index} does not reach scan_out[{index}]")
        # a synchronizer's first stage, whose output feeds the next stage alone, is followed by that stage
        for position, flop in enumerate(chain):
            if not fnmatch.fnmatchcase(flop, sync):
                continue
            output_loads = loads[net_of.get((flop, "Q"))]
            fed = [inst for inst, pin in output_loads if pin == "D" and inst in flops and fnmatch.fnmatchcase(inst, sync)]
            if fed and len(output_loads) == 1:
                check.expect(position + 1 < len(chain) and chain[position + 1] == fed[0],
                             f"chain {index}: synchronizer stage {flop} is not followed by {fed[0]}")
    print(f"scan chains: {count}, lengths {lengths}")
    if lengths and min(lengths) > 0:
        check.expect(max(lengths) - min(lengths) <= BALANCE * max(lengths), f"chain lengths {lengths} differ by more than 10%")
    check.expect(sum(lengths) == len(flops), f"{len(flops) - sum(lengths)} scan flops are on no chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(PLAN))
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--start", required=True, help="DEF at the start of placement")
    parser.add_argument("--global-placement", action="store_true",
                        help="the cells are not legalized yet, so only rows are held to the keep-outs")
    args = parser.parse_args()

    lefs = [os.path.join(PLATFORM, "lef/sg13g2_stdcell.lef"), SRAM_LEF]
    if args.level == "jtr_top":
        lefs.append(PARTITION_LEF)
    for path in lefs + [args.placed, args.start, f"flow/{args.level}/setup.tcl"]:
        if not os.path.exists(path):
            sys.exit(f"check_floorplan: {path} is missing")
    sizes = read_lef_sizes(lefs)
    settings = read_settings(f"flow/{args.level}/setup.tcl")
    layout = Def(args.placed)
    check = Check()
    if not layout.components or not layout.rows or not layout.nets:
        sys.exit(f"check_floorplan: {args.placed} has no components, rows or nets")
    if args.level == "jtr_path":
        check_path(layout, Def(args.start), settings, sizes, PLAN["jtr_path"], check, not args.global_placement)
    else:
        check_top(layout, settings, sizes, PLAN["jtr_top"], check, not args.global_placement)
    for fault in check.faults:
        print(f"FAIL {fault}")
    print(f"{args.level}: {check.passed} checks passed, {len(check.faults)} failed")
    sys.exit(1 if check.faults else 0)


if __name__ == "__main__":
    main()
