#!/usr/bin/env python3
# ==============================================================================
# trace_scan_chains.py
# Scan chains as stitched in a flat netlist
# ==============================================================================

import argparse
import bisect
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

BUFFER_LIKE   = re.compile(r"sg13g2_(buf_\w+|dlygate\w*|inv_\w+)")
INVERTING     = re.compile(r"sg13g2_inv_\w+")
DIODE         = re.compile(r"sg13g2_antenna\w*")
CELL_OUTPUTS  = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
FLOP_OUTPUTS  = ("Q", "Q_N")
SCAN_IN       = "scan_in"
SCAN_OUT      = "scan_out"
CONSTANT      = None


class TraceError(Exception):
    pass


def shown(key):
    return key[1:] if key.startswith("\\") else key


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
  | (?P<other>.)
""", re.X | re.S)


class Netlist:
    """Ports, instances and the pins on each net of one flat module."""

    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.lines = [match.start() for match in re.finditer("\n", self.text)]
        self.ports = {}
        self.vectors = {}
        self.masters = {}
        self.pins = {}
        self.aliases = {}
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                raise TraceError(f"{self.where(match.start())}: unparsed character {match.group()!r}")
            self.tokens.append((kind, match.group(), match.start()))
        self.index = 0
        self.parse_module()
        self.tokens = None
        self.connect()

    def where(self, position):
        return f"{self.path}:{bisect.bisect_left(self.lines, position) + 1}"

    def fail(self, text):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise TraceError(f"{self.where(position)}: {text}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "", len(self.text))

    def take(self, expected=None):
        kind, text, _ = self.peek()
        if kind == "end":
            self.fail("netlist ends inside a statement")
        if expected is not None and text != expected:
            self.fail(f"unparsed statement: '{expected}' expected, '{text}' found")
        self.index += 1
        return kind, text

    def identifier(self):
        kind, text = self.take()
        if kind in ("name", "escaped"):
            return text
        self.fail(f"unparsed statement: a name expected, '{text}' found")

    def number(self):
        kind, text = self.take()
        if kind != "number" or not text.isdigit():
            self.fail(f"unparsed statement: a number expected, '{text}' found")
        return int(text)

    def bit_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = self.number()
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        return high, low

    def bits(self, name, span):
        high, low = span
        step = 1 if low >= high else -1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    # Statements
    def parse_module(self):
        self.take("module")
        self.identifier()
        header = []
        self.take("(")
        while self.peek()[1] != ")":
            header.append(self.identifier())
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, text, _ = self.peek()
            if kind == "end":
                self.fail("no endmodule")
            if text == "endmodule":
                self.take()
                break
            if text in ("input", "output", "inout", "wire"):
                self.declaration()
            elif text == "assign":
                self.assignment()
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                self.fail(f"unparsed statement starting '{text}'")
        if self.peek()[0] != "end":
            self.fail("text after endmodule")
        undeclared = [name for name in header if name not in self.vectors and name not in self.ports]
        if undeclared:
            raise TraceError(f"{self.path}: ports without a direction: {', '.join(undeclared[:5])}")

    def declaration(self):
        _, direction = self.take()
        span = self.bit_range()
        while True:
            name = self.identifier()
            if span:
                self.vectors[name] = span
            if direction != "wire":
                for key in self.bits(name, span) if span else [name]:
                    self.ports[key] = direction
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self):
        kind, text, _ = self.peek()
        if text == "{":
            self.take("{")
            keys = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                keys += self.expression()
            self.take("}")
            return keys
        if kind == "number":
            self.take()
            return [CONSTANT]
        name = self.identifier()
        span = self.bit_range()
        if span:
            return self.bits(name, span)
        if name in self.vectors:
            return self.bits(name, self.vectors[name])
        return [name]

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            self.fail(f"assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            if target is not CONSTANT and source is not CONSTANT:
                self.aliases.setdefault(target, set()).add(source)
                self.aliases.setdefault(source, set()).add(target)

    def instance(self):
        master = self.identifier()
        name = self.identifier()
        if name in self.masters:
            self.fail(f"instance {shown(name)} twice")
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            keys = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            pins[pin] = keys
            if self.peek()[1] == ",":
                self.take(",")
            elif self.peek()[1] != ")":
                self.fail(f"unparsed pin list of {shown(name)}")
        self.take(")")
        self.take(";")
        self.masters[name] = master
        self.pins[name] = pins

    # Nets
    def connect(self):
        """Each net's pins, with the bits that an assign joins taken as one net."""
        self.root = {}
        for start in self.aliases:
            if start in self.root:
                continue
            group = {start}
            pending = [start]
            while pending:
                for other in self.aliases[pending.pop()]:
                    if other not in group:
                        group.add(other)
                        pending.append(other)
            chosen = min(group)
            for key in group:
                self.root[key] = chosen
        self.loads = {}
        for name, pins in self.pins.items():
            for pin, keys in pins.items():
                for key in keys:
                    if key is not CONSTANT:
                        self.loads.setdefault(self.root.get(key, key), []).append((name, pin))
        self.scan_masters = {self.masters[name] for name, pins in self.pins.items() if "SCD" in pins}
        self.port_bits = {}
        for key, direction in self.ports.items():
            self.port_bits.setdefault(self.root.get(key, key), []).append(key)

    def net(self, key):
        return None if key is CONSTANT else self.root.get(key, key)

    def pin_net(self, name, pin):
        keys = self.pins[name].get(pin) or []
        if len(keys) != 1 or keys[0] is CONSTANT:
            return None
        return self.net(keys[0])

    def is_scan_flop(self, name):
        return self.masters[name] in self.scan_masters

    def buffer_output(self, name):
        pins = self.pins[name]
        outputs = [pin for pin in pins if pin in ("X", "Y")]
        if set(pins) - {"A", "X", "Y"} or len(outputs) != 1 or "A" not in pins:
            raise TraceError(f"{shown(name)} ({self.masters[name]}) is not a cell of one input and one output: "
                             f"pins {', '.join(sorted(pins))}")
        return outputs[0]


