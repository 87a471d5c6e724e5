# Layout file readers for the project's checks

import fnmatch
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class CannotRun(Exception):
    pass


class Report:
    """Counts the items of one check and prints each as it is judged."""

    def __init__(self, title):
        self.title = title
        self.passed = 0
        self.failed = 0
        self.listed = 0
        self.pending = {}
        self.prefix = ""
        print(f"{title}: start", flush=True)

    def use_pending(self, path, prefix):
        """Takes misses that signoff/pending lists under PREFIX + item name."""
        self.prefix = prefix
        if path == "none":
            return
        for line in open(need_file(path)):
            words = line.split(None, 1)
            if words and not line.startswith("#") and ":" not in words[0]:
                self.pending[words[0]] = words[1].strip() if len(words) > 1 else ""

    def note(self, text):
        print(f"  {text}", flush=True)

    def item(self, name, good, text):
        key = self.prefix + name
        if key in self.pending and good:
            self.failed += 1
            print(f"  FAIL {name}: {text}; met, so remove the row {key} from the pending list", flush=True)
        elif key in self.pending:
            self.listed += 1
            print(f"  LISTED {name}: {text}; pending as {key}: {self.pending[key]}", flush=True)
        elif good:
            self.passed += 1
            print(f"  pass {name}: {text}", flush=True)
        else:
            self.failed += 1
            print(f"  FAIL {name}: {text}", flush=True)

    def finish(self):
        listed = f", {self.listed} listed misses" if self.listed else ""
        print(f"{self.title}: {self.passed} passed, {self.failed} failed{listed}", flush=True)
        return 0 if self.failed == 0 and self.passed > 0 else 1


def run_check(main):
    """Runs a check; a check that cannot run exits 2, never 0."""
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"CANNOT RUN: {error}", flush=True)
        sys.exit(2)


def need_file(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"missing file {path}")
    return path


def read_targets(path, level):
    with open(need_file(path), "rb") as stream:
        targets = tomllib.load(stream)
    if level not in targets:
        raise CannotRun(f"{path} has no table [{level}]")
    return targets[level]


def target(table, *keys):
    value = table
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            raise CannotRun(f"targets lack {'.'.join(keys)}")
        value = value[key]
    return value


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# Flow settings

def flow_settings(config, names, work, overrides=()):
    """Evaluates settings through the stock flow's makefile, defaults included, with NAME=VALUE overrides."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CannotRun("FLOW_HOME is not set")
    config = need_file(config).resolve()
    command = ["make", "--no-print-directory", "-f", f"{flow_home}/Makefile",
               f"DESIGN_CONFIG={config}", f"WORK_HOME={work}", "FLOW_VARIANT=base",
               f"SCU_ROOT={os.environ.get('SCU_ROOT', ROOT)}",
               f"SCU_BUILD={os.environ.get('SCU_BUILD', ROOT / 'build/flow')}"]
    command += list(overrides)
    command += [f"print-{name}" for name in names]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotRun(f"settings of {config} not read: {result.stderr.strip()[-400:]}")
    values = {}
    for line in result.stdout.splitlines():
        key, colon, value = line.partition(": ")
        if colon and key in names:
            values[key] = value.strip()
    for name in names:
        if not values.get(name):
            raise CannotRun(f"{config} gives no {name}")
    return values


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        current = None
        site = None
        skipping = False
        for line in open(need_file(path)):
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                skipping = True
            if skipping:
                skipping = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "MACRO" and len(words) > 1:
                current = Master(words[1])
                masters[current.name] = current
            elif words[0] == "SITE" and len(words) > 1 and current is None and words[-1] != ";":
                site = words[1]
            elif words[0] == "END" and len(words) > 1:
                if current is not None and words[1] == current.name:
                    current = None
                if words[1] == site:
                    site = None
            elif words[0] == "CLASS" and current is not None and not current.kind:
                current.kind = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                width, height = float(words[1]), float(words[3])
                if current is not None:
                    current.width, current.height = width, height
                elif site is not None:
                    sites[site] = (width, height)
    for master in masters.values():
        if master.width is None:
            raise CannotRun(f"LEF gives no size for {master.name}")
    return masters, sites


# DEF

class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "status")


class Pin:
    __slots__ = ("name", "net", "direction", "use", "x", "y", "layer")


ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SKIPPED_SECTIONS = {"VIAS", "SPECIALNETS", "REGIONS", "BLOCKAGES", "GROUPS", "PROPERTYDEFINITIONS",
                    "NONDEFAULTRULES", "STYLES", "FILLS", "SCANCHAINS", "SLOTS", "PINPROPERTIES"}
SIMPLE_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "TRACKS",
                     "GCELLGRID", "TECHNOLOGY", "HISTORY"}


def plain(name):
    return name.replace("\\", "")


def transform(orient, x, y):
    """Offset of a point inside a pin shape, turned by the pin's orientation."""
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


