#!/usr/bin/env python3
# ==============================================================================
# check_views.py
# Outline, pins and port timing of the hand-off views
# ==============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from view_readers import (ParseError, clock_tree_latency, constraint_value, liberty_pins,  # noqa: E402
                          output_delay, read_clock_file, read_corner_conditions, read_lef, read_liberty,
                          read_pin_table, read_sdc_budgets, read_slack_file, read_tcl_list, read_tcl_value,
                          timing_arcs)

ROOT   = Path(__file__).resolve().parent.parent
DESIGN = "ordos_eq"

DIE       = (2509.92, 1254.96)   # release 1.x; --die for another slot
TOLERANCE = 0.01
CORNERS   = ("slow", "fast", "typical")
MODES     = ("func", "shift")

# The SDC's port delays are written to 0.000001 ns and OpenSTA times in single
# precision, so the slack of the written SDC may differ from that of the
# source in the last digit.
SLACK_TOLERANCE = 0.00001
SESSION_TIMEOUT = 1200


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# The neighbours' order of the specification, west to east.
SOUTH_ORDER = (bus("s_axis_tdata", 24) + bus("s_axis_tuser", 2) + ["s_axis_tvalid"]
               + bus("m_axis_tdata", 16) + bus("m_axis_tuser", 2) + ["m_axis_tvalid", "clk", "rst_n"])

results = []


def result(name, ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL':4} {name:24} {detail}")


def note(text):
    print(f"     {text}")


def load(name, reader, *args):
    try:
        return reader(*args)
    except (OSError, ParseError) as error:
        result(f"read {name}", False, str(error))
        return None


def shorten(items, count=6):
    items = list(items)
    return ", ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


parser = argparse.ArgumentParser()
parser.add_argument("views", type=Path)
parser.add_argument("--jobs", type=int, default=4, help="OpenROAD sessions side by side")
parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), default=DIE,
                    help="die width and height in um (default: release 1.x)")
arguments = parser.parse_args()
views = arguments.views
die   = tuple(arguments.die)
print(f"checking {views}")

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------
expected = [f"{DESIGN}.lef", f"{DESIGN}.pins.txt", f"{DESIGN}.v", f"{DESIGN}.gds"]
for corner in CORNERS:
    expected += [f"{DESIGN}_{corner}.lib", f"{DESIGN}_{corner}.spef", f"{DESIGN}_{corner}.clocks.txt"]
    expected += [f"{DESIGN}_{mode}_{corner}{suffix}" for mode in MODES for suffix in (".sdc", ".slack.txt")]
missing = [name for name in expected if not (views / name).is_file() or (views / name).stat().st_size == 0]
result("files", not missing, f"missing or empty: {shorten(missing)}" if missing else f"{len(expected)} views")

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
pins_tcl  = ROOT / "flow" / DESIGN / "pins.tcl"
setup_tcl = ROOT / "flow" / DESIGN / "setup.tcl"
south_plan = load("pin plan", read_tcl_list, pins_tcl, "south_pins")
west_plan  = load("pin plan", read_tcl_list, pins_tcl, "west_pins")
south_layer = load("setup", read_tcl_value, setup_tcl, "pin_layer_south")
west_layer  = load("setup", read_tcl_value, setup_tcl, "pin_layer_west")
scales = load("corner scales", read_tcl_value, ROOT / "flow" / "lib" / "corner_spef.tcl", "::corner_cap_scale")
scales = dict(zip(scales.split()[0::2], map(float, scales.split()[1::2]))) if scales else None

lef = load("LEF", read_lef, views / f"{DESIGN}.lef")
pin_table = load("pin plan view", read_pin_table, views / f"{DESIGN}.pins.txt")
budgets = load("SDC", read_sdc_budgets, ROOT / "constraints" / f"{DESIGN}_func.sdc")
libraries = {corner: load(f"{corner} Liberty", read_liberty, views / f"{DESIGN}_{corner}.lib") for corner in CORNERS}
clock_files = {corner: load(f"{corner} clocks", read_clock_file, views / f"{DESIGN}_{corner}.clocks.txt")
               for corner in CORNERS}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
