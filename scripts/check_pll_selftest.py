#!/usr/bin/env python3
# PLL check on bad layouts and voltage files

import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build/pllcheck/selftest"
CHECK = ROOT / "scripts/check_pll.py"
PLL_LEF = ROOT / "views/pll/analog_pll.lef"

# Top of the resized floorplan: engines of 238 x 103 around a 190 um spine
ENGINE = (238.0, 103.0)
DIE = (504.0, 408.0)
SPINE_SOUTH = 109.0
PLL_AT = (60.0, SPINE_SOUTH + 12.0)
PLL_SIZE = 36.0
RING = 8.0
CORRIDOR = 1.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def dbu(value):
    return int(round(value * 1000))


def pll_pins():
    """Middle of each signal pin of the PLL's LEF, relative to its origin."""
    pins = {}
    text = PLL_LEF.read_text()
    for name, body in re.findall(r"PIN (\S+)(.*?)END \1", text, re.S):
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        numbers = [float(value) for value in re.search(r"RECT ([-\d. ]+);", body).group(1).split()]
        layer = re.search(r"LAYER (\S+) ;", body).group(1)
        pins[name] = ((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2, layer)
    return pins


# Layout fixture

class Top:
    def __init__(self):
        self.pll_at = PLL_AT
        self.cells = [("u_pll_control.u_div_0", "DFFHQNx1_ASAP7_75t_R", 110.0, 130.0),
                      ("u_pll_control.u_buffer", "BUFx2_ASAP7_75t_R", 120.0, 130.0),
                      ("TAP_0", "TAPCELL_ASAP7_75t_R", 104.0, 124.0),
                      ("FILLER_0", "FILLERxp5_ASAP7_75t_R", 70.0, SPINE_SOUTH - 0.27)]
        self.corridor_cuts = {}
        self.skip_layers = set()
        self.routed = True
        self.wires = {}
        self.special = []
        self.garbage = False
        self.pins = pll_pins()
        for name, (x, y, layer) in self.pins.items():
            net = "pll_" + re.sub(r"\W", "_", name)
            px, py = self.pll_at[0] + x, self.pll_at[1] + y
            if y < 1.0:
                self.wires[net] = [f"{layer} ( {dbu(px)} {dbu(py)} ) ( * {dbu(SPINE_SOUTH - 2.0)} ) VIA45"]
            else:
                self.wires[net] = [f"{layer} ( {dbu(px)} {dbu(py)} ) ( {dbu(108.0)} * ) VIA34"]
        self.wires["far_net"] = ["M2 ( 200000 200000 ) ( 220000 * ) VIA23", "M3 ( 220000 200000 ) ( * 210000 )"]

    def pin_net(self, pin):
        return "pll_" + re.sub(r"\W", "_", pin)

    def blockages(self):
        x0, y0 = self.pll_at
        x1, y1 = x0 + PLL_SIZE, y0 + PLL_SIZE
        keep = (x0 - RING, y0 - RING, x1 + RING, y1 + RING)
        strips = {"south": (keep[0], keep[1], keep[2], y0), "north": (keep[0], y1, keep[2], keep[3]),
                  "west": (keep[0], y0, x0, y1), "east": (x1, y0, keep[2], y1)}
        boxes = []
        for side, (sx0, sy0, sx1, sy1) in strips.items():
            along = side in ("south", "north")
            cuts = []
            for name, (x, y, _) in self.pins.items():
                on = {"south": y < 1.0, "north": y > PLL_SIZE - 1.0, "west": x < 1.0, "east": x > PLL_SIZE - 1.0}[side]
                if on:
                    cuts.append((x0 + x if along else y0 + y, self.corridor_cuts.get(name, CORRIDOR) / 2))
            start = sx0 if along else sy0
            stop = sx1 if along else sy1
            for middle, half in sorted(cuts) + [(stop + 1.0, 0.5)]:
                end = min(middle - half, stop)
                if end > start:
                    boxes.append((sx0, start, sx1, end) if not along else (start, sy0, end, sy1))
                start = middle + half
        return [(layer, box) for box in boxes for layer in LAYERS if layer not in self.skip_layers]

    def text(self):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN scu ;",
                 "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {dbu(DIE[0])} {dbu(DIE[1])} ) ;"]
        north_y = SPINE_SOUTH + 190.0
        east_x = 8.0 + ENGINE[0] + 12.0
        components = [("u_engine_2", "scu_engine", 8.0, 6.0, "N", "FIXED"),
                      ("u_engine_3", "scu_engine", east_x, 6.0, "FN", "FIXED"),
                      ("u_engine_0", "scu_engine", 8.0, north_y, "FS", "FIXED"),
                      ("u_engine_1", "scu_engine", east_x, north_y, "S", "FIXED"),
                      ("u_pll", "analog_pll", self.pll_at[0], self.pll_at[1], "N", "FIXED")]
        components += [(name, master, x, y, "N", "PLACED") for name, master, x, y in self.cells]
        lines.append(f"COMPONENTS {len(components)} ;")
        for name, master, x, y, orient, status in components:
            lines.append(f"    - {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;")
        lines.append("END COMPONENTS")
        blockages = self.blockages()
        lines.append(f"BLOCKAGES {len(blockages)} ;")
        for layer, (x0, y0, x1, y1) in blockages:
            lines.append(f"    - LAYER {layer} RECT ( {dbu(x0)} {dbu(y0)} ) ( {dbu(x1)} {dbu(y1)} ) ;")
        lines.append("END BLOCKAGES")

        # supply straps over the PLL are allowed
        lines.append(f"SPECIALNETS {2 + len(self.special)} ;")
        for net, middle in (("VDD", 67.0), ("VSS", 75.0)):
            lines.append(f"    - {net} ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}")
            lines.append(f"      + ROUTED M8 1600 + SHAPE STRIPE ( 40000 {dbu(PLL_AT[1] + middle - 60.0)} ) "
                         f"( 130000 {dbu(PLL_AT[1] + middle - 60.0)} ) ;")
        for net, wire in self.special:
            lines.append(f"    - {net} + ROUTED {wire} + USE SIGNAL ;")
        lines.append("END SPECIALNETS")

        nets = {self.pin_net(pin): [("u_pll", pin), ("u_pll_control.u_div_0", "D")] for pin in self.pins}
        nets["far_net"] = [("u_pll_control.u_div_0", "QN"), ("u_pll_control.u_buffer", "A")]
        lines.append(f"NETS {len(nets)} ;")
        for net, connections in nets.items():
            lines.append(f"    - {net} " + " ".join(f"( {instance} {pin} )" for instance, pin in connections))
            if self.routed and self.wires.get(net):
                lines.append("      + ROUTED " + "\n      NEW ".join(self.wires[net]))
            if self.garbage and net == "far_net":
                lines.append("      + ROUTED M2 ( 1 2 ) ( 3 )")
            lines.append("      + USE SIGNAL ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        return "\n".join(lines) + "\n"


def engine_lef(path):
    path.write_text("VERSION 5.8 ;\nMACRO scu_engine\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n"
                    f"  SIZE {ENGINE[0]:.3f} BY {ENGINE[1]:.3f} ;\nEND scu_engine\nEND LIBRARY\n")


# Voltage fixtures

def voltage_files(folder, vdd_drop=0.0042, vss_drop=0.0039, skip=(), pll_rows=True, vdd_solved=0.7):
    ir = folder / "ir"
    ir.mkdir(parents=True, exist_ok=True)
    header = "Instance,Terminal,Layer,X location,Y location,Voltage\n"
    for net, solved, drop, sign in (("VDD", vdd_solved, vdd_drop, -1), ("VSS", 0.0, vss_drop, 1)):
        if net in skip:
            continue
        rows = [f"u_pll_control.u_div_0,{net},M1,110.2,130.1,{solved + sign * 0.0021:.6f}"]
        if pll_rows:
            for x in (67.0, 83.0):
                rows.append(f"u_pll,{net},M7,{x},135.0,{solved + sign * drop * (0.9 if x > 70 else 1.0):.6f}")
        (ir / f"{net}.voltage.csv").write_text(header + "\n".join(rows) + "\n")
    return folder


# Cases

def cases():
    """Each case: name, its layout change, its voltage files, exit code and the items that must fail."""
    def top(change=None):
        layout = Top()
        if change:
            change(layout)
        return layout

    def unrouted(layout):
        layout.routed = False

    def cell_in_ring(layout):
        layout.cells.append(("TAP_ring", "TAPCELL_ASAP7_75t_R", 100.0, PLL_AT[1] - 6.0))

    def fill_on_ring_edge(layout):
        layout.cells.append(("FILLER_ring", "FILLERxp5_ASAP7_75t_R", 103.95, 140.0))

    def wire_over_pll(layout):
        layout.wires["far_net"].append("M6 ( 40000 140000 ) ( 120000 * )")

    def via_in_ring(layout):
        layout.wires["far_net"].append(f"M1 ( 101000 {dbu(PLL_AT[1] - 5.0)} ) VIA12")

    def special_over_ring(layout):
        layout.special.append(("shield_net", f"M7 200 ( 55000 {dbu(SPINE_SOUTH)} ) ( 55000 {dbu(SPINE_SOUTH + 60.0)} )"))

    def wide_corridor(layout):
        layout.corridor_cuts["DIV[0]"] = 3.0

    def open_layer(layout):
        layout.skip_layers.add("M7")

    def pin_wire_off_corridor(layout):
        x, y, _ = layout.pins["DIV[0]"]
        py = PLL_AT[1] + y
        layout.wires["pll_DIV_0_"] = [f"M4 ( {dbu(PLL_AT[0] + x)} {dbu(py)} ) ( 100000 * ) VIA45",
                                      f"M5 ( 100000 {dbu(py)} ) ( * {dbu(py - 0.8)} ) VIA45",
                                      f"M4 ( 100000 {dbu(py - 0.8)} ) ( 108000 * )"]

    def wire_in_other_corridor(layout):
        x, y, _ = layout.pins["RESET"]
        layout.wires["far_net"].append(f"M4 ( 97000 {dbu(PLL_AT[1] + y)} ) ( 108000 * )")

    def moved_pll(layout):
        layout.routed = False
        layout.pll_at = (PLL_AT[0], PLL_AT[1] - 4.0)

    def garbage(layout):
        layout.garbage = True

    good = dict()
    return [
        ("placed layout, wires not judged", top(unrouted), good, 3, set()),
        ("routed layout, clean", top(), good, 0, set()),
        ("tap cell in the ring", top(cell_in_ring), good, 1, {"cells"}),
        ("fill cell over the ring's edge", top(fill_on_ring_edge), good, 1, {"cells"}),
        ("wire of another net over the PLL", top(wire_over_pll), good, 1, {"wires"}),
        ("via of another net in the ring", top(via_in_ring), good, 1, {"wires"}),
        ("special net over the ring", top(special_over_ring), good, 1, {"wires"}),
        ("pin corridor too wide", top(wide_corridor), good, 1, {"blockages"}),
        ("ring open on M7", top(open_layer), good, 1, {"blockages"}),
        ("pin wire outside its corridor", top(pin_wire_off_corridor), good, 1, {"wires"}),
        ("wire in another pin's corridor", top(wire_in_other_corridor), good, 1, {"wires"}),
        ("PLL 4 um off its place", top(moved_pll), good, 1, {"place"}),
        ("unparsed wiring", top(garbage), good, 2, {"layout"}),
        ("missing layout", None, good, 2, {"layout"}),
        ("1.5% drop on VDD", top(), dict(vdd_drop=0.00945), 1, {"ir.VDD"}),
        ("1.5% drop on VSS", top(), dict(vss_drop=0.00945), 1, {"ir.VSS"}),
        ("missing VSS voltage file", top(), dict(skip=("VSS",)), 2, {"ir.VSS"}),
        ("no sign-off run", top(), None, 2, {"ir.VDD", "ir.VSS"}),
        ("no voltage at the PLL", top(), dict(pll_rows=False), 2, {"ir.VDD", "ir.VSS"}),
        ("voltages solved at another supply", top(), dict(vdd_solved=0.77), 2, {"ir.VDD"}),
    ]


def judged(output):
    """Items that failed or could not run, and whether the wires were left unjudged."""
    failed = set(re.findall(r"^  (?:FAIL|CANNOT RUN) (\S+):", output, re.M))
    return failed, "wires: not judged (no routing)" in output


def main():
    if OUT.exists():
        shutil.rmtree(OUT)
    OUT.mkdir(parents=True)
    engine = OUT / "scu_engine.lef"
    engine_lef(engine)
    passed = failed = 0
    for number, (name, layout, voltages, want_code, want_failed) in enumerate(cases()):
        folder = OUT / f"case_{number:02d}"
        folder.mkdir()
        def_path = folder / "scu.def"
        if layout is not None:
            def_path.write_text(layout.text())
        command = [sys.executable, str(CHECK), str(def_path), "--lef", str(engine), "--pending", "none"]
        if voltages is not None:
            command += ["--signoff-run", str(voltage_files(folder / "signoff", **voltages))]
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        (folder / "check.log").write_text(result.stdout + result.stderr)
        got_failed, unjudged = judged(result.stdout)
        want_unjudged = layout is not None and not layout.routed
        good = result.returncode == want_code and got_failed == want_failed and unjudged == want_unjudged
        passed += good
        failed += not good
        print(f"{'pass' if good else 'FAIL'} {name}: exit {result.returncode}, failed "
              f"{', '.join(sorted(got_failed)) or 'nothing'}; expected exit {want_code}, failed "
              f"{', '.join(sorted(want_failed)) or 'nothing'}", flush=True)
        if not good:
            print("\n".join("    " + line for line in (result.stdout + result.stderr).splitlines()[-12:]), flush=True)
    print(f"selftest-pll: {passed} passed, {failed} failed", flush=True)
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
