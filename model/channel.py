# =============================================================================
# channel.py
# Synthetic 8-VSB symbols, multipath channel and noise
# =============================================================================

import numpy as np

from model.ordos_eq_model import FIELD_SEGMENT, PN511, PKG

LEVEL_SCALE = 128
SEGMENT_SYMBOLS = FIELD_SEGMENT
SEGMENT_SYNC = (5, -5, -5, 5)
ROLL_OFF = 0.1152

# Echo list of the tuning channel: (delay in symbols, gain)
DEFAULT_ECHOES = ((-3.0, 0.20), (2.0, -0.15), (5.0, 0.50), (17.5, -0.25), (40.0, 0.15))


def symbol_stream(count, rng, field_sync_at=None, segment_start=0, segment_lengths=None):
    """8-VSB levels with segment syncs and one field sync segment.

    Returns (levels, segment marks, field marks) for `count` symbols. Segments
    start at `segment_start` and follow each other at 832 symbols unless
    `segment_lengths` gives other lengths (used to move sync offsets around).
    """
    levels = rng.choice(np.arange(-7, 8, 2), size=count)
    segment_marks = np.zeros(count, dtype=bool)
    field_marks = np.zeros(count, dtype=bool)

    starts = []
    position = segment_start
    index = 0
    while position < count:
        starts.append(position)
        length = segment_lengths[index % len(segment_lengths)] if segment_lengths else SEGMENT_SYMBOLS
        position += length
        index += 1

    for start in starts:
        segment_marks[start] = True
        for i, value in enumerate(SEGMENT_SYNC):
            if start + i < count:
                levels[start + i] = value

    if field_sync_at is not None:
        field_marks[field_sync_at] = True
        segment_marks[field_sync_at] = True
        for i, value in enumerate(SEGMENT_SYNC):
            if field_sync_at + i < count:
                levels[field_sync_at + i] = value
        for i, bit in enumerate(PN511):
            if field_sync_at + 4 + i < count:
                levels[field_sync_at + 4 + i] = 5 if bit else -5
        tail = range(field_sync_at + 515, min(field_sync_at + SEGMENT_SYMBOLS, count))
        levels[list(tail)] = rng.choice((-5, 5), size=len(tail))
        for start in starts:
            if field_sync_at < start < field_sync_at + SEGMENT_SYMBOLS:
                segment_marks[start] = False
                levels[start:start + 4] = rng.choice((-5, 5), size=len(levels[start:start + 4]))
    return levels, segment_marks, field_marks


def raised_cosine(t, roll_off=ROLL_OFF):
    """Raised-cosine pulse at time t in symbols."""
    t = np.asarray(t, dtype=float)
    denominator = 1.0 - (2.0 * roll_off * t) ** 2
    safe = np.where(np.abs(denominator) < 1e-9, 1.0, denominator)
    pulse = np.sinc(t) * np.cos(np.pi * roll_off * t) / safe
    edge = np.pi / 4.0 * np.sinc(1.0 / (2.0 * roll_off))
    return np.where(np.abs(denominator) < 1e-9, edge, pulse)


# Half-width of the tuning channel's response in T/2 samples (64 symbols), which
# holds the echo at 40 symbols and its pulse tails. The test vectors keep the
# default span of 32 symbols, with which they were written.
TUNING_SPAN = 128


def channel_response(echoes=DEFAULT_ECHOES, span=64):
    """T/2-spaced impulse response of pulse plus echoes, main path at index span."""
    taps = np.zeros(2 * span + 1)
    times = (np.arange(2 * span + 1) - span) / 2.0
    taps += raised_cosine(times)
    for delay, gain in echoes:
        taps += gain * raised_cosine(times - delay)
    return taps


def t2_samples(levels, rng, echoes=DEFAULT_ECHOES, snr_db=25.0, gain=1.0, span=64):
    """Received T/2 samples (12-bit) of a symbol stream through the channel.

    The sample pair of symbol n is (2n, 2n+1); the main path puts symbol n
    at sample 2n. Noise power is set against the mean symbol power.
    """
    count = len(levels)
    upsampled = np.zeros(2 * count + 4 * span)
    upsampled[2 * span:2 * span + 2 * count:2] = levels
    response = channel_response(echoes, span)
    received = np.convolve(upsampled, response)[2 * span + span:2 * span + span + 2 * count]
    signal_power = np.mean(np.asarray(levels, dtype=float) ** 2)
    noise = rng.normal(0.0, np.sqrt(signal_power / 10 ** (snr_db / 10.0)), size=2 * count)
    samples = np.floor((received + noise) * gain * LEVEL_SCALE + 0.5).astype(np.int64)
    limit = 1 << (PKG["SAMPLE_WIDTH"] - 1)
    return np.clip(samples, -limit, limit - 1)


def beat_words(samples, segment_marks, field_marks):
    """s_axis tdata and tuser of every beat."""
    earlier = samples[0::2] & 0xFFF
    later = samples[1::2] & 0xFFF
    tdata = (later << 12) | earlier
    tuser = (field_marks.astype(np.int64) << 1) | segment_marks.astype(np.int64)
    return tdata, tuser
