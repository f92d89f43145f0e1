#!/usr/bin/env python3
# =============================================================================
# generate.py
# Generates the testbench vector files in tests/cases
# =============================================================================

import copy
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import channel                      # noqa: E402
from model import ordos_eq_model as model      # noqa: E402
from model import timeline                     # noqa: E402

OUTPUT = pathlib.Path(__file__).resolve().parent
PKG = model.PKG
BEAT = PKG["BEAT_CYCLES"]
PERIOD = PKG["PERIOD_CYCLES"]
NODE = PKG["NODE_ADDRESS"]
TUNING_ECHOES = ((-2.0, 0.1), (3.0, 0.5), (9.5, -0.2), (40.0, 0.1))
FIRST_BEAT = 100
CORE_RESET_MIN = 28
RING_RESET_MIN = 2
MARGIN = 150

KIND = {
    "core_reset": 0x01, "ring_reset": 0x02, "packet": 0x03,
    "packet_after_ring_reset": 0x13, "core_reset_after_packet": 0x21,
    "ring_reset_after_packet": 0x22, "end": 0x7F,
}


# =============================================================================
# Stimulus
# =============================================================================

def stream(blocks, seed, echoes=TUNING_ECHOES, snr_db=25.0, field_sync_at=64,
           segment_start=64, segment_lengths=None):
    rng = np.random.default_rng(seed)
    count = blocks * model.BLOCK
    levels, segment, field = channel.symbol_stream(count, rng, field_sync_at, segment_start,
                                                   segment_lengths)
    samples = channel.t2_samples(levels, rng, echoes=echoes, snr_db=snr_db)
    tdata, tuser = channel.beat_words(samples, segment, field)
    return [(int(u), int(d)) for u, d in zip(tuser, tdata)]


def regular_beats(words, first=FIRST_BEAT, gap=BEAT):
    return [(first + gap * n, tuser, tdata) for n, (tuser, tdata) in enumerate(words)]


def start_events(core_length=40, ring_length=8):
    return [{"kind": "core_reset", "cycle": 0, "length": core_length},
            {"kind": "ring_reset", "cycle": 0, "length": ring_length}]


def write(cycle, address, value):
    return {"kind": "packet", "cycle": cycle,
            "bytes": [NODE, 0x80 | address, (value >> 8) & 0xFF, value & 0xFF]}


def read(cycle, address):
    return {"kind": "packet", "cycle": cycle, "bytes": [NODE, address, 0, 0]}


def period_starts(beats, core_release=None):
    """Period start cycles for a beat list from a core reset release."""
    accepted = [b for b in beats if core_release is None or b[0] >= core_release]
    return timeline.period_starts(accepted)


def in_period(starts, k, offset):
    """Cycle at an offset into period k, checked against both boundaries."""
    assert MARGIN <= offset <= PERIOD - MARGIN, offset
    return starts[k] + offset


# =============================================================================
# Runs
# =============================================================================

def run_workload():
    beats = regular_beats(stream(42, seed=11))
    starts = period_starts(beats)
    events = start_events()
    events += [read(in_period(starts, k, 1300), 5) for k in (10, 20, 30, 40)]
    events += [read(in_period(starts, 40, 1400), 6)]
    return beats, events


def run_field_sync_training():
    beats = regular_beats(stream(24, seed=21))
    starts = period_starts(beats)
    events = start_events()
    events += [write(200, 1, 0x0003)]
    events += [read(in_period(starts, k, 1300), 5) for k in range(1, 24, 2)]
    events += [read(in_period(starts, 23, 1450), 6)]
    return beats, events


def run_decision_directed():
    beats = regular_beats(stream(34, seed=31))
    starts = period_starts(beats)
    events = start_events()
    events += [write(200, 1, 0x0003)]
    events += [write(in_period(starts, 6, 900), 1, 0x0007)]
    events += [read(in_period(starts, k, 1300), 5) for k in range(4, 34, 3)]

    # lock threshold at the MSE of block 27
    # The write does not touch the data path, so a model pass without it gives
    # the value. Lock then clears on block 27, whose MSE is exactly at the threshold.
    blocks = timeline.Run(beats, [dict(e) for e in events]).simulate().periods
    model.SATURATIONS.clear()
    threshold = blocks[27]["mse"]
    if min(block["mse"] for block in blocks[24:27]) < threshold or not blocks[23]["lock"]:
        raise SystemExit("decision_directed: blocks 23 to 27 no longer clear lock at block 27")
    events += [write(in_period(starts, 23, 400), 4, threshold)]
    events += [read(in_period(starts, 27, 1300), 5)]
    events += [read(in_period(starts, k, 1450), 6) for k in (26, 27, 29, 31, 33)]
    return beats, events


