#!/usr/bin/env python3
# PLL keep-out and supply drop check

import argparse
import csv
import os
import re
import sys
import tomllib
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_reader import ROOT, CannotRun, Report, need_file, plain, read_lef

PASS, MISS, CANNOT, UNJUDGED = 0, 1, 2, 3
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
READ_SECTIONS = {"COMPONENTS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "SPECIALNETS", "NETS"}
SKIPPED_SECTIONS = {"PINS", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "PINPROPERTIES", "STYLES",
                    "FILLS", "SLOTS", "SCANCHAINS"}
TOP_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
                  "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
TOLERANCE = 1.0


class PllReport(Report):
    def __init__(self, title):
        super().__init__(title)
        self.cannot = 0
        self.unjudged = 0

    def cannot_run(self, name, text):
        self.cannot += 1
        print(f"  CANNOT RUN {name}: {text}", flush=True)

    def not_judged(self, name, text):
        self.unjudged += 1
        print(f"  {name}: not judged ({text})", flush=True)

    def finish(self):
        if self.failed:
            code, verdict = MISS, "miss"
        elif self.cannot or not self.passed:
            code, verdict = CANNOT, "cannot run"
        elif self.unjudged:
            code, verdict = UNJUDGED, "not judged in full"
        else:
            code, verdict = PASS, "pass"
        print(f"  verdict: {verdict} (exit {code})", flush=True)
        listed = f", {self.listed} listed misses" if self.listed else ""
        print(f"{self.title}: {self.passed} passed, {self.failed + self.cannot} failed{listed}", flush=True)
        return code


# Boxes are (x0, y0, x1, y1)

def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def clip(box, frame):
    return (max(box[0], frame[0]), max(box[1], frame[1]), min(box[2], frame[2]), min(box[3], frame[3]))


def inside(box, frame, slack=TOLERANCE):
    return (box[0] >= frame[0] - slack and box[1] >= frame[1] - slack
            and box[2] <= frame[2] + slack and box[3] <= frame[3] + slack)


def bound(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def turn_point(orient, x, y, width, height):
    """A point of a width x height master, in the placed master's frame."""
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]


def turn_box(orient, box, width, height):
    first = turn_point(orient, box[0], box[1], width, height)
    second = turn_point(orient, box[2], box[3], width, height)
    return (min(first[0], second[0]), min(first[1], second[1]), max(first[0], second[0]), max(first[1], second[1]))


def in_um(box, scale):
    return "x {0:.3f} to {2:.3f}, y {1:.3f} to {3:.3f}".format(*(value / scale for value in box))


def listing(items, limit=4):
    items = list(items)
    text = "; ".join(str(item) for item in items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


# LEF

def lef_tokens(path):
    text = need_file(path).read_text()
    text = re.sub(r'"[^"]*"', " ", text)
    text = re.sub(r"#[^\n]*", " ", text)
    return text.split()


def block_end(tokens, start, name):
    for index in range(start, len(tokens) - 1):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index
    raise CannotRun(f"LEF block {name} is not closed")


def shapes(tokens, start, stop):
    """Layer and box of each RECT and POLYGON between two tokens."""
    found = []
    layer = None
    index = start
    while index < stop:
        word = tokens[index]
        if word == "LAYER":
            layer = tokens[index + 1]
        elif word in ("RECT", "POLYGON"):
            end = tokens.index(";", index)
            numbers = [float(value) for value in tokens[index + 1:end] if value != "MASK"]
            if word == "RECT":
                numbers = numbers[-4:]
            xs, ys = numbers[0::2], numbers[1::2]
            found.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            index = end
        index += 1
    return found


class Tech:
    def __init__(self, path):
        self.widths = {}
        self.vias = {}
        tokens = lef_tokens(path)
        index = 0
        while index < len(tokens):
            word = tokens[index]
            if word in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
                name = tokens[index + 1]
                end = block_end(tokens, index + 2, name)
                if word == "LAYER":
                    self.read_layer(name, tokens[index + 2:end])
                elif word == "VIA":
                    self.read_via(name, tokens, index + 2, end)
                index = end + 2
            elif word in ("PROPERTYDEFINITIONS", "UNITS"):
                index = block_end(tokens, index + 1, word) + 2
            else:
                index += 1
        if not self.widths:
            raise CannotRun(f"{path} defines no routing layer")

    def read_layer(self, name, body):
        if "ROUTING" not in body[:6]:
            return
        for index, word in enumerate(body[:-2]):
            if word == "WIDTH" and body[index + 2] == ";":
                self.widths[name] = float(body[index + 1])
                return
        raise CannotRun(f"technology LEF gives layer {name} no width")

    def read_via(self, name, tokens, start, stop):
        found = shapes(tokens, start, stop)
        if not found:
            raise CannotRun(f"technology LEF via {name} has no shapes")
        self.vias[name] = ({layer for layer, _ in found if layer in self.widths}, bound([box for _, box in found]))


class Macro:
    def __init__(self, path, name):
        tokens = lef_tokens(path)
        try:
            start = next(index for index in range(len(tokens) - 1)
                         if tokens[index] == "MACRO" and tokens[index + 1] == name)
        except StopIteration:
            raise CannotRun(f"{path} has no macro {name}")
        end = block_end(tokens, start + 2, name)
        self.name = name
        self.width = self.height = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.uses = {}
        self.obstructions = []
        index = start + 2
        while index < end:
            word = tokens[index]
            if word == "SIZE":
                self.width, self.height = float(tokens[index + 1]), float(tokens[index + 3])
            elif word == "ORIGIN":
                self.origin = (float(tokens[index + 1]), float(tokens[index + 2]))
            elif word == "PIN":
                pin = tokens[index + 1]
                stop = block_end(tokens, index + 2, pin)
                body = tokens[index + 2:stop]
                self.uses[pin] = body[body.index("USE") + 1] if "USE" in body else "SIGNAL"
                self.pins[pin] = shapes(tokens, index + 2, stop)
                index = stop + 1
            elif word == "OBS":
                stop = tokens.index("END", index)
                self.obstructions = shapes(tokens, index + 1, stop)
                index = stop
            index += 1
        if self.width is None:
            raise CannotRun(f"{path} gives {name} no size")

    def placed(self, box, orient, x, y, scale):
        """A LEF box in um, as placed at (x, y) in database units."""
        moved = tuple(value + self.origin[index % 2] for index, value in enumerate(box))
        turned = turn_box(orient, moved, self.width, self.height)
        return (x + turned[0] * scale, y + turned[1] * scale, x + turned[2] * scale, y + turned[3] * scale)


# DEF, read as a stream of statements

def def_statements(path, skip_nets):
    """Yields (section, words, line): top-level lines with no section, and whole statements."""
    section = None
    statement = []
    skipping = False
    start = 0
    with open(need_file(path)) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] in READ_SECTIONS or words[0] in SKIPPED_SECTIONS:
                    section = words[0]
                    yield section, ["START"], number
                elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                    yield None, words, number
                    return
                elif words[0] in TOP_STATEMENTS:
                    yield None, words, number
                else:
                    raise CannotRun(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
                continue
            if words[0] == "END" and not statement and not skipping:
                if words[1:2] != [section]:
                    raise CannotRun(f"{path}:{number}: END does not close {section}")
                yield section, ["END"], number
                section = None
                continue
            if section in SKIPPED_SECTIONS:
                continue
            while words:
                if not statement and not skipping:
                    if words[0] != "-":
                        raise CannotRun(f"{path}:{number}: unparsed line in {section}")
                    start = number
                    skipping = section in ("SPECIALNETS", "NETS") and len(words) > 1 and plain(words[1]) in skip_nets
                if ";" in words:
                    cut = words.index(";")
                    if not skipping:
                        statement.extend(words[:cut])
                        yield section, statement, start
                    statement = []
                    skipping = False
                    words = words[cut + 1:]
                else:
                    if not skipping:
                        statement.extend(words)
                    words = []
    raise CannotRun(f"{path} ends without END DESIGN")


def numbers_after(words, index, count, path, line):
    try:
        return [float(value) for value in words[index:index + count]]
    except (ValueError, IndexError):
        raise CannotRun(f"{path}:{line}: unparsed numbers in {' '.join(words[:6])}")


def read_def_via(words, tech, scale, path, line):
    """Routing layers and box, in database units, of a via of the VIAS section."""
    name = words[1]
    options = {}
    boxes = []
    layers = set()
    index = 2
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key in ("RECT", "POLYGON"):
                layer = words[index + 2]
                values = []
                index += 3
                while index < len(words) and words[index] != "+":
                    if words[index] not in ("(", ")", "MASK") and not words[index - 1] == "MASK":
                        values.append(words[index])
                    index += 1
                numbers = numbers_after(values, 0, len(values), path, line)
                xs, ys = numbers[0::2], numbers[1::2]
                boxes.append((min(xs), min(ys), max(xs), max(ys)))
                if layer in tech.widths:
                    layers.add(layer)
                continue
            options[key] = words[index + 2:index + 8]
        index += 1
    if "VIARULE" in options:
        try:
            cut_x, cut_y = (float(value) for value in options["CUTSIZE"][:2])
            bottom, _, top = options["LAYERS"][:3]
            space_x, space_y = (float(value) for value in options["CUTSPACING"][:2])
            enclosure = [float(value) for value in options["ENCLOSURE"][:4]]
            rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"])[:2])
            origin = [float(value) for value in options.get("ORIGIN", ["0", "0"])[:2]]
            offset = [float(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])[:4]]
        except (KeyError, ValueError):
            raise CannotRun(f"{path}:{line}: unparsed via {name}")
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        for enclose_x, enclose_y, shift_x, shift_y in ((enclosure[0], enclosure[1], offset[0], offset[1]),
                                                       (enclosure[2], enclosure[3], offset[2], offset[3])):
            center_x, center_y = origin[0] + shift_x, origin[1] + shift_y
            boxes.append((center_x - half_x - enclose_x, center_y - half_y - enclose_y,
                          center_x + half_x + enclose_x, center_y + half_y + enclose_y))
        layers |= {bottom, top}
    if not boxes:
        raise CannotRun(f"{path}:{line}: via {name} has no shapes")
    return layers, bound(boxes)


class Wires:
    """Wire and via boxes of one net's routing, in database units."""

    def __init__(self, tech, def_vias, scale, rules, path, line):
        self.tech = tech
        self.def_vias = def_vias
        self.scale = scale
        self.rules = rules
        self.path = path
        self.line = line
        self.boxes = []

    def fail(self, text):
        raise CannotRun(f"{self.path}:{self.line}: {text}")

    def via(self, name, orient, x, y):
        if name in self.def_vias:
            layers, box = self.def_vias[name]
        elif name in self.tech.vias:
            layers, box = self.tech.vias[name]
            box = tuple(value * self.scale for value in box)
        else:
            self.fail(f"unknown via {name}")
        if orient != "N":
            corners = [turn_point(orient, box[0], box[1], 0, 0), turn_point(orient, box[2], box[3], 0, 0)]
            box = (min(c[0] for c in corners), min(c[1] for c in corners),
                   max(c[0] for c in corners), max(c[1] for c in corners))
        return layers, (x + box[0], y + box[1], x + box[2], y + box[3])

    def width(self, layer, rule):
        if layer not in self.tech.widths:
            self.fail(f"unknown routing layer {layer}")
        if rule is not None and layer in self.rules.get(rule, {}):
            return self.rules[rule][layer]
        return self.tech.widths[layer] * self.scale

    def point(self, words, index, previous):
        """Reads ( x y [ext] ); returns the point, its extension or None, and the next index."""
        end = index + 1
        while end < len(words) and words[end] != ")":
            end += 1
        values = words[index + 1:end]
        if len(values) not in (2, 3) or end == len(words):
            self.fail(f"unparsed point {' '.join(words[index:end + 1])}")
        try:
            x = previous[0] if values[0] == "*" else float(values[0])
            y = previous[1] if values[1] == "*" else float(values[1])
            extension = float(values[2]) if len(values) == 3 else None
        except (TypeError, ValueError):
            self.fail(f"unparsed point {' '.join(words[index:end + 1])}")
        return (x, y), extension, end + 1

    def segment(self, layer, first, second, half, first_extension, second_extension):
        low = first_extension if first_extension is not None else half
        high = second_extension if second_extension is not None else half
        if first[1] == second[1]:
            west, east = (first, second) if first[0] <= second[0] else (second, first)
            west_extension, east_extension = (low, high) if first[0] <= second[0] else (high, low)
            self.boxes.append((layer, (west[0] - west_extension, first[1] - half, east[0] + east_extension, first[1] + half)))
        elif first[0] == second[0]:
            south, north = (first, second) if first[1] <= second[1] else (second, first)
            south_extension, north_extension = (low, high) if first[1] <= second[1] else (high, low)
            self.boxes.append((layer, (first[0] - half, south[1] - south_extension, first[0] + half, north[1] + north_extension)))
        else:
            self.boxes.append((layer, (min(first[0], second[0]) - half, min(first[1], second[1]) - half,
                                       max(first[0], second[0]) + half, max(first[1], second[1]) + half)))

    def path_of(self, words, index, rule, special):
        """Reads one wiring statement up to the next + that is not part of it; returns that index."""
        layer = None
        while index < len(words):
            # start a path on its layer
            layer = words[index]
            if layer not in self.tech.widths:
                self.fail(f"unknown routing layer {layer}")
            index += 1
            taper = False
            if special:
                half = numbers_after(words, index, 1, self.path, self.line)[0] / 2
                index += 1
                while index + 1 < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
            while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                taper = taper or words[index] in ("TAPER", "TAPERRULE")
                index += 1 if words[index] == "TAPER" else 2
            if not special:
                half = self.width(layer, None if taper else rule) / 2

            # walk its points, vias and patches
            previous = None
            previous_extension = None
            while index < len(words) and words[index] not in ("NEW", "+"):
                word = words[index]
                if word == "(":
                    point, extension, index = self.point(words, index, previous)
                    if previous is not None:
                        self.segment(layer, previous, point, half, previous_extension, extension)
                    previous, previous_extension = point, extension
                elif word == "VIRTUAL":
                    previous, previous_extension, index = self.point(words, index + 1, previous)
                    previous_extension = None
                elif word == "MASK":
                    index += 2
                elif word == "RECT":
                    if previous is None or words[index + 1:index + 2] != ["("]:
                        self.fail("RECT without a point before it")
                    values = numbers_after(words, index + 2, 4, self.path, self.line)
                    self.boxes.append((layer, (previous[0] + values[0], previous[1] + values[1],
                                               previous[0] + values[2], previous[1] + values[3])))
                    index += 7
                elif word == "DO" and special:
                    if not self.boxes or previous is None:
                        self.fail("via array without a via")
                    count_x = numbers_after(words, index + 1, 1, self.path, self.line)[0]
                    count_y = numbers_after(words, index + 3, 1, self.path, self.line)[0]
                    step_x, step_y = numbers_after(words, index + 5, 2, self.path, self.line)
                    name, box = self.boxes[-1]
                    self.boxes[-1] = (name, (box[0], box[1], box[2] + (count_x - 1) * step_x,
                                             box[3] + (count_y - 1) * step_y))
                    index += 7
                else:
                    if previous is None:
                        self.fail(f"via {word} without a point before it")
                    orient = "N"
                    if index + 1 < len(words) and words[index + 1] in ORIENTATIONS:
                        orient = words[index + 1]
                        index += 1
                    layers, box = self.via(word, orient, *previous)
                    self.boxes.append((word, box))
                    others = sorted(layers - {layer})
                    if len(others) == 1:
                        layer = others[0]
                        half = half if special else self.width(layer, None if taper else rule) / 2
                    index += 1
            if index < len(words) and words[index] == "NEW":
                index += 1
                continue
            return index
        return index


def net_wiring(words, tech, def_vias, scale, rules, special, path, line):
    """Connections and wire boxes of a NETS or SPECIALNETS statement."""
    name = plain(words[1])
    connections = []
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] == "(":
            end = words.index(")", index)
            if end - index >= 3:
                connections.append((plain(words[index + 1]), plain(words[index + 2])))
            index = end + 1
        elif words[index] == "MUSTJOIN":
            index += 1
        else:
            raise CannotRun(f"{path}:{line}: unparsed connection of net {name}")
    rule = None
    for position in range(index, len(words) - 2):
        if words[position] == "+" and words[position + 1] == "NONDEFAULTRULE":
            rule = words[position + 2]
            if rule not in rules:
                raise CannotRun(f"{path}:{line}: net {name} names unknown rule {rule}")
    wires = Wires(tech, def_vias, scale, rules, path, line)
    routed = False
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key in WIRING:
                routed = True
                index = wires.path_of(words, index + 2, rule, special)
                continue
            if key == "SUBNET":
                raise CannotRun(f"{path}:{line}: net {name} has a subnet, which is not read")
            if special and key in ("RECT", "POLYGON"):
                layer = words[index + 2]
                end = index + 3
                values = []
                while end < len(words) and words[end] != "+":
                    if words[end] not in ("(", ")"):
                        values.append(words[end])
                    end += 1
                numbers = numbers_after(values, 0, len(values), path, line)
                xs, ys = numbers[0::2], numbers[1::2]
                wires.boxes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                routed = True
                index = end
                continue
            if special and key == "VIA":
                via = words[index + 2]
                end = index + 3
                orient = "N"
                if end < len(words) and words[end] in ORIENTATIONS:
                    orient = words[end]
                    end += 1
                while end < len(words) and words[end] == "(":
                    x, y = numbers_after(words, end + 1, 2, path, line)
                    wires.boxes.append((via, wires.via(via, orient, x, y)[1]))
                    end += 4
                routed = True
                index = end
                continue
        index += 1
    return name, connections, routed, wires.boxes