# ------------------------------------------------------------------------------
# Reach of a net
# ------------------------------------------------------------------------------
# A net is followed through buffers, inverters and delay cells. What it
# reaches so is an end (an SCD pin or a scan-out port) or a load of the
# functional logic, with the cells and the inverters on the way.
def reach(netlist, start, source):
    ends = []
    functional = []
    seen = {start}
    pending = [(start, source, (), 0)]
    while pending:
        net, driver, cells, inverters = pending.pop()
        for port in netlist.port_bits.get(net, ()):
            if netlist.ports[port] == "input":
                continue
            if port.startswith(f"{SCAN_OUT}["):
                ends.append(("port", port, cells, inverters))
            else:
                functional.append(port)
        for name, pin in netlist.loads.get(net, ()):
            if (name, pin) == driver:
                continue
            master = netlist.masters[name]
            if pin == "SCD" and netlist.is_scan_flop(name):
                ends.append(("flop", name, cells, inverters))
            elif pin in CELL_OUTPUTS and master.startswith("sg13g2_"):
                raise TraceError(f"net {shown(net)} has a second driver, {shown(name)}/{pin}")
            elif BUFFER_LIKE.fullmatch(master) and pin == "A":
                output = netlist.buffer_output(name)
                after = netlist.pin_net(name, output)
                if after is None:
                    functional.append(f"{shown(name)}/{output} (open)")
                    continue
                if after in seen:
                    raise TraceError(f"loop of buffers and inverters through {shown(name)}")
                seen.add(after)
                pending.append((after, (name, output), cells + (name,),
                                inverters + bool(INVERTING.fullmatch(master))))
            elif DIODE.fullmatch(master):
                continue
            else:
                functional.append(f"{shown(name)}/{pin}")
    return ends, functional


