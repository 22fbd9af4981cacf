# Joined antenna ratios across the partition edge
#
# openroad -python -exit scripts/antenna_joined.py TOP.odb CHAIN.lef [NET ...]
#
# Works out, by the kit's cumulative rule, the antenna ratio of every gate on
# a top net that reaches a partition pin, from the top's own wire and the
# partition's figures in CHAIN.lef (scripts/antenna_lef.py). Nets named on the
# command line are reported layer by layer. ANTENNA_IGNORE names a pattern of
# instances whose gates and diffusions are left out, such as diodes under
# study; their pin shapes still join the wire. ANTENNA_LIST names a file for
# the gate pins over the limit, one a line.

import fnmatch
import os
import re
import sys
from collections import defaultdict

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from antenna_lef import Net, bterm_shapes, connect, decode_wire, iterm_shapes, layer_levels, union_area  # noqa: E402

LIMIT = 200.0
# The kit's ANTENNACUMDIFFAREARATIO on every metal
DIFF_LIMIT = [(0.0, 200.0), (0.159, 200.0), (0.16, 3200.0), (100.0, 2000000.0)]


def report(text):
    print(f"antenna_joined: {text}", flush=True)


def fail(text):
    report(f"FAIL {text}")
    sys.exit(1)


def limit_for(diff):
    if diff <= 0:
        return LIMIT
    for (x0, y0), (x1, y1) in zip(DIFF_LIMIT, DIFF_LIMIT[1:]):
        if diff <= x1:
            return y0 + (y1 - y0) * (diff - x0) / (x1 - x0)
    return DIFF_LIMIT[-1][1]


# Partition figures by pin
def read_figures(path):
    with open(path) as handle:
        text = handle.read()
    figures = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        pin = {"gate": [], "diff": [], "metal": {}, "car": {}}
        for area, layer in re.findall(r"ANTENNAGATEAREA (\S+) LAYER (\S+) ;", body):
            pin["gate"].append((float(area), layer))
        for area, layer in re.findall(r"ANTENNADIFFAREA (\S+) LAYER (\S+) ;", body):
            pin["diff"].append((float(area), layer))
        for area, layer in re.findall(r"ANTENNAPARTIALMETALAREA (\S+) LAYER (\S+) ;", body):
            pin["metal"][layer] = float(area)
        for ratio, layer in re.findall(r"ANTENNAMAXAREACAR (\S+) LAYER (\S+) ;", body):
            pin["car"][layer] = float(ratio)
        figures[name] = pin
    if not figures:
        fail(f"no pin figures in {path}")
    return figures