# Layout and targets

class Pll:
    """The PLL as placed, its keep-out and the corridor in front of each signal pin, in database units."""

    def __init__(self, macro, component, ring, corridor, scale):
        self.name = component["name"]
        self.macro = macro
        x, y, orient = component["x"], component["y"], component["orient"]
        width, height = (macro.height, macro.width) if orient in ("E", "W", "FE", "FW") else (macro.width, macro.height)
        self.box = (x, y, x + width * scale, y + height * scale)
        grow = ring * scale
        self.keepout = (self.box[0] - grow, self.box[1] - grow, self.box[2] + grow, self.box[3] + grow)
        self.obstructions = [(layer, macro.placed(box, orient, x, y, scale)) for layer, box in macro.obstructions]
        self.corridors = {}
        half = corridor * scale / 2
        for pin, found in macro.pins.items():
            if macro.uses[pin] in ("POWER", "GROUND"):
                continue
            if not found:
                raise CannotRun(f"PLL pin {pin} has no shape")
            pin_box = bound([macro.placed(box, orient, x, y, scale) for _, box in found])
            middle_x = (pin_box[0] + pin_box[2]) / 2
            middle_y = (pin_box[1] + pin_box[3]) / 2
            keep = self.keepout
            if abs(pin_box[2] - self.box[2]) <= TOLERANCE:
                side = ("east", (pin_box[0], middle_y - half, keep[2], middle_y + half))
            elif abs(pin_box[0] - self.box[0]) <= TOLERANCE:
                side = ("west", (keep[0], middle_y - half, pin_box[2], middle_y + half))
            elif abs(pin_box[1] - self.box[1]) <= TOLERANCE:
                side = ("south", (middle_x - half, keep[1], middle_x + half, pin_box[3]))
            elif abs(pin_box[3] - self.box[3]) <= TOLERANCE:
                side = ("north", (middle_x - half, pin_box[1], middle_x + half, keep[3]))
            else:
                raise CannotRun(f"PLL pin {pin} lies on no edge of the macro")
            self.corridors[pin] = side


