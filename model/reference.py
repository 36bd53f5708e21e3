# ---------------------------------------------------------------------------
# reference.py : floating-point equalizer and fixed-point error table
# ---------------------------------------------------------------------------

import argparse

import numpy as np

from model import channels
from model import link_trainer_model as fixed

TAPS = fixed.TAPS
DELAY = fixed.DELAY
SCALE = float(1 << 22)


# Float equalizer -------------------------------------------------------------

def equalizer(period1, period2):
    x1 = np.array(period1, dtype=float)
    x2 = np.array(period2, dtype=float)
    sums = x1 + x2
    differences = x1 - x2
    symbols = np.array(fixed.pilot_symbols(), dtype=float)
    c = np.array([np.dot(sums, np.roll(symbols, k)) for k in range(TAPS)])
    gram = np.array([[fixed.autocorrelation(abs(i - j)) * 4096.0 for j in range(TAPS)]
                     for i in range(TAPS)])
    hq = SCALE * np.linalg.solve(gram, c)

    r = np.array([np.dot(hq[:TAPS - d], hq[d:]) for d in range(TAPS)]) / SCALE
    sigma2 = np.sum(differences ** 2) / 2048.0
    a0 = r[0] + max(sigma2, r[0] / 1024.0)
    matrix = np.array([[a0 if i == j else r[abs(i - j)] for j in range(TAPS)] for i in range(TAPS)])
    g = np.zeros(TAPS)
    g[:DELAY + 1] = hq[DELAY::-1]
    w = SCALE * np.linalg.solve(matrix, g)
    fb = np.array([np.dot(w[k:], hq[TAPS - 1 + k - np.arange(k, TAPS)]) for k in range(TAPS)]) / SCALE
    return {"hq": hq, "w": w, "fb": fb, "sigma2": sigma2, "a0": a0,
            "condition": np.linalg.cond(matrix)}


# Decision-point SNR ------------------------------------------------------------

def decision_snr(h, noise_sigma, ff_taps, fb_taps):
    ff = np.array(ff_taps, dtype=float) / 16384.0
    fb = np.array(fb_taps, dtype=float) / 16384.0
    combined = np.convolve(ff, np.asarray(h) / 2048.0)
    residual = combined.copy()
    residual[DELAY] = 0.0
    residual[DELAY + 1:DELAY + 1 + TAPS] -= fb[:len(combined) - DELAY - 1]
    noise = (noise_sigma / 2048.0) ** 2 * np.sum(ff ** 2)
    distortion = np.sum(residual ** 2) + noise
    return 10 * np.log10(combined[DELAY] ** 2 / distortion)


# Channel set -------------------------------------------------------------------

CHANNEL_SET = [
    ("mild", 0), ("pof", 0), ("steep", 0), ("long_tail", 0), ("reflection", 0), ("random", 11),
]
SNR_SET = [15, 25, 35]


def compare(kind, seed, snr_db):
    h = channels.response(kind, seed)
    period1, period2, clipped = channels.received(h, snr_db, seed=100 + seed + snr_db)
    exact = fixed.train(period1, period2)
    floating = equalizer(period1, period2)
    row = {"channel": kind, "snr": snr_db, "clipped": clipped, "fail": exact["fail"],
           "condition": floating["condition"], "rx_rate": exact["rx_rate"]}
    if exact["fail"]:
        return row
    hq_error = np.max(np.abs(np.array(exact["hq"]) - floating["hq"]))
    ff_float = floating["w"] / 256.0
    fb_float = floating["fb"] / 256.0
    ff_error = np.array(exact["ff_taps"]) - ff_float
    fb_error = np.array(exact["fb_taps"]) - fb_float
    noise_sigma = np.sqrt(np.sum(h ** 2) / 10 ** (snr_db / 10))
    snr_fixed = decision_snr(h, noise_sigma, exact["ff_taps"], exact["fb_taps"])
    snr_float = decision_snr(h, noise_sigma, np.rint(ff_float), np.rint(fb_float))
    row.update(hq_error=hq_error,
               ff_max=np.max(np.abs(ff_error)),
               ff_rms=np.linalg.norm(ff_error) / np.linalg.norm(ff_float),
               fb_max=np.max(np.abs(fb_error)),
               snr_fixed=snr_fixed, snr_float=snr_float,
               min_pivot=min(exact["rho"]) if False else None,
               rho_saturated=sum(1 for v in exact["rho"] if v == fixed.WORD_MAX))
    return row


def table():
    lines = []
    header = (f"{'channel':<11} {'SNR':>4} {'cond(A)':>9} {'rate':>4} {'hq max':>7} "
              f"{'ff max':>7} {'ff rel':>8} {'fb max':>7} {'rho sat':>7} "
              f"{'SNR fix':>8} {'SNR flt':>8} {'clip':>5}")
    lines.append(header)
    for kind, seed in CHANNEL_SET:
        for snr_db in SNR_SET:
            row = compare(kind, seed, snr_db)
            if row["fail"]:
                lines.append(f"{kind:<11} {snr_db:>4} {row['condition']:>9.0f} fail")
                continue
            lines.append(
                f"{kind:<11} {snr_db:>4} {row['condition']:>9.0f} {row['rx_rate']:>4} "
                f"{row['hq_error']:>7.1f} {row['ff_max']:>7.1f} {row['ff_rms']:>8.2e} "
                f"{row['fb_max']:>7.1f} {row['rho_saturated']:>7} "
                f"{row['snr_fixed']:>8.2f} {row['snr_float']:>8.2f} {row['clipped']:>5}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="fixed-point taps against float64")
    parser.add_argument("--table", action="store_true", help="print the error table")
    parser.parse_args()
    for line in table():
        print(line)


if __name__ == "__main__":
    main()
