#!/usr/bin/env python3
# Supply grid model of the top

import argparse
import sys

import numpy as np
import scipy.sparse as sp
import scipy.sparse.linalg as spl

# This sizes the grid before it is built; the layout's figure is always the
# sign-off drop analysis. One net is solved as a network of straps and vias
# with that analysis's sheet and cut resistances, the bumps as points on the
# M9 straps under each pad, and the loads where it puts them: each engine's
# current at the engine's centre on each of its M6 straps, each bank over the
# M8 straps above it, the PLL on its M7 bars and the top's cells spread over
# the spine and channels. The top's lower grid (rails to M5) is left out.

SUPPLY_V = 0.7

# sheet resistance (ohm/sq) and resistance of one cut (ohm)
SHEET = {"M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT = {"V6": 8.2, "V7": 8.2, "V8": 6.3}

# floorplan (um)
DIE_W, DIE_H = 548.0, 408.0
CORE = 1.08
ENGINE_W, ENGINE_H = 260.0, 103.0
EDGE_X, EDGE_Y, CHANNEL, SPINE = 8.0, 6.0, 12.0, 190.0
ENGINES = {  # origin, mirrored in y
    "u_engine_2": (EDGE_X, EDGE_Y, False),
    "u_engine_3": (EDGE_X + ENGINE_W + CHANNEL, EDGE_Y, False),
    "u_engine_0": (EDGE_X, EDGE_Y + ENGINE_H + SPINE, True),
    "u_engine_1": (EDGE_X + ENGINE_W + CHANNEL, EDGE_Y + ENGINE_H + SPINE, True),
}
SPINE_Y0 = EDGE_Y + ENGINE_H
BANK_W, BANK_H = 33.25, 84.0
_center = DIE_W / 2
_bank_y = SPINE_Y0 + (SPINE - BANK_H) / 2
BANKS = [(_center - 116.0, _bank_y), (_center - 38.0 - BANK_W, _bank_y),
         (_center + 38.0, _bank_y), (_center + 116.0 - BANK_W, _bank_y)]
PLL_X, PLL_Y, PLL_SIZE = 60.0, SPINE_Y0 + 12.0, 36.0
PAD = 16.0

# loads (mW): engine from its own run, banks and PLL as the limits give them,
# top cells from the top's power run less the rest (top-signoff-3)
ENGINE_MW, BANK_MW, PLL_MW, TOP_CELLS_MW = 65.2, 6.0, 3.0, 40.0


def steps(first, pitch, lo, hi):
    """Positions first + k * pitch inside (lo, hi)."""
    k = int(np.ceil((lo - first) / pitch))
    out = []
    while first + k * pitch < hi:
        out.append(first + k * pitch)
        k += 1
    return out


def engine_rect(name):
    x0, y0, _ = ENGINES[name]
    return x0, y0, x0 + ENGINE_W, y0 + ENGINE_H


def over_engine(x, y):
    for name in ENGINES:
        x0, y0, x1, y1 = engine_rect(name)
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    return None


class Network:
    def __init__(self):
        self.index = {}
        self.lines = {}
        self.ohm_per_um = {}
        self.resistors = []
        self.load = {}
        self.sources = set()

    def node(self, key):
        return self.index.setdefault(key, len(self.index))

    def line(self, key, ohm_per_um):
        self.ohm_per_um[key] = ohm_per_um
        self.lines.setdefault(key, [])

    def on(self, line, pos, key):
        n = self.node(key)
        self.lines[line].append((pos, n))
        return n

    def solve(self):
        res = list(self.resistors)
        for key, pts in self.lines.items():
            pts.sort()
            for (p0, n0), (p1, n1) in zip(pts, pts[1:]):
                if n0 != n1:
                    res.append((n0, n1, max(p1 - p0, 1e-4) * self.ohm_per_um[key]))
        n = len(self.index)
        a, b, r = (np.array(v) for v in zip(*res))
        g = 1.0 / r
        G = sp.csr_matrix((np.concatenate([g, g, -g, -g]),
                           (np.concatenate([a, b, a, b]), np.concatenate([a, b, b, a]))), shape=(n, n))
        free = np.array(sorted(set(range(n)) - self.sources))
        current = np.zeros(n)
        for k, amps in self.load.items():
            current[k] += amps
        drop = np.zeros(n)
        drop[free] = spl.spsolve(G[free][:, free].tocsc(), current[free])
        return drop


def build(grid, net):
    """Network of one net and the nodes at each engine's centre and the PLL."""
    N = Network()
    m9 = grid["m9"](net)   # (x, width, y0, y1)
    m8 = grid["m8"](net)   # (y, width, x0, x1)
    m7 = grid["m7"](net)   # (x, width, y0, y1)
    for x, w, y0, y1 in m9:
        N.line(("M9", x, y0), SHEET["M9"] / w)
    for y, w, x0, x1 in m8:
        N.line(("M8", y, x0), SHEET["M8"] / w)
    for x, w, y0, y1 in m7:
        N.line(("M7", x, y0), SHEET["M7"] / w)

    # V8 at every crossing of M9 and M8
    for x, w9, y90, y91 in m9:
        for y, w8, x80, x81 in m8:
            if y90 <= y <= y91 and x80 <= x <= x81:
                top = N.on(("M9", x, y90), y, ("M9", x, y))
                bottom = N.on(("M8", y, x80), x, ("M8", x, y))
                cuts = int(w9 / 0.114) * int(w8 / 0.114)
                N.resistors.append((top, bottom, CUT["V8"] / cuts))

    # V7 at every crossing of M7 and M8 (cut pitch 0.078 um)
    for x, w7, y70, y71 in m7:
        for y, w8, x80, x81 in m8:
            if y70 <= y <= y71 and x80 <= x <= x81:
                top = N.on(("M8", y, x80), x, ("M8", x, y))
                bottom = N.on(("M7", x, y70), y, ("M7", x, y))
                cuts = min(6, int((w7 - 0.032) / 0.078) + 1) * (int((w8 - 0.032) / 0.078) + 1)
                N.resistors.append((top, bottom, CUT["V7"] / cuts))

    # bumps: five points along each M9 strap of the net under the pad
    for bx, by in grid["bumps"](net):
        for x, w, y0, y1 in m9:
            if abs(x - bx) + w / 2 <= PAD / 2:
                for dy in (-8.0, -4.0, 0.0, 4.0, 8.0):
                    if y0 <= by + dy <= y1:
                        N.sources.add(N.on(("M9", x, y0), by + dy, ("M9", x, by + dy)))

    # engines: M6 straps with the load at the centre, V6 to the M7 straps
    probes = {}
    straps = grid["engine_m6"](net)
    for name in ENGINES:
        mine = [s for s in straps if s[0] == name]
        for _, y, x0, x1, w6 in mine:
            key = ("M6", name, y)
            N.line(key, SHEET["M6"] / w6)
            xc = (x0 + x1) / 2
            c = N.on(key, xc, ("M6c", name, y))
            N.load[c] = N.load.get(c, 0.0) + ENGINE_MW / 1000 / SUPPLY_V / len(mine)
            probes.setdefault(name, []).append(c)
            for x, w7, y70, y71 in m7:
                if y70 <= y <= y71 and x0 < x < x1:
                    rows = int((w6 - 0.032 - 0.04) / 0.08) + 1
                    columns = int((w7 - 0.032) / 0.34) + 1
                    a = N.on(key, x, ("M6", name, y, x))
                    b = N.on(("M7", x, y70), y, ("M7", x, y))
                    N.resistors.append((a, b, CUT["V6"] / (rows * columns)))

    # banks over the M8 crossings above them, top cells over the spine and channels
    def spread(nodes, mw):
        for n in nodes:
            N.load[n] = N.load.get(n, 0.0) + mw / 1000 / SUPPLY_V / len(nodes)

    crossings = [k for k in N.index if k[0] == "M8" and len(k) == 3]
    for bx, by in BANKS:
        spread([N.index[k] for k in crossings if bx <= k[1] <= bx + BANK_W and by <= k[2] <= by + BANK_H], BANK_MW)
    spread([N.index[k] for k in crossings if over_engine(k[1], k[2]) is None], TOP_CELLS_MW)

    # PLL: its bars take the current from the M8 straps over them
    pll = []
    for bar in grid["pll_bars"](net):
        x = PLL_X + bar
        for y, w8, x80, x81 in m8:
            if PLL_Y <= y <= PLL_Y + PLL_SIZE and x80 <= x <= x81:
                top = N.on(("M8", y, x80), x, ("M8", x, y))
                pin = N.node(("PLL", x, y))
                N.resistors.append((top, pin, CUT["V7"] / (6 * (int((w8 - 0.032) / 0.078) + 1))))
                pll.append(pin)
    spread(pll, PLL_MW)
    probes["u_pll"] = pll
    return N, probes


def engine_straps(net, pitch, step, width):
    """(engine, y, x0, x1, width) of an engine's M6 straps of one net."""
    out = []
    for name, (x0, y0, mirror) in ENGINES.items():
        for local in steps(CORE + 0.513 + (step if net == "VDD" else 0.0), pitch, CORE, ENGINE_H - CORE):
            y = y0 + (ENGINE_H - local if mirror else local)
            out.append((name, y, x0 + CORE, x0 + ENGINE_W - CORE, width))
    return out


def derived(pairs7=15, spine_m8_pitch=21.6):
    """The grid of flow/scu/pdn.tcl and flow/scu_engine/pdn.tcl."""
    pitch = 5.556
    width = 1.7
    half = 2.778

    def m9(net):
        first = CORE + 4.024 + (half if net == "VDD" else 0.0)
        return [(x, width, 7.2, 407.0) for x in steps(first, pitch, CORE + width / 2, DIE_W - CORE - width / 2)]

    def m8(net):
        out = []
        # spine, channel and edges: sparse pairs between the M6 straps
        first = CORE + 4.72 + (half if net == "VDD" else 0.0)
        for y in steps(first, spine_m8_pitch, CORE + width / 2, DIE_H - CORE - width / 2):
            if SPINE_Y0 <= y <= SPINE_Y0 + SPINE:
                out.append((y, width, 1.3, 546.7))
            else:
                out += [(y, width, 1.3, EDGE_X), (y, width, EDGE_X + ENGINE_W, EDGE_X + ENGINE_W + CHANNEL),
                        (y, width, DIE_W - EDGE_X, 546.7)]
        # engines and PLL: the full mesh from their own grids
        for name in ENGINES:
            x0, y0, x1, y1 = engine_rect(name)
            out += [(y, width, x0, x1) for y in steps(y0 + 2.0 + (half if net == "VDD" else 0.0), pitch, y0, y1)]
        out += [(y, width, PLL_X, PLL_X + PLL_SIZE)
                for y in steps(PLL_Y + 2.0 + (half if net == "VDD" else 0.0), pitch, PLL_Y, PLL_Y + PLL_SIZE)]
        return out

    def m7(net):
        out = []
        for name in ENGINES:
            x0, y0, x1, y1 = engine_rect(name)
            step = 0.7 if net == "VDD" else 0.0
            firsts = ([8.0 + 17.2 * k for k in range(7)] + [119.85 + 1.4 * k for k in range(pairs7)]
                      + [148.8 + 17.2 * k for k in range(7)])
            out += [(x0 + first + step, 0.544, y0 + CORE, y1 - CORE) for first in firsts]
        return out

    def bumps(net):
        x0, y0 = (69.0, 123.0) if net == "VDD" else (94.0, 148.0)
        return [(x, y) for x in steps(x0, 50.0, PAD / 2 - 1e-6, DIE_W - PAD / 2 + 1e-6)
                for y in steps(y0, 50.0, PAD / 2 - 1e-6, DIE_H - PAD / 2 + 1e-6)]

    def engine_m6(net):
        return engine_straps(net, 2.7, 1.35, 0.288)

    return dict(m9=m9, m8=m8, m7=m7, bumps=bumps, engine_m6=engine_m6,
                pll_bars=lambda net: [9.0, 20.1] if net == "VDD" else [22.9, 34.0])


GRIDS = {"derived": derived}


def report(name, net, **options):
    grid = GRIDS[name](**options)
    N, probes = build(grid, net)
    drop = N.solve()
    print(f"{name} {net}")
    for probe, nodes in sorted(probes.items()):
        d = max(drop[n] for n in nodes)
        print(f"  {probe:11s} {d * 1000:7.2f} mV {d / SUPPLY_V * 100:6.2f}%")
    # drop at each level on the way to the worst engine node
    worst = max((drop[n], probe) for probe, nodes in probes.items() for n in nodes if probe != "u_pll")[1]
    x0, y0, x1, y1 = engine_rect(worst)
    for level in ("M9", "M8", "M7", "M6"):
        inside = [drop[i] for k, i in N.index.items()
                  if k[0] == level and len(k) >= 3 and isinstance(k[1], float) and x0 <= k[1] <= x1 and y0 <= k[2] <= y1]
        if inside:
            print(f"  {worst} worst {level} node {max(inside) * 1000:.2f} mV")
    return max(drop)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--net", default="both", choices=["VDD", "VSS", "both"])
    parser.add_argument("--pairs7", type=int, default=15)
    args = parser.parse_args()
    worst = 0.0
    for net in (["VDD", "VSS"] if args.net == "both" else [args.net]):
        worst = max(worst, report("derived", net, pairs7=args.pairs7))
    print(f"worst {worst * 1000:.2f} mV ({worst / SUPPLY_V * 100:.2f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