class Layout:
    def __init__(self):
        self.design = None
        self.scale = None
        self.die = None
        self.components = {}
        self.def_vias = {}
        self.rules = {}
        self.blockages = []


def read_component(words, layout, path, line):
    component = {"name": plain(words[1]), "master": words[2], "x": None, "y": None, "orient": None, "status": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            x, y = numbers_after(words, index + 2, 2, path, line)
            orient = words[index + 5] if index + 5 < len(words) else None
            if orient not in ORIENTATIONS:
                raise CannotRun(f"{path}:{line}: unparsed placement of {component['name']}")
            component.update(x=x, y=y, orient=orient, status=word)
    layout.components[component["name"]] = component


def read_blockage(words, layout, path, line):
    if words[1] != "LAYER":
        return
    if any(words[index - 1] == "+" and words[index] in ("FILLS", "SLOTS") for index in range(2, len(words))):
        return
    if "POLYGON" in words:
        raise CannotRun(f"{path}:{line}: polygon blockages are not read")
    for index, word in enumerate(words):
        if word == "RECT":
            x0, y0 = numbers_after(words, index + 2, 2, path, line)
            x1, y1 = numbers_after(words, index + 6, 2, path, line)
            layout.blockages.append((words[2], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))


def read_rule(words, layout, path, line):
    name = words[1]
    widths = {}
    for index in range(2, len(words) - 4):
        if words[index] == "+" and words[index + 1] == "LAYER" and words[index + 3] == "WIDTH":
            widths[words[index + 2]] = numbers_after(words, index + 4, 1, path, line)[0]
    layout.rules[name] = widths


def box_of(component, masters, scale):
    master = masters.get(component["master"])
    if master is None:
        raise CannotRun(f"no LEF for {component['master']} ({component['name']})")
    if component["x"] is None:
        raise CannotRun(f"{component['name']} is not placed")
    width, height = master.width, master.height
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width * scale, component["y"] + height * scale)


