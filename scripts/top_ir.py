#!/usr/bin/env python3
# ============================================================================
# top_ir.py : the top's static drop with each partition's current spread
# ============================================================================
"""Static drop of the top grid, from the bump feed points to the top's cells
and to the partitions' M5 pins, with each partition's current spread evenly
over the points where its M5 pins meet the top's M6 straps.

The sign-off's drop analysis of the top lets each partition draw its whole
current at the middle row of its M5 pins, which is not where a partition
draws it. This script stands in for that item: it writes the top's network
with scripts/top_ir_network.tcl (partitions drawing nothing, top cells their
share by area), spreads each partition's power as named below and solves
the network itself. It fails when the drop passes the top's share (the
locked ir_drop_pct of the top's limits, 1.5%) on either rail, and when any step cannot run.

Powers come from the sign-off runs: each partition's power_mw figure, and
the top's power_mw less four slices and the expansion partition.

Environment: ILM_DATABASE (default the routed top), ILM_SIGNOFF_DIR
(default build/signoff), ILM_BUMPS_TOML (default signoff/pilica_ilm_bumps.toml),
ILM_TOP_IR_DIR (default build/targets/top_ir).
"""

import json
import os
import re
import subprocess
import sys

# One thread, so that the solve does not crowd the flow's runs
for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import numpy as np  # noqa: E402

VOLTS = 0.7
# The top's share of the static drop, from its locked limits
# (specification, section 12.3)
def _top_share():
    import tomllib
    path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                        "signoff", "pilica_ilm.limits.toml")
    try:
        with open(path, "rb") as stream:
            return float(tomllib.load(stream)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, TypeError, ValueError) as error:
        print(f"top_ir: FAIL: no [limits] ir_drop_pct in {path}: {error}")
        sys.exit(1)


SHARE = _top_share()  # percent of the supply
MERGE_OHMS = 0.01    # links below this are merged before the solve
TOLERANCE = 1e-10    # relative residual of the solve


def fail(message):
    print(f"top_ir: FAIL: {message}")
    sys.exit(1)