def run_dc_nyquist():
    amplitude = 160
    words = []
    for n in range(3 * model.BLOCK):
        words.append((0, ((amplitude & 0xFFF) << 12) | (amplitude & 0xFFF)))
    for n in range(3 * model.BLOCK):
        words.append((0, ((-amplitude & 0xFFF) << 12) | (amplitude & 0xFFF)))
    for n in range(2 * model.BLOCK):
        value = amplitude if n % 2 == 0 else -amplitude
        words.append((0, ((value & 0xFFF) << 12) | (value & 0xFFF)))

    # near full-scale DC
    # Output block 9 saturates the MSE, and the segment sync in each block drives
    # the error past full scale, once in each direction. Adaptation is turned on
    # only after the output blocks that hold them.
    for value in (1800, -1800):
        for n in range(model.BLOCK):
            words.append((int(n == 40), ((value & 0xFFF) << 12) | (value & 0xFFF)))

    # full-scale square waves, 64 symbols to the cycle
    # The filter passes of output blocks 11, 13, 15 and 17 saturate the
    # twiddle multiplier after stage 4, high and then low in the real part and
    # high and then low in the imaginary part. Each phase holds for two blocks.
    for phase in (36, 36, 100, 100, 4, 4, 68, 68):
        for n in range(model.BLOCK):
            earlier, later = (2047 if (2 * n + m + phase) % 128 < 64 else -2048 for m in (0, 1))
            words.append((0, ((later & 0xFFF) << 12) | (earlier & 0xFFF)))

    # full-scale DC with a ripple through the field sync
    # Output block 19 lies in the PN511 part, so its training errors are near
    # full scale and the W16 rotator after stage 6 of T3 saturates on both
    # sides. The update of period 20 brings the error spectrum into W, and the
    # ripple gives the gradient the bins that carry the saturated values.
    rng = np.random.default_rng(42)
    for n in range(3 * model.BLOCK):
        earlier, later = (int(v) for v in rng.integers(-2048, -1536, size=2))
        words.append((3 if n == 0 else 0, ((later & 0xFFF) << 12) | (earlier & 0xFFF)))

    words += stream(6, seed=41)
    beats = regular_beats(words)
    starts = period_starts(beats)
    events = start_events()
    events += [write(200, 1, 0x0000)]
    events += [write(in_period(starts, 18, 800), 1, 0x0001)]
    events += [write(in_period(starts, 20, 800), 1, 0x0000)]
    events += [write(in_period(starts, 21, 800), 1, 0x0007)]
    events += [read(in_period(starts, k, 1300), 5) for k in (2, 5, 8, 9, 11, 13, 15, 17, 19, 21, 25)]

    model.SATURATIONS.clear()
    timeline.Run(beats, [dict(e) for e in events]).simulate()
    for module, (low, high) in model.SATURATIONS.rotators().items():
        if module != "fft_rotate_j" and not (low and high):
            raise SystemExit(f"dc_nyquist: {module} saturates {low} times low and {high} high")
    model.SATURATIONS.clear()
    return beats, events


def run_sync_offsets():
    rng = np.random.default_rng(51)
    lengths = [int(v) for v in rng.integers(129, 400, size=64)]
    lengths[0] = 832 + 63
    words = stream(30, seed=52, field_sync_at=101, segment_start=101, segment_lengths=lengths)
    beats = regular_beats(words)
    starts = period_starts(beats)
    events = start_events()
    events += [read(in_period(starts, k, 1300), 5) for k in (10, 20, 28)]
    return beats, events


BOUNDARY_FIRST = 24
BOUNDARY_EDGES = range(-6, 4)
BOUNDARY_VALUES = [(1, 0x0005), (1, 0x0007), (3, 0x0003), (3, 0x0005), (2, 0x0C02),
                   (2, 0x0C00), (1, 0x0003), (1, 0x0007), (3, 0x0007), (3, 0x0005)]


