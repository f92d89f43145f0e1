# ==============================================================================
# check_spares.py
# Spare-cell groups, ties and reach of a database
# ==============================================================================

# Run it with OpenROAD's Python, whose interpreter holds odb.
#   openroad -python -no_init -no_splash -exit scripts/check_spares.py [DATABASE] [--table FILE]

import argparse
import math
import os
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

import numpy
import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from view_readers import ParseError, read_tcl_value  # noqa: E402

ROOT  = Path(__file__).resolve().parent.parent
SETUP = ROOT / "flow" / "ordos_eq_compact_spare" / "setup.tcl"
SDC   = ROOT / "constraints" / "ordos_eq_func.sdc"

CLOCK_PORTS     = ("clk", "ring_clk")
CLOCK_GATE      = re.compile(r"sg13g2_s?lgcp_")
HELD_PINS       = ("CLK", "SCD", "SCE", "D")
NOT_LOGIC       = re.compile(r"sg13g2_(fill|decap)_|sg13g2_antennanp$")
NOT_LOGIC_TYPES = {"CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP"}
SPARE_NAME      = re.compile(r"spare_(\d{2,})_(\w+)_(\d+)")
TIE_NET         = re.compile(r"spare_(\d{2,})_tie_(\d+)")
SUPPLIES        = ("POWER", "GROUND")

results = []
started = time.monotonic()


