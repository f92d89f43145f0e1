#!/usr/bin/env python3
# ==============================================================================
# integration_tables.py
# Tables of the integration notes from the views
# ==============================================================================

import argparse
import re
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from view_readers import (clock_tree_latency, constraint_value, liberty_pins, output_delay,  # noqa: E402
                          read_clock_file, read_lef, read_liberty, read_sdc_budgets, timing_arcs)

ROOT    = Path(__file__).resolve().parent.parent
DESIGN  = "ordos_eq"
CORNERS = ("slow", "typical", "fast")
NAMES   = {"slow": "slow (1.08 V, 125 C)", "typical": "typical (1.20 V, 25 C)", "fast": "fast (1.32 V, -40 C)"}


def table(header, rows):
    """An RST simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def paragraph(*sentences):
    return textwrap.fill(" ".join(sentences), width=78, break_on_hyphens=False)


def number(value, digits=2):
    return f"{value:,.{digits}f}"


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
def split_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_rows(lef):
    """One row for each bus with even spacing, else one for each pin."""
    groups = {}
    for name in lef["pin_order"]:
        pin = lef["pins"][name]
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        edge = "south" if y0 == 0 else "west" if x0 == 0 else "north" if y1 >= lef["size"][1] else "east"
        entry = {"name": name, "direction": pin["direction"].lower(), "edge": edge, "layer": layer,
                 "x": (x0 + x1) / 2, "y": (y0 + y1) / 2}
        base, bit = split_bit(name)
        groups.setdefault(base if bit is not None else name, []).append((bit, entry))

    rows = []
    for base, members in groups.items():
        members.sort(key=lambda member: member[0] if member[0] is not None else 0)
        entries = [entry for _, entry in members]
        first, last = entries[0], entries[-1]
        along = "x" if first["edge"] in ("south", "north") else "y"
        steps = {round(b[along] - a[along], 3) for a, b in zip(entries, entries[1:])}
        uniform = len(entries) > 1 and len(steps) == 1 and all(
            entry[key] == first[key] for entry in entries for key in ("direction", "edge", "layer"))
        if uniform:
            bits = [bit for bit, _ in members]
            label = f"``{base}[{bits[0]}]`` to ``[{bits[-1]}]``"
            if along == "x":
                x = f"{number(first['x'])} to {number(last['x'])}"
                y = number(first["y"])
            else:
                x = number(first["x"])
                y = f"{number(first['y'])} to {number(last['y'])}"
            rows.append([label, first["direction"], first["edge"], first["layer"], x, y, number(steps.pop())])
        else:
            for entry in entries:
                rows.append([f"``{entry['name']}``", entry["direction"], entry["edge"], entry["layer"],
                             number(entry["x"]), number(entry["y"]), ""])
    edge_order = {"south": 0, "west": 1, "north": 2, "east": 3}
    rows.sort(key=lambda row: (edge_order[row[2]], float(row[4 if row[2] in ("south", "north") else 5]
                                                         .split(" to ")[0].replace(",", ""))))
    return rows


def pins_block(lef, run):
    sizes = {}
    for pin in lef["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        sizes.setdefault(layer, set()).add((round(x1 - x0, 3), round(y1 - y0, 3)))
    size_text = " and ".join(
        f"{' or '.join(f'{w:.2f} x {h:.2f} um' for w, h in sorted(shapes))} on {layer}"
        for layer, shapes in sorted(sizes.items()))
    rows = pin_rows(lef)
    obstructions = {}
    for layer, rect in lef["obstructions"]:
        obstructions.setdefault(rect, []).append(layer)
    if len(obstructions) == 1:
        (x0, y0, x1, y1), layers = next(iter(obstructions.items()))
        width, height = lef["size"]
        blocked = (f"The abstract obstructs {layers[0]} to {layers[-1]} over x {number(x0)} to {number(x1)} um "
                   f"and y {number(y0)} to {number(y1)} um, which leaves a strip of {number(width - x1)} um "
                   f"along the east edge and {number(height - y1)} um along the north edge free on every layer.")
    else:
        blocked = f"The abstract has {len(lef['obstructions'])} obstructions."
    return "\n".join([
        paragraph(f"The pins of the LEF view of run {run} are listed below, with the centre of each pin shape.",
                  f"Every pin is one rectangle of {size_text}, touching the die edge."),
        "",
        table(["Pins", "Dir", "Edge", "Layer", "x (um)", "y (um)", "Pitch (um)"], rows),
        "",
        paragraph(blocked),
    ])


def supplies_block(lef, run):
    rows = []
    for name in ("VDD", "VSS"):
        pin = lef["pins"][name]
        rects = sorted(rect for _, rect in pin["shapes"])
        layers = sorted({layer for layer, _ in pin["shapes"]})
        widths = {round(x1 - x0, 3) for x0, _, x1, _ in rects}
        centres = [(x0 + x1) / 2 for x0, _, x1, _ in rects]
        steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        rows.append([f"``{name}``", ", ".join(layers), str(len(rects)),
                     " or ".join(number(width) for width in sorted(widths)),
                     " or ".join(number(step) for step in sorted(steps)),
                     f"{number(centres[0])} to {number(centres[-1])}",
                     f"{number(min(r[1] for r in rects))} to {number(max(r[3] for r in rects))}"])
    return "\n".join([
        paragraph(f"The supply pins of the LEF view of run {run} are listed below. Every strap runs upright."),
        "",
        table(["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "x of centres (um)", "y (um)"], rows),
    ])


# ------------------------------------------------------------------------------
# Clocks and ports
# ------------------------------------------------------------------------------
def clocks_block(views, run):
    rows = []
    for corner in CORNERS:
        library = read_liberty(views / f"{DESIGN}_{corner}.lib")
        pins = liberty_pins(next(group for group in library.find("cell") if group.args == [DESIGN]))
        means = read_clock_file(views / f"{DESIGN}_{corner}.clocks.txt")["clocks"]
        for clock in ("clk", "ring_clk"):
            earliest, latest = clock_tree_latency(pins, clock)
            rows.append([NAMES[corner], f"``{clock}``", f"{earliest:.3f}", f"{means[clock]:.3f}", f"{latest:.3f}"])
    return "\n".join([
        paragraph(f"The clock latencies of the timing views of run {run} are listed below, from the clock pin",
                  "of the block. The mean is taken over the registers, as the SDC takes it, and the earliest",
                  "and latest are the model's clock tree arcs."),
        "",
        table(["Corner", "Clock", "Earliest (ns)", "Mean (ns)", "Latest (ns)"], rows),
    ])


def ports_block(views, run):
    budgets = read_sdc_budgets(ROOT / "constraints" / f"{DESIGN}_func.sdc")
    input_budget = budgets["period"] - budgets["input_max"] - budgets["setup_uncertainty"]
    output_budget = budgets["period"] - budgets["output_max"] - budgets["setup_uncertainty"]
    ring_in_budget = budgets["ring_period"] - budgets["ring_input_max"] - budgets["setup_uncertainty"]
    ring_out_budget = budgets["ring_period"] - budgets["ring_output_max"] - budgets["setup_uncertainty"]
    hold_limit = budgets["input_min"]
    lef = read_lef(views / f"{DESIGN}.lef")
    names = [name for name in lef["pin_order"] if lef["pins"][name]["use"] not in ("POWER", "GROUND")]

    rows = []
    for corner in CORNERS:
        library = read_liberty(views / f"{DESIGN}_{corner}.lib")
        pins = liberty_pins(next(group for group in library.find("cell") if group.args == [DESIGN]))
        means = read_clock_file(views / f"{DESIGN}_{corner}.clocks.txt")["clocks"]

        def worst(prefixes, kind, clock, measure):
            values = []
            for name in names:
                if name.startswith(prefixes):
                    found = timing_arcs(pins, name, kind, clock)
                    if not found:
                        raise SystemExit(f"{corner}: no {kind} arc on {name}")
                    values.append(measure(found))
            return max(values)

        setup = worst(("s_axis_",), "setup_rising", "clk",
                      lambda found: max(map(constraint_value, found)) + means["clk"])
        output = worst(("m_axis_",), "rising_edge", "clk",
                       lambda found: output_delay(library, found, budgets["load"]) - means["clk"])
        hold = worst(("s_axis_",), "hold_rising", "clk",
                     lambda found: max(map(constraint_value, found)) - means["clk"] + budgets["hold_uncertainty"])
        ring_setup = worst(("ring_in_",), "setup_rising", "ring_clk",
                           lambda found: max(map(constraint_value, found)) + means["ring_clk"])
        ring_output = worst(("ring_out_",), "rising_edge", "ring_clk",
                            lambda found: output_delay(library, found, budgets["load"]) - means["ring_clk"])
        ring_hold = worst(("ring_in_",), "hold_rising", "ring_clk",
                          lambda found: max(map(constraint_value, found)) - means["ring_clk"]
                          + budgets["hold_uncertainty"])
        for ports, check, value, limit in (
                ("``s_axis_*``", "setup", setup, input_budget),
                ("``m_axis_*``", "clock to output", output, output_budget),
                ("``s_axis_*``", "earliest change", hold, hold_limit),
                ("``ring_in_*``", "setup", ring_setup, ring_in_budget),
                ("``ring_out_*``", "clock to output", ring_output, ring_out_budget),
                ("``ring_in_*``", "earliest change", ring_hold, hold_limit)):
            rows.append([NAMES[corner], ports, check, f"{value:.3f}", f"{limit:.3f}", f"{limit - value:+.3f}"])
    return "\n".join([
        paragraph(f"The worst port arcs of the timing views of run {run} are listed below, counted from the",
                  f"mean clock arrival of the corner, with clock-to-output at {budgets['load'] * 1000:.0f} fF.",
                  "The earliest change is the hold arc less the mean, plus the hold uncertainty, and is held",
                  "against the SDC's minimum input delay. The figures carry no derate."),
        "",
        table(["Corner", "Ports", "Arc", "Worst (ns)", "Budget (ns)", "Margin (ns)"], rows),
    ])


# ------------------------------------------------------------------------------
# Document
# ------------------------------------------------------------------------------
def replace_block(text, name, body):
    start = f".. generated by scripts/integration_tables.py: {name}\n"
    end = f".. end of generated {name}\n"
    if text.count(start) != 1 or text.count(end) != 1:
        raise SystemExit(f"the document needs exactly one pair of markers for {name}")
    head, rest = text.split(start)
    _, tail = rest.split(end)
    return f"{head}{start}\n{body}\n\n{end}{tail}"


parser = argparse.ArgumentParser()
parser.add_argument("views", type=Path)
parser.add_argument("--run", required=True, help="the run that made the views, as the run table names it")
parser.add_argument("--doc", type=Path, default=ROOT / "doc" / "integration.rst")
parser.add_argument("--release", help="write the tables of this release into its markers: clocks and ports, "
                    "and pins and supplies where the document has markers for them")
arguments = parser.parse_args()

text = arguments.doc.read_text()
if arguments.release:
    # A release with a layout of its own also has markers for its pins and
    # supplies; a release that keeps an earlier layout's has none.
    suffix = f" of release {arguments.release}"
    lef = read_lef(arguments.views / f"{DESIGN}.lef")
    for name, block in (("pins", pins_block), ("supplies", supplies_block)):
        if f".. generated by scripts/integration_tables.py: {name}{suffix}\n" in text:
            text = replace_block(text, name + suffix, block(lef, arguments.run))
    text = replace_block(text, "clocks" + suffix, clocks_block(arguments.views, arguments.run))
    text = replace_block(text, "ports" + suffix, ports_block(arguments.views, arguments.run))
else:
    lef = read_lef(arguments.views / f"{DESIGN}.lef")
    text = replace_block(text, "pins", pins_block(lef, arguments.run))
    text = replace_block(text, "supplies", supplies_block(lef, arguments.run))
    text = replace_block(text, "clocks", clocks_block(arguments.views, arguments.run))
    text = replace_block(text, "ports", ports_block(arguments.views, arguments.run))
arguments.doc.write_text(text)
print(f"wrote the tables of run {arguments.run} into {arguments.doc}")