def describe(ends):
    return ", ".join(f"{'SCD of ' if kind == 'flop' else ''}{shown(target)}" for kind, target, *_ in ends)


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
def trace_chain(netlist, index, owners):
    start = netlist.net(f"{SCAN_IN}[{index}]")
    ends, functional = reach(netlist, start, None)
    if functional:
        raise TraceError(f"{SCAN_IN}[{index}] reaches {', '.join(functional[:4])}, "
                         f"which is not a buffer, inverter or delay cell")
    if len(ends) != 1:
        raise TraceError(f"{SCAN_IN}[{index}] reaches {len(ends)} ends"
                         + (f": {describe(ends)}" if ends else ", no SCD pin and no scan-out port"))
    kind, target, cells, inverters = ends[0]
    if kind == "port":
        raise TraceError(f"{SCAN_IN}[{index}] reaches {target} without a flop")

    links = []
    polarity = inverters
    while True:
        if target in owners:
            chain, position = owners[target]
            where = f"position {position} of chain {chain}"
            raise TraceError(f"chain {index} comes back to {shown(target)} at {where}"
                             if chain == index else f"chain {index} runs into {shown(target)}, {where}")
        owners[target] = (index, len(links) + 1)
        flop = target
        found = []
        loads = []
        for output in FLOP_OUTPUTS:
            net = netlist.pin_net(flop, output) if output in netlist.pins[flop] else None
            if net is None:
                continue
            branch, functional = reach(netlist, net, (flop, output))
            found += [(output, *end) for end in branch]
            loads += functional
        if not found:
            raise TraceError(f"chain {index} stops at {shown(flop)} (position {len(links) + 1}): its outputs "
                             f"reach no SCD pin and no scan-out port"
                             + (f", only {', '.join(loads[:4])}" if loads else ""))
        if len(found) > 1:
            raise TraceError(f"chain {index} forks at {shown(flop)} (position {len(links) + 1}) "
                             f"into {describe([end[1:] for end in found])}")
        output, kind, following, next_cells, next_inverters = found[0]
        links.append({"flop": flop, "cells": cells, "inverters": inverters, "polarity": polarity % 2,
                      "output": output})
        polarity += (output == "Q_N") + next_inverters
        if kind == "port":
            if following != f"{SCAN_OUT}[{index}]":
                raise TraceError(f"chain {index} ends at {following}, not at {SCAN_OUT}[{index}]")
            ending = {"port": following, "cells": next_cells, "inverters": next_inverters,
                      "polarity": polarity % 2}
            return {"index": index, "links": links, "end": ending}
        target, cells, inverters = following, next_cells, next_inverters


# ------------------------------------------------------------------------------
# Clock of a chain
# ------------------------------------------------------------------------------
# A clock pin is traced back through buffers, inverters and clock gates to an
# input port. Any other driver leaves the clock untold.
def drivers(netlist):
    found = {}
    for net, pins in netlist.loads.items():
        for name, pin in pins:
            if pin in CELL_OUTPUTS and netlist.masters[name].startswith("sg13g2_"):
                found[net] = (name, pin)
    return found


def clock_root(netlist, driven, net, known):
    path = []
    root = None
    while net is not None:
        if net in known:
            root = known[net]
            break
        path.append(net)
        inputs = [port for port in netlist.port_bits.get(net, ()) if netlist.ports[port] == "input"]
        if inputs:
            root = inputs[0]
            break
        if net not in driven or len(path) > 1000:
            break
        name, pin = driven[net]
        if BUFFER_LIKE.fullmatch(netlist.masters[name]):
            net = netlist.pin_net(name, "A")
        elif pin == "GCLK":
            net = netlist.pin_net(name, "CLK")
        else:
            break
    for step in path:
        known[step] = root
    return root


def chain_clock(netlist, driven, chain, known):
    roots = {clock_root(netlist, driven, netlist.pin_net(link["flop"], "CLK"), known) for link in chain["links"]}
    if None in roots:
        return "-"
    return roots.pop() if len(roots) == 1 else "mixed"


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
def source_name(path):
    resolved = Path(path).resolve()
    for prefix, base in ((Path("build"), ROOT / "build"), (Path("."), ROOT)):
        try:
            return str(prefix / resolved.relative_to(base.resolve()))
        except ValueError:
            continue
    return str(resolved)