if lef:
    width, height = lef["size"]
    ok = (lef["name"] == DESIGN and abs(width - die[0]) <= TOLERANCE and abs(height - die[1]) <= TOLERANCE
          and lef["origin"] == (0.0, 0.0) and (lef["foreign"] or (None, 0, 0))[1:] == (0.0, 0.0))
    result("outline", ok, f"{lef['name']} {width:.2f} x {height:.2f} um, origin {lef['origin']}, "
           f"die {die[0]:.2f} x {die[1]:.2f} um")

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
if south_plan is not None:
    result("south plan", south_plan == SOUTH_ORDER,
           "pins.tcl keeps the neighbours' order" if south_plan == SOUTH_ORDER else
           f"pins.tcl differs from the neighbours' order at "
           f"{next((a for a, b in zip(south_plan, SOUTH_ORDER) if a != b), 'its length')}")


def check_edge(edge, names, layer):
    wrong = []
    previous = None
    previous_name = None
    for name in names:
        pin = lef["pins"].get(name)
        if pin is None:
            wrong.append(f"{name} missing")
            continue
        if len(pin["shapes"]) != 1:
            wrong.append(f"{name} has {len(pin['shapes'])} shapes")
            continue
        shape_layer, (x0, y0, x1, y1) = pin["shapes"][0]
        on_edge = abs(y0) <= TOLERANCE if edge == "south" else abs(x0) <= TOLERANCE
        position = (x0 + x1) / 2 if edge == "south" else (y0 + y1) / 2
        if shape_layer != layer:
            wrong.append(f"{name} on {shape_layer}")
        elif not on_edge:
            wrong.append(f"{name} off the {edge} edge")
        elif previous is not None and position <= previous:
            wrong.append(f"{name} at {position:.2f} um, not past {previous_name}")
        previous = position
        previous_name = name
    result(f"pins {edge}", not wrong and bool(names),
           shorten(wrong) if wrong else f"{len(names)} pins in order on {layer}")


if lef and south_plan and west_plan and south_layer and west_layer:
    plan = set(south_plan) | set(west_plan)
    signal = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    extra = sorted(signal - plan)
    absent = sorted(plan - signal)
    result("pin names", not extra and not absent,
           f"{len(signal)} signal pins as planned" if not extra and not absent else
           f"not in the plan: {shorten(extra)}; not in the LEF: {shorten(absent)}")
    check_edge("south", south_plan, south_layer)
    check_edge("west", west_plan, west_layer)

    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    layers = {shape[0] for pin in supplies.values() for shape in pin["shapes"]}
    ok = (set(supplies) == {"VDD", "VSS"} and supplies["VDD"]["use"] == "POWER"
          and supplies["VSS"]["use"] == "GROUND" and layers == {"TopMetal1"})
    result("supply pins", ok, ", ".join(f"{name} {len(pin['shapes'])} straps" for name, pin in sorted(supplies.items()))
           + f" on {', '.join(sorted(layers))}")