def check_place(report, layout, masters, pll, targets):
    place = targets["place"]
    scale = layout.scale
    component = layout.components[pll.name]
    south = [layout.components.get(name) for name in place["south_engines"]]
    north = [layout.components.get(name) for name in place["north_engines"]]
    if None in south or None in north:
        raise CannotRun(f"the layout lacks an engine of {place['south_engines'] + place['north_engines']}")
    spine_south = max(box_of(engine, masters, scale)[3] for engine in south) / scale
    spine_north = min(box_of(engine, masters, scale)[1] for engine in north) / scale
    want_x = place["x_um"]
    want_y = spine_south + place["above_spine_south_um"]
    tolerance = place["position_tolerance_um"]
    box = [value / scale for value in pll.box]
    problems = []
    if component["master"] != place["master"]:
        problems.append(f"master {component['master']}")
    if abs(pll.macro.width - place["width_um"]) > 1e-6 or abs(pll.macro.height - place["height_um"]) > 1e-6:
        problems.append(f"LEF size {pll.macro.width} x {pll.macro.height}")
    if component["orient"] != place["orientation"]:
        problems.append(f"orientation {component['orient']}")
    if component["status"] != place["status"]:
        problems.append(f"status {component['status']}")
    if abs(box[0] - want_x) > tolerance or abs(box[1] - want_y) > tolerance:
        problems.append(f"{box[0] - want_x:+.3f}, {box[1] - want_y:+.3f} um off")
    if box[3] > (spine_south + spine_north) / 2 + tolerance:
        problems.append("not in the spine's south half")
    report.item("place", not problems,
                f"{pll.name} {component['master']} {component['orient']} {component['status']} at x {box[0]:.3f} to "
                f"{box[2]:.3f}, y {box[1]:.3f} to {box[3]:.3f}; target x {want_x:.3f}, y {want_y:.3f} +- {tolerance} "
                f"(spine y {spine_south:.3f} to {spine_north:.3f})" + (f"; {', '.join(problems)}" if problems else ""))