def boundary_writes(starts, first):
    """Timed writes whose core copy lands on each edge from 6 before to 3 after
    the shadow load at the end of cycle 0, each once in the shorter and once in
    the longer half of the crossing latency.

    Returns the writes and the periods they straddle.
    """
    middle = sum(timeline.COPY_LATENCY_PS) / 2
    wanted = {(edge, longer) for edge in BOUNDARY_EDGES for longer in (False, True)}
    events = []
    periods = []
    k = first
    while wanted:
        if k + 2 >= len(starts):
            raise SystemExit(f"register_changes: {len(wanted)} boundary cases left at period {k}")
        # the shadow load is the edge that ends cycle 0, the edge of the period start
        load = starts[k]
        options = {}
        for cycle in range(load - 60, load):
            try:
                last_ps, copy_edge = timeline.timed_write(cycle)
            except ValueError:
                continue
            latency = timeline.core_edge_ps(copy_edge) - last_ps
            case = (copy_edge - load, latency > middle)
            if case in wanted:
                options.setdefault(case, cycle)
        if options:
            case = min(options)
            wanted.discard(case)
            address, value = BOUNDARY_VALUES[len(events) % len(BOUNDARY_VALUES)]
            event = write(options[case], address, value)
            event["timed"] = True
            events.append(event)
            periods.append(k)
        k += 1
    return events, periods


def check_boundary_decisions(beats, events, periods):
    """Each timed write must change the symbols of its period or of the two after
    it when its copy is moved to the other side of the shadow load. An FFE
    control reaches the symbols two periods later, through the update."""
    result = timeline.Run(beats, [dict(e) for e in events], keep_states=True).simulate()
    ordered = sorted(result.periods, key=lambda block: block["start"])
    timed = [e for e in result.events if e.get("timed")]
    for event, k in zip(timed, periods):
        block = ordered[k]
        early = event["copy_edge"] < block["start"]
        moved = result.controls_at(event["copy_edge"] if early else event["copy_edge"] + 1)
        if moved == block["controls"]:
            raise SystemExit(f"register_changes: write at cycle {event['cycle']} changes no control")
        outputs = []
        for controls in (block["controls"], moved):
            equalizer = copy.deepcopy(block["state"])
            symbols = [equalizer.run_period(controls)[0]]
            symbols += [equalizer.run_period(later["controls"])[0] for later in ordered[k + 1:k + 3]]
            outputs.append(symbols)
        if outputs[0] == outputs[1]:
            raise SystemExit(f"register_changes: write at cycle {event['cycle']} decides no symbol")
    model.SATURATIONS.clear()


def run_register_changes():
    beats = regular_beats(stream(64, seed=61))
    starts = period_starts(beats)
    events = start_events()
    changes = [
        (3, 300, 2, 0x0C01), (5, 700, 3, 0x0006), (7, 1200, 1, 0x0005),
        (9, 1450, 1, 0x0007), (11, 200, 2, 0x1002), (13, 1000, 3, 0x0004),
        (15, 1400, 2, 0x0000), (17, 600, 1, 0x0003), (19, 1300, 2, 0x1000),
        (21, 400, 3, 0x0005),
    ]
    for k, offset, address, value in changes:
        events.append(write(in_period(starts, k, offset), address, value))
        events.append(read(in_period(starts, k, offset + 60), address))
    events += [read(in_period(starts, k, 1300), 5) for k in (12, 23)]

    # writes on the period boundary, decided by the exact crossing latency
    timed, periods = boundary_writes(starts, BOUNDARY_FIRST)
    events += timed
    beats = beats[:(periods[-1] + 3) * model.BLOCK]
    check_boundary_decisions(beats, events, periods)
    events += [read(in_period(starts, periods[-1] + 1, 1300), 5)]
    return beats, events


def run_core_reset():
    words = stream(24, seed=71)
    events = start_events()
    events += [write(200, 2, 0x0C01), write(260, 3, 0x0006), write(320, 1, 0x0003)]
    first = regular_beats(words[:9 * model.BLOCK + 40])
    starts = period_starts(first)
    reset_cycle = in_period(starts, 7, 1200)
    length = 40
    events.append({"kind": "core_reset", "cycle": reset_cycle, "length": length})
    resume = reset_cycle + length
    second = regular_beats(words[9 * model.BLOCK + 40:], first=resume)
    second_starts = period_starts(second, core_release=resume + 2)
    events += [read(in_period(second_starts, k, 1300), address)
               for k, address in ((2, 1), (3, 2), (4, 3), (6, 5), (8, 6))]
    beats = [b for b in first if b[0] < reset_cycle] + second
    return beats, events