# The polarity of a row is that of the bit at its pin against the bit at
# scan_in, and its cells are those between the previous pin and it.
def write_table(path, netlist_name, chains):
    width = max(len(shown(link["flop"])) for chain in chains for link in chain["links"])
    width = max(width, len("flop"))
    columns = ("position", "flop".ljust(width), "cells", "inverters", "polarity", "output", "path")
    layout = "{:<8}  {:<%d}  {:>5}  {:>9}  {:<8}  {:<6}  {}" % width
    lines = [f"# generated by scripts/trace_scan_chains.py from {netlist_name}"]
    for chain in chains:
        lines.append("")
        lines.append(f"chain {chain['index']}  clock {chain['clock']}  flops {len(chain['links'])}  "
                     f"cells {chain['cells']}  inversions {chain['inversions']}  "
                     f"in {SCAN_IN}[{chain['index']}]  out {SCAN_OUT}[{chain['index']}]")
        lines.append(layout.format(*columns).rstrip())
        for position, link in enumerate(chain["links"], 1):
            lines.append(layout.format(position, shown(link["flop"]), len(link["cells"]), link["inverters"],
                                       "-" if link["polarity"] else "+", link["output"],
                                       " ".join(shown(cell) for cell in link["cells"]) or "-"))
        end = chain["end"]
        lines.append(layout.format("out", end["port"], len(end["cells"]), end["inverters"],
                                   "-" if end["polarity"] else "+", "-",
                                   " ".join(shown(cell) for cell in end["cells"]) or "-"))
    Path(path).write_text("\n".join(lines) + "\n")


def print_summary(chains):
    rows = [("chain", "clock", "flops", "first", "last", "cells", "inversions")]
    for chain in chains:
        rows.append((str(chain["index"]), chain["clock"], str(len(chain["links"])),
                     shown(chain["links"][0]["flop"]), shown(chain["links"][-1]["flop"]),
                     str(chain["cells"]), str(chain["inversions"])))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        cells = [cell.rjust(width) if column in (2, 5, 6) and row is not rows[0] else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        print("  ".join(cells).rstrip())


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path, help="flat Verilog netlist, as write_verilog writes it")
    parser.add_argument("table", type=Path, help="chain table to write")
    arguments = parser.parse_args()
    started = time.monotonic()

    try:
        netlist = Netlist(arguments.netlist)
        inputs = sorted(int(key[len(SCAN_IN) + 1:-1]) for key, direction in netlist.ports.items()
                        if key.startswith(f"{SCAN_IN}[") and direction == "input")
        outputs = sorted(int(key[len(SCAN_OUT) + 1:-1]) for key, direction in netlist.ports.items()
                         if key.startswith(f"{SCAN_OUT}[") and direction == "output")
        if not inputs:
            raise TraceError(f"{arguments.netlist}: no input port {SCAN_IN}")
        if inputs != outputs:
            raise TraceError(f"{arguments.netlist}: {SCAN_IN} bits {inputs}, {SCAN_OUT} bits {outputs}")
    except (OSError, TraceError) as error:
        print(f"CHECK trace_scan_chains FAIL: {error}")
        return 1

    chains = []
    problems = []
    owners = {}
    for index in inputs:
        try:
            chains.append(trace_chain(netlist, index, owners))
        except TraceError as error:
            problems.append(str(error))

    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        if arguments.table.exists():
            arguments.table.unlink()
            print(f"{arguments.table} removed, as it no longer holds this netlist's chains")
        print(f"CHECK trace_scan_chains FAIL: {len(problems)} of {len(inputs)} chains not traced")
        return 1

    driven = drivers(netlist)
    known = {}
    for chain in chains:
        chain["clock"] = chain_clock(netlist, driven, chain, known)
        chain["cells"] = sum(len(link["cells"]) for link in chain["links"]) + len(chain["end"]["cells"])
        chain["inversions"] = (sum(link["inverters"] + (link["output"] == "Q_N") for link in chain["links"])
                               + chain["end"]["inverters"])

    write_table(arguments.table, source_name(arguments.netlist), chains)
    print_summary(chains)
    chained = {link["flop"] for chain in chains for link in chain["links"]}
    apart = sorted(shown(name) for name in netlist.masters if netlist.is_scan_flop(name) and name not in chained)
    print(f"{len(chained)} flops on {len(chains)} chains, {len(apart)} scan flops off them"
          + (f" ({', '.join(apart[:4])}{' and more' if len(apart) > 4 else ''})" if apart else "")
          + f"; {time.monotonic() - started:.0f} s")
    print(f"CHECK trace_scan_chains PASS: {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
