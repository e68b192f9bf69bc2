#!/usr/bin/env python3
import argparse
import bisect
import heapq
import os
import re
import sys
from collections import Counter, defaultdict

PARTITION = "jtr_path"
ROUTING = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+")
SYNTHESIZED = re.compile(r"_\d+_")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# BUSES
# Each partition pin belongs to exactly one bus. The exchange rows between u_path0 and u_path3
# take the routes of the exchange row that run between those two.
BUSES = [
    ("West samples", {"ant_iq"}),
    ("West valids", {"ant_valid"}),
    ("Exchange", {"xo_iq", "xo_valid", "xi_iq", "xi_valid"}),
    ("Stream", {"str_soft", "str_dec", "str_valid"}),
    ("Timing error", {"ted_err", "ted_valid"}),
    ("Phase update", {"phase_step", "phase_skip", "phase_valid"}),
    ("Configuration write", {"cfg_we", "cfg_addr", "cfg_wdata"}),
    ("Configuration read", {"cfg_rdata"}),
    ("Resets", {"rst_n", "cfg_rst_n"}),
    ("Scan chains", {"scan_in", "scan_out"}),
    ("Scan enable", {"scan_en"}),
    ("Clock", {"clk"}),
]
PAIRS = [("u_path0", "u_path3"), ("u_path3", "u_path0")]
SUPPLY_PINS = {"VDD", "VSS"}


class Unread(Exception):
    pass


def read(path):
    try:
        with open(path) as text:
            return text.read()
    except OSError as error:
        raise Unread(f"{path}: {error.strerror}")


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# LEF
class Macro:
    def __init__(self, name):
        self.name = name
        self.cell_class = ""
        self.size = (0.0, 0.0)
        self.origin = (0.0, 0.0)
        self.pins = {}


class Pin:
    def __init__(self):
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []


LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|[^\s"#]+')


class Lef:
    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.macros = {}

    def read(self, path):
        tokens = [match.group() for match in LEF_TOKEN.finditer(read(path)) if not match.group().startswith("#")]
        self.path = path
        self.tokens = tokens
        self.at = 0
        while self.at < len(tokens):
            word = tokens[self.at].upper()
            if word == "LAYER":
                self.layer(tokens[self.at + 1])
            elif word == "VIA":
                self.via(tokens[self.at + 1])
            elif word == "MACRO":
                self.macro(tokens[self.at + 1])
            elif word in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                self.block(tokens[self.at + 1])
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                self.block(word)
            elif word == "END" and self.at + 1 < len(tokens) and tokens[self.at + 1].upper() == "LIBRARY":
                return
            else:
                self.statement()
        raise Unread(f"{path}: no END LIBRARY")

    def statement(self):
        start = self.at
        while self.at < len(self.tokens) and self.tokens[self.at] != ";":
            self.at += 1
        if self.at >= len(self.tokens):
            raise Unread(f"{self.path}: statement '{' '.join(self.tokens[start:start + 4])}' has no ';'")
        self.at += 1
        return self.tokens[start:self.at - 1]

    def ends(self, name):
        return self.tokens[self.at].upper() == "END" and self.at + 1 < len(self.tokens) and self.tokens[self.at + 1] == name

    def block(self, name):
        self.at += 1 if name in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") else 2
        while not self.ends(name):
            self.statement()
        self.at += 2

    def layer(self, name):
        self.at += 2
        kind = ""
        while not self.ends(name):
            words = self.statement()
            if words and words[0].upper() == "TYPE":
                kind = words[1].upper()
        self.layers[name] = kind
        self.at += 2

    def via(self, name):
        self.at += 2
        while self.tokens[self.at].upper() in ("DEFAULT", "GENERATED"):
            self.at += 1
        layers = []
        while not self.ends(name):
            words = self.statement()
            if words and words[0].upper() == "LAYER":
                layers.append(words[1])
            elif words and words[0].upper() == "LAYERS":
                layers.extend(words[1:4])
        self.vias[name] = layers
        self.at += 2

    def macro(self, name):
        macro = Macro(name)
        self.at += 2
        while not self.ends(name):
            word = self.tokens[self.at].upper()
            if word == "PIN":
                pin_name = self.tokens[self.at + 1]
                macro.pins[pin_name] = self.pin(pin_name)
            elif word == "OBS":
                self.at += 1
                self.shapes("END")
                self.at += 1
            else:
                words = self.statement()
                if word == "CLASS":
                    macro.cell_class = " ".join(words[1:]).upper()
                elif word == "SIZE":
                    macro.size = (float(words[1]), float(words[3]))
                elif word == "ORIGIN":
                    macro.origin = (float(words[1]), float(words[2]))
        self.macros[name] = macro
        self.at += 2

    def pin(self, name):
        pin = Pin()
        self.at += 2
        while not self.ends(name):
            if self.tokens[self.at].upper() == "PORT":
                self.at += 1
                pin.shapes.extend(self.shapes("END"))
                self.at += 1
                continue
            words = self.statement()
            if words[0].upper() == "DIRECTION":
                pin.direction = words[1].upper()
            elif words[0].upper() == "USE":
                pin.use = words[1].upper()
        self.at += 2
        return pin

    def shapes(self, end):
        found = []
        layer = None
        while self.tokens[self.at].upper() != end:
            words = self.statement()
            key = words[0].upper()
            if key == "LAYER":
                layer = words[1]
            elif key in ("RECT", "POLYGON"):
                values = [float(word) for word in words[1:] if word.upper() != "MASK"]
                if key == "RECT" and words[1].upper() == "MASK":
                    values = values[1:]
                xs, ys = values[0::2], values[1::2]
                found.append((layer, min(xs), min(ys), max(xs), max(ys)))
        return found


# DEF
class Net:
    def __init__(self, name):
        self.name = name
        self.terms = []
        self.segments = []
        self.vias = []
        self.patches = []


DEF_SECTIONS_SKIPPED = {"NONDEFAULTRULES", "BLOCKAGES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS"}
DEF_HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "ROW", "TRACKS", "GCELLGRID", "HISTORY"}