def figure(signoff_dir, level, name):
    path = os.path.join(signoff_dir, level, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
        return float(report["figures"][name])
    except (OSError, KeyError, TypeError, ValueError) as error:
        fail(f"no {name} figure in {path}: {error}")


def feed_points(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    points = []
    for net, body in re.findall(r"sources\.(VDD|VSS) = \[(.*?)\n\]", text, re.S):
        for x, y in re.findall(r'"M9", ([0-9.]+), ([0-9.]+)', body):
            points.append((net, float(x), float(y)))
    if not points:
        fail(f"no feed points in {path}")
    return points


class Merge:
    def __init__(self):
        self.parent = {}

    def find(self, node):
        parent = self.parent.setdefault(node, node)
        if parent != node:
            parent = self.find(parent)
            self.parent[node] = parent
        return parent

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[b] = a


def read_network(path):
    """Resistors of the network, up to the sinks section."""
    resistors = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    section = None
    complete = False
    for line in handle:
        if line.startswith("* Resistive network"):
            section = "R"
            continue
        if line.startswith("* Sinks"):
            complete = True
            break
        if section != "R" or not line.strip() or line.startswith("*"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].startswith("R") or not fields[3].startswith("R="):
            fail(f"unparsed resistor line: {line.strip()}")
        resistors.append((fields[1], fields[2], float(fields[3][2:])))
    if not resistors or not complete:
        fail(f"the resistive network in {path} is missing or cut short")
    return resistors


def cell_currents(stem, unit):
    """Each top cell's current at the node where the analyzer reports it."""
    powers = {}
    for line in open(stem + ".power"):
        name, watts = line.rsplit(" ", 1)
        powers[name] = float(watts)
    cells = {}
    with open(stem + ".cells.csv") as handle:
        header = handle.readline().strip().split(",")
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"unexpected header in {stem}.cells.csv: {header}")
        for line in handle:
            fields = line.strip().rsplit(",", 5)
            if len(fields) != 6:
                fail(f"unparsed line in {stem}.cells.csv: {line.strip()}")
            name, _, layer, x, y, volts = fields
            if name not in powers:
                continue
            node = f"ITermNode_{layer}_{round(float(x) * unit)}_{round(float(y) * unit)}"
            cells[name] = (node, powers[name] / VOLTS, float(volts))
    missing = set(powers) - set(cells)
    if missing:
        fail(f"{len(missing)} powered cells have no voltage in {stem}.cells.csv, "
             f"for example {sorted(missing)[0]}")
    return cells


def node_place(node):
    match = re.match(r"(?:ITerm|BPin)?Node_(M\d+)_(-?\d+)_(-?\d+)$", node)
    if not match:
        fail(f"unparsed node name {node}")
    return match.group(1), int(match.group(2)), int(match.group(3))


class Network:
    def __init__(self, resistors, fixed_places, unit):
        merge = Merge()
        kept = []
        for a, b, ohms in resistors:
            if ohms < MERGE_OHMS:
                merge.join(a, b)
            else:
                kept.append((a, b, ohms))
        self.merge = merge
        nodes = set()
        for a, b, _ in kept:
            nodes.add(merge.find(a))
            nodes.add(merge.find(b))
        m9 = [(node_place(n)[1], node_place(n)[2], n) for n in nodes if node_place(n)[0] == "M9"]
        fixed = set()
        half = 0.8 * unit
        for x, y in fixed_places:
            near = [n for nx, ny, n in m9 if abs(nx - x * unit) <= half and abs(ny - y * unit) <= half]
            if not near:
                fail(f"no M9 node at the feed point ({x}, {y})")
            fixed.update(near)
        self.fixed = fixed
        free = sorted(nodes - fixed)
        self.index = {n: i for i, n in enumerate(free)}
        size = len(free)
        self.size = size
        diagonal = np.zeros(size)
        rows, cols, values = [], [], []
        for a, b, ohms in kept:
            a, b = merge.find(a), merge.find(b)
            if a == b:
                continue
            g = 1.0 / ohms
            ia, ib = self.index.get(a), self.index.get(b)
            if ia is not None:
                diagonal[ia] += g
            if ib is not None:
                diagonal[ib] += g
            if ia is not None and ib is not None:
                rows.append(ia)
                cols.append(ib)
                values.append(g)
        if np.any(diagonal <= 0):
            fail("a node of the network has no conductance")
        self.diagonal = diagonal
        self.rows = np.array(rows)
        self.cols = np.array(cols)
        self.values = np.array(values)

    def drop_at(self, drops, node):
        root = self.merge.find(node)
        if root in self.fixed:
            return 0.0
        if root not in self.index:
            fail(f"node {node} is not on the network")
        return drops[self.index[root]]

    def solve(self, currents):
        """Drop at every free node for currents {node: amps} drawn from it."""
        rhs = np.zeros(self.size)
        for node, amps in currents.items():
            root = self.merge.find(node)
            if root in self.index:
                rhs[self.index[root]] += amps
            elif root not in self.fixed:
                fail(f"sink node {node} is not on the network")
        size, rows, cols, values, diagonal = (self.size, self.rows, self.cols,
                                              self.values, self.diagonal)

        def product(x):
            y = diagonal * x
            y -= np.bincount(rows, weights=values * x[cols], minlength=size)
            y -= np.bincount(cols, weights=values * x[rows], minlength=size)
            return y

        # Conjugate gradient with a diagonal preconditioner
        drop = np.zeros(size)
        residual = rhs.copy()
        z = residual / diagonal
        direction = z.copy()
        rz = residual @ z
        norm = np.linalg.norm(rhs)
        for step in range(1, 200001):
            q = product(direction)
            alpha = rz / (direction @ q)
            drop += alpha * direction
            residual -= alpha * q
            if np.linalg.norm(residual) <= TOLERANCE * norm:
                return drop, step
            z = residual / diagonal
            rz_next = residual @ z
            direction = z + (rz_next / rz) * direction
            rz = rz_next
        fail("the solve did not converge")


def partition_entries(stem, resistors):
    """M5 nodes that meet M6 inside each partition outline."""
    partitions = []
    for line in open(stem + ".partitions"):
        name, master, x0, y0, x1, y1 = line.split()
        partitions.append((name, master, int(x0), int(y0), int(x1), int(y1)))
    if not partitions:
        fail(f"no partitions in {stem}.partitions")
    entries = {name: set() for name, *_ in partitions}
    for a, b, _ in resistors:
        for here, there in ((a, b), (b, a)):
            layer, x, y = node_place(here)
            if layer != "M5" or node_place(there)[0] != "M6":
                continue
            for name, master, x0, y0, x1, y1 in partitions:
                if x0 <= x <= x1 and y0 <= y <= y1:
                    entries[name].add(here)
    return partitions, entries


def solve(stem, net, points, partition_mw):
    log = open(stem + ".log").read()
    match = re.search(r"dbu: (\d+)", log)
    if not match:
        fail(f"{stem}.log does not give the database unit")
    unit = int(match.group(1))
    resistors = read_network(stem + ".sp")
    network = Network(resistors, [(x, y) for n, x, y in points if n == net], unit)

    # The cells alone must give the analyzer's own drops
    cells = cell_currents(stem, unit)
    supply = VOLTS if net == "VDD" else 0.0
    currents = {}
    for node, amps, _ in cells.values():
        currents[node] = currents.get(node, 0.0) + amps
    drops, steps = network.solve(currents)
    worst_difference = 0.0
    for name, (node, _, volts) in cells.items():
        analyzer = abs(supply - volts)
        worst_difference = max(worst_difference, abs(network.drop_at(drops, node) - analyzer))
    if worst_difference > 1.0e-3:
        fail(f"{net}: the solver differs from the analyzer by {worst_difference * 1e3:.2f} mV "
             f"on the top cells alone")
    print(f"top_ir: {net}: top cells alone agree with the analyzer within "
          f"{worst_difference * 1e3:.3f} mV ({steps} CG steps)")

    partitions, entries = partition_entries(stem, resistors)
    for name, master, *_ in partitions:
        if master not in partition_mw:
            fail(f"no power for partition {name} ({master})")
        if not entries[name]:
            fail(f"partition {name} has no M5 node under an M6 strap")
        amps = partition_mw[master] * 1e-3 / VOLTS / len(entries[name])
        for node in entries[name]:
            currents[node] = currents.get(node, 0.0) + amps
    drops, steps = network.solve(currents)
    worst_cell = max((network.drop_at(drops, node), name) for name, (node, _, _) in cells.items())
    worst_pin = max((network.drop_at(drops, node), name, node)
                    for name, *_ in partitions for node in entries[name])
    return steps, worst_cell, worst_pin


def main():
    signoff_dir = os.environ.get("ILM_SIGNOFF_DIR", "build/signoff")
    database = os.environ.get("ILM_DATABASE",
                              "build/flow/pilica_ilm/results/asap7/pilica_ilm/base/6_final.odb")
    bumps = os.environ.get("ILM_BUMPS_TOML", "signoff/pilica_ilm_bumps.toml")
    out = os.environ.get("ILM_TOP_IR_DIR", "build/targets/top_ir")
    if not os.path.exists(database):
        fail(f"no database {database}")
    os.makedirs(out, exist_ok=True)

    slice_mw = figure(signoff_dir, "ilm_slice", "power_mw")
    expansion_mw = figure(signoff_dir, "ilm_expansion", "power_mw")
    top_mw = figure(signoff_dir, "pilica_ilm", "power_mw") - 4 * slice_mw - expansion_mw
    if top_mw <= 0:
        fail(f"the top's own power is {top_mw:.2f} mW")
    partition_mw = {"ilm_slice": slice_mw, "ilm_expansion": expansion_mw}
    print(f"top_ir: power: slice {slice_mw:.2f} mW, expansion {expansion_mw:.2f} mW, "
          f"top cells {top_mw:.2f} mW")

    points = feed_points(bumps)
    feed_file = os.path.join(out, "feeds.txt")
    with open(feed_file, "w") as handle:
        for net, x, y in points:
            handle.write(f"{net} {x} {y}\n")

    verdict = 0
    for net in ("VDD", "VSS"):
        stem = os.path.join(out, net)
        env = dict(os.environ, ILM_DATABASE=database, ILM_NET=net, ILM_BUMPS=feed_file,
                   ILM_TOP_MW=f"{top_mw}", ILM_OUT=stem)
        with open(stem + ".log", "w") as log:
            run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1",
                                  "scripts/top_ir_network.tcl"],
                                 stdout=log, stderr=subprocess.STDOUT, env=env)
        if run.returncode != 0:
            fail(f"{net}: openroad exited with {run.returncode} (see {stem}.log)")
        steps, (cell_drop, cell_name), (part_drop, part_name, part_node) = \
            solve(stem, net, points, partition_mw)
        worst = max(cell_drop, part_drop)
        percent = 100.0 * worst / VOLTS
        state = "pass" if percent <= SHARE else "FAIL"
        print(f"top_ir: {net}: {percent:.2f}% ({worst * 1e3:.1f} mV) against {SHARE}%: {state}; "
              f"top cells {cell_drop * 1e3:.1f} mV at {cell_name}, "
              f"partition pins {part_drop * 1e3:.1f} mV at {part_name} {part_node} "
              f"({steps} CG steps)")
        if state != "pass":
            verdict = 1
    sys.exit(verdict)


if __name__ == "__main__":
    main()