def main():
    if len(sys.argv) < 3:
        fail("usage: antenna_joined.py TOP.odb CHAIN.lef [NET ...]")
    db_path, lef_path = sys.argv[1:3]
    detail = set(sys.argv[3:])
    ignore = os.environ.get("ANTENNA_IGNORE")
    figures = read_figures(lef_path)
    db = odb.dbDatabase.create()
    if odb.read_db(db, db_path) is None:
        fail(f"cannot read {db_path}")
    block = db.getChip().getBlock()
    area_unit = block.getDbUnitsPerMicron() ** 2
    levels, metals, cuts = layer_levels(db.getTech())
    level_name = {levels[layer.getName()]: layer.getName() for layer in metals}
    top_level = max(level_name)

    # Nets that reach a partition pin
    nets = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if any(iterm.getInst().getMaster().getName() == "agc_chain" for iterm in net.getITerms()):
            nets.append(net)
    report(f"{len(nets)} top nets reach a partition pin")

    checked = 0
    violations = []
    worst = (0.0, "", "", "")
    for net in nets:
        shapes = Net()
        decode_wire(net, shapes, levels)
        if not shapes.rects:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                fail(f"net {net.getName()} has no wire")
            continue
        for bterm in net.getBTerms():
            bterm_shapes(bterm, shapes, levels)

        # Gates and diffusions with the level from which each joins its pin
        gates = []
        diffs = []
        partition_metal = []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            mterm = iterm.getMTerm()
            group = iterm_shapes(iterm, shapes, levels)
            # A left-out cell keeps its pin shapes, which a route may run through
            if ignore and fnmatch.fnmatch(inst.getName(), ignore):
                continue
            label = f"{inst.getName()}/{mterm.getName()}"
            if inst.getMaster().getName() == "agc_chain":
                pin = figures.get(mterm.getName())
                if pin is None:
                    fail(f"{label} has no figures in {lef_path}")
                pin_level = min(levels[shapes.rects[index][0]] for index in shapes.groups[group])
                for area, layer in pin["gate"]:
                    gates.append((label, group, area, max(levels[layer], pin_level), pin))
                for area, layer in pin["diff"]:
                    diffs.append((group, area, max(levels[layer], pin_level)))
                partition_metal.append((group, pin_level, pin["metal"]))
                continue
            if mterm.hasDefaultAntennaModel():
                area = sum(entry[0] for entry in mterm.getDefaultAntennaModel().getGateArea())
                if area > 0:
                    gates.append((label, group, area, 1, None))
            area = sum(entry[0] for entry in mterm.getDiffArea())
            if area > 0:
                diffs.append((group, area, 1))
        if not gates:
            continue
        checked += 1

        # Cumulative ratio of each gate, level by level
        ratios = defaultdict(float)
        for level in range(1, top_level + 1):
            sets = connect(shapes, levels, level)
            layer = level_name[level]
            gate_area = defaultdict(float)
            diff_area = defaultdict(float)
            metal = defaultdict(list)
            extra = defaultdict(float)
            for label, group, area, join, car in gates:
                if join <= level:
                    gate_area[sets.find(shapes.groups[group][0])] += area
            for group, area, join in diffs:
                if join <= level:
                    diff_area[sets.find(shapes.groups[group][0])] += area
            for index, rect in enumerate(shapes.rects):
                if rect[6] and rect[0] == layer:
                    metal[sets.find(index)].append(rect[1:5])
            # The partition's own metal of a pin counts on the top's side too
            for group, pin_level, areas in partition_metal:
                if pin_level <= level:
                    extra[sets.find(shapes.groups[group][0])] += areas.get(layer, 0.0)
            for label, group, area, join, car in gates:
                if join > level:
                    continue
                root = sets.find(shapes.groups[group][0])
                # A partition gate has its own pin's metal in its own ratio
                own = car["metal"].get(layer, 0.0) if car is not None else 0.0
                top_ratio = (union_area(metal[root]) / area_unit + extra[root] - own) / gate_area[root]
                ratios[label] += top_ratio
                inside = car["car"].get(layer, 0.0) if car is not None else 0.0
                joined = ratios[label] + inside
                limit = limit_for(diff_area[root])
                if net.getName() in detail:
                    report(f"{net.getName()} {label} {layer}: top {top_ratio:.2f}, cumulative {ratios[label]:.2f}, "
                           f"partition {inside:.2f}, joined {joined:.2f} against {limit:.0f}")
                if joined > limit:
                    violations.append((net.getName(), label, layer, joined, limit))
                if limit <= LIMIT and joined > worst[0]:
                    worst = (joined, net.getName(), label, layer)

    report(f"{checked} nets with gates checked, worst joined ratio without diffusion "
           f"{worst[0]:.1f} at {worst[2]} on {worst[1]} ({worst[3]})")
    for name, label, layer, joined, limit in violations:
        report(f"over the limit: {name} {label} {layer} {joined:.1f} against {limit:.0f}")
    if os.environ.get("ANTENNA_LIST"):
        with open(os.environ["ANTENNA_LIST"], "w") as handle:
            handle.write("".join(f"{label}\n" for name, label, layer, joined, limit in violations))
    if violations:
        fail(f"{len(violations)} gate and layer pairs over the limit on "
             f"{len({entry[0] for entry in violations})} nets")
    report("every joined ratio is within its limit")


main()