class Def:
    def __init__(self, path, lef):
        self.path = path
        self.lef = lef
        self.dbu = 0
        self.die = None
        self.vias = {}
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.special = {}
        lines = read(path).split("\n")
        index = 0
        sections = set()
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "END" and words[1:] == ["DESIGN"]:
                break
            if key in DEF_HEADER and words[-1] == ";":
                continue
            if key == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                self.dbu = int(words[3])
                continue
            if key == "DIEAREA":
                values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                self.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                continue
            if key in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS") or key in DEF_SECTIONS_SKIPPED:
                start = index
                while index < len(lines) and lines[index].split()[:2] != ["END", key]:
                    index += 1
                if index == len(lines):
                    raise Unread(f"{path} line {start}: section {key} has no END")
                sections.add(key)
                if key not in DEF_SECTIONS_SKIPPED:
                    count = 0
                    for line, statement in self.statements(lines, start, index):
                        self.parse(key, line, statement)
                        count += 1
                    if len(words) != 3 or words[1] != str(count):
                        raise Unread(f"{path} line {start}: {key} announces {' '.join(words[1:-1])} and holds {count}")
                index += 1
                continue
            raise Unread(f"{path} line {index}: unparsed: {lines[index - 1].strip()}")
        missing = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"} - sections
        if missing or not self.dbu or not self.die:
            raise Unread(f"{path}: no {', '.join(sorted(missing)) or 'UNITS or DIEAREA'}")
        self.empty = sorted(name for name, net in self.nets.items() if not net.terms and not net.segments)

    def statements(self, lines, start, end):
        tokens = []
        line = start + 1
        for number in range(start, end):
            for token in lines[number].split():
                if not tokens:
                    line = number + 1
                if token == ";":
                    yield line, tokens
                    tokens = []
                else:
                    tokens.append(token)
        if tokens:
            raise Unread(f"{self.path} line {line}: statement without ';'")

    def parse(self, section, line, tokens):
        if tokens[0] != "-":
            raise Unread(f"{self.path} line {line}: unparsed in {section}: {' '.join(tokens[:6])}")
        try:
            getattr(self, "section_" + section.lower())(tokens)
        except (IndexError, ValueError, KeyError) as error:
            raise Unread(f"{self.path} line {line}: unparsed in {section} ({error}): {' '.join(tokens[:8])}")
        except Unread as error:
            raise Unread(f"{self.path} line {line}: {error}")

    def section_vias(self, tokens):
        if "LAYERS" in tokens:
            at = tokens.index("LAYERS")
            self.vias[tokens[1]] = tokens[at + 1:at + 4]
        else:
            self.vias[tokens[1]] = [tokens[at + 1] for at, token in enumerate(tokens) if token in ("RECT", "POLYGON")]

    def section_components(self, tokens):
        name, master = tokens[1], tokens[2]
        at = 3
        place = None
        while at < len(tokens):
            if tokens[at] != "+":
                raise Unread(f"component {name}: '{tokens[at]}' where '+' was expected")
            key = tokens[at + 1]
            if key in ("PLACED", "FIXED", "COVER"):
                place = (int(tokens[at + 3]), int(tokens[at + 4]), tokens[at + 6])
                at += 7
            elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
                at += 3
            elif key == "UNPLACED":
                at += 2
            elif key == "HALO":
                at += 7 if tokens[at + 2] == "SOFT" else 6
            else:
                raise Unread(f"component {name}: unknown '+ {key}'")
        if master not in self.lef.macros:
            raise Unread(f"component {name}: no LEF for {master}")
        self.components[name] = (master, place)

    def section_pins(self, tokens):
        name = tokens[1]
        port = {"net": None, "direction": "", "use": "SIGNAL", "shapes": [], "place": None}
        ports = [port]
        at = 2
        while at < len(tokens):
            if tokens[at] != "+":
                raise Unread(f"pin {name}: '{tokens[at]}' where '+' was expected")
            key = tokens[at + 1]
            if key == "NET":
                port["net"] = tokens[at + 2]
                at += 3
            elif key == "SPECIAL":
                at += 2
            elif key in ("DIRECTION", "USE"):
                port[key.lower()] = tokens[at + 2]
                at += 3
            elif key == "PORT":
                if port["shapes"]:
                    port = dict(port, shapes=[], place=None)
                    ports.append(port)
                at += 2
            elif key == "LAYER":
                layer = tokens[at + 2]
                at += 3
                while tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    at += 2
                if tokens[at] != "(" or tokens[at + 3:at + 5] != [")", "("] or tokens[at + 7] != ")":
                    raise Unread(f"pin {name}: shape on {layer}")
                rect = (int(tokens[at + 1]), int(tokens[at + 2]), int(tokens[at + 5]), int(tokens[at + 6]))
                port["shapes"].append((layer, (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))))
                at += 8
            elif key in ("PLACED", "FIXED", "COVER"):
                port["place"] = (int(tokens[at + 3]), int(tokens[at + 4]), tokens[at + 6])
                at += 7
            else:
                raise Unread(f"pin {name}: unknown '+ {key}'")
        for port in ports:
            if port["place"] is None or not port["shapes"]:
                raise Unread(f"pin {name}: a port without a placement or a shape")
        self.ports[name] = ports

    def section_specialnets(self, tokens):
        net = Net(tokens[1])
        at = self.connections(net, tokens, 2)
        while at < len(tokens):
            if tokens[at] != "+":
                raise Unread(f"special net {net.name}: '{tokens[at]}' where '+' was expected")
            key = tokens[at + 1]
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                at = self.wiring(net, tokens, at + 2 + (key == "SHIELD"), special=True)
            elif key in ("USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP"):
                at += 3
            else:
                raise Unread(f"special net {net.name}: unknown '+ {key}'")
        self.special[net.name] = net

    def section_nets(self, tokens):
        net = Net(tokens[1])
        at = self.connections(net, tokens, 2)
        while at < len(tokens):
            if tokens[at] != "+":
                raise Unread(f"net {net.name}: '{tokens[at]}' where '+' was expected")
            key = tokens[at + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                at = self.wiring(net, tokens, at + 2, special=False)
            elif key in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP"):
                at += 3
            else:
                raise Unread(f"net {net.name}: unknown '+ {key}'")
        self.nets[net.name] = net

    def connections(self, net, tokens, at):
        while at < len(tokens) and tokens[at] == "(":
            end = tokens.index(")", at)
            inner = tokens[at + 1:end]
            if len(inner) not in (2, 4) or (len(inner) == 4 and inner[2:] != ["+", "SYNTHESIZED"]):
                raise Unread(f"net {net.name}: connection '( {' '.join(inner)} )'")
            net.terms.append((inner[0], inner[1]))
            at = end + 1
        return at

    def via_layers(self, name):
        layers = self.vias.get(name) or self.lef.vias.get(name)
        if not layers:
            raise Unread(f"via {name} is defined neither in the DEF nor in the LEFs")
        metals = [layer for layer in layers if self.lef.layers.get(layer) == "ROUTING"]
        cuts = [layer for layer in layers if self.lef.layers.get(layer) == "CUT"]
        if len(metals) != 2 or len(cuts) != 1:
            raise Unread(f"via {name}: layers {layers}")
        return metals, cuts[0]

    # Routed wiring as centre-line segments, vias at points and patches.
    def wiring(self, net, tokens, at, special):
        while True:
            layer = tokens[at]
            if self.lef.layers.get(layer) != "ROUTING":
                raise Unread(f"net {net.name}: wiring on '{layer}', which is no routing layer")
            at += 1
            if special:
                at += 1
                while tokens[at] == "+" and tokens[at + 1] in ("SHAPE", "STYLE", "MASK"):
                    at += 3
            while tokens[at] in ("TAPER", "TAPERRULE", "STYLE"):
                at += 1 if tokens[at] == "TAPER" else 2
            last = None
            while at < len(tokens) and tokens[at] not in ("NEW", "+"):
                token = tokens[at]
                if token == "(":
                    end = tokens.index(")", at)
                    values = tokens[at + 1:end]
                    if len(values) not in (2, 3):
                        raise Unread(f"net {net.name}: point '( {' '.join(values)} )'")
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    if last is not None and (x, y) != last:
                        if x != last[0] and y != last[1]:
                            raise Unread(f"net {net.name}: diagonal wire on {layer}")
                        net.segments.append((layer, last[0], last[1], x, y))
                    last = (x, y)
                    at = end + 1
                elif token == "RECT":
                    dx1, dy1, dx2, dy2 = (int(value) for value in tokens[at + 2:at + 6])
                    net.patches.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                    at += 7
                elif token == "VIRTUAL":
                    last = (int(tokens[at + 2]), int(tokens[at + 3]))
                    at += 5
                elif token == "MASK":
                    at += 2
                else:
                    metals, cut = self.via_layers(token)
                    if layer not in metals or last is None:
                        raise Unread(f"net {net.name}: via {token} does not land on {layer}")
                    other = metals[1] if metals[0] == layer else metals[0]
                    net.vias.append((last[0], last[1], layer, other, cut))
                    layer = other
                    at += 1
                    if at < len(tokens) and tokens[at] in ORIENTS:
                        at += 1
                    if at < len(tokens) and tokens[at] == "DO":
                        at += 7
            if at >= len(tokens) or tokens[at] == "+":
                return at
            at += 1


# GEOMETRY
def place(rect, size, location, orient):
    width, height = size
    x, y = location
    corners = []
    for px, py in ((rect[0], rect[1]), (rect[2], rect[3])):
        corners.append({
            "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
            "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
        }[orient])
    (ax, ay), (bx, by) = corners
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def turn(rect, location, orient):
    x, y = location
    corners = []
    for px, py in ((rect[0], rect[1]), (rect[2], rect[3])):
        corners.append({
            "N": (px, py), "S": (-px, -py), "FN": (-px, py), "FS": (px, -py),
            "W": (-py, px), "E": (py, -px), "FW": (-py, -px), "FE": (py, px),
        }[orient])
    (ax, ay), (bx, by) = corners
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def inside(rect, x, y):
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


class Layout:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        dbu = design.dbu
        self.net_of = {}
        for net in design.nets.values():
            for term in net.terms:
                self.net_of[term] = net.name
        self.partitions = {}
        for name, (master, placement) in design.components.items():
            if master == PARTITION:
                self.partitions[name] = self.outline(name)
        if len(self.partitions) != 4:
            raise Unread(f"{design.path} places {len(self.partitions)} partitions, 4 expected")
        self.shape_cache = {}
        self.route_cache = {}
        self.dbu = dbu

    def macro_size(self, macro):
        return (round(macro.size[0] * self.design.dbu), round(macro.size[1] * self.design.dbu))

    def outline(self, instance):
        master, placement = self.design.components[instance]
        if placement is None:
            raise Unread(f"{instance} is not placed")
        macro = self.lef.macros[master]
        width, height = self.macro_size(macro)
        return place((0, 0, width, height), (width, height), placement[:2], placement[2])

    def pin_of(self, term):
        instance, pin = term
        master = self.lef.macros[self.design.components[instance][0]]
        if pin not in master.pins:
            raise Unread(f"{master.name} has no pin {pin} ({instance})")
        return master.pins[pin]

    def direction(self, term):
        if term[0] == "PIN":
            direction = self.design.ports[term[1]][0]["direction"]
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(direction, direction)
        return self.pin_of(term).direction

    def master(self, instance):
        return self.design.components[instance][0]

    def is_partition(self, term):
        return term[0] != "PIN" and self.master(term[0]) == PARTITION

    def is_repeater(self, instance):
        return bool(REPEATER.fullmatch(self.master(instance))) and not SYNTHESIZED.fullmatch(instance)

    def is_diode(self, term):
        return term[0] != "PIN" and "ANTENNACELL" in self.lef.macros[self.master(term[0])].cell_class

    def repeater_pins(self, instance):
        pins = self.lef.macros[self.master(instance)].pins
        inputs = [name for name, pin in pins.items() if pin.direction == "INPUT" and pin.use == "SIGNAL"]
        outputs = [name for name, pin in pins.items() if pin.direction == "OUTPUT" and pin.use == "SIGNAL"]
        if len(inputs) != 1 or len(outputs) != 1:
            raise Unread(f"repeater {instance} has pins {inputs} and {outputs}")
        return inputs[0], outputs[0]

    def shapes(self, term):
        if term in self.shape_cache:
            return self.shape_cache[term]
        dbu = self.design.dbu
        found = []
        if term[0] == "PIN":
            for port in self.design.ports[term[1]]:
                x, y, orient = port["place"]
                for layer, rect in port["shapes"]:
                    found.append((layer, turn(rect, (x, y), orient)))
        else:
            master_name, placement = self.design.components[term[0]]
            macro = self.lef.macros[master_name]
            size = self.macro_size(macro)
            origin = (round(macro.origin[0] * dbu), round(macro.origin[1] * dbu))
            for layer, x1, y1, x2, y2 in self.pin_of(term).shapes:
                rect = (round(x1 * dbu) + origin[0], round(y1 * dbu) + origin[1], round(x2 * dbu) + origin[0], round(y2 * dbu) + origin[1])
                found.append((layer, place(rect, size, placement[:2], placement[2])))
        self.shape_cache[term] = found
        return found

    def driver(self, net_name):
        net = self.design.nets[net_name]
        drivers = [term for term in net.terms if self.direction(term) == "OUTPUT"]
        if len(drivers) != 1:
            raise Unread(f"net {net_name} has {len(drivers)} drivers")
        return drivers[0]

    # Routed length from the driver to each load along the net's wires, with its share by layer.
    def route(self, net_name):
        if net_name in self.route_cache:
            return self.route_cache[net_name]
        net = self.design.nets[net_name]
        points = defaultdict(set)
        for layer, x1, y1, x2, y2 in net.segments:
            points[layer].add((x1, y1))
            points[layer].add((x2, y2))
        for x, y, lower, upper, _ in net.vias:
            points[lower].add((x, y))
            points[upper].add((x, y))

        attach = {}
        for term in net.terms:
            if self.is_diode(term):
                continue
            hits = set()
            for layer, rect in self.shapes(term):
                hits.update((layer, x, y) for x, y in points[layer] if inside(rect, x, y))
                for seg_layer, x1, y1, x2, y2 in net.segments:
                    if seg_layer != layer:
                        continue
                    low_x, high_x = max(min(x1, x2), rect[0]), min(max(x1, x2), rect[2])
                    low_y, high_y = max(min(y1, y2), rect[1]), min(max(y1, y2), rect[3])
                    if low_x <= high_x and low_y <= high_y:
                        point = (min(max((rect[0] + rect[2]) // 2, low_x), high_x), min(max((rect[1] + rect[3]) // 2, low_y), high_y))
                        points[layer].add(point)
                        hits.add((layer, *point))
            if not hits:
                raise Unread(f"net {net_name}: no routed wire reaches {term[0]} {term[1]}")
            attach[term] = hits

        graph = defaultdict(list)
        for layer, layer_points in points.items():
            rows = defaultdict(list)
            columns = defaultdict(list)
            for x, y in layer_points:
                rows[y].append(x)
                columns[x].append(y)
            for values in list(rows.values()) + list(columns.values()):
                values.sort()
            for seg_layer, x1, y1, x2, y2 in net.segments:
                if seg_layer != layer:
                    continue
                if y1 == y2:
                    line = rows[y1]
                    stops = line[bisect.bisect_left(line, min(x1, x2)):bisect.bisect_right(line, max(x1, x2))]
                    nodes = [(layer, x, y1) for x in stops]
                else:
                    line = columns[x1]
                    stops = line[bisect.bisect_left(line, min(y1, y2)):bisect.bisect_right(line, max(y1, y2))]
                    nodes = [(layer, x1, y) for y in stops]
                for a, b in zip(nodes, nodes[1:]):
                    length = abs(a[1] - b[1]) + abs(a[2] - b[2])
                    graph[a].append((b, length, layer))
                    graph[b].append((a, length, layer))
        for x, y, lower, upper, _ in net.vias:
            graph[(lower, x, y)].append(((upper, x, y), 0, None))
            graph[(upper, x, y)].append(((lower, x, y), 0, None))
        for term, hits in attach.items():
            for node in hits:
                graph[("term", term)].append((node, 0, None))
                graph[node].append((("term", term), 0, None))

        driver = self.driver(net_name)
        start = ("term", driver)
        best = {start: 0}
        back = {}
        queue = [(0, 0, start)]
        order = 1
        while queue:
            distance, _, node = heapq.heappop(queue)
            if distance > best[node]:
                continue
            for neighbour, length, layer in graph[node]:
                total = distance + length
                if total < best.get(neighbour, total + 1):
                    best[neighbour] = total
                    back[neighbour] = (node, length, layer)
                    heapq.heappush(queue, (total, order, neighbour))
                    order += 1
        loads = {}
        for term in attach:
            if term == driver:
                continue
            node = ("term", term)
            if node not in best:
                raise Unread(f"net {net_name}: no routed path from {driver[0]} {driver[1]} to {term[0]} {term[1]}")
            layers = Counter()
            while node != start:
                node, length, layer = back[node]
                if layer:
                    layers[layer] += length
            loads[term] = (best[("term", term)], layers)
        self.route_cache[net_name] = loads
        return loads

    def source(self, term):
        seen = set()
        while True:
            driver = self.driver(self.net_of[term])
            if driver[0] == "PIN" or not self.is_repeater(driver[0]):
                return driver
            if driver[0] in seen:
                raise Unread(f"repeaters loop at {driver[0]}")
            seen.add(driver[0])
            term = (driver[0], self.repeater_pins(driver[0])[0])

    # Every load reached from a source through repeaters, with the nets and repeaters on its way.
    def loads(self, source):
        found = []
        stack = [(source, 0, Counter(), (), ())]
        while stack:
            term, length, layers, nets, repeaters = stack.pop()
            net = self.net_of.get(term)
            if net is None:
                raise Unread(f"{term[0]} {term[1]} is connected to no net")
            for load, (distance, share) in self.route(net).items():
                total = length + distance
                merged = layers + share
                if load[0] != "PIN" and self.is_repeater(load[0]):
                    output = (load[0], self.repeater_pins(load[0])[1])
                    stack.append((output, total, merged, nets + (net,), repeaters + (load[0],)))
                else:
                    found.append((load, total, merged, nets + (net,), repeaters))
        return found


# WIRE LENGTHS
def wire_by_layer(nets):
    lengths = Counter()
    for net in nets:
        for layer, x1, y1, x2, y2 in net.segments:
            lengths[layer] += abs(x2 - x1) + abs(y2 - y1)
    return lengths


# CROSSINGS
# Wire whose centre line runs inside a partition's outline, less the part on the net's own pins there.
def inside_length(start, end, low, high, covers):
    begin, finish = max(min(start, end), low), min(max(start, end), high)
    if begin >= finish:
        return 0
    spans = sorted((max(a, begin), min(b, finish)) for a, b in covers if min(b, finish) > max(a, begin))
    length = finish - begin
    reach = begin
    for a, b in spans:
        a = max(a, reach)
        if b > a:
            length -= b - a
            reach = b
    return length


def crossings(layout, nets, supply=False):
    found = {}

    def add(key, length=0, vias=0, patches=0, box=None):
        entry = found.setdefault(key, [0, 0, 0, None])
        entry[0] += length
        entry[1] += vias
        entry[2] += patches
        if box:
            old = entry[3] or box
            entry[3] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))

    for net in nets:
        for partition, box in layout.partitions.items():
            # A supply net owns the partition's pin of its name.
            terms = [(partition, net.name)] if supply and net.name in SUPPLY_PINS else [term for term in net.terms if term[0] == partition]
            own = [(layer, rect) for term in terms for layer, rect in layout.shapes(term)]
            for layer, x1, y1, x2, y2 in net.segments:
                if max(x1, x2) <= box[0] or min(x1, x2) >= box[2] or max(y1, y2) <= box[1] or min(y1, y2) >= box[3]:
                    continue
                if y1 == y2:
                    covers = [(rect[0], rect[2]) for pin_layer, rect in own if pin_layer == layer and rect[1] <= y1 <= rect[3]]
                    length = inside_length(x1, x2, box[0], box[2], covers)
                    span = (max(min(x1, x2), box[0]), y1, min(max(x1, x2), box[2]), y1)
                else:
                    covers = [(rect[1], rect[3]) for pin_layer, rect in own if pin_layer == layer and rect[0] <= x1 <= rect[2]]
                    length = inside_length(y1, y2, box[1], box[3], covers)
                    span = (x1, max(min(y1, y2), box[1]), x1, min(max(y1, y2), box[3]))
                if length:
                    add((partition, layer, net.name), length=length, box=span)
            for x, y, lower, upper, cut in net.vias:
                if box[0] < x < box[2] and box[1] < y < box[3] and not any(inside(rect, x, y) for _, rect in own):
                    add((partition, cut, net.name), vias=1, box=(x, y, x, y))
            for layer, x1, y1, x2, y2 in net.patches:
                if x1 < box[2] and x2 > box[0] and y1 < box[3] and y2 > box[1]:
                    if not any(layer == pin_layer and rect[0] <= x1 and rect[1] <= y1 and x2 <= rect[2] and y2 <= rect[3] for pin_layer, rect in own):
                        add((partition, layer, net.name), patches=1, box=(x1, y1, x2, y2))
    return found


def read_allow(path):
    allowed = {}
    for number, line in enumerate(read(path).split("\n"), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split(None, 3)
        if len(words) < 4:
            raise Unread(f"{path} line {number}: 'PARTITION LAYER NET REASON' expected: {line}")
        allowed[(words[0], words[1], show(words[2]))] = words[3]
    return allowed


# BUS TABLE
def describe(layout, terms):
    partitions = defaultdict(set)
    ports = set()
    modules = set()
    for term in terms:
        if term[0] == "PIN":
            ports.add(base_name(term[1]))
        elif layout.is_partition(term):
            partitions[base_name(term[1])].add(term[0])
        else:
            modules.add(term[0].split(".")[0] if "." in term[0] else "top logic")
    groups = defaultdict(list)
    for pin, instances in sorted(partitions.items()):
        instances = sorted(instances)
        groups[f"{instances[0]} to {instances[-1]}" if len(instances) == 4 else ", ".join(instances)].append(f"``{pin}``")
    parts = [f"{where} {', '.join(pins)}" for where, pins in groups.items()]
    if ports:
        parts.append("ports " + ", ".join(f"``{port}``" for port in sorted(ports)))
    if modules:
        parts.append(", ".join(f"``{module}``" if module != "top logic" else module for module in sorted(modules)))
    return ", ".join(parts)


def show(name):
    return name.replace("\\", "")


def term_text(term):
    return show(term[1]) if term[0] == "PIN" else f"{show(term[0])} {show(term[1])}"


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def layers_text(lengths, dbu):
    return ", ".join(f"{layer} {lengths[layer] / dbu:,.0f}" for layer in ROUTING if lengths.get(layer))


def bus_rows(layout):
    partition_pins = {}
    for partition in sorted(layout.partitions):
        for pin in layout.lef.macros[PARTITION].pins:
            if pin in SUPPLY_PINS:
                continue
            term = (partition, pin)
            if term in layout.net_of:
                partition_pins[term] = base_name(pin)
    unassigned = sorted({name for name in partition_pins.values()} - set().union(*(pins for _, pins in BUSES)))
    if unassigned:
        raise Unread(f"partition pins in no bus: {', '.join(unassigned)}")

    rows = []
    exchange = None
    for title, pins in BUSES:
        members = [term for term, name in partition_pins.items() if name in pins]
        sources = sorted({term if layout.direction(term) == "OUTPUT" else layout.source(term) for term in members})
        if not sources:
            raise Unread(f"bus {title}: no partition pin of it is connected")
        routes = []
        for source in sources:
            reached = layout.loads(source)
            if not layout.is_partition(source):
                reached = [load for load in reached if load[0] in members]
            if not reached:
                raise Unread(f"bus {title}: {term_text(source)} reaches no load")
            routes.append((source, reached))
        row = summarize(layout, title, routes)
        rows.append(row)
        if title == "Exchange":
            exchange = routes
    for start, end in PAIRS:
        routes = [(source, [load for load in reached if load[0][0] == end]) for source, reached in exchange if source[0] == start]
        rows.append(summarize(layout, f"Exchange {start} to {end}", routes))
    return rows


def summarize(layout, title, routes):
    nets = set()
    repeaters = set()
    fanouts = []
    longest = None
    for source, reached in routes:
        fanouts.append(len(reached))
        for load, length, layers, net_names, on_way in reached:
            nets.update(net_names)
            repeaters.update(on_way)
            if longest is None or length > longest[0]:
                longest = (length, source, load, layers, len(on_way))
    lengths = wire_by_layer(layout.design.nets[name] for name in nets)
    return {
        "title": title,
        "from": describe(layout, [source for source, _ in routes]),
        "to": describe(layout, {load[0] for _, reached in routes for load in reached}),
        "bits": len(routes),
        "fanout": f"{min(fanouts)}" if min(fanouts) == max(fanouts) else f"{min(fanouts)} to {max(fanouts)}",
        "nets": len(nets),
        "lengths": lengths,
        "repeaters": len(repeaters),
        "longest": longest,
    }


# REPORTS
def rst_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines + [""]


def write_reports(args, layout, top_lengths, supply_lengths, rows, found, allowed, supply_found, verdict):
    dbu = layout.dbu
    total = sum(top_lengths.values())
    rst = [
        f".. Generated by scripts/bus_routes.py (make bus-routes) from {args.top_def} of the build of commit {args.build}.",
        "",
        "Routed buses",
        "============",
        "",
        "These are the buses between the partitions and the top as the top's router laid them. Each bus is traced",
        "from its driving pin through the buffers, inverters and delay cells that the layout inserted, and a",
        "synthesized cell ends the trace. Wire is the centre-line length of every net on the bus's routes, each",
        "net counted whole, so rows that share nets count them in each. The longest route is the routed length",
        "from the driving pin to the farthest receiving pin, through its repeaters.",
        "",
    ]
    table = []
    for row in rows:
        length, source, load, layers, count = row["longest"]
        table.append([
            row["title"], row["from"], row["to"], str(row["bits"]), row["fanout"],
            f"{sum(row['lengths'].values()) / dbu:,.0f} ({layers_text(row['lengths'], dbu)})",
            str(row["repeaters"]),
            f"{length / dbu:,.0f} (``{term_text(source)}`` to ``{term_text(load)}``, {plural(count, 'repeater')}, {layers_text(layers, dbu)})",
        ])
    rst += rst_table(["Bus", "From", "To", "Bits", "Fanout", "Wire (um) by layer", "Repeaters", "Longest route (um)"],
                     table, [10, 14, 14, 5, 6, 20, 7, 24])
    rst += ["Wire by layer", "-------------", "",
            f"The top holds {total / dbu:,.0f} um of signal wire. Supply wiring is counted apart.", ""]
    rst += rst_table(["Layer", "Signal nets (um)", "Supply nets (um)"],
                     [[layer, f"{top_lengths.get(layer, 0) / dbu:,.0f}", f"{supply_lengths.get(layer, 0) / dbu:,.0f}"] for layer in ROUTING]
                     + [["Total", f"{total / dbu:,.0f}", f"{sum(supply_lengths.values()) / dbu:,.0f}"]])
    rst += ["Crossings", "---------", ""]
    if found:
        rst += ["Top nets with wire or vias inside a partition's outline, other than on that partition's own pins.",
                f"A crossing is allowed only where {args.allow} names it.", ""]
        rst += rst_table(["Partition", "Layer", "Net", "Wire (um)", "Vias", "Patches", "From (um)", "To (um)", "Allowed"],
                         [[partition, layer, f"``{net}``", f"{values[0] / dbu:,.2f}", str(values[1]), str(values[2]),
                           f"{values[3][0] / dbu:,.2f}, {values[3][1] / dbu:,.2f}", f"{values[3][2] / dbu:,.2f}, {values[3][3] / dbu:,.2f}",
                           allowed.get((partition, layer, net), "no")]
                          for (partition, layer, net), values in sorted(found.items())])
    else:
        rst += ["No top net has wire or vias inside a partition's outline.", ""]
    rst += [f"Verdict: {verdict.split(': ', 1)[1]}.", ""]
    if supply_found:
        totals = defaultdict(lambda: [0, 0])
        for (partition, layer, net), values in supply_found.items():
            totals[(partition, layer)][0] += values[0]
            totals[(partition, layer)][1] += values[1]
        supply = defaultdict(list)
        for (partition, layer), (length, vias) in sorted(totals.items()):
            supply[partition].append(f"{vias} {layer} vias" if vias else f"{length / dbu:,.0f} um on {layer}")
        rst += ["The supply grid runs over the partitions as the power plan lays it, and is not counted as crossing "
                "(VDD and VSS together, other than on the partitions' own straps): "
                + ", ".join(f"{', '.join(items)} over {partition}" for partition, items in sorted(supply.items())) + ".", ""]
    with open(args.table, "w") as table_file:
        table_file.write("\n".join(rst))

    text = [f"bus routes of {args.top_def}, build of commit {args.build}"]
    text.append("top signal wire by layer (um): " + ", ".join(f"{layer} {top_lengths.get(layer, 0) / dbu:.1f}" for layer in ROUTING) + f", total {total / dbu:.1f}")
    text.append("top supply wire by layer (um): " + ", ".join(f"{layer} {supply_lengths.get(layer, 0) / dbu:.1f}" for layer in ROUTING))
    if layout.design.empty:
        text.append(f"nets without connections or wire, left out: {', '.join(show(name) for name in layout.design.empty)}")
    text.append(f"{'bus':<34} {'bits':>4} {'fanout':>7} {'nets':>5} {'wire um':>9} {'repeaters':>9} {'longest um':>10}  longest route")
    for row in rows:
        length, source, load, layers, count = row["longest"]
        text.append(f"{row['title']:<34} {row['bits']:>4} {row['fanout']:>7} {row['nets']:>5} {sum(row['lengths'].values()) / dbu:>9.1f} "
                    f"{row['repeaters']:>9} {length / dbu:>10.1f}  {term_text(source)} to {term_text(load)}, {plural(count, 'repeater')}, {layers_text(layers, dbu)}")
    for (partition, layer, net), values in sorted(found.items()):
        state = "allowed" if (partition, layer, net) in allowed else "not allowed"
        text.append(f"crossing {partition} {layer} {net} wire {values[0] / dbu:.2f} um vias {values[1]} patches {values[2]} "
                    f"from {values[3][0] / dbu:.2f} {values[3][1] / dbu:.2f} to {values[3][2] / dbu:.2f} {values[3][3] / dbu:.2f} {state}")
    for key in sorted(set(allowed) - set(found)):
        text.append(f"allowed but not found: {' '.join(key)}")
    text.append(verdict)
    with open(args.summary, "w") as summary_file:
        summary_file.write("\n".join(text) + "\n")
    print("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology and cell LEFs")
    parser.add_argument("--allow", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    for path in (args.table, args.summary):
        if os.path.exists(path):
            os.remove(path)

    try:
        lef = Lef()
        for path in args.lef + [args.partition_lef]:
            lef.read(path)
        if PARTITION not in lef.macros:
            raise Unread(f"{args.partition_lef} has no macro {PARTITION}")
        missing = [layer for layer in ROUTING if lef.layers.get(layer) != "ROUTING"]
        if missing:
            raise Unread(f"the LEFs define no routing layer {', '.join(missing)}")
        design = Def(args.top_def, lef)
        layout = Layout(design, lef)
        allowed = read_allow(args.allow)
        found = crossings(layout, design.nets.values())
        supply_found = crossings(layout, design.special.values(), supply=True)
        top_lengths = wire_by_layer(design.nets.values())
        supply_lengths = wire_by_layer(design.special.values())
        rows = bus_rows(layout)
    except Unread as error:
        print(f"bus-routes: cannot run: {error}")
        return 2

    found = {(partition, layer, show(net)): values for (partition, layer, net), values in found.items()}
    unlisted = sorted(key for key in found if key not in allowed)
    if unlisted:
        nets = defaultdict(set)
        for partition, layer, net in unlisted:
            nets[f"{partition} {layer}"].add(net)
        named = "; ".join(f"{where}: {', '.join(sorted(names))}" for where, names in sorted(nets.items()))
        verdict = f"bus-routes: FAIL, {plural(len(unlisted), 'crossing')} not in {args.allow} ({named})"
    else:
        verdict = f"bus-routes: PASS, {plural(len(found), 'crossing')}, each allowed in {args.allow}"
    write_reports(args, layout, top_lengths, supply_lengths, rows, found, allowed, supply_found, verdict)
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