def run_ring_reset():
    words = stream(30, seed=81)
    events = start_events()
    events += [write(200, 2, 0x0C01), write(260, 1, 0x0003)]
    first = regular_beats(words[:14 * model.BLOCK])
    starts = period_starts(first)
    events.append({"kind": "ring_reset", "cycle": in_period(starts, 4, 1000), "length": 8})
    events.append({"kind": "packet_after_ring_reset", "bytes": [NODE, 1, 0, 0]})
    events.append(read(in_period(starts, 5, 1000), 2))

    core_reset_cycle = in_period(starts, 9, 1100)
    resume = core_reset_cycle + 60
    second = regular_beats(words[9 * model.BLOCK:], first=resume)
    beats = [b for b in first if b[0] < core_reset_cycle] + second
    second_starts = period_starts(second)

    # ring held in reset until the middle of period 2 after the core reset
    ring_start = core_reset_cycle - 100
    target = in_period(second_starts, 2, 800) - timeline.CORE_READY_DELAY - timeline.BUNDLE_DELAY
    ring_length = round((target - ring_start) / timeline.RING_CYCLE) - 2
    events.append({"kind": "ring_reset", "cycle": ring_start, "length": ring_length})
    events.append({"kind": "core_reset", "cycle": core_reset_cycle, "length": 40})
    events += [read(in_period(second_starts, k, 1300), 5) for k in (4, 8, 12)]
    return beats, events


def run_resets_min_length():
    events = start_events(CORE_RESET_MIN, RING_RESET_MIN)

    # ring resets across status transfers, registers at defaults
    words = stream(10, seed=91)
    first = regular_beats(words)
    starts = period_starts(first)
    for k in range(2, 9):
        status = timeline.mse_cycle(starts[k]) - starts[k]
        events.append({"kind": "ring_reset",
                       "cycle": starts[k] + status + 4 * (k - 2) - 4, "length": RING_RESET_MIN})
        events.append(read(in_period(starts, k + 1, 1400), 5))
    cycle = starts[-1] + PERIOD

    # core alone, ring alone, both, at the minimum length
    events.append({"kind": "core_reset", "cycle": cycle, "length": CORE_RESET_MIN})
    events.append(read(cycle + 200, 6))
    cycle += 600
    events.append({"kind": "ring_reset", "cycle": cycle, "length": RING_RESET_MIN})
    events.append({"kind": "packet_after_ring_reset", "bytes": [NODE, 4, 0, 0]})
    cycle += 600
    events.append({"kind": "core_reset", "cycle": cycle, "length": CORE_RESET_MIN})
    events.append({"kind": "ring_reset", "cycle": cycle, "length": RING_RESET_MIN})
    cycle += 600

    # each cycle of a ring-to-core transfer
    value = 0x0100
    for delay in range(0, 40):
        events.append(write(cycle, 4, value))
        events.append({"kind": "core_reset_after_packet", "delay": delay,
                       "length": CORE_RESET_MIN})
        events.append(read(cycle + 250, 4))
        cycle += 350
        value += 1
    for delay in range(0, 8):
        events.append(write(cycle, 4, value))
        events.append({"kind": "ring_reset_after_packet", "delay": delay,
                       "length": RING_RESET_MIN})
        events.append(read(cycle + 250, 4))
        cycle += 350
        value += 1

    # final reset of both, then traffic against the model
    events.append({"kind": "core_reset", "cycle": cycle, "length": CORE_RESET_MIN})
    events.append({"kind": "ring_reset", "cycle": cycle, "length": RING_RESET_MIN})
    events.append(write(cycle + 300, 2, 0x0C01))
    second = regular_beats(stream(8, seed=92), first=cycle + 400)
    second_starts = period_starts(second)
    events.append(read(in_period(second_starts, 6, 1300), 5))
    return first + second, events


def run_beat_timing():
    words = stream(18, seed=101)
    beats = regular_beats(words)
    shifted = []
    for n, (cycle, tuser, tdata) in enumerate(beats):
        if n == 5 * model.BLOCK + 20:
            cycle += 5
        if n == 8 * model.BLOCK + 90:
            cycle -= 5
        if n >= 12 * model.BLOCK - 4:
            cycle -= 10 * min(n - (12 * model.BLOCK - 4) + 1, 4)
        shifted.append((cycle, tuser, tdata))
    starts = period_starts(shifted)
    events = start_events()
    events += [read(in_period(starts, k, 1300), 6) for k in (6, 9, 12)]
    events += [write(in_period(starts, 13, 300), 6, 0x0004)]
    events += [read(in_period(starts, k, 1300), 6) for k in (13, 16)]
    return shifted, events


