# Outline figures of both levels
#
# openroad -python -exit scripts/outline_figures.py CHAIN.odb TOP.odb
# ANTENNA_CELL_LIMIT, when set, fails a top with more antenna cells.

import os
import sys
from collections import Counter

import odb

HALO = 4.8
FILL_PREFIX = "sg13g2_fill_"
DIODE = "sg13g2_antennanp"
LOG_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def report(text):
    print(f"outline_figures: {text}", flush=True)


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        report(f"FAIL cannot read {path}")
        sys.exit(1)
    block = db.getChip().getBlock()
    return block, block.getDbUnitsPerMicron()


def um(value, dbu):
    return value / dbu


def wirelength(block, dbu):
    total = 0
    unrouted = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire:
            total += wire.getLength()
        elif len(net.getITerms()) + len(net.getBTerms()) > 1:
            unrouted += 1
    return total / dbu, unrouted


def outline(name, block, dbu):
    die = block.getDieArea()
    core = block.getCoreArea()
    width, height = um(die.dx(), dbu), um(die.dy(), dbu)
    report(f"{name} die {width:.2f} x {height:.2f} um, area {width * height:.0f} um2")
    report(f"{name} core {um(core.dx(), dbu):.2f} x {um(core.dy(), dbu):.2f} um")
    length, unrouted = wirelength(block, dbu)
    if unrouted:
        report(f"FAIL {name} has {unrouted} signal nets without wires")
        sys.exit(1)
    report(f"{name} signal wirelength {length:.0f} um")
    return die, core


# Partition
chain, chain_dbu = load(sys.argv[1])
outline("agc_chain", chain, chain_dbu)
lengths = sorted(((net.getWire().getLength() / chain_dbu, net.getName()) for net in chain.getNets()
                  if net.getWire() and net.getSigType() not in ("POWER", "GROUND", "CLOCK")), reverse=True)
long_nets = [length for length, _ in lengths if length > 500.0]
report(f"agc_chain {len(long_nets)} signal nets over 500 um of wire, longest {lengths[0][0]:.0f} um ({lengths[0][1]})")
chain_diodes = sum(1 for inst in chain.getInsts() if inst.getMaster().getName() == DIODE)
report(f"agc_chain antenna cells {chain_diodes}")

# Top region
top, dbu = load(sys.argv[2])
die, core = outline("agc_top", top, dbu)
chains = sorted((inst for inst in top.getInsts() if inst.getMaster().getName() == "agc_chain"),
                key=lambda inst: inst.getBBox().xMin())
logs = [inst for inst in top.getInsts() if inst.getMaster().getName() == LOG_MASTER]
if len(chains) != 4 or len(logs) != 1:
    report(f"FAIL found {len(chains)} partitions and {len(logs)} event logs")
    sys.exit(1)
region_left = core.xMin()
region_right = chains[0].getBBox().xMin() - round(HALO * dbu)
region_width = um(region_right - region_left, dbu)
region_height = um(core.dy(), dbu)
log_box = logs[0].getBBox()
log_area = um(log_box.getDX() + 2 * HALO * dbu, dbu) * um(log_box.getDY() + 2 * HALO * dbu, dbu)
report(f"agc_top top region {region_width:.2f} x {region_height:.2f} um, "
       f"event log at x {um(log_box.xMin(), dbu):.2f} to {um(log_box.xMax(), dbu):.2f}, "
       f"{um(region_right - log_box.xMax(), dbu):.2f} um east of it")

# Cells of the top region
cells = 0
area = 0.0
for inst in top.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith(FILL_PREFIX):
        continue
    x, _ = inst.getLocation()
    if region_left <= x < region_right:
        cells += 1
        area += um(master.getWidth(), dbu) * um(master.getHeight(), dbu)
free = region_width * region_height - log_area
report(f"agc_top top region {cells} cells, {area:.0f} um2, "
       f"density {100.0 * area / free:.1f}% of {free:.0f} um2 beside the event log")

# Antenna cells of the top and their nets
# The flow's steps name their diodes; the router's repair names its own
# ANTENNA_N, and any other name is counted as repair too.
STEPS = [("macro_diode_", "at SRAM inputs"), ("eco_joined_diode_", "from the joined check"),
         ("pin_diode_", "at partition pins"), ("partition_antenna_", "from the partition-edge step")]
diodes = Counter()
made = Counter()
for inst in top.getInsts():
    if inst.getMaster().getName() != DIODE:
        continue
    for prefix, _ in STEPS:
        if inst.getName().startswith(prefix):
            made[prefix] += 1
            break
    net = inst.findITerm("A").getNet()
    diodes[net.getName() if net else "(none)"] += 1
std_cells = sum(1 for inst in top.getInsts()
                if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(FILL_PREFIX))
total = sum(diodes.values())
report(f"agc_top antenna cells {total} of {std_cells} cells without fill, "
       + "".join(f"{made[prefix]} {label}, " for prefix, label in STEPS)
       + f"{total - sum(made.values())} from repair, on {len(diodes)} nets")


def kind(net):
    ends = set()
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if master == "agc_chain":
            ends.add("partition output" if iterm.isOutputSignal() else "partition input")
        elif master == LOG_MASTER:
            ends.add("event log")
    if net.getBTerms():
        ends.add("port")
    return ", ".join(sorted(ends)) or "top logic only"


kinds = Counter()
kind_nets = Counter()
for name, count in diodes.items():
    net = top.findNet(name)
    label = kind(net) if net else "(none)"
    kinds[label] += count
    kind_nets[label] += 1
for label, count in kinds.most_common():
    report(f"agc_top antenna cells on nets with {label}: {count} on {kind_nets[label]} nets")
for name, count in diodes.most_common(8):
    report(f"agc_top antenna net {name}: {count} cells")

# Hold the antenna cells to their limit
limit = os.environ.get("ANTENNA_CELL_LIMIT")
if limit is not None:
    if total > int(limit):
        report(f"FAIL agc_top has {total} antenna cells, over the limit of {limit}")
        sys.exit(1)
    report(f"agc_top antenna cells {total}, within the limit of {limit}")

# Net of the worst setup path at the top
for inst in top.getInsts():
    if inst.getName().startswith("u_regs.linked_mode"):
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.isOutputSignal() or net is None:
                continue
            wire = net.getWire()
            length = wire.getLength() / dbu if wire else 0.0
            loads = [load for load in net.getITerms() if load.isInputSignal()]
            report(f"agc_top {inst.getName()} ({inst.getMaster().getName()}) drives {len(loads)} "
                   f"pins over {length:.0f} um of wire")
report("done")
