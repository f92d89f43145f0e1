# =============================================================================
# timeline.py
# Cycle timing of beats, periods, resets and registers
# =============================================================================

import bisect
import copy

import numpy as np

from model import ordos_eq_model as model
from model import schedule

PKG = model.PKG
BLOCK = model.BLOCK

CORE_PERIOD_NS = 7.147
RING_PERIOD_NS = 40.0
RING_CYCLE = RING_PERIOD_NS / CORE_PERIOD_NS

# Nominal crossing delays in core cycles. The exact figures depend on the clock
# phases, so every register change and every read is placed by the generator
# where a spread of CROSSING_SPREAD cycles around these values cannot matter.
PACKET_READ_DELAY = round(3 * RING_CYCLE)
PACKET_WRITE_DELAY = round(5 * RING_CYCLE)
BUNDLE_DELAY = round(3 * RING_CYCLE) + 4
STATUS_DELAY = round(4 * RING_CYCLE) + 4
CORE_READY_DELAY = round(3 * RING_CYCLE)
REPEAT_DELAY = round(3 * RING_CYCLE)
CROSSING_SPREAD = 60

# Clock phases of the testbench in picoseconds. Rising edge n of clk (cycle n)
# is at CORE_FIRST_EDGE_PS + n CORE_PERIOD_PS, after the low half of the first
# period, and ring_clk rises at RING_FIRST_EDGE_PS + m RING_PERIOD_PS.
CORE_PERIOD_PS = 7147
CORE_FIRST_EDGE_PS = CORE_PERIOD_PS - (CORE_PERIOD_PS + 1) // 2
RING_PERIOD_PS = 40000
RING_FIRST_EDGE_PS = 13300

# Two edges of the clocks closer than this are taken as a race that the
# sampling order decides, so no timed write may depend on one.
EDGE_RACE_PS = 250

# core copy after the last byte of a write, 54.3 to 61.4 ns
COPY_LATENCY_PS = (RING_PERIOD_PS + 2 * CORE_PERIOD_PS, RING_PERIOD_PS + 3 * CORE_PERIOD_PS)

RW_REGISTERS = {1: "CONTROL", 2: "FFE_STEP", 3: "DFE_STEP", 4: "LOCK_THRESHOLD"}
RW_MASKS = {"CONTROL": 0x0007, "FFE_STEP": 0x1F1F, "DFE_STEP": 0x000F, "LOCK_THRESHOLD": 0xFFFF}


# =============================================================================
# Schedule
# =============================================================================

SCHEDULE_CONSTANTS = schedule.Constants(schedule.read_package())


def epoch_periods(beats, end=None):
    """Periods of the block schedule for beats accepted after one core reset.

    Returns (periods, beat errors); each period is (serial, block, start cycle).
    """
    if len(beats) < BLOCK:
        return [], []
    last = beats[-1][0] + 2 * PKG["PERIOD_CYCLES"] + 1000
    if end is not None:
        last = min(last, end)
    trace = schedule.Sequencer(SCHEDULE_CONSTANTS).run([(c, u) for c, u, _ in beats], last)
    periods = [(p.serial, p.block, p.start) for p in trace.periods]
    starts = {serial: start for serial, _, start in periods}
    for cycle, serial, symbol in trace.symbols:
        if cycle != first_symbol_cycle(starts[serial]) + symbol:
            raise ValueError(f"symbol {symbol} of period {serial}: schedule has cycle {cycle}")
    return periods, trace.beat_errors


def period_starts(beats, end=None):
    return [start for _, _, start in epoch_periods(beats, end)[0]]


def first_symbol_cycle(start):
    """Cycle at which the bench sees symbol 0 of the period's burst."""
    return start + PKG["DFE_FIRST_SYMBOL"] + PKG["DFE_OUTPUT_LATENCY"]


def mse_cycle(start):
    """Cycle of the lock monitor's send for the period's burst."""
    return start + PKG["DFE_FIRST_SYMBOL"] + BLOCK - 1 + PKG["DFE_MSE_LATENCY"] + 2


# =============================================================================
# Exact crossing of a timed write
# =============================================================================

def core_edge_ps(cycle):
    return CORE_FIRST_EDGE_PS + cycle * CORE_PERIOD_PS