def run_ring_access():
    beats = regular_beats(stream(8, seed=111))
    starts = period_starts(beats)
    events = start_events()
    cycle = in_period(starts, 3, 200)
    for address in (0, 1, 2, 3, 4, 5, 6, 7, 0x40, 0x7F):
        events.append(read(cycle, address))
        cycle += 60
    events.append(write(cycle, 0x7F, 0x1234))
    events.append(read(cycle + 60, 0x7F))
    events.append(write(cycle + 120, 0, 0x1234))
    events.append(read(cycle + 180, 0))
    cycle = in_period(starts, 4, 200)
    for packet in ([NODE], [NODE, 0x81], [NODE, 0x81, 0x00], [0x04, 0x81, 0x00, 0x00],
                   [0xFF, 0x01, 0x12, 0x34], [0x06, 0x02, 0x00, 0x00], [NODE, 0x81, 0x00]):
        events.append({"kind": "packet", "cycle": cycle, "bytes": packet})
        cycle += 60
    events.append(read(cycle, 1))
    events.append(write(cycle + 60, 6, 0x0004))
    events.append(read(cycle + 120, 6))
    events.append(read(in_period(starts, 6, 1300), 5))
    return beats, events


RUNS = {
    "workload": run_workload,
    "field_sync_training": run_field_sync_training,
    "decision_directed": run_decision_directed,
    "dc_nyquist": run_dc_nyquist,
    "sync_offsets": run_sync_offsets,
    "register_changes": run_register_changes,
    "core_reset": run_core_reset,
    "ring_reset": run_ring_reset,
    "resets_min_length": run_resets_min_length,
    "beat_timing": run_beat_timing,
    "ring_access": run_ring_access,
}


# =============================================================================
# File writers
# =============================================================================

def event_word(event):
    cycle = event.get("delay", event.get("cycle", 0))
    data = event.get("bytes", [])
    packed = 0
    for n, byte in enumerate(data):
        packed |= byte << (24 - 8 * n)
    expect_a, expect_b, mask = event.get("expect", (0, 0, 0))
    length = event.get("length", mask)
    return ((cycle & 0xFFFFFFFF) << 96 | KIND[event["kind"]] << 88 | len(data) << 80
            | packed << 48 | expect_a << 32 | expect_b << 16 | length)


def write_run(name, beats, events):
    result = timeline.Run(beats, [dict(e) for e in events]).simulate()
    ordered = list(result.events)
    end = max([c for c, _, _ in result.expect] + [e["cycle"] for e in ordered]) + 2 * PERIOD // 3
    ordered.append({"kind": "end", "cycle": end})

    lines = []
    previous = 0
    for cycle, tuser, tdata in beats:
        if cycle - previous < 1:
            raise SystemExit(f"{name}: beat at cycle {cycle} does not follow the previous one")
        lines.append(f"{cycle - previous:08x}{(tuser << 24) | tdata:08x}")
        previous = cycle
    (OUTPUT / f"{name}.beats.hex").write_text("\n".join(lines) + "\n")

    (OUTPUT / f"{name}.events.hex").write_text(
        "\n".join(f"{event_word(e):032x}" for e in ordered) + "\n")
    (OUTPUT / f"{name}.expect.hex").write_text(
        "\n".join(f"{cycle:08x}{(tuser << 16) | tdata:08x}"
                  for cycle, tuser, tdata in result.expect) + "\n")

    flags = 1
    phases = [0, 0]
    if any(e.get("timed") for e in ordered):
        flags |= 8
        phases = [timeline.RING_FIRST_EDGE_PS, timeline.CORE_PERIOD_PS]
    info = [len(beats), len(ordered), len(result.expect), end, result.first_valid, flags] + phases
    (OUTPUT / f"{name}.info.hex").write_text("\n".join(f"{v:08x}" for v in info) + "\n")
    result.end = end
    return result


def main():
    names = sys.argv[1:] or list(RUNS)
    for name in names:
        model.SATURATIONS.clear()
        beats, events = RUNS[name]()
        result = write_run(name, beats, events)
        masked = sum(1 for read_event in result.reads if read_event[3] == 0)
        print(f"{name:20s} beats {len(beats):5d}  symbols {len(result.expect):5d}  "
              f"end {result.end:6d}  first {result.first_valid:6d}  "
              f"reads {len(result.reads):3d} (free {masked})  "
              f"saturations {model.SATURATIONS.counts or 'none'}")
        rotators = {module: sides for module, sides in model.SATURATIONS.rotators().items() if any(sides)}
        if rotators:
            print(f"{'':20s} rotator saturations (low, high) {rotators}")


if __name__ == "__main__":
    main()
