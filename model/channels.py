# ---------------------------------------------------------------------------
# channels.py : test channels and captured sample periods
# ---------------------------------------------------------------------------

import numpy as np

from model.link_trainer_model import PERIOD, TAPS, pilot_symbols

FULL_SCALE = 2047
PEAK = 1900.0


# Impulse responses -----------------------------------------------------------

def gamma_shape(order, scale, delay=0.0):
    m = np.arange(TAPS, dtype=float) - delay
    h = np.where(m > 0, np.maximum(m, 0) ** (order - 1) * np.exp(-np.maximum(m, 0) / scale), 0.0)
    return h


def response(kind, seed=0):
    rng = np.random.default_rng(seed)
    if kind == "mild":
        h = np.zeros(TAPS)
        h[:5] = [0.08, 1.0, 0.3, 0.08, 0.02]
    elif kind == "pof":
        h = gamma_shape(3, 1.1, 0.5)
    elif kind == "steep":
        h = gamma_shape(4, 2.2, 0.5)
    elif kind == "long_tail":
        h = np.zeros(TAPS)
        h[1] = 1.0
        h[2:] = 0.35 * np.exp(-np.arange(TAPS - 2) / 10.0)
    elif kind == "reflection":
        h = gamma_shape(2, 1.0, 0.2)
        h[20:] += 0.4 * h[:TAPS - 20]
    elif kind == "random":
        decay = np.exp(-np.arange(TAPS) / rng.uniform(3.0, 9.0))
        h = rng.normal(0.0, 1.0, TAPS) * decay
        h[rng.integers(0, 4)] += 3.0
    else:
        raise ValueError(f"unknown channel {kind}")
    return PEAK * h / np.sum(np.abs(h))


# Sample periods ----------------------------------------------------------------

def received(h, snr_db, seed=0, identical=False):
    rng = np.random.default_rng(seed)
    symbols = np.array(pilot_symbols(), dtype=float)
    clean = np.array([sum(h[m] * symbols[(n - m) % PERIOD] for m in range(TAPS))
                      for n in range(PERIOD)])
    if snr_db is None:
        sigma = 0.0
    else:
        sigma = np.sqrt(np.sum(h ** 2) / 10 ** (snr_db / 10))
    periods = []
    clipped = 0
    for index in range(2):
        if identical and index == 1:
            periods.append(list(periods[0]))
            continue
        noisy = np.rint(clean + rng.normal(0.0, sigma, PERIOD)) if sigma else np.rint(clean)
        clipped += int(np.sum((noisy > FULL_SCALE) | (noisy < -FULL_SCALE - 1)))
        periods.append([int(v) for v in np.clip(noisy, -FULL_SCALE - 1, FULL_SCALE)])
    return periods[0], periods[1], clipped