def ring_edge_after(time_ps):
    """Time of the first rising edge of ring_clk later than time_ps."""
    count = max(0, (time_ps - RING_FIRST_EDGE_PS) // RING_PERIOD_PS + 1)
    return RING_FIRST_EDGE_PS + count * RING_PERIOD_PS


def core_edges_after(time_ps, count):
    """Index of the count-th rising edge of clk later than time_ps."""
    first = max(0, (time_ps - CORE_FIRST_EDGE_PS) // CORE_PERIOD_PS + 1)
    return first + count - 1


def near_core_edge(time_ps):
    offset = (time_ps - CORE_FIRST_EDGE_PS) % CORE_PERIOD_PS
    return min(offset, CORE_PERIOD_PS - offset) < EDGE_RACE_PS


def timed_write(cycle, length=4):
    """Crossing of a write that the bench starts after clk edge cycle on an idle ring.

    Byte 0 goes out at the first ring edge after that clk edge and the register
    changes at the edge that takes the last byte. The ring toggles its request
    one ring cycle later and the core copies the bundle at the third clk edge
    after the toggle. Returns (ring edge of the last byte in ps, clk edge of the
    copy), and raises where a race between the clocks would decide either.
    """
    start_ps = core_edge_ps(cycle)
    half = RING_PERIOD_PS // 2
    offset = (start_ps - RING_FIRST_EDGE_PS) % half
    if min(offset, half - offset) < EDGE_RACE_PS:
        raise ValueError(f"timed write at cycle {cycle}: ring edge within a race of the start")
    last_ps = ring_edge_after(start_ps) + (length - 1) * RING_PERIOD_PS
    toggle_ps = last_ps + RING_PERIOD_PS
    if near_core_edge(toggle_ps):
        raise ValueError(f"timed write at cycle {cycle}: request toggles within a race of a clk edge")
    copy_edge = core_edges_after(toggle_ps, 3)
    latency = core_edge_ps(copy_edge) - last_ps
    if not COPY_LATENCY_PS[0] <= latency <= COPY_LATENCY_PS[1]:
        raise ValueError(f"timed write at cycle {cycle}: copy {latency} ps after the write")
    return last_ps, copy_edge


# =============================================================================
# Piecewise-constant histories
# =============================================================================

class History:

    def __init__(self, initial):
        self.cycles = [-1]
        self.values = [initial]

    def set(self, cycle, value):
        index = bisect.bisect_right(self.cycles, cycle)
        self.cycles.insert(index, cycle)
        self.values.insert(index, value)

    def at(self, cycle):
        return self.values[bisect.bisect_right(self.cycles, cycle) - 1]

    def values_between(self, first, last):
        result = [self.at(first)]
        for cycle, value in zip(self.cycles, self.values):
            if first < cycle <= last and value != result[-1]:
                result.append(value)
        return result


# =============================================================================
# Whole run
# =============================================================================

class Run:
    """Expected behaviour at the ports for beats and events given in core cycles."""

    def __init__(self, beats, events, taps=model.FEEDBACK_TAPS, keep_states=False):
        self.beats = beats
        self.events = self._chronological(events)
        self.taps = taps
        self.keep_states = keep_states
        self.expect = []
        self.reads = []
        self.periods = []
        self.beat_errors = []

    @staticmethod
    def _chronological(events):
        """Sort by cycle, keeping each relative event right behind the event it follows."""
        groups = []
        for event in events:
            if "cycle" in event or not groups:
                groups.append([event])
            else:
                groups[-1].append(event)
        groups.sort(key=lambda group: group[0].get("cycle", 0))
        return [event for group in groups for event in group]

    # -------------------------------------------------------------------------
    # Reset intervals
    # -------------------------------------------------------------------------
    def _resets(self):
        core = []
        ring = []
        last_packet_end = None
        last_ring_release = None
        for event in self.events:
            kind = event["kind"]
            if kind == "packet":
                last_packet_end = event["cycle"] + round(len(event["bytes"]) * RING_CYCLE)
            elif kind == "packet_after_ring_reset":
                event["cycle"] = last_ring_release + round(RING_CYCLE)
                last_packet_end = event["cycle"] + round(len(event["bytes"]) * RING_CYCLE)
            elif kind == "core_reset_after_packet":
                event["cycle"] = last_packet_end + event["delay"]
            elif kind == "ring_reset_after_packet":
                event["cycle"] = last_packet_end + round(event["delay"] * RING_CYCLE)

            if kind in ("core_reset", "core_reset_after_packet"):
                assert_cycle = event["cycle"]
                core.append((assert_cycle, assert_cycle + event["length"] + 2))
            elif kind in ("ring_reset", "ring_reset_after_packet"):
                assert_cycle = event["cycle"]
                release = assert_cycle + round((event["length"] + 2) * RING_CYCLE)
                ring.append((assert_cycle, release))
                last_ring_release = release
        return core, ring

    @staticmethod
    def _in_reset(intervals, cycle):
        return any(start <= cycle < release for start, release in intervals)

    # -------------------------------------------------------------------------
    # Ring registers and the core copy
    # -------------------------------------------------------------------------
    def _registers(self, core, ring):
        defaults = model.register_defaults()
        self.ring_rw = {name: History(defaults[name]) for name in RW_REGISTERS.values()}
        self.core_copy = History(None)
        self.regs_valid = History(False)
        self.w1c_clears = []
        captures = []
        timed = []

        for start, release in ring:
            for name in self.ring_rw:
                self.ring_rw[name].set(start, defaults[name])
            captures.append(release + CORE_READY_DELAY + BUNDLE_DELAY)

        for event in self.events:
            if event["kind"] != "packet":
                continue
            data = event["bytes"]
            if len(data) != 4 or data[0] != PKG["NODE_ADDRESS"] or not data[1] & 0x80:
                continue
            cycle = event["cycle"] + PACKET_WRITE_DELAY
            copy_edge = None
            if event.get("timed"):
                last_ps, copy_edge = timed_write(event["cycle"])
                cycle = core_edges_after(last_ps, 1)
            if self._in_reset(ring, cycle):
                continue
            address = data[1] & 0x7F
            value = (data[2] << 8) | data[3]
            if address in RW_REGISTERS:
                name = RW_REGISTERS[address]
                self.ring_rw[name].set(cycle, value & RW_MASKS[name])
                if copy_edge is None:
                    captures.append(cycle + BUNDLE_DELAY)
                else:
                    # the copy is seen from the cycle that its edge begins
                    timed.append((copy_edge + 1, cycle))
                    event["copy_edge"] = copy_edge
            elif address == 6 and value & 0x4:
                self.w1c_clears.append(cycle)

        for start, release in core:
            ready = release + CORE_READY_DELAY
            while self._in_reset(ring, ready):
                ready += 1
            captures.append(ready + BUNDLE_DELAY)
            self.core_copy.set(start, None)
            self.regs_valid.set(start, False)

        self.captures = []
        self.timed_captures = []
        for cycle, sent, exact in sorted([(cycle, cycle - BUNDLE_DELAY, False) for cycle in captures]
                                         + [(cycle, sent, True) for cycle, sent in timed]):
            if self._in_reset(core, cycle):
                continue
            (self.timed_captures if exact else self.captures).append(cycle)
            self.core_copy.set(cycle, {name: history.at(sent)
                                       for name, history in self.ring_rw.items()})
            self.regs_valid.set(cycle, True)

    def controls_at(self, cycle):
        valid = self.regs_valid.at(cycle)
        registers = self.core_copy.at(cycle) if valid else model.register_defaults()
        return model.shadow_controls(registers, valid)

    # -------------------------------------------------------------------------
    # Data path per epoch between core resets
    # -------------------------------------------------------------------------
    def _epochs(self, core):
        self.status = []
        for index, (start, release) in enumerate(core):
            end = core[index + 1][0] if index + 1 < len(core) else None
            accepted = [beat for beat in self.beats
                        if beat[0] >= release and (end is None or beat[0] < end)]
            self.status.append((release + STATUS_DELAY, 0, 0, release))
            self._run_epoch(accepted, end)

    def _run_epoch(self, accepted, end):
        equalizer = model.Equalizer(self.taps)
        for b in range(len(accepted) // BLOCK):
            samples = np.zeros(2 * BLOCK, dtype=np.int64)
            segment = field = None
            for n, (_, tuser, tdata) in enumerate(accepted[b * BLOCK:(b + 1) * BLOCK]):
                earlier = tdata & 0xFFF
                later = (tdata >> 12) & 0xFFF
                samples[2 * n] = earlier - 4096 if earlier & 0x800 else earlier
                samples[2 * n + 1] = later - 4096 if later & 0x800 else later
                if tuser & 1:
                    segment = n
                if tuser & 2:
                    field = n
            equalizer.add_block(samples, segment, field)

        periods, errors = epoch_periods(accepted, end)
        self.beat_errors.extend(errors)
        for serial, block, start in periods:
            if serial != block:
                raise ValueError(f"period {serial} runs block {block}: not modelled")
            if end is not None and start >= end:
                break
            controls = self.controls_at(start)
            state = copy.deepcopy(equalizer) if self.keep_states else None
            symbols, marks, result = equalizer.run_period(controls)
            result.update(start=start, controls=controls, state=state)
            self.periods.append(result)
            if symbols is None:
                continue
            first = first_symbol_cycle(start)
            for s, (symbol, mark) in enumerate(zip(symbols, marks)):
                cycle = first + s
                if end is not None and cycle >= end:
                    break
                tuser, tdata = model.output_word(symbol, mark)
                self.expect.append((cycle, tuser, tdata))
            done = mse_cycle(start)
            if end is None or done < end:
                self.status.append((done + STATUS_DELAY, result["mse"], result["lock"], done))

    # -------------------------------------------------------------------------
    # Ring reads
    # -------------------------------------------------------------------------
    def _status_words(self):
        """Status words as (capture, mse, lock, beat error event, send), by capture cycle."""
        sends = sorted(send for _, _, _, send in self.status)
        carriers = set()
        for error_cycle, _, _ in self.beat_errors:
            later = [send for send in sends if send >= error_cycle]
            if later:
                carriers.add(later[0])
        return sorted((capture, value, locked, int(send in carriers), send)
                      for capture, value, locked, send in self.status)

    def _status_outcome(self, words, ring, repeat):
        """MSE, lock and beat_error for one outcome of the ring resets.

        A word that is open when a ring reset starts, or is sent during it, is
        either lost or taken after the release, and the last word taken before the
        reset can be taken once more. Without repeat all of them are lost. With
        repeat the last word sent before the release arrives after it.
        """
        changes = []
        for capture, value, locked, event, send in words:
            if any(send < release and capture >= start for start, release in ring):
                continue
            changes.append((capture, value, locked, event))
        for start, release in ring:
            changes.append((start, 0, 0, 0))
            sent = [word for word in words if word[4] < release]
            if repeat and sent:
                _, value, locked, event, _ = max(sent, key=lambda word: word[4])
                changes.append((release + REPEAT_DELAY, value, locked, event))

        mse = History(0)
        lock = History(0)
        for cycle, value, locked, _ in sorted(changes, key=lambda change: change[0]):
            mse.set(cycle, value)
            lock.set(cycle, locked)

        # a set and a W1C clear in one cycle leave the flag set
        flags = [(cycle, 1) for cycle, _, _, event in changes if event]
        flags += [(cycle, 0) for cycle in self.w1c_clears]
        flags += [(start, 0) for start, _ in ring]
        beat_error = History(0)
        for cycle, value in sorted(flags):
            beat_error.set(cycle, value)
        return mse, lock, beat_error

    def _status_histories(self, core, ring):
        words = self._status_words()
        self.outcomes = [self._status_outcome(words, ring, repeat) for repeat in (False, True)]
        ready = History(0)
        for start, release in core:
            ready.set(start + CORE_READY_DELAY, 0)
            ready.set(release + CORE_READY_DELAY, 1)
        self.ready_history = ready

    def register_value(self, address, cycle, outcome=0):
        if address == 0:
            return PKG["ID_VALUE"]
        if address in RW_REGISTERS:
            return self.ring_rw[RW_REGISTERS[address]].at(cycle)
        mse, lock, beat_error = self.outcomes[outcome]
        if address == 5:
            return mse.at(cycle)
        if address == 6:
            return (lock.at(cycle) | (self.ready_history.at(cycle) << 1)
                    | (beat_error.at(cycle) << 2))
        return 0

    def _reads(self):
        spread = CROSSING_SPREAD
        for event in self.events:
            if event["kind"] != "packet":
                continue
            data = event["bytes"]
            if len(data) != 4 or data[0] != PKG["NODE_ADDRESS"] or data[1] & 0x80:
                continue
            address = data[1] & 0x7F
            cycle = event["cycle"] + PACKET_READ_DELAY
            # a read after a ring reset accepts either outcome
            values = []
            for outcome in range(len(self.outcomes)):
                sequence = []
                for probe in range(cycle - spread, cycle + spread + 1):
                    value = self.register_value(address, probe, outcome)
                    if not sequence or sequence[-1] != value:
                        sequence.append(value)
                if outcome == 0:
                    values = sequence
                else:
                    values += [value for value in sequence if value not in values]
            mask = 0x0007 if address == 6 else 0xFFFF
            if len(values) > 2:
                mask = 0
            event["expect"] = (values[0], values[-1], mask)
            self.reads.append((event["cycle"], address, values, mask))

    def _check_margins(self):
        """No register copy may land near a period start, where the crossing delay would decide it.

        A timed copy is exact, but no other copy may come near it, because the
        crossing would then not be idle.
        """
        starts = [result["start"] for result in self.periods]
        for cycle in self.captures:
            for start in starts:
                if abs(cycle - start) < CROSSING_SPREAD + BUNDLE_DELAY:
                    raise ValueError(f"register copy at cycle {cycle} too close to the period "
                                     f"starting at {start}")
        for cycle in self.timed_captures:
            for other in self.captures + self.timed_captures:
                if other != cycle and abs(other - cycle) < CROSSING_SPREAD + BUNDLE_DELAY:
                    raise ValueError(f"register copy at cycle {other} too close to the timed "
                                     f"copy at cycle {cycle}")

    # -------------------------------------------------------------------------
    def simulate(self):
        core, ring = self._resets()
        self.core_resets = core
        self.ring_resets = ring
        self._registers(core, ring)
        self._epochs(core)
        self._status_histories(core, ring)
        self._reads()
        self._check_margins()
        self.expect.sort()
        last_release = core[-1][1]
        after = [cycle for cycle, _, _ in self.expect if cycle >= last_release]
        self.first_valid = after[0] if after else 0
        return self