def check_cells(report, layout, masters, pll):
    scale = layout.scale
    cells = []
    macros = []
    for component in layout.components.values():
        if component["name"] == pll.name:
            continue
        box = box_of(component, masters, scale)
        if overlaps(box, pll.keepout):
            kind = masters[component["master"]].kind
            (macros if kind.startswith("BLOCK") or kind.startswith("PAD") else cells).append(
                f"{component['name']} ({component['master']}, {in_um(box, scale)})")
    report.item("cells", not cells and not macros,
                f"standard cells {len(cells)}, macros {len(macros)} of {len(layout.components) - 1} instances "
                f"overlap the keep-out {in_um(pll.keepout, scale)}" + (f": {listing(cells + macros)}" if cells or macros else ""))


def check_blockages(report, layout, pll, targets):
    keep = targets["keepout"]
    scale = layout.scale
    corridors = [box for _, box in pll.corridors.values()]
    open_outside = []
    for layer in keep["blocked_layers"]:
        covers = [clip(box, pll.keepout) for name, box in layout.blockages + pll.obstructions
                  if name == layer and overlaps(box, pll.keepout)]
        xs = sorted({pll.keepout[0], pll.keepout[2]} | {value for box in covers + corridors for value in (box[0], box[2])
                                                         if pll.keepout[0] < value < pll.keepout[2]})
        ys = sorted({pll.keepout[1], pll.keepout[3]} | {value for box in covers + corridors for value in (box[1], box[3])
                                                         if pll.keepout[1] < value < pll.keepout[3]})
        for x0, x1 in zip(xs, xs[1:]):
            for y0, y1 in zip(ys, ys[1:]):
                middle = ((x0 + x1) / 2, (y0 + y1) / 2)
                if any(box[0] <= middle[0] <= box[2] and box[1] <= middle[1] <= box[3] for box in covers):
                    continue
                if any(inside((x0, y0, x1, y1), box) for box in corridors):
                    continue
                open_outside.append((layer, (x0, y0, x1, y1)))
    if open_outside:
        widest = max(open_outside, key=lambda entry: (entry[1][2] - entry[1][0]) * (entry[1][3] - entry[1][1]))
        text = (f"{len(open_outside)} open places outside the pin corridors on "
                f"{', '.join(sorted({layer for layer, _ in open_outside}))}; largest on {widest[0]} at "
                f"{in_um(widest[1], scale)}")
    else:
        text = (f"{keep['blocked_layers'][0]} to {keep['blocked_layers'][-1]} closed over the keep-out but for "
                f"{len(corridors)} pin corridors of {keep['corridor_um']} um")
    report.item("blockages", not open_outside, text)


