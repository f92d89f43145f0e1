# =============================================================================
# run_convergence.py
# Convergence of the model on a multipath channel
# =============================================================================

import argparse

import numpy as np

from model import channel
from model import ordos_eq_model as model

TUNING_ECHOES = ((-2.0, 0.1), (3.0, 0.5), (9.5, -0.2), (40.0, 0.1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=48)
    parser.add_argument("--snr", type=float, default=25.0)
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    levels, segment_marks, field_marks = channel.symbol_stream(
        (arguments.blocks + 1) * model.BLOCK, rng, field_sync_at=model.BLOCK // 2,
        segment_start=model.BLOCK // 2)
    samples = channel.t2_samples(levels, rng, echoes=TUNING_ECHOES, snr_db=arguments.snr,
                                 span=channel.TUNING_SPAN)

    def controls(k):
        return model.shadow_controls(model.register_defaults(), True)

    model.SATURATIONS.clear()
    _, results = model.run_stream(samples, segment_marks, field_marks, controls,
                                  periods=arguments.blocks)

    print(f"channel {TUNING_ECHOES}, SNR {arguments.snr} dB, seed {arguments.seed}")
    print(f"{'block':>5} {'MSE reg':>7} {'MSE dB':>7} {'errors':>6} {'train':>5} {'lock':>4}")
    counted_errors = 0
    counted_symbols = 0
    for result in results:
        if result["symbols"] is None:
            continue
        k = result["period"]
        first = (k - 1) * model.BLOCK + model.BLOCK // 2
        sent = levels[first:first + model.BLOCK]
        decided = np.array([2 * idx - 7 for _, idx, _ in result["symbols"]])
        train = np.array([t for t, _, _ in result["symbols"]], dtype=bool)
        errors = int(np.count_nonzero((decided != sent) & ~train))
        mean_square = result["square_sum"] / model.BLOCK
        level_db = 10 * np.log10(max(mean_square, 1e-3) / (21 * channel.LEVEL_SCALE ** 2))
        print(f"{k:5d} {result['mse']:7d} {level_db:7.1f} {errors:6d} {int(train.sum()):5d}"
              f" {result['lock']:4d}")
        if k > arguments.blocks // 2:
            counted_errors += errors
            counted_symbols += int((~train).sum())
    print(f"symbol error rate, blocks {arguments.blocks // 2 + 1} to {arguments.blocks - 1}: "
          f"{counted_errors}/{counted_symbols} = {counted_errors / max(counted_symbols, 1):.2e}")
    print("saturations:", model.SATURATIONS.counts or "none")


if __name__ == "__main__":
    main()