def result(name, ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL':5} {name:20} {detail}")


def note(text):
    print(f"      {text}")


def shorten(items, count=4):
    items = list(items)
    return ", ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


def judge(name, text, *problems):
    found = [f"{label} ({len(items)}): {shorten(items)}" for label, items in problems if items]
    result(name, not found, ", and ".join(found) if found else text)


def finish():
    failures = results.count(False)
    print(f"{len(results) - failures} passed, {failures} failed in {time.monotonic() - started:.1f} s")
    sys.exit(1 if failures else 0)


def stop(name, detail):
    result(name, False, detail)
    finish()


def setting(name, default, kind):
    text = os.environ.get(name) or default
    try:
        return kind(text)
    except ValueError:
        stop("settings", f"{name}={text} is not a number")


def own_tie(net, group):
    match = net is not None and TIE_NET.fullmatch(net.getName())
    return bool(match) and int(match.group(1)) == group


parser = argparse.ArgumentParser()
parser.add_argument("database", nargs="?", default=os.environ.get("SPARES_DB", ""))
parser.add_argument("--table", type=Path, help="write the spare-cell table of the hand-off views")
arguments = parser.parse_args()
database = arguments.database
groups   = setting("SPARES_GROUPS", "72", int)
bound    = setting("SPARES_REACH", "200.0", float)
chains   = os.environ.get("SPARES_CHAINS", "")

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------
try:
    words    = read_tcl_value(SETUP, "spare_cells").split()
    tie_name = read_tcl_value(SETUP, "spare_tie")
    tie_pins = read_tcl_value(SETUP, "spare_tie_pins")
    fanout   = re.search(r"^set_max_fanout\s+(\S+)", SDC.read_text(), flags=re.M)
except (OSError, ParseError) as error:
    stop("setup", str(error))

names, counts = words[0::2], words[1::2]
if (not words or len(words) % 2 or len(set(names)) < len(names)
        or not all(re.fullmatch(r"sg13g2_\w+", name) for name in names)
        or not all(count.isdigit() and int(count) > 0 for count in counts)):
    stop("setup", f"unparsed spare_cells in {SETUP}: {' '.join(words)}")
if not re.fullmatch(r"sg13g2_\w+", tie_name) or not tie_pins.isdigit() or int(tie_pins) == 0:
    stop("setup", f"unparsed spare_tie or spare_tie_pins in {SETUP}: {tie_name} {tie_pins}")
if not fanout or not fanout.group(1).isdigit():
    stop("setup", f"no set_max_fanout in {SDC}")
fanout   = int(fanout.group(1))
plan     = {name[len("sg13g2_"):]: int(count) for name, count in zip(names, counts)}
masters  = {name[len("sg13g2_"):]: name for name in names + [tie_name]}
tie_kind = tie_name[len("sg13g2_"):]

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------
if not database:
    stop("database", "set SPARES_DB or give a database")
if not Path(database).is_file():
    stop("database", f"no database {database}")
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    stop("database", f"no block in {database}")
dbu = block.getDbUnitsPerMicron()

missing = [name for name in masters.values() if db.findMaster(name) is None]
if missing:
    stop("setup", f"no master {', '.join(missing)} in {database}")
inputs = {kind: [term.getName() for term in db.findMaster(name).getMTerms()
                 if term.getIoType() == "INPUT" and term.getSigType() not in SUPPLIES]
          for kind, name in masters.items()}
registers = {kind for kind in plan if db.findMaster(masters[kind]).isSequential()}
tie_pin = [term.getName() for term in db.findMaster(tie_name).getMTerms() if term.getIoType() == "OUTPUT"][0]

# Spares by name, and every other placed standard cell for the reach
spares, strays, spare_of = [], [], {}
logic_names, logic_x, logic_y, logic_masters = [], [], [], {}
for inst in block.getInsts():
    name, master = inst.getName(), inst.getMaster()
    if name.startswith("spare_"):
        match = SPARE_NAME.fullmatch(name)
        if (match and int(match.group(1)) < groups and match.group(2) in masters
                and master.getName() == masters[match.group(2)]):
            spares.append((inst, int(match.group(1)), match.group(2)))
            spare_of[inst.getId()] = spares[-1][1:]
        else:
            strays.append(name)
        continue
    if master.getName() not in logic_masters:
        logic_masters[master.getName()] = (not master.isBlock() and master.getType().startswith("CORE")
                                           and master.getType() not in NOT_LOGIC_TYPES
                                           and not NOT_LOGIC.match(master.getName()))
    if logic_masters[master.getName()] and inst.isPlaced():
        box = inst.getBBox()
        logic_names.append(name)
        logic_x.append(box.xMin() + box.xMax())
        logic_y.append(box.yMin() + box.yMax())

if not spares:
    stop("counts", f"no spare cells in {database}" + (f", {len(strays)} unknown spare names" if strays else ""))
note(f"{len(spares)} spare cells in {database}")

# ------------------------------------------------------------------------------
# Counts
# ------------------------------------------------------------------------------
# A group's inputs are shared out spare_tie_pins to a tie cell, but a tie
# cell may carry up to the fanout limit, so a group may have one tie less.
tally = defaultdict(Counter)
for inst, group, kind in spares:
    tally[group][kind] += 1
pins_per_group = sum(len(inputs[kind]) * count for kind, count in plan.items())
ties_fewest    = math.ceil(pins_per_group / fanout)
ties_most      = math.ceil(pins_per_group / int(tie_pins))

wrong = []
for group in range(groups):
    counted = tally[group]
    off = [f"{kind} {counted[kind]}" for kind, count in plan.items() if counted[kind] != count]
    if not ties_fewest <= counted[tie_kind] <= ties_most:
        off.append(f"{tie_kind} {counted[tie_kind]}")
    if off:
        wrong.append(f"{group:02d} ({', '.join(off)})" if len(off) <= 2 else f"{group:02d} ({len(off)} kinds)")
tie_counts = "/".join(str(count) for count in sorted({tally[group][tie_kind] for group in range(groups)}))
judge("counts", f"{groups} groups of {sum(plan.values())} cells and {tie_counts} tie cells",
      ("groups off the plan", wrong), ("unknown spare names", strays))

# ------------------------------------------------------------------------------
# Ties and outputs
# ------------------------------------------------------------------------------
open_pins, supply_pins, untied, driven, held, nets = [], [], [], [], [], {}
for inst, group, kind in spares:
    for iterm in inst.getITerms():
        term, net = iterm.getMTerm(), iterm.getNet()
        if term.getSigType() in SUPPLIES:
            continue
        pin = f"{inst.getName()}/{term.getName()}" + (f" on {net.getName()}" if net else "")
        if net is not None:
            nets[net.getId()] = net
        if kind != tie_kind and term.getIoType() != "INPUT":
            driven += [pin] if net else []
        elif net is None:
            open_pins += [pin] if kind != tie_kind else []
        elif net.getSigType() in SUPPLIES:
            supply_pins.append(pin)
        elif not own_tie(net, group):
            untied.append(pin)
        if kind in registers and term.getName() in HELD_PINS and not own_tie(net, group):
            held.append(pin)
for net in block.getNets():
    if net.getName().startswith("spare_"):
        nets[net.getId()] = net

# Clock nets from the clock ports through everything but registers
clock_nets, entered = set(), set()
ports = {port: block.findBTerm(port) for port in CLOCK_PORTS}
missing_ports = [port for port, bterm in ports.items() if bterm is None or bterm.getNet() is None]
queue = [bterm.getNet() for port, bterm in ports.items() if port not in missing_ports]
while queue:
    net = queue.pop()
    if net.getId() in clock_nets:
        continue
    clock_nets.add(net.getId())
    for iterm in net.getITerms():
        inst, master = iterm.getInst(), iterm.getInst().getMaster()
        if (iterm.getIoType() != "INPUT" or inst.getId() in entered or master.isBlock()
                or master.isSequential() and not CLOCK_GATE.match(master.getName())):
            continue
        entered.add(inst.getId())
        queue += [out.getNet() for out in inst.getITerms() if out.getIoType() == "OUTPUT" and out.getNet()]

bad_nets, outsiders, clocked = [], [], []
for net in nets.values():
    name, match = net.getName(), TIE_NET.fullmatch(net.getName())
    group = int(match.group(1)) if match else None
    drivers, loads, others = 0, 0, []
    for iterm in net.getITerms():
        owner = spare_of.get(iterm.getInst().getId())
        pin = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        if owner is None:
            outsiders.append(f"{pin} on {name}")
        elif owner == (group, tie_kind) and iterm.getMTerm().getName() == tie_pin:
            drivers += 1
        elif owner[0] == group and owner[1] != tie_kind and iterm.getIoType() == "INPUT":
            loads += 1
        else:
            others.append(pin)
    outsiders += [f"port {bterm.getName()} on {name}" for bterm in net.getBTerms()]
    if net.getSigType() == "CLOCK" or net.getId() in clock_nets:
        clocked.append(name)
    if match:
        bad_nets += [f"{name} of no group"] if group >= groups else []
        bad_nets += [f"{name} with {drivers} tie drivers"] if drivers != 1 else []
        bad_nets += [f"{name} with {loads} inputs"] if loads > fanout else []
        bad_nets += [f"{name} on {shorten(others, 2)}"] if others else []

spare_inputs = sum(len(inputs[kind]) for inst, group, kind in spares if kind != tie_kind)
judge("ties", f"{spare_inputs} spare inputs on their group's tie nets",
      ("inputs open", open_pins), ("inputs on a supply", supply_pins), ("inputs off their group's tie nets", untied))
judge("tie nets", f"{sum(1 for net in nets.values() if TIE_NET.fullmatch(net.getName()))} tie nets, "
      f"each driven by one tie cell, at most {fanout} inputs of its group", ("tie nets wrong", bad_nets))
judge("outputs", "every spare output is open", ("outputs connected", driven))

# ------------------------------------------------------------------------------
# Scan chains and clocks
# ------------------------------------------------------------------------------
judge("isolation", "no spare net reaches a pin of the design or a port",
      ("design pins and ports on spare nets", outsiders))
held_count = sum(1 for inst, group, kind in spares if kind in registers)
judge("clocks", f"no spare on the {len(clock_nets)} clock nets from {' and '.join(CLOCK_PORTS)}, and "
      f"{', '.join(HELD_PINS[:-1])} and {HELD_PINS[-1]} of {held_count} registers tied",
      ("clock ports missing", missing_ports), ("clock nets on spares", clocked), ("register pins not tied", held))

if not chains:
    result("chains", False, "set SPARES_CHAINS to the scan chain report")
elif not Path(chains).is_file():
    result("chains", False, f"no scan chain report {chains}")
else:
    lines = Path(chains).read_text().splitlines()
    rows = [line.split() for line in lines[1:] if line.strip()]
    unparsed = [row for row in rows if len(row) != 5 or not row[0].isdigit() or not row[2].isdigit()]
    named = [field.replace("\\", "") for row in rows for field in row[3:] if "spare_" in field]
    if not rows or unparsed or lines[0].split() != ["chain", "clock", "flops", "first", "last"]:
        result("chains", False, f"unparsed scan chain report {chains}")
    else:
        judge("chains", f"no spare in {len(rows)} chains of {chains}", ("spares in the chains", named))

# ------------------------------------------------------------------------------
# dont_touch
# ------------------------------------------------------------------------------
touch = [inst.getName() for inst, group, kind in spares if inst.isDoNotTouch() == (kind in registers)]
loose = [net.getName() for net in nets.values() if TIE_NET.fullmatch(net.getName()) and not net.isDoNotTouch()]
judge("dont_touch", f"gates, buffers, tie cells and tie nets dont_touch, {', '.join(sorted(registers))} not",
      ("cells wrong", touch), ("tie nets not dont_touch", loose))

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------
x = numpy.array(logic_x, dtype=float) / (2 * dbu)
y = numpy.array(logic_y, dtype=float) / (2 * dbu)
if not len(x):
    stop("reach", f"no placed standard cells in {database}")
for kind in plan:
    placed = [(inst.getName(), (inst.getBBox().xMin() + inst.getBBox().xMax()) / (2 * dbu),
               (inst.getBBox().yMin() + inst.getBBox().yMax()) / (2 * dbu))
              for inst, group, kind_of in spares if kind_of == kind and inst.isPlaced()]
    if not placed:
        result(f"reach {kind}", False, "no placed spare")
        continue
    nearest = numpy.full(len(x), numpy.inf)
    for name, spare_x, spare_y in placed:
        numpy.minimum(nearest, numpy.abs(x - spare_x) + numpy.abs(y - spare_y), out=nearest)
    worst = int(numpy.argmax(nearest))
    spare = min(placed, key=lambda item: abs(item[1] - x[worst]) + abs(item[2] - y[worst]))
    result(f"reach {kind}", nearest[worst] <= bound,
           f"{nearest[worst]:6.1f} um from {logic_names[worst]} ({x[worst]:.1f}, {y[worst]:.1f}) to {spare[0]}")
note(f"reach bound {bound:.1f} um over {len(x)} placed standard cells")

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
if arguments.table:
    boxes = defaultdict(list)
    for inst, group, kind in spares:
        box = inst.getBBox()
        boxes[group].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    widths = [max(len(kind), 4) for kind in list(plan) + [tie_kind]]
    lines = [f"# Generated by scripts/check_spares.py from {Path(database).resolve()}",
             f"{'group':5} {'x':>9} {'y':>9} {'x_min':>9} {'y_min':>9} {'x_max':>9} {'y_max':>9} "
             + " ".join(f"{kind:>{width}}" for kind, width in zip(plan, widths)) + f" {'ties':>{widths[-1]}}"]
    for group in sorted(boxes):
        low, high = numpy.min(boxes[group], axis=0)[:2] / dbu, numpy.max(boxes[group], axis=0)[2:] / dbu
        lines.append(f"{f'{group:02d}':5} {(low[0] + high[0]) / 2:9.2f} {(low[1] + high[1]) / 2:9.2f} "
                     + " ".join(f"{value:9.2f}" for value in (*low, *high)) + " "
                     + " ".join(f"{tally[group][kind]:>{width}}" for kind, width in zip(masters, widths)))
    arguments.table.write_text("\n".join(lines) + "\n")
    note(f"wrote {len(boxes)} groups to {arguments.table}")

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
finish()
