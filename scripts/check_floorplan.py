#!/usr/bin/env python3
# Floorplan and scan check of a placed level

import argparse
import math
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_reader import (ROOT, CannotRun, Def, Report, flow_settings, matches, read_lef,
                           read_targets, run_check, target)

SETTINGS = ["DIE_AREA", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "SCAN_CHAINS",
            "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"]
BUFFERS = ["BUF*", "HB*", "INV*", "CKINV*"]
LATCHES = ["DLL*"]


def listing(items, limit=5):
    items = list(items)
    text = ", ".join(str(item) for item in items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


def layer_number(name):
    if not (name.startswith("M") and name[1:].isdigit()):
        raise CannotRun(f"routing layer {name} is not a metal layer")
    return int(name[1:])


def size_of(component, masters):
    master = masters.get(component.master)
    if master is None:
        raise CannotRun(f"no LEF for {component.master} ({component.name})")
    if component.orient in ("E", "W", "FE", "FW"):
        return master.height, master.width
    return master.width, master.height


def box_of(component, masters):
    if component.x is None:
        raise CannotRun(f"{component.name} is not placed")
    width, height = size_of(component, masters)
    return component.x, component.y, component.x + width, component.y + height


def find(layout, name):
    component = layout.components.get(name)
    if component is None:
        raise CannotRun(f"the layout has no instance {name}")
    return component


def edge_of(pin, die):
    distances = {"west": pin.x - die[0], "south": pin.y - die[1],
                 "east": die[2] - pin.x, "north": die[3] - pin.y}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= 1.0 else "inside"


# Settings against the layout

def check_settings(report, layout, settings, targets):
    die = [float(value) for value in settings["DIE_AREA"].split()]
    same = len(die) == 4 and all(abs(a - b) < 0.001 for a, b in zip(die, layout.die))
    report.item("outline", same, f"DEF die {layout.die}, settings DIE_AREA {settings['DIE_AREA']}")

    low = layer_number(settings["MIN_ROUTING_LAYER"])
    high = layer_number(settings["MAX_ROUTING_LAYER"])
    high_target = layer_number(target(targets, "routing", "max_layer"))
    low_target = layer_number(target(targets, "routing", "lowest_min_layer"))
    report.item("routing_layers", high == high_target and low_target <= low <= high,
                f"settings route M{low} to M{high}, target M{low_target} to M{high_target}")

    chains = int(settings["SCAN_CHAINS"])
    report.item("scan_setting", chains == target(targets, "scan", "chains"),
                f"SCAN_CHAINS {chains}, target {target(targets, 'scan', 'chains')}")


def check_utilization(report, layout, masters, sites, targets):
    goal = target(targets, "utilization", "target_pct")
    tolerance = target(targets, "utilization", "tolerance_pct")
    cell_area = 0.0
    cells = 0
    for component in layout.components.values():
        master = masters.get(component.master)
        if master is None:
            raise CannotRun(f"no LEF for {component.master}")
        if master.kind.startswith("CORE") and "SPACER" not in master.kind:
            cell_area += master.width * master.height
            cells += 1
    row_area = layout.row_area(sites)
    if row_area <= 0 or cells == 0:
        raise CannotRun("no rows or no standard cells in the layout")
    value = 100.0 * cell_area / row_area
    report.item("utilization", abs(value - goal) <= tolerance,
                f"{cells} cells, {cell_area:.0f} um2 over {row_area:.0f} um2 of rows = {value:.1f}%, "
                f"target {goal}% +- {tolerance}")


# Pins

def check_pin_edges(report, layout, targets):
    edges = target(targets, "pins", "edges")
    wrong = []
    signals = 0
    for pin in layout.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        signals += 1
        if pin.x is None:
            wrong.append(f"{pin.name} (not placed)")
            continue
        wanted = [edge for edge, patterns in edges.items() if matches(pin.name, patterns)]
        found = edge_of(pin, layout.die)
        if not wanted:
            wrong.append(f"{pin.name} (no edge in the targets)")
        elif found not in wanted:
            wrong.append(f"{pin.name} ({found}, wanted {wanted[0]})")
    if signals == 0:
        raise CannotRun("the layout has no signal pins")
    report.item("pin_edges", not wrong,
                f"{signals} signal pins, {len(wrong)} off their edge" + (f": {listing(wrong)}" if wrong else ""))
    return signals


def check_engine_pins(report, layout, targets):
    die = layout.die
    clock = layout.pins.get(target(targets, "pins", "clock"))
    if clock is None or clock.x is None:
        raise CannotRun("the clock pin is missing or not placed")
    corner = target(targets, "pins", "clock_corner")
    corner_x = die[2] if "east" in corner else die[0]
    corner_y = die[3] if "north" in corner else die[1]
    distance = math.hypot(clock.x - corner_x, clock.y - corner_y)
    limit = target(targets, "pins", "clock_corner_um")
    report.item("clock_pin", distance <= limit,
                f"{clock.name} at ({clock.x:.2f}, {clock.y:.2f}), {distance:.1f} um from the {corner} corner, "
                f"limit {limit}")

    # The top's PLL keep-out lies over the west part of one engine's spine edge.
    west_limit = target(targets, "pins", "min_from_west_um")
    near = sorted((pin.x - die[0], pin.name) for pin in layout.pins.values()
                  if pin.use not in ("POWER", "GROUND") and pin.x is not None and pin.x - die[0] < west_limit)
    report.item("pins_from_west", not near,
                f"{len(near)} pins closer than {west_limit} um to the west edge"
                + (f": {listing(f'{name} at {offset:.1f}' for offset, name in near)}" if near else ""))


def check_top_pins(report, layout, targets, spine):
    die = layout.die
    center = (die[0] + die[2]) / 2.0
    span = target(targets, "pins", "north_span_um")
    north = target(targets, "pins", "edges", "north")
    outside = [pin.name for pin in layout.pins.values()
               if matches(pin.name, north) and pin.x is not None and abs(pin.x - center) > span + 1e-6]
    report.item("north_pin_span", not outside,
                f"{len(outside)} north pins outside x {center - span:.1f} to {center + span:.1f}"
                + (f": {listing(outside)}" if outside else ""))

    middle = (spine[0] + spine[1]) / 2.0
    span = target(targets, "pins", "ring_span_um")
    patterns = target(targets, "pins", "edges", "west") + target(targets, "pins", "edges", "east")
    ring = [pin for pin in layout.pins.values() if matches(pin.name, patterns) and pin.x is not None]
    outside = [pin.name for pin in ring if abs(pin.y - middle) > span + 1e-6]
    report.item("ring_pin_height", ring and not outside,
                f"{len(ring)} ring pins, {len(outside)} outside y {middle - span:.1f} to {middle + span:.1f} "
                f"(spine middle)" + (f": {listing(outside)}" if outside else ""))


# Macros

def check_sram_pairs(report, layout, masters, targets):
    channel = target(targets, "sram_pairs", "channel_um")
    tolerance = target(targets, "sram_pairs", "position_tolerance_um")
    for master_name, count in target(targets, "sram_pairs", "pairs").items():
        found = sorted((component for component in layout.components.values() if component.master == master_name),
                       key=lambda component: (component.y or 0, component.x or 0))
        west = [component for component in found if component.orient == "FN"]
        east = [component for component in found if component.orient == "N"]
        pairs = []
        for left in west:
            left_box = box_of(left, masters)
            for right in east:
                right_box = box_of(right, masters)
                if abs(left_box[1] - right_box[1]) <= tolerance and \
                        abs(right_box[0] - left_box[2] - channel) <= tolerance:
                    pairs.append(f"{left.name} FN | {right.name} N")
        good = len(found) == 2 * count and len(pairs) == count
        report.item(f"sram_pairs.{master_name}", good,
                    f"{len(found)} macros, {len(pairs)} mirrored pairs facing a {channel} um channel, "
                    f"target {count}" + (f": {listing(pairs)}" if pairs else "") +
                    (f"; orientations {listing(f'{c.name} {c.orient}' for c in found)}" if not good else ""))
    for master_name, orient in target(targets, "sram_pairs", "single").items():
        found = [component for component in layout.components.values() if component.master == master_name]
        good = len(found) == 1 and found[0].orient == orient
        report.item(f"sram_single.{master_name}", good,
                    f"{listing(f'{c.name} {c.orient}' for c in found) or 'none'}, target one at {orient}")


def engine_layout(report, layout, masters, targets):
    """Checks the engines' orientation and channels; returns the spine's south and north edges."""
    boxes = {}
    for name, orient in target(targets, "engines", "orientation").items():
        component = find(layout, name)
        boxes[name] = box_of(component, masters)
        report.item(f"orientation.{name}", component.orient == orient,
                    f"{component.orient} at ({component.x:.3f}, {component.y:.3f}), target {orient}")

    # Pair the engines that share a row, west to east.
    limit = target(targets, "engines", "max_channel_um")
    ordered = sorted(boxes.items(), key=lambda item: (item[1][1], item[1][0]))
    rows = {}
    for name, box in ordered:
        rows.setdefault(round(box[1], 1), []).append((name, box))
    if len(rows) != 2 or any(len(row) != 2 for row in rows.values()):
        raise CannotRun(f"the engines do not stand 2x2: {listing(boxes)}")
    for row in rows.values():
        (west, west_box), (east, east_box) = sorted(row, key=lambda item: item[1][0])
        channel = east_box[0] - west_box[2]
        report.item(f"channel.{west}.{east}", 0.0 < channel <= limit + 1e-6,
                    f"{channel:.3f} um, limit {limit}")

    south, north = sorted(rows)
    spine = (max(box[3] for _, box in rows[south]), min(box[1] for _, box in rows[north]))
    height = target(targets, "engines", "spine_um")
    report.item("spine", abs(spine[1] - spine[0] - height) <= 0.1,
                f"y {spine[0]:.3f} to {spine[1]:.3f}, {spine[1] - spine[0]:.3f} um, target {height}")
    return spine


def check_banks(report, layout, targets):
    master = target(targets, "banks", "master")
    center = (layout.die[0] + layout.die[2]) / 2.0
    banks = [component for component in layout.components.values() if component.master == master]
    wrong = []
    for bank in banks:
        side = "west" if bank.x < center else "east"
        if bank.orient != target(targets, "banks", side):
            wrong.append(f"{bank.name} {side} {bank.orient}")
    report.item("orientation.banks", len(banks) == target(targets, "banks", "count") and not wrong,
                f"{len(banks)} banks, west {target(targets, 'banks', 'west')}, east {target(targets, 'banks', 'east')}"
                + (f", wrong: {listing(wrong)}" if wrong else ""))


def check_pll(report, layout, masters, targets, spine):
    pll = find(layout, target(targets, "pll", "instance"))
    box = box_of(pll, masters)
    tolerance = target(targets, "pll", "position_tolerance_um")
    want_x = target(targets, "pll", "x_um")
    want_y = spine[0] + target(targets, "pll", "above_spine_south_um")
    good = abs(box[0] - want_x) <= tolerance and abs(box[1] - want_y) <= tolerance \
        and pll.orient == target(targets, "pll", "orientation")
    report.item("pll_place", good,
                f"{pll.name} {pll.orient} at x {box[0]:.3f} to {box[2]:.3f}, y {box[1]:.3f} to {box[3]:.3f}; "
                f"target {target(targets, 'pll', 'orientation')} at ({want_x}, {want_y:.3f}) +- {tolerance}")

    ring = target(targets, "pll", "keepout_um")
    keep = (box[0] - ring, box[1] - ring, box[2] + ring, box[3] + ring)
    inside = []
    for component in layout.components.values():
        master = masters.get(component.master)
        if master is None:
            raise CannotRun(f"no LEF for {component.master}")
        if not master.kind.startswith("CORE"):
            continue
        cell = box_of(component, masters)
        if cell[0] < keep[2] and cell[2] > keep[0] and cell[1] < keep[3] and cell[3] > keep[1]:
            inside.append(component.name)
    report.item("pll_keepout", not inside,
                f"{len(inside)} standard cells overlap x {keep[0]:.1f} to {keep[2]:.1f}, "
                f"y {keep[1]:.1f} to {keep[3]:.1f}" + (f": {listing(inside)}" if inside else ""))


# Scan chains

class Netlist:
    def __init__(self, layout):
        self.layout = layout
        self.net_of = {}
        for net, connections in layout.nets.items():
            for connection in connections:
                self.net_of[connection] = net

    def master(self, instance):
        component = self.layout.components.get(instance)
        if component is None:
            raise CannotRun(f"net names an unknown instance {instance}")
        return component.master


def next_steps(netlist, net, scan_flops, through):
    """Scan inputs reached from a net, through buffers and inverters."""
    found = []
    queue = [net]
    seen = {net}
    while queue:
        current = queue.pop()
        for instance, pin in netlist.layout.nets.get(current, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append((instance, pin))
                continue
            master = netlist.master(instance)
            if pin == "SI" and matches(master, scan_flops):
                found.append((instance, pin))
            elif pin == "D" and matches(master, LATCHES):
                found.append((instance, pin))
            elif instance in through and pin.startswith("scan_in"):
                found.append((instance, pin))
            elif pin == "A" and matches(master, BUFFERS):
                output = netlist.net_of.get((instance, "Y"))
                if output is not None and output not in seen:
                    seen.add(output)
                    queue.append(output)
    return found


def output_net(netlist, instance, pin, scan_flops, through):
    if instance in through:
        return netlist.net_of.get((instance, pin.replace("scan_in", "scan_out")))
    for name in ("QN", "Q"):
        net = netlist.net_of.get((instance, name))
        if net is not None:
            return net
    return None


def trace(netlist, chain, scan_flops, through):
    """Follows one chain from its scan input; returns its elements and its end or a fault."""
    net = netlist.net_of.get(("PIN", f"scan_in[{chain}]"))
    if net is None:
        return [], f"scan_in[{chain}] is not connected"
    elements = []
    visited = set()
    while True:
        steps = next_steps(netlist, net, scan_flops, through)
        if len(steps) != 1:
            last = elements[-1] if elements else f"scan_in[{chain}]"
            what = "ends nowhere" if not steps else f"forks to {listing(steps, 3)}"
            return elements, f"after {last} the chain {what}"
        instance, pin = steps[0]
        if instance == "PIN":
            return elements, pin
        if (instance, pin) in visited:
            return elements, f"loops at {instance}"
        visited.add((instance, pin))
        elements.append(instance)
        net = output_net(netlist, instance, pin, scan_flops, through)
        if net is None:
            return elements, f"{instance} drives no net"


def feeding_cell(netlist, port, through):
    """The cell that drives a port, looking back through buffers and inverters."""
    net = netlist.net_of.get(("PIN", port))
    for _ in range(64):
        if net is None:
            return None
        drivers = [(instance, pin) for instance, pin in netlist.layout.nets.get(net, [])
                   if instance != "PIN" and (pin in ("Y", "Q", "QN") or
                                             (instance in through and pin.startswith("scan_out")))]
        if len(drivers) != 1:
            return None
        instance, pin = drivers[0]
        if pin != "Y" or not matches(netlist.master(instance), BUFFERS):
            return instance
        net = netlist.net_of.get((instance, "A"))
    return None


def check_scan(report, layout, targets):
    chains = target(targets, "scan", "chains")
    scan_flops = target(targets, "scan", "scan_flops")
    first_stages = target(targets, "scan", "sync_first_stage")
    through = target(targets, "scan", "through") if "through" in targets["scan"] else []
    through_chains = target(targets, "scan", "through_chains") if through else 0
    netlist = Netlist(layout)

    flops = {name for name, component in layout.components.items() if matches(component.master, scan_flops)}
    ports = sorted(name for name in layout.pins if name.startswith("scan_in["))
    report.note(f"{len(flops)} scan flops, {len(ports)} scan inputs")

    on_chains = {}
    complete = 0
    bad_ends = []
    for chain in range(len(ports)):
        elements, end = trace(netlist, chain, scan_flops, through)
        members = [name for name in elements if name in flops]
        passed = [name for name in elements if name in through]
        for name in members:
            on_chains.setdefault(name, []).append(chain)
        good = end == f"scan_out[{chain}]" and bool(members or passed)
        wanted = through if chain < through_chains else []
        if passed != wanted:
            good = False
            end += f", passes {passed or 'no block'} instead of {wanted or 'none'}"
        complete += good
        report.note(f"chain {chain}: {len(members)} flops, "
                    f"{sum(matches(layout.components[name].master, LATCHES) for name in elements)} latches, "
                    f"{len(passed)} blocks, ends at {end}")
        feeding = feeding_cell(netlist, f"scan_out[{chain}]", through)
        if feeding is None:
            bad_ends.append(f"scan_out[{chain}] has no single driver")
        elif matches(feeding, first_stages):
            bad_ends.append(f"scan_out[{chain}] fed by {feeding}")

    report.item("scan_chains", complete == chains and len(ports) == chains,
                f"{complete} complete chains of {len(ports)} scan inputs, target {chains}")
    off = sorted(flops - set(on_chains))
    twice = sorted(name for name, found in on_chains.items() if len(found) > 1)
    report.item("scan_flops_on_chains", bool(flops) and not off and not twice,
                f"{len(flops) - len(off)} of {len(flops)} scan flops on a chain, {len(twice)} on two"
                + (f"; off: {listing(off)}" if off else "") + (f"; twice: {listing(twice)}" if twice else ""))
    report.item("scan_chain_ends", not bad_ends,
                f"{len(bad_ends)} scan outputs fed by a synchronizer's first stage or by no single cell"
                + (f": {listing(bad_ends)}" if bad_ends else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--targets", default=str(ROOT / "scripts/check_targets.toml"))
    parser.add_argument("--work", default=str(ROOT / "build/checks/settings"))
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="a flow setting as a speed grade's steps give it")
    parser.add_argument("--pending", default=str(ROOT / "signoff/pending"),
                        help="pending list whose floorplan_LEVEL_ITEM rows stand for known misses, or none")
    args = parser.parse_args()

    report = Report(f"floorplan {args.level}")
    report.use_pending(args.pending, f"floorplan_{args.level}_")
    targets = read_targets(args.targets, args.level)

    # Read the settings, the views and the layout
    report.note(f"settings {args.config}")
    settings = flow_settings(args.config, SETTINGS, args.work, args.set)
    lefs = [settings["TECH_LEF"], settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split()
    masters, sites = read_lef(lefs)
    report.note(f"{len(masters)} masters from {len(lefs)} LEF files")
    report.note(f"layout {args.def_file}")
    layout = Def(args.def_file)
    report.note(f"{len(layout.components)} instances, {len(layout.pins)} pins, {len(layout.nets)} nets")
    if layout.design != args.level:
        raise CannotRun(f"{args.def_file} holds {layout.design}, not {args.level}")

    # Judge each group of targets
    check_settings(report, layout, settings, targets)
    if "utilization" in targets:
        check_utilization(report, layout, masters, sites, targets)
    check_pin_edges(report, layout, targets)
    if "sram_pairs" in targets:
        check_sram_pairs(report, layout, masters, targets)
        check_engine_pins(report, layout, targets)
    if "engines" in targets:
        spine = engine_layout(report, layout, masters, targets)
        check_top_pins(report, layout, targets, spine)
        check_banks(report, layout, targets)
        check_pll(report, layout, masters, targets, spine)
    check_scan(report, layout, targets)
    return report.finish()


if __name__ == "__main__":
    run_check(main)