def judge_wires(name, connections, boxes, pll, scale, offenders):
    own = [pll.corridors[pin][1] for instance, pin in connections if instance == pll.name and pin in pll.corridors]
    for layer, box in boxes:
        if not overlaps(box, pll.keepout):
            continue
        part = clip(box, pll.keepout)
        if any(inside(part, corridor) for corridor in own):
            continue
        offenders.append(f"{name} on {layer} at {in_um(box, scale)}")


def check_layout(report, def_path, tech, pll_macro, masters, targets):
    supplies = set(targets["keepout"]["supply_nets"])
    layout = Layout()
    pll = None
    offenders = []
    routed_nets = 0
    unrouted = []
    special_nets = 0
    in_keepout = 0
    for section, words, line in def_statements(def_path, supplies):
        if section is None:
            if words[0] == "DESIGN":
                layout.design = words[1]
            elif words[0] == "UNITS":
                layout.scale = float(words[3])
            elif words[0] == "DIEAREA":
                layout.die = words
            continue
        if words in (["START"], ["END"]):
            if words == ["START"] and section in ("SPECIALNETS", "NETS") and pll is None:
                pll = start_nets(report, layout, pll_macro, masters, targets, def_path)
            continue
        if section == "COMPONENTS":
            read_component(words, layout, def_path, line)
        elif section == "VIAS":
            if layout.scale is None:
                raise CannotRun(f"{def_path}: VIAS before UNITS")
            layout.def_vias[words[1]] = read_def_via(words, tech, layout.scale, def_path, line)
        elif section == "NONDEFAULTRULES":
            read_rule(words, layout, def_path, line)
        elif section == "BLOCKAGES":
            read_blockage(words, layout, def_path, line)
        elif section in ("SPECIALNETS", "NETS"):
            special = section == "SPECIALNETS"
            name, connections, routed, boxes = net_wiring(words, tech, layout.def_vias, layout.scale,
                                                          layout.rules, special, def_path, line)
            if special:
                special_nets += 1
            elif routed:
                routed_nets += 1
            elif len(connections) > 1:
                unrouted.append(name)
            judge_wires(name, connections, boxes, pll, layout.scale, offenders)
            in_keepout += sum(overlaps(box, pll.keepout) for _, box in boxes)
    if pll is None:
        pll = start_nets(report, layout, pll_macro, masters, targets, def_path)

    # judge the wires once every net is read
    report.note(f"{routed_nets} nets carry wires, {len(unrouted)} nets of two or more pins carry none, "
                f"{special_nets} special nets other than {', '.join(sorted(supplies))}")
    if routed_nets == 0 and not offenders:
        report.not_judged("wires", "no routing")
        return
    if unrouted:
        report.note(f"nets without wires, not judged: {listing(unrouted)}")
    report.item("wires", not offenders,
                f"{len(offenders)} of {in_keepout} wire and via shapes over the PLL or its ring lie outside their own "
                f"pin's corridor" + (f": {listing(offenders)}" if offenders else ""))


