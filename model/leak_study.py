# =============================================================================
# leak_study.py
# Growth and decay of the non-causal FFE taps
# =============================================================================

import argparse

import numpy as np

from model import channel
from model import ordos_eq_model as model

TUNING_ECHOES = ((-2.0, 0.1), (3.0, 0.5), (9.5, -0.2), (40.0, 0.1))


def taps_of(w):
    """Real T/2 taps 0..511 of the coefficient words, in units of 1.0."""
    spectrum = np.zeros(512, dtype=complex)
    spectrum[:256] = w[0] + 1j * w[1]
    spectrum[0] = w[0][0]
    spectrum[256] = w[1][0]
    spectrum[257:] = np.conj(spectrum[1:256][::-1])
    return np.real(np.fft.ifft(spectrum)) / (1 << model.W_FRAC)


def preload(w, taps):
    """Add real taps (index -> value) to the coefficient words."""
    impulse = np.zeros(512)
    for index, value in taps.items():
        impulse[index] = value
    spectrum = np.fft.fft(impulse) * (1 << model.W_FRAC)
    w_re = w[0] + np.floor(spectrum[:256].real + 0.5).astype(np.int64)
    w_im = w[1] + np.floor(spectrum[:256].imag + 0.5).astype(np.int64)
    w_re[0] = w[0][0] + int(np.floor(spectrum[0].real + 0.5))
    w_im[0] = w[1][0] + int(np.floor(spectrum[256].real + 0.5))
    return w_re, w_im


def run(blocks, step, leak, seed, preloaded, report_every):
    rng = np.random.default_rng(seed)
    levels, segment_marks, field_marks = channel.symbol_stream(
        (blocks + 2) * model.BLOCK, rng, field_sync_at=model.BLOCK // 2,
        segment_start=model.BLOCK // 2)
    samples = channel.t2_samples(levels, rng, echoes=TUNING_ECHOES, span=channel.TUNING_SPAN)

    equalizer = model.Equalizer()
    for b in range(blocks + 1):
        beat_range = slice(b * model.BLOCK, (b + 1) * model.BLOCK)
        segment = np.flatnonzero(segment_marks[beat_range])
        field = np.flatnonzero(field_marks[beat_range])
        equalizer.add_block(samples[2 * b * model.BLOCK:2 * (b + 1) * model.BLOCK],
                            int(segment[-1]) if len(segment) else None,
                            int(field[-1]) if len(field) else None)
    if preloaded:
        equalizer.w = preload(equalizer.w, preloaded)

    controls = model.shadow_controls(model.register_defaults(), True)
    controls.update(ffe_step=step, ffe_leak=leak)
    rows = []
    for k in range(blocks):
        _, _, result = equalizer.run_period(controls)
        if (k + 1) % report_every == 0:
            taps = taps_of(equalizer.w)
            rows.append((k + 1, result["mse"], np.sqrt(np.mean(taps[256:] ** 2)),
                         np.max(np.abs(taps[256:])), taps[128]))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--blocks", type=int, default=3000)
    parser.add_argument("--step", type=int, default=2)
    parser.add_argument("--leak", type=int, default=0)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--preload", type=float, default=0.0,
                        help="value of wrap-around taps 300, 400 and 480 at start")
    parser.add_argument("--every", type=int, default=250)
    arguments = parser.parse_args()

    preloaded = {}
    if arguments.preload:
        preloaded = {300: arguments.preload, 400: -arguments.preload, 480: arguments.preload}
    print(f"step m = {arguments.step}, leak p = {arguments.leak}, seed {arguments.seed}")
    print(f"{'block':>6} {'mse':>6} {'rms 256-511':>12} {'max 256-511':>12} {'tap 128':>9}")
    for block, mse, rms, peak, centre in run(arguments.blocks, arguments.step, arguments.leak,
                                              arguments.seed, preloaded, arguments.every):
        print(f"{block:6d} {mse:6d} {rms:12.3e} {peak:12.3e} {centre:9.4f}")


if __name__ == "__main__":
    main()
