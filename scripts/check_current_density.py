#!/usr/bin/env python3
# Current density check of one level

import argparse
import csv
import math
import os
import re
import sys
import time
from collections import defaultdict

VOLTS = 1.2
SLACK = 0.002  # um, so that a node on a shape's edge is inside it
BUCKET = 10.0  # um
VIA_REACH = 10.0  # um, both nodes of a via row together
CSV_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
              "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
SIGN_REGISTER = re.compile(r"(^|\.)(bc_sgn|broadcast_sign|feedback_sign)\[\d+\]\$")
SIGN_PIN = re.compile(r"^bc_sgn\[\d+\]$")


class Failure(Exception):
    pass


def say(text):
    print(text, flush=True)


def plain(name):
    return name.replace("\\", "")


# LEF

def lef_tokens(path):
    with open(path) as file:
        text = re.sub(r"#[^\n]*", "", file.read())
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def statements(tokens):
    found, current = [], []
    for token in tokens:
        if token == ";":
            found.append(current)
            current = []
        else:
            current.append(token)
    if current:
        found.append(current)
    return found


def block_end(tokens, start, name):
    for index in range(start, len(tokens) - 1):
        if tokens[index].upper() == "END" and tokens[index + 1] == name:
            return index
    raise Failure(f"LEF block {name} has no end")


def next_semicolon(tokens, start):
    index = start
    while index < len(tokens) and tokens[index] != ";":
        index += 1
    return index + 1


def rectangle(words):
    at = [word.upper() for word in words].index("RECT") + 1
    if words[at].upper() == "MASK":
        at += 2
    x0, y0, x1, y1 = (float(word) for word in words[at:at + 4])
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


class Library:
    def __init__(self):
        self.order = []          # routing and cut layers, bottom up
        self.kind = {}
        self.width = {}
        self.density = {}        # mA per um of width, or mA per cut
        self.odd_density = {}
        self.vias = {}
        self.macros = {}

    def read(self, path):
        tokens = lef_tokens(path)
        index = 0
        while index < len(tokens):
            word = tokens[index].upper()
            if word in ("LAYER", "VIA", "MACRO", "VIARULE", "SITE", "NONDEFAULTRULE"):
                name = tokens[index + 1]
                end = block_end(tokens, index + 2, name)
                body = tokens[index + 2:end]
                if word == "LAYER":
                    self.read_layer(name, body)
                elif word == "VIA":
                    self.vias[name] = via_shapes(statements(body))
                elif word == "MACRO":
                    self.macros[name] = read_macro(body)
                index = end + 2
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
                index = block_end(tokens, index + 1, tokens[index]) + 2
            elif word == "END":
                break
            else:
                index = next_semicolon(tokens, index)

    def read_layer(self, name, body):
        for words in statements(body):
            key = words[0].upper()
            if key == "TYPE":
                self.kind[name] = words[1].upper()
                if self.kind[name] in ("ROUTING", "CUT") and name not in self.order:
                    self.order.append(name)
            elif key == "WIDTH" and len(words) == 2:
                self.width[name] = float(words[1])
            elif key == "DCCURRENTDENSITY":
                if len(words) == 3 and words[1].upper() == "AVERAGE":
                    self.density[name] = float(words[2])
                else:
                    self.odd_density[name] = " ".join(words)

    def cut_between(self, lower, upper):
        if lower not in self.order or upper not in self.order:
            return None
        low, high = sorted((self.order.index(lower), self.order.index(upper)))
        between = self.order[low + 1:high]
        if len(between) == 1 and self.kind[between[0]] == "CUT":
            return between[0]
        return None

    def limit(self, layer):
        if layer in self.odd_density:
            raise Failure(f"layer {layer} has a DCCURRENTDENSITY in a form this check does not read: "
                          f"{self.odd_density[layer]}")
        if layer not in self.density:
            raise Failure(f"layer {layer} has no DCCURRENTDENSITY in the technology LEF")
        return self.density[layer]


def via_shapes(words_list):
    shapes, layer = [], None
    for words in words_list:
        if words and words[0].upper() == "DEFAULT":
            words = words[1:]
        if not words:
            continue
        if words[0].upper() == "LAYER":
            layer = words[1]
        elif words[0].upper() == "RECT":
            shapes.append((layer, rectangle(words)))
        elif words[0].upper() == "POLYGON":
            raise Failure("a LEF via with polygons is not read by this check")
    return shapes