class Def:
    def __init__(self, path):
        self.path = need_file(path)
        self.design = None
        self.scale = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.read()

    def fail(self, number, text):
        raise CannotRun(f"{self.path}:{number}: {text}")

    def read(self):
        section = None
        statement = []
        start = 0
        with open(self.path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if section in SKIPPED_SECTIONS:
                    if words[0] == "END" and len(words) > 1 and words[1] == section:
                        section = None
                    continue
                if section is not None:
                    if words[0] == "END":
                        if statement:
                            self.fail(start, f"statement not closed in {section}")
                        if len(words) < 2 or words[1] != section:
                            self.fail(number, f"END does not close {section}")
                        section = None
                        continue
                    if not statement:
                        if words[0] != "-":
                            self.fail(number, f"unparsed line in {section}")
                        start = number
                    statement.extend(words)
                    if words[-1] == ";":
                        getattr(self, f"read_{section.lower()}")(statement[1:-1], start)
                        statement = []
                    continue
                keyword = words[0]
                if keyword in ("COMPONENTS", "PINS", "NETS"):
                    section = keyword
                elif keyword in SKIPPED_SECTIONS:
                    section = keyword
                elif keyword == "UNITS":
                    self.scale = float(words[3])
                elif keyword == "DESIGN":
                    self.design = words[1]
                elif keyword == "DIEAREA":
                    points = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    xs, ys = points[0::2], points[1::2]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif keyword == "ROW":
                    self.read_row(words, number)
                elif keyword == "END" and words[1:2] == ["DESIGN"]:
                    break
                elif keyword not in SIMPLE_STATEMENTS:
                    self.fail(number, f"unparsed line: {line.strip()[:80]}")
        if section is not None:
            raise CannotRun(f"{self.path}: section {section} not closed")
        if self.scale is None or self.die is None:
            raise CannotRun(f"{self.path}: no UNITS or DIEAREA")
        self.die = tuple(value / self.scale for value in self.die)

    def read_row(self, words, number):
        try:
            x, y, orient = float(words[3]), float(words[4]), words[5]
            count_x, count_y = int(words[7]), int(words[9])
            step_x = float(words[11]) if "STEP" in words else 0.0
        except (IndexError, ValueError):
            self.fail(number, "unparsed ROW")
        self.rows.append((words[2], x, y, orient, count_x, count_y, step_x))

    def read_components(self, words, number):
        component = Component()
        component.name = plain(words[0])
        component.master = words[1]
        component.x = component.y = component.orient = component.status = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                try:
                    component.x = float(words[index + 2]) / self.scale
                    component.y = float(words[index + 3]) / self.scale
                    component.orient = words[index + 5]
                except (IndexError, ValueError):
                    self.fail(number, f"unparsed placement of {component.name}")
                if component.orient not in ORIENTATIONS:
                    self.fail(number, f"unknown orientation of {component.name}")
                component.status = word
        self.components[component.name] = component

    def read_pins(self, words, number):
        pin = Pin()
        pin.name = plain(words[0])
        pin.net = pin.direction = pin.use = pin.layer = None
        pin.x = pin.y = None
        shape = (0.0, 0.0)
        for index, word in enumerate(words):
            if words[index - 1] != "+" or index + 1 >= len(words):
                continue
            if word == "NET":
                pin.net = plain(words[index + 1])
            elif word == "DIRECTION":
                pin.direction = words[index + 1]
            elif word == "USE":
                pin.use = words[index + 1]
            elif word == "LAYER" and pin.layer is None:
                pin.layer = words[index + 1]
                try:
                    numbers = [float(words[index + offset]) for offset in (3, 4, 7, 8)]
                except (IndexError, ValueError):
                    self.fail(number, f"unparsed shape of pin {pin.name}")
                shape = ((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2)
            elif word in ("PLACED", "FIXED", "COVER") and pin.x is None:
                try:
                    x, y = float(words[index + 2]), float(words[index + 3])
                    orient = words[index + 5]
                    dx, dy = transform(orient, *shape)
                except (IndexError, ValueError, KeyError):
                    self.fail(number, f"unparsed placement of pin {pin.name}")
                pin.x, pin.y = (x + dx) / self.scale, (y + dy) / self.scale
        self.pins[pin.name] = pin

    def read_nets(self, words, number):
        name = plain(words[0])
        connections = []
        index = 1
        while index < len(words) and words[index] != "+":
            if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                self.fail(number, f"unparsed connection of net {name}")
            connections.append((plain(words[index + 1]), plain(words[index + 2])))
            index += 4
        self.nets[name] = connections

    def row_area(self, sites):
        area = 0.0
        for site, x, y, orient, count_x, count_y, step_x in self.rows:
            if site not in sites:
                raise CannotRun(f"LEF gives no site {site}")
            width, height = sites[site]
            area += count_x * count_y * width * height
        return area