if lef and pin_table:
    differ = []
    for row in pin_table:
        pin = lef["pins"].get(row["pin"])
        if pin is None or len(pin["shapes"]) != 1:
            differ.append(row["pin"])
            continue
        layer, rect = pin["shapes"][0]
        if layer != row["layer"] or any(abs(a - b) > 0.0005 for a, b in zip(rect, row["rect"])):
            differ.append(row["pin"])
    signal_count = sum(1 for pin in lef["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    ok = not differ and len(pin_table) == signal_count
    result("pin plan view", ok, f"{len(pin_table)} rows as in the LEF" if ok else
           f"{len(pin_table)} rows for {signal_count} pins, differing: {shorten(differ)}")

# ------------------------------------------------------------------------------
# TopMetal2
# ------------------------------------------------------------------------------
if lef:
    text = (views / f"{DESIGN}.lef").read_text()
    shapes = [layer for pin in lef["pins"].values() for layer, _ in pin["shapes"]]
    shapes += [layer for layer, _ in lef["obstructions"]]
    high = [layer for layer in shapes if layer in ("TopMetal2", "TopVia2")]
    mentions = text.count("TopMetal2") + text.count("TopVia2")
    result("topmetal2 free", not high and not mentions,
           f"obstructions on {', '.join(sorted(set(layer for layer, _ in lef['obstructions'])))}"
           if not high and not mentions else f"{len(high)} shapes, {mentions} mentions of TopMetal2 or TopVia2")
    note(f"antenna figures in the LEF: {len(lef['antenna']) or 'none'}")

# ------------------------------------------------------------------------------
# Parasitics and clocks of each corner
# ------------------------------------------------------------------------------
for corner in CORNERS:
    clocks = clock_files[corner]
    spef = views / f"{DESIGN}_{corner}.spef"
    if clocks is None or scales is None or not spef.is_file():
        result(f"parasitics {corner}", False, "clock file, corner scale or SPEF missing")
        continue
    with spef.open() as handle:
        head = [handle.readline().strip() for _ in range(20)]
    units = [line for line in head if line.startswith("*C_UNIT")]
    design = [line for line in head if line.startswith("*DESIGN ")]
    scale = scales.get(corner)
    unit_ok = len(units) == 1 and scale is not None and len(units[0].split()) == 3 \
        and units[0].split()[2] == "PF" and abs(float(units[0].split()[1]) - scale) < 1e-9
    ok = (unit_ok and design == [f'*DESIGN "{DESIGN}"'] and clocks["corner"] == corner
          and clocks["parasitics"] == spef.name and abs(float(clocks["cap_scale"]) - scale) < 1e-9
          and {"clk", "ring_clk"} <= set(clocks["clocks"]))
    result(f"parasitics {corner}", ok, f"{spef.name} with '{units[0] if units else 'no *C_UNIT'}', "
           f"scale {scale}; timing model read {clocks['parasitics']}")

# ------------------------------------------------------------------------------
# Liberty of each corner
# ------------------------------------------------------------------------------
conditions = load("corners", read_corner_conditions, setup_tcl) or {}

cells = {}
for corner, library in libraries.items():
    if library is None:
        continue
    found = [group for group in library.find("cell") if group.args == [DESIGN]]
    condition = conditions.get(corner)
    try:
        nominal = (float(library.value("nom_voltage")), float(library.value("nom_temperature")))
    except (TypeError, ValueError):
        nominal = None
    units = (library.value("time_unit"), library.value("capacitive_load_unit"))
    ok = (library.args == [f"{DESIGN}_{corner}"] and len(found) == 1 and condition is not None
          and nominal == condition and units == ("1ns", ["1", "pF"]))
    result(f"liberty {corner}", ok, f"{library.args[0]}, cell {DESIGN} {'found' if found else 'missing'}, "
           f"{nominal[0] if nominal else '?'} V {nominal[1] if nominal else '?'} C "
           f"(corner {condition[0] if condition else '?'} V {condition[1] if condition else '?'} C)")
    if len(found) != 1:
        continue
    cells[corner] = liberty_pins(found[0])
    if lef:
        wanted = {name: pin["direction"].lower() for name, pin in lef["pins"].items()
                  if pin["use"] not in ("POWER", "GROUND")}
        wrong = [name for name, direction in wanted.items()
                 if name not in cells[corner] or cells[corner][name].value("direction") != direction]
        result(f"liberty pins {corner}", not wrong, f"{len(wanted)} pins as in the LEF" if not wrong
               else f"missing or turned: {shorten(sorted(wrong))}")


def problems(missing, over, budget):
    parts = []
    if missing:
        parts.append(f"no arc on {shorten(missing)}")
    if over:
        parts.append(f"over {budget:.3f} ns: {shorten(over)}")
    return ", ".join(parts) or "no arc"


for corner in CORNERS:
    if corner in cells and clock_files[corner]:
        earliest, latest = clock_tree_latency(cells[corner], "clk")
        mean = clock_files[corner]["clocks"].get("clk")
        ring_earliest, ring_latest = clock_tree_latency(cells[corner], "ring_clk")
        ring_mean = clock_files[corner]["clocks"].get("ring_clk")
        if None in (earliest, latest, mean, ring_earliest, ring_latest, ring_mean):
            result(f"clock latency {corner}", False, "clock tree arcs or mean arrival missing")
        else:
            note(f"{corner:8} clk latency {earliest:.3f} to {latest:.3f} ns, mean {mean:.3f}; "
                 f"ring_clk {ring_earliest:.3f} to {ring_latest:.3f} ns, mean {ring_mean:.3f}")

# ------------------------------------------------------------------------------
# Port budgets at the slow corner
# ------------------------------------------------------------------------------
# The SDC counts its port delays from the mean clock arrival at the registers,
# while the model's arcs count from the clk pin and carry no uncertainty, so
# the mean is added to a setup arc, taken from a clock-to-output arc, and the
# setup uncertainty comes off both budgets.
pins = cells.get("slow")
mean = (clock_files["slow"] or {"clocks": {}})["clocks"].get("clk")
if budgets and pins and mean is not None and south_plan:
    input_budget = budgets["period"] - budgets["input_max"] - budgets["setup_uncertainty"]
    output_budget = budgets["period"] - budgets["output_max"] - budgets["setup_uncertainty"]
    note(f"input budget  {budgets['period']} - {budgets['input_max']} - {budgets['setup_uncertainty']} "
         f"= {input_budget:.3f} ns after the mean clock arrival ({mean:.3f} ns at the slow corner)")
    note(f"output budget {budgets['period']} - {budgets['output_max']} - {budgets['setup_uncertainty']} "
         f"= {output_budget:.3f} ns after it, at {budgets['load'] * 1000:.0f} fF")

    inputs = [name for name in south_plan if name.startswith("s_axis_")]
    worst = None
    missing = []
    over = []
    for name in inputs:
        found = timing_arcs(pins, name, "setup_rising", "clk")
        if not found:
            missing.append(name)
            continue
        value = max(constraint_value(timing) for timing in found) + mean
        if worst is None or value > worst[1]:
            worst = (name, value)
        if value > input_budget:
            over.append(f"{name} {value:.3f}")
    ok = not missing and not over and worst is not None
    result("setup s_axis slow", ok,
           f"worst {worst[0]} {worst[1]:.3f} ns of {input_budget:.3f} ({len(inputs)} arcs)" if ok else
           problems(missing, over, input_budget))

    outputs = [name for name in south_plan if name.startswith("m_axis_")]
    worst = None
    missing = []
    over = []
    for name in outputs:
        found = timing_arcs(pins, name, "rising_edge", "clk")
        if not found:
            missing.append(name)
            continue
        value = output_delay(libraries["slow"], found, budgets["load"]) - mean
        if worst is None or value > worst[1]:
            worst = (name, value)
        if value > output_budget:
            over.append(f"{name} {value:.3f}")
    ok = not missing and not over and worst is not None
    result("output m_axis slow", ok,
           f"worst {worst[0]} {worst[1]:.3f} ns of {output_budget:.3f} ({len(outputs)} arcs)" if ok else
           problems(missing, over, output_budget))
else:
    result("port budgets slow", False, "SDC, slow Liberty, its mean clock arrival or the pin plan not read")

# ------------------------------------------------------------------------------
# Hold arcs at the fast corner
# ------------------------------------------------------------------------------
# Listed for the top: the arc, and the earliest time at which each input may
# change, counted from the mean clock arrival and with the hold uncertainty.
pins = cells.get("fast")
clocks = (clock_files["fast"] or {"clocks": {}})["clocks"]
if budgets and pins and {"clk", "ring_clk"} <= set(clocks) and south_plan and west_plan:
    note(f"{'hold at the fast corner':24} {'clock':8} {'arc_ns':>8} {'earliest_ns':>12}")
    missing = []
    for name in south_plan + west_plan:
        if pins.get(name) is None or pins[name].value("direction") != "input":
            continue
        for clock in ("clk", "ring_clk"):
            for timing in timing_arcs(pins, name, "hold_rising", clock):
                value = constraint_value(timing)
                note(f"{name:24} {clock:8} {value:8.3f} {value - clocks[clock] + budgets['hold_uncertainty']:12.3f}")
        if name.startswith("s_axis_") and not timing_arcs(pins, name, "hold_rising", "clk"):
            missing.append(name)
    result("hold arcs fast", not missing, "listed above" if not missing else f"no arc: {shorten(missing)}")
else:
    result("hold arcs fast", False, "SDC, fast Liberty, its clock file or the pin plan not read")

# ------------------------------------------------------------------------------
# Netlist, layout and constraints
# ------------------------------------------------------------------------------
netlist = views / f"{DESIGN}.v"
if netlist.is_file():
    text = netlist.read_text()
    start = text.find(f"module {DESIGN} (")
    header = text[start + len(f"module {DESIGN} ("):text.find(");", start)] if start >= 0 else ""
    ports = {"scan_en", "scan_mode", "scan_in", "scan_out"} <= {port.strip() for port in header.split(",")}
    scan_flops = text.count(" sg13g2_sdf")
    plain_flops = text.count(" sg13g2_dfr") + text.count(" sg13g2_dfs")
    ok = bool(header) and ports and scan_flops > 0 and plain_flops == 0
    result("netlist", ok, f"module {DESIGN}{'' if ports else ' without scan ports'}, "
           f"{scan_flops} scan flip-flops, {plain_flops} without scan")

layout = views / f"{DESIGN}.gds"
if layout.is_file():
    data = layout.read_bytes()
    ok = data[:4] == b"\x00\x06\x00\x02" and DESIGN.encode() in data
    result("gds", ok, f"{len(data) / 1e6:.1f} MB, {'GDSII with' if ok else 'no GDSII header or no'} cell {DESIGN}")

# ------------------------------------------------------------------------------
# Constraints read alone
# ------------------------------------------------------------------------------
# Every SDC of the folder is read in an OpenROAD session of its own, on the
# view netlist with the kit's LEF and Liberty and nothing of sign-off's. An
# SDC of one mode at one corner is then timed on that corner's SPEF, and its
# slack must be the slack that its writer found with the source SDC as
# sign-off reads it.
def read_alone(sdc):
    match = re.fullmatch(rf"{DESIGN}_({'|'.join(MODES)})_({'|'.join(CORNERS)})\.sdc", sdc.name)
    corner = match.group(2) if match else "typical"
    spef = views / f"{DESIGN}_{corner}.spef" if match else ""
    environment = dict(os.environ, VIEW_SDC=str(sdc.resolve()), VIEW_NETLIST=str((views / f"{DESIGN}.v").resolve()),
                       VIEW_SPEF=str(spef.resolve()) if spef else "", VIEW_CORNER=corner)
    command = ["openroad", "-threads", "1", "-no_init", "-exit", str(ROOT / "scripts" / "read_view_sdc.tcl")]
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=SESSION_TIMEOUT)
    except subprocess.TimeoutExpired:
        return match, None, f"no result within {SESSION_TIMEOUT} s"
    return match, run, None


def difference(first, second):
    try:
        return abs(float(first) - float(second))
    except ValueError:
        return float("inf")


def same(first, second):
    return first == second or difference(first, second) <= SLACK_TOLERANCE


def judge_sdc(sdc, match, run, problem):
    name = sdc.name.removeprefix(f"{DESIGN}_").removesuffix(".sdc").replace("_", " ")
    lines = (run.stdout + run.stderr).splitlines() if run else []
    failed = [line.removeprefix("SDC FAIL ") for line in lines if line.startswith("SDC FAIL ")]
    if problem or failed or run.returncode != 0 or "SDC read" not in lines:
        result(f"sdc {name}", False, problem or (failed[0] if failed else
                                                  f"session ended with {run.returncode}: {' | '.join(lines[-3:])}"))
        return
    if not match:
        result(f"sdc {name}", True, "read alone, not timed: no mode and corner in its name")
        return

    record = load(f"{sdc.stem} slack", read_slack_file, views / f"{sdc.stem}.slack.txt")
    if record is None:
        return
    found = {"ports": {}}
    for line in lines:
        words = line.split()
        if words[:1] == ["SLACK"] and len(words) == 3:
            found[words[1]] = words[2]
        elif words[:1] == ["PORT"] and len(words) == 4:
            found["ports"][words[1]] = (words[2], words[3])
    pairs = {key: [(record[key], found.get(key, "-"))] for key in ("setup_ns", "hold_ns")}
    for port in set(record["ports"]) | set(found["ports"]):
        pairs[port] = list(zip(record["ports"].get(port, ("-", "-")), found["ports"].get(port, ("+", "+"))))
    differ = sorted(key for key, values in pairs.items() if not all(same(*pair) for pair in values))
    largest = max((difference(*pair) for values in pairs.values() for pair in values if pair[0] != pair[1]),
                  default=0.0)
    ok = (not differ and record["mode"] == match.group(1) and record["corner"] == match.group(2)
          and record["parasitics"] == f"{DESIGN}_{match.group(2)}.spef")
    result(f"sdc {name}", ok,
           f"read alone, setup {float(found['setup_ns']):.4f} ns, hold {float(found['hold_ns']):.4f} ns and "
           f"{len(found['ports'])} ports as from the source (largest difference {largest:.6f} ns)" if ok else
           f"slack differs from sign-off's reading of the source: {shorten(differ)}" if differ else
           f"slack record of {record['mode']} {record['corner']} on {record['parasitics']}")


sdcs = sorted(views.glob("*.sdc"))
if shutil.which("openroad") is None:
    result("sdc", False, "no openroad to read the SDC with")
elif not (views / f"{DESIGN}.v").is_file():
    result("sdc", False, f"no netlist {DESIGN}.v to read the SDC on")
elif not sdcs:
    result("sdc", False, "no SDC in the folder")
else:
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        sessions = list(pool.map(read_alone, sdcs))
    for sdc, (match, run, problem) in zip(sdcs, sessions):
        judge_sdc(sdc, match, run, problem)
    note(f"slack held to the source's within {SLACK_TOLERANCE:.5f} ns")

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
failures = results.count(False)
print(f"{len(results) - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
