#!/usr/bin/env python3
# ==============================================================================
# compare_views.py
# Differences between the hand-off views of two releases
# ==============================================================================

import argparse
import filecmp
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from view_readers import (ParseError, clock_tree_latency, constraint_value, liberty_pins,  # noqa: E402
                          output_delay, read_clock_file, read_lef, read_liberty, read_pin_table,
                          read_view_delays, timing_arcs)

DESIGN  = "ordos_eq"
CORNERS = ("slow", "typical", "fast")
SIDES   = ("old", "new")
MODES   = ("func", "shift")

CONSTRAINT_KINDS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling",
                    "recovery_rising", "recovery_falling", "removal_rising", "removal_falling"}
DELAY_KINDS      = {"rising_edge", "falling_edge"}
TREE_KINDS       = {"min_clock_tree_path", "max_clock_tree_path"}
KIND_ORDER       = ("setup", "hold", "recovery", "removal", "clock to output", "clock tree", "clock mean")


class CompareError(Exception):
    pass


def fail(text):
    print(f"COMPARE failed: {text}", file=sys.stderr)
    sys.exit(1)


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def numeric(text):
    return re.fullmatch(r"[-+]?[\d,]*\.?\d+", text) is not None


def table(header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    right = [bool(column) and all(numeric(cell) or cell in ("", "-") for cell in column)
             for column in zip(*rows)] if rows else [False] * len(header)
    for row in [header] + rows:
        cells = [cell.rjust(width) if flush else cell.ljust(width) for cell, width, flush in zip(row, widths, right)]
        print("  " + "  ".join(cells).rstrip())


def title(text):
    print(f"\n{text}\n{'-' * len(text)}")


def read(side, name, reader, *args):
    """A reader's result, with the release and file named in any error."""
    try:
        return reader(*args)
    except (OSError, ParseError, ValueError, IndexError, KeyError) as error:
        raise CompareError(f"{side} {name}: {error}") from None


def change(old, new):
    return "-" if old is None or new is None else f"{new - old:+.5f}"


def value(number):
    return "-" if number is None else f"{number:.5f}"


# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------
def view_names():
    names = [f"{DESIGN}.lef", f"{DESIGN}.pins.txt", f"{DESIGN}.v", f"{DESIGN}.gds"]
    for corner in CORNERS:
        names += [f"{DESIGN}_{corner}.lib", f"{DESIGN}_{corner}.spef", f"{DESIGN}_{corner}.clocks.txt"]
        names += [f"{DESIGN}_{mode}_{corner}.sdc" for mode in MODES]
    return names


def check_files(folders):
    missing = []
    for side in SIDES:
        if not folders[side].is_dir():
            raise CompareError(f"{side} views: no folder {folders[side]}")
        for name in view_names():
            path = folders[side] / name
            if not path.is_file() or path.stat().st_size == 0:
                missing.append(f"{side} {name}")
    if missing:
        raise CompareError(f"missing or empty view files: {', '.join(missing)}")


# GDS records whose body holds only time stamps: BGNLIB and BGNSTR.
GDS_STAMPED = (b"\x01\x02", b"\x05\x02")


def gds_without_stamps(path):
    data = path.read_bytes()
    digest = hashlib.sha256()
    position = 0
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            fail(f"{path}: GDS record at byte {position} has length {length}")
        kind = data[position + 2:position + 4]
        body = data[position + 4:position + length]
        digest.update(kind + (bytes(len(body)) if kind in GDS_STAMPED else body))
        position += length
    return digest.hexdigest()


def spef_without_date(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE"):
                digest.update(line)
    return digest.hexdigest()


# Views that differ only where the writer stamps the time are reported so.
def content(old, new):
    if filecmp.cmp(old, new, shallow=False):
        return "same"
    stripped = {".gds": gds_without_stamps, ".spef": spef_without_date}.get(old.suffix)
    if stripped and stripped(old) == stripped(new):
        return "same but time stamps"
    return "differs"


def compare_files(folders):
    title("Files")
    rows = []
    for name in view_names():
        old, new = (folders[side] / name for side in SIDES)
        rows.append([name, f"{old.stat().st_size:,}", f"{new.stat().st_size:,}", content(old, new)])
    table(["view", "old_bytes", "new_bytes", "content"], rows)


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
def rect_text(rect):
    return " ".join(f"{number:.3f}" for number in rect)


def shapes_text(shapes):
    if len(shapes) == 1:
        layer, rect = shapes[0]
        return f"{layer} {rect_text(rect)}"
    layers = ",".join(sorted({layer for layer, _ in shapes}))
    return f"{len(shapes)} rects on {layers}"


def presence(entry):
    return "-" if entry is None else "present"


def pin_table_rows(side, path):
    rows = read(side, "pin table", read_pin_table, path)
    if not rows:
        raise CompareError(f"{side} pin table: no pins in {path}")
    found = {}
    for row in rows:
        if row["pin"] in found:
            raise CompareError(f"{side} pin table: {row['pin']} is listed twice")
        found[row["pin"]] = row
    return found


def compare_pins(tables, lefs):
    differences = []

    # Pin tables
    for name in sorted(set(tables["old"]) | set(tables["new"]), key=natural):
        old, new = tables["old"].get(name), tables["new"].get(name)
        if old is None or new is None:
            differences.append(["table", name, "pin", presence(old), presence(new)])
            continue
        for field in ("direction", "edge", "layer"):
            if old[field] != new[field]:
                differences.append(["table", name, field, old[field], new[field]])
        if old["rect"] != new["rect"]:
            differences.append(["table", name, "rect_um", rect_text(old["rect"]), rect_text(new["rect"])])

    # LEF pins
    pins = {side: lefs[side]["pins"] for side in SIDES}
    for name in sorted(set(pins["old"]) | set(pins["new"]), key=natural):
        old, new = pins["old"].get(name), pins["new"].get(name)
        if old is None or new is None:
            differences.append(["lef", name, "pin", presence(old), presence(new)])
            continue
        for field in ("direction", "use"):
            if old[field] != new[field]:
                differences.append(["lef", name, field, old[field], new[field]])
        if sorted(old["shapes"]) != sorted(new["shapes"]):
            old_text, new_text = shapes_text(old["shapes"]), shapes_text(new["shapes"])
            if old_text == new_text:
                moved = sum(1 for shape in old["shapes"] if shape not in new["shapes"])
                new_text += f" ({moved} moved)"
            differences.append(["lef", name, "shapes", old_text, new_text])

    title("Pins")
    print(f"  pin table: {len(tables['old'])} old, {len(tables['new'])} new; "
          f"LEF: {len(pins['old'])} old, {len(pins['new'])} new")
    if differences:
        table(["source", "pin", "field", "old", "new"], differences)
    else:
        print("  every pin's name, direction, edge, layer and shape is the same")
    return len(differences)


# ------------------------------------------------------------------------------
# Outline and obstructions
# ------------------------------------------------------------------------------
def obstruction_summary(lef):
    layers = {}
    for layer, (x0, y0, x1, y1) in lef["obstructions"]:
        entry = layers.setdefault(layer, {"count": 0, "area": 0.0, "box": [x0, y0, x1, y1]})
        entry["count"] += 1
        entry["area"] += (x1 - x0) * (y1 - y0)
        box = entry["box"]
        entry["box"] = [min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1)]
    return layers


def compare_outline(lefs):
    title("Outline")
    old, new = lefs["old"], lefs["new"]
    items = [("macro", old["name"], new["name"]),
             ("size_um", "{:.3f} x {:.3f}".format(*old["size"]), "{:.3f} x {:.3f}".format(*new["size"])),
             ("origin_um", "{:.3f} {:.3f}".format(*old["origin"]), "{:.3f} {:.3f}".format(*new["origin"])),
             ("foreign", " ".join(map(str, old["foreign"] or ("-",))), " ".join(map(str, new["foreign"] or ("-",)))),
             ("antenna statements", str(len(old["antenna"])), str(len(new["antenna"])))]
    table(["item", "old", "new", "change"], [[item, a, b, "" if a == b else "changed"] for item, a, b in items])

    print()
    summaries = {side: obstruction_summary(lefs[side]) for side in SIDES}
    rows = []
    for layer in sorted(set(summaries["old"]) | set(summaries["new"])):
        old_entry, new_entry = (summaries[side].get(layer) for side in SIDES)
        if old_entry is None or new_entry is None:
            status = "only old" if new_entry is None else "only new"
        elif old_entry["count"] != new_entry["count"] or old_entry["area"] != new_entry["area"]:
            status = "changed"
        else:
            status = "box moved" if old_entry["box"] != new_entry["box"] else ""
        row = [layer]
        for key, text in (("count", "{}"), ("area", "{:,.1f}")):
            row += ["-" if entry is None else text.format(entry[key]) for entry in (old_entry, new_entry)]
        rows.append(row + [status])
    boxes = {rect_text(entry["box"]) for side in SIDES for entry in summaries[side].values()}
    if rows:
        table(["obstruction layer", "old_rects", "new_rects", "old_area_um2", "new_area_um2", "change"], rows)
        if len(boxes) == 1:
            print(f"  every obstruction layer spans {boxes.pop()} um in both releases")
    else:
        print("  no obstructions in either LEF")


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
def kind_of(timing_type):
    if timing_type in CONSTRAINT_KINDS:
        return timing_type.split("_")[0]
    if timing_type in DELAY_KINDS:
        return "clock to output"
    if timing_type in TREE_KINDS:
        return "clock tree"
    if timing_type == "clock_mean":
        return "clock mean"
    raise ParseError(f"timing_type {timing_type} is not compared")


def read_corner(side, folder, corner, load):
    name = f"{DESIGN}_{corner}.lib"
    library = read(side, name, read_liberty, folder / name)
    cells = [group for group in library.find("cell") if group.args == [DESIGN]]
    if len(cells) != 1:
        raise CompareError(f"{side} {name}: {len(cells)} cells named {DESIGN}")
    cell = cells[0]
    pins = liberty_pins(cell)
    clocks = read(side, f"{DESIGN}_{corner}.clocks.txt", read_clock_file, folder / f"{DESIGN}_{corner}.clocks.txt")
    if clocks["corner"] != corner or not clocks["clocks"]:
        raise CompareError(f"{side} {DESIGN}_{corner}.clocks.txt: corner {clocks['corner']}, "
                           f"{len(clocks['clocks'])} clock means")

    def evaluate():
        arcs = {}
        for pin_name, pin in pins.items():
            pairs = dict.fromkeys((timing.value("timing_type"), timing.value("related_pin"))
                                  for timing in pin.find("timing"))
            for timing_type, related in pairs:
                kind = kind_of(timing_type)
                found = timing_arcs(pins, pin_name, timing_type, related)
                if kind == "clock to output":
                    arcs[(pin_name, timing_type, related)] = output_delay(library, found, load)
                elif kind != "clock tree":
                    arcs[(pin_name, timing_type, related)] = max(constraint_value(timing) for timing in found)
            if any(timing_type in TREE_KINDS for timing_type, _ in pairs):
                earliest, latest = clock_tree_latency(pins, pin_name)
                if earliest is None or latest is None:
                    raise ParseError(f"pin {pin_name}: a clock tree arc without cell_rise")
                arcs[(pin_name, "min_clock_tree_path", "")] = earliest
                arcs[(pin_name, "max_clock_tree_path", "")] = latest
        return arcs

    arcs = read(side, name, evaluate)
    if not any(kind_of(key[1]) not in ("clock tree", "clock mean") for key in arcs):
        raise CompareError(f"{side} {name}: no port timing arcs")
    for clock, mean in clocks["clocks"].items():
        arcs[(clock, "clock_mean", "")] = mean

    def figure(group, attribute):
        text = group.value(attribute)
        if text is None:
            return None
        try:
            return float(text)
        except ValueError:
            raise CompareError(f"{side} {name}: unparsed {attribute} '{text}'") from None

    capacitances = {pin_name: figure(pin, "capacitance") for pin_name, pin in pins.items()}
    leakages = [figure(group, "value") for group in cell.find("leakage_power")]
    if None in leakages:
        raise CompareError(f"{side} {name}: a leakage_power group without a value")
    figures = {"area": figure(cell, "area"), "cell_leakage_power": figure(cell, "cell_leakage_power"),
               "leakage_power sum": sum(leakages) if leakages else None}
    return arcs, capacitances, figures


def compare_liberty(constraints, results, show_all):
    title("Constraints")
    differing = []
    for corner in CORNERS:
        old, new = (constraints[side][corner]["delays"] for side in SIDES)
        for key in sorted(set(old) | set(new), key=natural):
            if old.get(key) != new.get(key):
                differing.append([corner, key, value(old.get(key)), value(new.get(key)), change(old.get(key), new.get(key))])
    if differing:
        table(["corner", "func SDC port delay", "old", "new", "change"], differing)
    else:
        print("  the port delays of the func SDC are the same at every corner")
    load = constraints["old"]["slow"]["load"]
    print(f"  clock-to-output arcs are taken at {load * 1000:g} fF, the old slow func SDC's set_load")

    # Arcs
    title("Timing arcs (ns)")
    summary = {}
    largest = None
    rows = []
    for corner in CORNERS:
        old_arcs, new_arcs = results[corner]["old"][0], results[corner]["new"][0]
        keys = sorted(set(old_arcs) | set(new_arcs),
                      key=lambda key: (KIND_ORDER.index(kind_of(key[1])), natural(key[0]), key[1], key[2] or ""))
        for key in keys:
            old, new = old_arcs.get(key), new_arcs.get(key)
            kind = kind_of(key[1])
            entry = summary.setdefault((corner, kind), {"arcs": 0, "changed": 0, "worst": None})
            entry["arcs"] += 1
            delta = None if old is None or new is None else new - old
            differs = old is None or new is None or delta != 0
            entry["changed"] += differs
            if delta is not None and (entry["worst"] is None or abs(delta) > abs(entry["worst"][0])):
                entry["worst"] = (delta, key)
            if delta is not None and (largest is None or abs(delta) > abs(largest[0])):
                largest = (delta, corner, key)
            if differs or show_all:
                rows.append([corner, key[0], key[1], key[2] or "", value(old), value(new), change(old, new)])
    if rows:
        table(["corner", "pin", "arc", "related", "old", "new", "change"], rows)
    else:
        print("  every arc has the same value (--all lists them)")

    print()
    rows = []
    for (corner, kind), entry in summary.items():
        worst = entry["worst"]
        rows.append([corner, kind, entry["arcs"], entry["changed"],
                     "-" if worst is None else "0" if worst[0] == 0 else f"{worst[0]:+.5f}",
                     "" if worst is None or worst[0] == 0 else f"{worst[1][0]} {worst[1][1]}"])
    table(["corner", "kind", "arcs", "changed", "largest", "at"], rows)

    # Capacitances and cell figures
    title("Pin capacitances (pF) and cell figures")
    rows = []
    for corner in CORNERS:
        old_caps, new_caps = results[corner]["old"][1], results[corner]["new"][1]
        for name in sorted(set(old_caps) | set(new_caps), key=natural):
            old, new = old_caps.get(name), new_caps.get(name)
            if old != new or show_all:
                rows.append([corner, name, value(old), value(new), change(old, new)])
        for name in results[corner]["old"][2]:
            old, new = results[corner]["old"][2][name], results[corner]["new"][2][name]
            if old is None and new is None:
                continue
            if old != new or show_all:
                rows.append([corner, name, value(old), value(new), change(old, new)])
    if rows:
        table(["corner", "pin or figure", "old", "new", "change"], rows)
    else:
        print("  every pin capacitance and the cell area are the same")
    absent = [name for name in ("cell_leakage_power", "leakage_power sum")
              if all(results[corner][side][2][name] is None for corner in CORNERS for side in SIDES)]
    if absent:
        print(f"  no leakage figures ({' or '.join(absent)}) in either release's Liberty, not compared")
    return largest


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(?:\\\S+|[A-Za-z_][\w$]*)[ \t]*\(", re.M)


def count_cells(side, path):
    try:
        text = path.read_text()
    except OSError as error:
        raise CompareError(f"{side} {path.name}: {error}") from None
    if len(re.findall(rf"^module {DESIGN} \(", text, flags=re.M)) != 1 or "endmodule" not in text:
        raise CompareError(f"{side} {path.name}: no single module {DESIGN} ... endmodule")
    counts = Counter(match.group(1) for match in INSTANCE.finditer(text))
    counts.pop("module", None)
    if not counts:
        raise CompareError(f"{side} {path.name}: no instances found")
    return counts


def compare_netlist(counts, show_all):
    title("Netlist instances")
    rows = []
    names = sorted(set(counts["old"]) | set(counts["new"]), key=natural)
    for name in names:
        old, new = counts["old"][name], counts["new"][name]
        if old != new or show_all:
            rows.append([name, old, new, f"{new - old:+d}"])
    old_total, new_total = sum(counts["old"].values()), sum(counts["new"].values())
    rows.append(["all cells", old_total, new_total, f"{new_total - old_total:+d}"])
    table(["cell", "old", "new", "change"], rows)
    unchanged = sum(1 for name in names if counts["old"][name] == counts["new"][name])
    if not show_all:
        print(f"  {unchanged} of {len(names)} cell names keep their count (--all lists them)")


# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
parser = argparse.ArgumentParser(description="Compare the hand-off views of two releases.")
parser.add_argument("old_views", type=Path)
parser.add_argument("new_views", type=Path)
parser.add_argument("--all", action="store_true", help="list unchanged arcs, capacitances and cells too")
arguments = parser.parse_args()
folders = {"old": arguments.old_views, "new": arguments.new_views}

# Every view is read before anything is printed, to avoid half a report in
# front of the failure.
try:
    check_files(folders)
    lefs = {side: read(side, f"{DESIGN}.lef", read_lef, folders[side] / f"{DESIGN}.lef") for side in SIDES}
    tables = {side: pin_table_rows(side, folders[side] / f"{DESIGN}.pins.txt") for side in SIDES}
    constraints = {side: {corner: read(side, f"{DESIGN}_func_{corner}.sdc", read_view_delays,
                                       folders[side] / f"{DESIGN}_func_{corner}.sdc") for corner in CORNERS}
                   for side in SIDES}

    # Both releases' output arcs are taken at the old load, so a load change in
    # the SDC does not show up as a change of the model.
    load = constraints["old"]["slow"]["load"]
    results = {corner: {side: read_corner(side, folders[side], corner, load) for side in SIDES}
               for corner in CORNERS}
    counts = {side: count_cells(side, folders[side] / f"{DESIGN}.v") for side in SIDES}
except CompareError as error:
    fail(str(error))

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
print(f"old views  {folders['old']}\nnew views  {folders['new']}")
compare_files(folders)
pin_differences = compare_pins(tables, lefs)
compare_outline(lefs)
largest = compare_liberty(constraints, results, arguments.all)
compare_netlist(counts, arguments.all)

print()
if largest is None or largest[0] == 0:
    print(f"COMPARE done: {pin_differences} differences in pins, largest arc change 0.00000 ns (every corner, no arc)")
else:
    delta, corner, key = largest
    print(f"COMPARE done: {pin_differences} differences in pins, largest arc change {delta:+.5f} ns "
          f"({corner}, {key[0]} {key[1]}{' ' + key[2] if key[2] else ''})")