def start_nets(report, layout, pll_macro, masters, targets, def_path):
    """Judges placement, cells and blockages once the components are read; returns the PLL."""
    place = targets["place"]
    keep = targets["keepout"]
    if layout.scale is None or layout.die is None:
        raise CannotRun(f"{def_path} has no UNITS or DIEAREA before its nets")
    if layout.design != "scu":
        report.note(f"design {layout.design}")
    component = layout.components.get(place["instance"])
    if component is None or component["x"] is None:
        raise CannotRun(f"{def_path} has no placed instance {place['instance']}")
    report.note(f"{len(layout.components)} instances, {len(layout.blockages)} routing blockages")
    pll = Pll(pll_macro, component, keep["ring_um"], keep["corridor_um"], layout.scale)
    for name, check in (("place", lambda: check_place(report, layout, masters, pll, targets)),
                        ("cells", lambda: check_cells(report, layout, masters, pll)),
                        ("blockages", lambda: check_blockages(report, layout, pll, targets))):
        try:
            check()
        except CannotRun as error:
            report.cannot_run(name, str(error))
    return pll


# Static drop at the PLL's supply pins

def check_ir(report, run, targets, instance):
    ir = targets["ir"]
    limit = ir["supply_v"] * ir["limit_pct"] / 100
    for net in ir["nets"]:
        name = f"ir.{net}"
        if run == "none":
            report.not_judged(name, "no sign-off run at this stage of the layout")
            continue
        if run is None:
            report.cannot_run(name, "no sign-off run folder given")
            continue
        path = Path(run) / ir["folder"] / f"{net}.voltage.csv"
        if not path.is_file():
            report.cannot_run(name, f"missing file {path}")
            continue
        solved = ir["solved_v"][net]
        values = []
        beyond = 0
        try:
            with open(path, newline="") as stream:
                reader = csv.DictReader(stream)
                fields = [field.strip() for field in reader.fieldnames or []]
                if "Instance" not in fields or "Voltage" not in fields:
                    raise ValueError(f"no Instance and Voltage columns in {path}")
                for row in reader:
                    row = {key.strip(): value for key, value in row.items() if key is not None}
                    voltage = float(row["Voltage"])
                    if (voltage - solved) * (1 if solved > 0 else -1) > 1e-9:
                        beyond += 1
                    if plain(row["Instance"].strip()) == instance:
                        values.append(voltage)
        except (ValueError, TypeError, KeyError) as error:
            report.cannot_run(name, f"{path}: {error}")
            continue
        if beyond:
            report.cannot_run(name, f"{beyond} nodes of {path} lie beyond {solved} V, so the file was solved at "
                                    f"another supply")
            continue
        if not values:
            report.cannot_run(name, f"{path} gives no voltage at {instance}")
            continue
        drop = max(abs(value - solved) for value in values)
        report.item(name, drop <= limit + 1e-12,
                    f"worst drop at {instance}/{net} {drop * 1000:.2f} mV ({100 * drop / ir['supply_v']:.2f}% of "
                    f"{ir['supply_v']} V) over {len(values)} pin nodes, limit {limit * 1000:.2f} mV; against "
                    f"{solved} V in {path}")