def read_macro(body):
    macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
    index = 0
    while index < len(body):
        word = body[index].upper()
        if word == "PIN":
            name = body[index + 1]
            end = block_end(body, index + 2, name)
            macro["pins"][name] = read_pin(body[index + 2:end])
            index = end + 2
        elif word == "OBS":
            while body[index].upper() != "END":
                index += 1
            index += 1
        else:
            end = next_semicolon(body, index)
            words = body[index:end - 1]
            if word == "CLASS":
                macro["class"] = words[1].upper()
            elif word == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            index = end
    return macro


def read_pin(body):
    pin = {"use": "SIGNAL", "direction": "", "shapes": []}
    layer = None
    for words in statements([token for token in body if token.upper() not in ("PORT", "END")]):
        key = words[0].upper()
        if key == "USE":
            pin["use"] = words[1].upper()
        elif key == "DIRECTION":
            pin["direction"] = words[1].upper()
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            pin["shapes"].append((layer, rectangle(words)))
        elif key == "POLYGON" and pin["use"] in ("POWER", "GROUND"):
            raise Failure("a power pin drawn as a polygon is not read by this check")
    return pin


# DEF

def placed(rect, x, y, orient, width, height):
    x0, y0, x1, y1 = rect
    corners = []
    for px, py in ((x0, y0), (x1, y1)):
        corners.append({
            "N": (px, py), "S": (width - px, height - py),
            "FN": (width - px, py), "FS": (px, height - py),
            "W": (height - py, px), "E": (py, width - px),
            "FE": (py, px), "FW": (height - py, width - px),
        }[orient])
    (ax, ay), (bx, by) = corners
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def def_statements(path):
    section = None
    pending = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None or (not pending and words[0] != "-" and words[0] != "+"):
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                elif words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS",
                                  "SPECIALNETS", "NETS", "FILLS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] == "UNITS":
                    yield "UNITS", words
                continue
            if section in ("FILLS", "BLOCKAGES"):
                continue
            pending.extend(words)
            if pending[-1] == ";":
                yield section, pending
                pending = []


def generated_via(words, units):
    via = {"rects": [], "cut": None, "cuts": 1}
    values = {}
    index = 2
    while index < len(words):
        if words[index] == "+":
            key = words[index + 1]
            index += 2
            if key == "RECT":
                layer = words[index]
                coords = [int(word) for word in words[index + 1:index + 9] if word not in "()"]
                via["rects"].append((layer, tuple(value / units for value in coords)))
                index += 9
            elif key == "POLYGON":
                raise Failure(f"via {words[1]} is drawn with polygons, which this check does not read")
            else:
                arguments = []
                while index < len(words) and words[index] not in ("+", ";"):
                    arguments.append(words[index])
                    index += 1
                values[key] = arguments
        else:
            index += 1
    if "PATTERN" in values:
        raise Failure(f"via {words[1]} has a cut PATTERN, which this check does not read")
    if "CUTSIZE" in values:
        bottom, cut, top = values["LAYERS"]
        cut_width, cut_height = (int(value) / units for value in values["CUTSIZE"])
        space_x, space_y = (int(value) / units for value in values["CUTSPACING"])
        rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
        bottom_x, bottom_y, top_x, top_y = (int(value) / units for value in values["ENCLOSURE"])
        shift_x, shift_y = (int(value) / units for value in values.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) / units for value in values.get("OFFSET", ["0"] * 4)]
        half_x = (columns * cut_width + (columns - 1) * space_x) / 2
        half_y = (rows * cut_height + (rows - 1) * space_y) / 2
        for layer, ex, ey, dx, dy in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]), (cut, 0, 0, 0, 0),
                                      (top, top_x, top_y, offsets[2], offsets[3])):
            x, y = shift_x + dx, shift_y + dy
            via["rects"].append((layer, (x - half_x - ex, y - half_y - ey, x + half_x + ex, y + half_y + ey)))
        via["cut"] = cut
        via["cuts"] = rows * columns
    return via


def finish_via(via, library):
    cuts = [layer for layer, _ in via["rects"] if library.kind.get(layer) == "CUT"]
    if not cuts:
        raise Failure("a via without a cut layer")
    if via["cut"] is None:
        via["cut"] = cuts[0]
        via["cuts"] = len(cuts)
    return via