def kit_lefs(targets):
    kit = targets["kit"]
    folder = kit["lef_folder"]
    if "$FLOW_HOME" in folder:
        if not os.environ.get("FLOW_HOME"):
            raise CannotRun("FLOW_HOME is not set")
        folder = folder.replace("$FLOW_HOME", os.environ["FLOW_HOME"])
    folder = Path(folder)
    tech = need_file(folder / kit["tech_lef"])
    cells = sorted({path for pattern in kit["cell_lefs"] for path in folder.glob(pattern)})
    if not cells:
        raise CannotRun(f"no cell LEF in {folder}")
    return tech, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--signoff-run", help="sign-off output folder that holds ir/NET.voltage.csv, "
                        "or none before the layout has one")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block in the layout")
    parser.add_argument("--pll-lef", default=str(ROOT / "views/pll/analog_pll.lef"))
    parser.add_argument("--targets", default=str(ROOT / "scripts/pll_targets.toml"))
    parser.add_argument("--pending", default=str(ROOT / "signoff/pending"),
                        help="list of known misses, rows pll_ITEM, or none")
    args = parser.parse_args()

    report = PllReport("pll keep-out and supply")
    try:
        report.use_pending(args.pending, "pll_")
    except CannotRun as error:
        report.cannot_run("pending", str(error))
    try:
        with open(need_file(args.targets), "rb") as stream:
            targets = tomllib.load(stream)
        report.note(f"targets {args.targets}")
    except (CannotRun, tomllib.TOMLDecodeError) as error:
        report.cannot_run("targets", str(error))
        return report.finish()

    # Read the views and the layout
    try:
        tech_lef, cell_lefs = kit_lefs(targets)
        tech = Tech(tech_lef)
        lefs = [tech_lef] + cell_lefs + [Path(args.pll_lef)] + [Path(path) for path in args.lef]
        masters, _ = read_lef(lefs)
        pll_macro = Macro(args.pll_lef, targets["place"]["master"])
        report.note(f"{len(masters)} masters from {len(lefs)} LEF files, {len(tech.vias)} technology vias")
        report.note(f"layout {args.def_file}")
        check_layout(report, args.def_file, tech, pll_macro, masters, targets)
    except CannotRun as error:
        report.cannot_run("layout", str(error))

    report.note(f"sign-off run {args.signoff_run}")
    check_ir(report, args.signoff_run, targets, targets["place"]["instance"])
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