class Design:
    def __init__(self, path, library):
        self.units = 1000.0
        self.vias = {name: finish_via({"rects": shapes, "cut": None, "cuts": 1}, library)
                     for name, shapes in library.vias.items()}
        self.rules = {}
        self.components = {}
        self.pins = []
        self.special = {}
        self.nets = {}
        for section, words in def_statements(path):
            if section == "UNITS":
                self.units = float(words[3])
            elif section == "VIAS":
                self.vias[words[1]] = finish_via(generated_via(words, self.units), library)
            elif section == "NONDEFAULTRULES":
                self.read_rule(words)
            elif section == "COMPONENTS":
                self.read_component(words)
            elif section == "PINS":
                self.read_pin(words)
            elif section == "SPECIALNETS":
                self.read_net(words, self.special)
            elif section == "NETS":
                self.read_net(words, self.nets)

    def read_rule(self, words):
        widths = {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = int(words[index + 3]) / self.units
        self.rules[words[1]] = widths

    def read_component(self, words):
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 2]) / self.units, int(words[index + 3]) / self.units
                self.components[words[1]] = (words[2], x, y, words[index + 5])
                return

    def read_pin(self, words):
        pin = {"name": words[1], "net": None, "use": "SIGNAL", "shapes": []}
        shapes = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                index += 1
                continue
            key = words[index + 1]
            if key == "NET":
                pin["net"] = words[index + 2]
            elif key == "USE":
                pin["use"] = words[index + 2]
            elif key == "PORT":
                shapes = []
            elif key == "LAYER":
                at = index + 3
                while words[at] != "(":
                    at += 2
                numbers = [int(word) / self.units for word in words[at:at + 8] if word not in "()"]
                shapes.append((words[index + 2], tuple(numbers)))
            elif key == "POLYGON":
                raise Failure(f"pin {words[1]} is drawn with polygons, which this check does not read")
            elif key in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 3]) / self.units, int(words[index + 4]) / self.units
                orient = words[index + 6]
                for layer, (x0, y0, x1, y1) in shapes:
                    box = placed((x0, y0, x1, y1), 0, 0, orient, 0, 0)
                    pin["shapes"].append((layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
            index += 2
        self.pins.append(pin)

    def read_net(self, words, store):
        net = {"pins": [], "use": "SIGNAL", "rule": None, "route": []}
        index = 2
        while index < len(words) and words[index] == "(":
            net["pins"].append((words[index + 1], words[index + 2]))
            index += 4
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "USE":
                net["use"] = words[index + 2]
            elif words[index] == "+" and words[index + 1] == "NONDEFAULTRULE":
                net["rule"] = words[index + 2]
            elif words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                end = index + 2
                while end < len(words) and not (words[end] == "+" and words[end + 1] in
                                                 ("USE", "SOURCE", "WEIGHT", "PROPERTY", "NONDEFAULTRULE")):
                    end += 1
                net["route"] = words[index + 1:end]
                index = end
                continue
            index += 1
        store[words[1]] = net


# Yield (layer, width or None, taper, shape, points, via, rect) for each piece of wiring
def routes(words):
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            index += 1
            layer = words[index]
            index += 1
            width, taper, shape = None, False, ""
            if index < len(words) and re.fullmatch(r"\d+", words[index]):
                width = int(words[index])
                index += 1
            while index < len(words):
                if words[index] == "TAPER":
                    taper = True
                    index += 1
                elif words[index] == "TAPERRULE":
                    raise Failure("TAPERRULE wiring is not read by this check")
                elif words[index] in ("STYLE", "MASK"):
                    index += 2
                elif words[index] == "+" and words[index + 1] == "SHAPE":
                    shape = words[index + 2]
                    index += 3
                elif words[index] == "+" and words[index + 1] in ("STYLE", "MASK"):
                    index += 3
                else:
                    break
            points = []
            while index < len(words) and words[index] not in ("NEW", ";", "+"):
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    x, y = words[index + 1], words[index + 2]
                    last = points[-1] if points else (None, None)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    index = close + 1
                elif word == "RECT":
                    numbers = [int(value) for value in words[index + 2:index + 6]]
                    yield layer, width, taper, shape, list(points), None, numbers
                    index += 7
                elif word == "VIRTUAL":
                    index = words.index(")", index) + 1
                elif word in ("MASK",):
                    index += 2
                else:
                    step = index + 1
                    if step < len(words) and words[step] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        step += 1
                    if step < len(words) and words[step] == "DO":
                        raise Failure(f"via array {word} DO ... is not read by this check")
                    yield layer, width, taper, shape, [points[-1]], word, None
                    index = step
            if len(points) > 1:
                yield layer, width, taper, shape, points, None, None
        elif words[index] == "SHIELD":
            index += 2
        elif words[index] == "+" and index + 1 < len(words) and words[index + 1] in ("RECT", "POLYGON"):
            raise Failure(f"special wiring drawn with + {words[index + 1]} is not read by this check")
        else:
            index += 1


# Supply nets

class Index:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, layer, rect, item):
        x0, y0, x1, y1 = rect
        for bx in range(math.floor(x0 / BUCKET), math.floor(x1 / BUCKET) + 1):
            for by in range(math.floor(y0 / BUCKET), math.floor(y1 / BUCKET) + 1):
                self.buckets[(layer, bx, by)].append(item)

    def near(self, layer, x, y):
        return self.buckets.get((layer, math.floor(x / BUCKET), math.floor(y / BUCKET)), ())


def inside(rect, x, y):
    return rect[0] - SLACK <= x <= rect[2] + SLACK and rect[1] - SLACK <= y <= rect[3] + SLACK


def gap(rect, x, y):
    return math.hypot(max(rect[0] - x, 0, x - rect[2]), max(rect[1] - y, 0, y - rect[3]))


def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


# Collect the drawn wires, instance pin shapes and vias of one supply net
def supply_shapes(design, library, net):
    special = design.special.get(net)
    if special is None:
        raise Failure(f"net {net} is not among the layout's special nets")
    units = design.units
    wires, vias = [], []
    for layer, width, _, shape, points, via, rect in routes(special["route"]):
        if via is not None:
            if via not in design.vias:
                raise Failure(f"via {via} of net {net} is defined neither in the layout nor in the LEF")
            x, y = points[0][0] / units, points[0][1] / units
            definition = design.vias[via]
            rects = [(layer_of, (x + r[0], y + r[1], x + r[2], y + r[3])) for layer_of, r in definition["rects"]]
            box = (min(r[0] for _, r in rects), min(r[1] for _, r in rects),
                   max(r[2] for _, r in rects), max(r[3] for _, r in rects))
            vias.append({"name": via, "at": (x, y), "cut": definition["cut"], "cuts": definition["cuts"],
                         "box": box, "current": 0.0, "rows": 0})
            continue
        half = width / units / 2
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            ax, ay, bx, by = ax / units, ay / units, bx / units, by / units
            if ax != bx and ay != by:
                raise Failure(f"diagonal special wire on {layer} of net {net}")
            if ay == by:
                box = (min(ax, bx), ay - half, max(ax, bx), ay + half)
            else:
                box = (ax - half, min(ay, by), ax + half, max(ay, by))
            wires.append({"layer": layer, "box": box, "width": width / units, "kind": shape.lower() or "wire"})
    for pin in design.pins:
        if pin["net"] == net:
            for layer, box in pin["shapes"]:
                wires.append({"layer": layer, "box": box, "width": min(box[2] - box[0], box[3] - box[1]),
                              "kind": "pin"})
    every = {pin for inst, pin in special["pins"] if inst == "*"}
    named = defaultdict(set)
    for inst, pin in special["pins"]:
        if inst not in ("*", "PIN"):
            named[inst].add(pin)
    cells = []
    for inst, (master_name, x, y, orient) in design.components.items():
        master = library.macros.get(master_name)
        if master is None:
            raise Failure(f"master {master_name} of {inst} is in none of the LEF files")
        for pin_name, pin in master["pins"].items():
            if pin["use"] in ("POWER", "GROUND") and (pin_name in every or pin_name in named.get(inst, ())):
                kind = "block pin" if master["class"] == "BLOCK" else "cell pin"
                for layer, box in pin["shapes"]:
                    box = placed(box, x, y, orient, *master["size"])
                    cells.append({"layer": layer, "box": box, "width": min(box[2] - box[0], box[3] - box[1]),
                                  "kind": kind, "inst": inst})
    return wires, cells, vias


def check_supply(folder, net, design, library, report, rows_out):
    started = time.time()
    wires, cells, vias = supply_shapes(design, library, net)
    say(f"  {net}: {len(wires)} wire shapes, {len(cells)} instance pin shapes, {len(vias)} vias in the layout")
    wire_index, cell_index, via_index = Index(), Index(), Index()
    for number, wire in enumerate(wires):
        wire_index.add(wire["layer"], wire["box"], number)
    for number, cell in enumerate(cells):
        cell_index.add(cell["layer"], cell["box"], number)
    for number, via in enumerate(vias):
        x0, y0, x1, y1 = via["box"]
        via_index.add(via["cut"], (x0 - VIA_REACH, y0 - VIA_REACH, x1 + VIA_REACH, y1 + VIA_REACH), number)
    attached = {}

    # The solver chains the nodes of cell pins into the rail they touch, often off its centre line.
    # So a node inside a cell's power pin also reaches every wire that the pin overlaps.
    def reach(layer, x, y):
        key = (layer, x, y)
        if key in attached:
            return attached[key]
        found = {("wire", number) for number in wire_index.near(layer, x, y)
                 if inside(wires[number]["box"], x, y)}
        for number in cell_index.near(layer, x, y):
            box = cells[number]["box"]
            if inside(box, x, y):
                found.add(("cell", number))
                for bx in range(math.floor(box[0] / BUCKET), math.floor(box[2] / BUCKET) + 1):
                    for by in range(math.floor(box[1] / BUCKET), math.floor(box[3] / BUCKET) + 1):
                        for other in wire_index.buckets.get((layer, bx, by), ()):
                            if overlap(wires[other]["box"], box):
                                found.add(("wire", other))
        attached[key] = found
        return found

    # Match every row of the solver's currents
    path = os.path.join(folder, "ir", f"{net}.current.csv")
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    unparsed, unmatched, count, farthest, ambiguous = [], [], 0, (0.0, ""), 0
    kinds = defaultdict(int)
    with open(path, newline="") as file:
        table = csv.reader(file)
        header = next(table, None)
        if header != CSV_HEADER:
            raise Failure(f"{path} has the header {header}, not {CSV_HEADER}")
        for line, row in enumerate(table, start=2):
            count += 1
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = row
                x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
                milliamperes = abs(float(amperes)) * 1000
            except ValueError:
                unparsed.append(f"line {line}: {','.join(row)}")
                continue
            if layer0 == layer1:
                if library.kind.get(layer0) != "ROUTING":
                    unparsed.append(f"line {line}: {layer0} is not a routing layer")
                    continue
                # Prefer the drawn grid to instance pins, then the widest shape that holds both nodes
                common = reach(layer0, x0, y0) & reach(layer1, x1, y1)
                choice = [item for item in common if item[0] == "wire"] or list(common)
                if not choice:
                    unmatched.append(f"line {line}: {','.join(row)}")
                    continue
                shapes = [wires[n] if kind == "wire" else cells[n] for kind, n in sorted(choice)]
                shape = max(shapes, key=lambda item: item["width"])
                limit = shape["width"] * library.limit(layer0)
                kinds[shape["kind"]] += 1
                ratio = milliamperes / limit
                report.add(net, layer0, ratio, milliamperes, limit, f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")
                if rows_out:
                    rows_out.write(f"{net}\twire\t{layer0}\t{x0}\t{y0}\t{x1}\t{y1}\t{shape['kind']}\t"
                                   f"{shape['width']:.3f}\t{milliamperes:.6g}\t{limit:.6g}\t{ratio:.6g}\n")
            else:
                cut = library.cut_between(layer0, layer1)
                if cut is None:
                    unparsed.append(f"line {line}: {layer0} and {layer1} are not neighbouring layers")
                    continue
                # A via row joins a node at the via to the nearest node of the other layer, which can lie
                # several um away (the top's TopMetal2 nodes sit on a 10 um grid). So take the via of that
                # cut layer nearest to both nodes. Arrays under macro pins get two rows, whose currents add up.
                scores = sorted((gap(vias[number]["box"], x0, y0) + gap(vias[number]["box"], x1, y1), number)
                                for number in set(via_index.near(cut, x0, y0)) | set(via_index.near(cut, x1, y1)))
                scores = [score for score in scores if score[0] <= VIA_REACH]
                if not scores:
                    unmatched.append(f"line {line}: {','.join(row)}")
                    continue
                distance, best = scores[0]
                if distance > farthest[0]:
                    farthest = (distance, f"{layer0}-{layer1} row ({x0}, {y0}) to ({x1}, {y1}) on {vias[best]['name']}"
                                          f" at {vias[best]['at']}")
                if len(scores) > 1 and scores[1][0] - distance < 0.1:
                    ambiguous += 1
                vias[best]["current"] += milliamperes
                vias[best]["rows"] += 1
                kinds["via row"] += 1
    if unparsed:
        raise Failure(f"{len(unparsed)} rows of {path} were not parsed, e.g. " + "; ".join(unparsed[:3]))
    # Judge each via array by its cuts
    modelled = [via for via in vias if via["rows"]]
    for via in modelled:
        limit = via["cuts"] * library.limit(via["cut"])
        ratio = via["current"] / limit
        x, y = via["at"]
        report.add(net, via["cut"], ratio, via["current"], limit, f"({x:.3f}, {y:.3f}) {via['name']}")
        if rows_out:
            rows_out.write(f"{net}\tvia\t{via['cut']}\t{x}\t{y}\t{x}\t{y}\t{via['name']}\t{via['cuts']}\t"
                           f"{via['current']:.6g}\t{limit:.6g}\t{ratio:.6g}\n")
    split = sum(1 for via in modelled if via["rows"] > 1)
    say(f"  {net}: {count} rows read, matched to " +
        ", ".join(f"{kinds[kind]} {kind}" for kind in sorted(kinds)) +
        f"; {len(modelled)} of {len(vias)} vias carry rows ({split} of them more than one row)"
        f"; via rows up to {farthest[0]:.3f} um outside their via ({farthest[1]}), {ambiguous} with a second"
        f" via within 0.1 um of that; {time.time() - started:.0f} s")
    if unmatched:
        raise Failure(f"{len(unmatched)} rows of {path} lie on no drawn shape of {net}, e.g. "
                      + "; ".join(unmatched[:3]))


# Signal nets

def read_activity(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                raise Failure(f"{path} line {number} is not parsed: {line.strip()}")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
    return activity


def read_capacitance(path, wanted):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    names, capacitance = {}, {}
    scale = {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "F": 1.0}
    unit = None
    in_map = False
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * scale[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*PORTS") and not line.startswith("*D_NET"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = plain(words[1])
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                name = plain(names.get(words[1], words[1]))
                if name in wanted:
                    if unit is None:
                        raise Failure(f"{path} gives no *C_UNIT")
                    capacitance[name] = float(words[2]) * unit
            elif line.startswith("*PORTS"):
                in_map = False
    return capacitance


def one_in_one_out(master):
    signals = [pin for pin in master["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
    directions = sorted(pin["direction"] for pin in signals)
    return directions == ["INPUT", "OUTPUT"]


# Find the clock network and the sign broadcast among the routed nets
def signal_classes(design, library):
    by_pin = {}
    for name, net in design.nets.items():
        for inst, pin in net["pins"]:
            by_pin[(inst, pin)] = name

    def master_of(inst):
        return library.macros.get(design.components.get(inst, ("",))[0])

    def outputs(inst):
        master = master_of(inst)
        if master is None:
            return []
        return [by_pin[(inst, pin)] for pin, info in master["pins"].items()
                if info["direction"] == "OUTPUT" and (inst, pin) in by_pin]

    # Take the nets of USE CLOCK and follow buffers and clock gates (CLK to GCLK) from them
    clocks = {name for name, net in design.nets.items() if net["use"] == "CLOCK"}
    marked = len(clocks)
    todo = list(clocks)
    while todo:
        for inst, pin in design.nets[todo.pop()]["pins"]:
            master = master_of(inst)
            if master is None:
                continue
            through = one_in_one_out(master) and master["pins"][pin]["direction"] == "INPUT"
            gate = pin == "CLK" and "GCLK" in master["pins"]
            if through or gate:
                for net in ([by_pin.get((inst, "GCLK"))] if gate else outputs(inst)):
                    if net and net not in clocks:
                        clocks.add(net)
                        todo.append(net)

    # Seed the sign nets at the bc_sgn pins and the sign registers, then grow them through buffers and inverters
    signs = set()
    for name, net in design.nets.items():
        for inst, pin in net["pins"]:
            if SIGN_PIN.match(plain(pin)):
                signs.add(name)
            elif pin in ("D", "Q") and SIGN_REGISTER.search(plain(inst)):
                signs.add(name)
    grown = True
    while grown:
        grown = False
        for name in list(signs):
            for inst, pin in design.nets[name]["pins"]:
                master = master_of(inst)
                if master is None or not one_in_one_out(master):
                    continue
                for other_pin, info in master["pins"].items():
                    other = by_pin.get((inst, other_pin))
                    if info["use"] not in ("POWER", "GROUND") and other and other not in signs:
                        signs.add(other)
                        grown = True
    return clocks, marked, signs


def check_signals(folder, design, library, report, rows_out):
    clocks, marked, signs = signal_classes(design, library)
    say(f"  clock network: {len(clocks)} nets ({marked} marked USE CLOCK, {len(clocks) - marked} more found "
        f"through buffers and clock gates)")
    say(f"  sign broadcast: {len(signs)} nets")
    if not clocks or not signs:
        raise Failure("no clock net or no sign broadcast net found in the layout")
    wanted = {plain(name) for name in clocks | signs}
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    capacitance = read_capacitance(os.path.join(folder, "parasitics", "typ_1p20V_25C.spef"), wanted)
    problems, patches = [], 0
    for label, names in (("clock", clocks), ("sign", signs)):
        for name in sorted(names):
            net = design.nets[name]
            keys = [plain(pin) if inst == "PIN" else plain(inst).replace("/", ".") + "." + pin
                    for inst, pin in net["pins"]]
            rates = [activity[key] for key in keys if key in activity]
            if not rates:
                problems.append(f"{name} has no activity")
                continue
            if plain(name) not in capacitance:
                problems.append(f"{name} has no capacitance")
                continue
            # Charge C V moves at every transition, so the average current is C V times the transition rate
            milliamperes = capacitance[plain(name)] * VOLTS * max(rates) * 1000
            widths = design.rules.get(net["rule"], {}) if net["rule"] else {}
            narrowest, smallest = None, None
            for layer, width, taper, _, points, via, rect in routes(net["route"]):
                if via is not None:
                    if via not in design.vias:
                        raise Failure(f"via {via} of net {name} is defined neither in the layout nor in the LEF")
                    definition = design.vias[via]
                    limit = definition["cuts"] * library.limit(definition["cut"])
                    where = points[0]
                    if smallest is None or limit < smallest[0]:
                        smallest = (limit, definition["cut"], where, via)
                    continue
                # Skip the router's RECT patches. They fill notches beside vias and pins (some are 5 nm wide)
                # and lie on metal of the net that carries the current.
                if rect is not None:
                    patches += 1
                    continue
                drawn = library.width.get(layer) if taper or layer not in widths else widths[layer]
                if drawn is None:
                    raise Failure(f"layer {layer} has no default WIDTH in the LEF")
                limit = drawn * library.limit(layer)
                where = points[0]
                if narrowest is None or limit < narrowest[0]:
                    narrowest = (limit, layer, where, f"{drawn:.3f} um")
            if narrowest is None:
                problems.append(f"{name} has no routed wire")
                continue
            for kind, found in (("wire", narrowest), ("via", smallest)):
                if found is None:
                    continue
                limit, layer, (x, y), what = found
                ratio = milliamperes / limit
                where = f"{plain(name)} at ({x / design.units:.3f}, {y / design.units:.3f}) {what}"
                report.add(label, layer, ratio, milliamperes, limit, where)
                if rows_out:
                    rows_out.write(f"{label}\t{kind}\t{layer}\t{x / design.units}\t{y / design.units}\t\t\t"
                                   f"{plain(name)}\t{what}\t{milliamperes:.6g}\t{limit:.6g}\t{ratio:.6g}\n")
    say(f"  {len(capacitance)} nets with capacitance, {patches} RECT patches left out")
    if problems:
        raise Failure(f"{len(problems)} signal nets cannot be judged, e.g. " + "; ".join(problems[:3]))


# Report

class Report:
    def __init__(self):
        self.worst = {}
        self.count = defaultdict(int)

    def add(self, label, layer, ratio, milliamperes, limit, where):
        key = (label, layer)
        self.count[key] += 1
        if key not in self.worst or ratio > self.worst[key][0]:
            self.worst[key] = (ratio, milliamperes, limit, where)

    def table(self, library):
        rank = {layer: number for number, layer in enumerate(library.order)}
        keys = sorted(self.worst, key=lambda key: (key[0] not in ("VDD", "VSS"), key[0], rank.get(key[1], 99)))
        lines = [f"{'class':8} {'layer':10} {'items':>8} {'worst':>9} {'mA':>10} {'limit mA':>10}  location"]
        for key in keys:
            ratio, milliamperes, limit, where = self.worst[key]
            lines.append(f"{key[0]:8} {key[1]:10} {self.count[key]:8} {ratio:9.4f} {milliamperes:10.4g} "
                         f"{limit:10.4g}  {where}")
        lines.append("items: CSV rows of wires and vias of the supply nets; clock and sign nets whose narrowest wire "
                     "or smallest via is on the layer")
        return lines


def lef_files(folder, tech_lef, cell_lefs):
    if cell_lefs:
        return cell_lefs
    script = os.path.join(folder, "layout", "export.tcl")
    if not os.path.isfile(script):
        raise Failure(f"{script} is missing, so give the cell and macro LEF files with --lef")
    with open(script) as file:
        match = re.search(r"set ::so::lefs \[list (.*)\]", file.read())
    if not match:
        raise Failure(f"{script} names no LEF files")
    found = re.findall(r'"([^"]+)"', match.group(1))
    return [path for path in found if os.path.basename(path) != os.path.basename(tech_lef)]


def main():
    parser = argparse.ArgumentParser(description="Check average current density of supply, clock and "
                                                 "sign broadcast wiring against the technology LEF.")
    parser.add_argument("folder", help="sign-off folder of the level, e.g. build/signoff/dtl_corr")
    parser.add_argument("level", help="level name, e.g. dtl_corr")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms",
                                                           "ihp-sg13g2", "lef", "sg13g2_tech.lef"))
    parser.add_argument("--lef", action="append", default=[],
                        help="cell or macro LEF (repeat); default: those that sign-off read for the layout")
    parser.add_argument("--nets", default="VDD,VSS", help="supply nets, comma separated")
    parser.add_argument("--out", help="folder for the detailed report")
    arguments = parser.parse_args()
    started = time.time()
    try:
        verdict = run(arguments)
    except Failure as failure:
        verdict = f"FAIL ({failure})"
    except Exception as error:  # noqa: BLE001, a crash must still end in a verdict line
        verdict = f"FAIL (crash: {type(error).__name__}: {error})"
    say(f"run time {time.time() - started:.0f} s")
    say(f"current-density: {arguments.level} {verdict}")
    return 0 if verdict == "PASS" else 1


def run(arguments):
    folder = arguments.folder
    library = Library()
    if not os.path.isfile(arguments.tech_lef):
        raise Failure(f"{arguments.tech_lef} is missing")
    for path in [arguments.tech_lef] + lef_files(folder, arguments.tech_lef, arguments.lef):
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")
        say(f"reading {path}")
        library.read(path)
    say("current density in the LEF: " + ", ".join(f"{layer} {library.density[layer]:g}"
                                                    for layer in library.order if layer in library.density))
    layout = os.path.join(folder, "layout", "final.def")
    if not os.path.isfile(layout):
        raise Failure(f"{layout} is missing")
    say(f"reading {layout}")
    design = Design(layout, library)
    say(f"  {len(design.components)} instances, {len(design.nets)} nets, {len(design.vias)} via definitions")

    rows_out = None
    if arguments.out:
        os.makedirs(arguments.out, exist_ok=True)
        rows_out = open(os.path.join(arguments.out, f"{arguments.level}.current-density.tsv"), "w")
        rows_out.write("class\titem\tlayer\tx0\ty0\tx1\ty1\tshape\twidth or cuts\tmA\tlimit mA\tratio\n")
    report = Report()
    try:
        say("supply nets")
        for net in arguments.nets.split(","):
            check_supply(folder, net, design, library, report, rows_out)
        say("clock and sign broadcast nets")
        check_signals(folder, design, library, report, rows_out)
    finally:
        if rows_out:
            rows_out.close()

    lines = report.table(library)
    for line in lines:
        say(line)
    if arguments.out:
        with open(os.path.join(arguments.out, f"{arguments.level}.current-density.txt"), "w") as file:
            file.write("\n".join(lines) + "\n")
    over = [(key, value) for key, value in report.worst.items() if value[0] > 1.0]
    if over:
        (label, layer), (ratio, _, _, where) = max(over, key=lambda item: item[1][0])
        return f"FAIL ({len(over)} class and layer pairs over the limit, worst {label} {layer} {ratio:.3f} at {where})"
    return "PASS"


if __name__ == "__main__":
    sys.exit(main())
