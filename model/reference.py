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
TAP_ONE = 2048.0
TAP_LSB = 256.0


# Float equalizer -------------------------------------------------------------

def equalizer(period1, period2):
    x1 = np.array(period1, dtype=float)
    x2 = np.array(period2, dtype=float)
    sums = x1 + x2
    differences = x1 - x2
    shift = fixed.snr_estimate([int(v) for v in sums], [int(v) for v in differences])["shift"]
    symbols = np.array(fixed.pilot_symbols(), dtype=float)
    c = np.array([np.dot(sums, np.roll(symbols, k)) for k in range(TAPS)])
    gram = np.array([[fixed.autocorrelation(abs(i - j)) * 4096.0 for j in range(TAPS)]
                     for i in range(TAPS)])
    hq = SCALE * np.linalg.solve(gram, c * 2.0 ** shift)

    sigma2 = np.sum(differences ** 2) * 4.0 ** shift / 2048.0
    s2f = max(sigma2, float(fixed.NOISE_FLOOR))
    matrix = np.zeros((TAPS, TAPS))
    for i in range(TAPS):
        for j in range(TAPS):
            top = DELAY - max(i, j)
            d = abs(i - j)
            matrix[i, j] = np.dot(hq[:top + 1], hq[d:d + top + 1]) / SCALE if top >= 0 else 0.0
    matrix += s2f * np.eye(TAPS)
    g = np.zeros(TAPS)
    g[:DELAY + 1] = hq[DELAY::-1]
    w8 = SCALE * np.linalg.solve(matrix, g / 8.0)
    fb8 = np.array([np.dot(w8[k:], hq[TAPS - 1 + k - np.arange(k, TAPS)]) for k in range(TAPS)]) / SCALE
    return {"hq": hq, "w8": w8, "fb8": fb8, "sigma2": sigma2, "s2f": s2f, "shift": shift,
            "condition": np.linalg.cond(matrix)}


# Decision-point SNR ------------------------------------------------------------

def decision_snr(h, noise_sigma, ff_taps, fb_taps, shift=0):
    ff = np.array(ff_taps, dtype=float) * 2.0 ** shift / TAP_ONE
    fb = np.array(fb_taps, dtype=float) / TAP_ONE
    combined = np.convolve(ff, np.asarray(h) / 2048.0)
    residual = combined.copy()
    residual[DELAY] = 0.0
    residual[DELAY + 1:DELAY + 1 + TAPS] -= fb[:len(combined) - DELAY - 1]
    noise = (noise_sigma / 2048.0) ** 2 * np.sum(ff ** 2)
    distortion = np.sum(residual ** 2) + noise
    return 10 * np.log10(combined[DELAY] ** 2 / distortion)


# Reciprocal square root sweep ---------------------------------------------------

def reciprocal_sqrt_all():
    d = np.arange(1, 1 << 23, dtype=np.int64)
    exponent = np.frexp(d.astype(float))[1] - 1
    k = np.where(d >= 1 << 22, -1, np.maximum(0, (21 - exponent) // 2))
    q = np.where(k < 0, d >> 2, d << np.maximum(k, 0) * 2)
    table = np.array([fixed.seed(i) if i >= 64 else 0 for i in range(256)], dtype=np.int64)
    y0 = table[q >> 14]
    v = 3 * (1 << 32) - ((q * (y0 * y0)) >> 22)
    y1 = (y0 * v) >> 32
    rho = np.where(k < 0, y1 >> 1, y1 << np.maximum(k, 0))
    return d, np.minimum(rho, fixed.WORD_MAX)


def reciprocal_sqrt_error():
    d, rho = reciprocal_sqrt_all()
    exact = np.minimum((1 << 28) / np.sqrt(d.astype(float)), fixed.WORD_MAX)
    error = rho - exact
    relative = error / exact
    worst = int(np.argmax(np.abs(error)))
    return {"max_lsb": float(np.max(np.abs(error))), "at": int(d[worst]),
            "max_relative": float(np.max(np.abs(relative))),
            "above": int(np.sum(error > 0.5)),
            "max_lsb_upper": float(np.max(np.abs(error[d >= 1 << 20])))}


# Channel set -------------------------------------------------------------------

CHANNEL_SET = ["mild", "moderate", "pof", "steep", "long_tail", "reflection", "random"]
SNR_SET = [15, 25, 35]


def channel(kind, snr_db):
    if kind == "moderate":
        h = channels.gamma_shape(2, 0.6, 0.3)
    else:
        h = channels.response(kind, 11 if kind == "random" else 0)
    h = h / np.sum(np.abs(h))
    headroom = 4.0 * np.linalg.norm(h) / 10 ** (snr_db / 20)
    return 2000.0 * h / (1.0 + headroom)


def compare(kind, snr_db):
    h = channel(kind, snr_db)
    period1, period2, clipped = channels.received(h, snr_db, seed=100 + snr_db)
    exact = fixed.train(period1, period2)
    floating = equalizer(period1, period2)
    noise_sigma = np.sqrt(np.sum(h ** 2) / 10 ** (snr_db / 10))
    shift = exact["ff_shift"]
    ff_float = floating["w8"] / TAP_LSB
    fb_float = floating["fb8"] / TAP_LSB
    row = {"channel": kind, "snr": snr_db, "clipped": clipped, "fail": exact["fail"],
           "condition": floating["condition"], "rx_rate": exact["rx_rate"], "shift": shift,
           "s2f": exact.get("s2f", 0), "w_range": 8 * np.max(np.abs(floating["w8"])) / SCALE,
           "float_saturated": int(np.sum(np.abs(ff_float) >= 1 << 15)),
           "snr_float": decision_snr(h, noise_sigma, ff_float, fb_float, shift)}
    if exact["fail"]:
        row["failed_columns"] = [column for _, column in exact["failed_columns"]]
        return row
    ff_error = np.array(exact["ff_taps"]) - ff_float
    fb_error = np.array(exact["fb_taps"]) - fb_float
    row.update(energy=exact["energy"],
               hq_error=np.max(np.abs(np.array(exact["hq"]) - floating["hq"])),
               ff_max=np.max(np.abs(ff_error)),
               ff_relative=np.linalg.norm(ff_error) / np.linalg.norm(ff_float),
               fb_max=np.max(np.abs(fb_error)),
               saturated=sum(1 for v in exact["w8"] if abs(v) >= fixed.WORD_MAX),
               snr_fixed=decision_snr(h, noise_sigma, exact["ff_taps"], exact["fb_taps"], shift))
    return row


def table():
    lines = [f"{'channel':<11} {'SNR':>4} {'e':>2} {'r(0)':>5} {'s2f':>6} {'cond(A)':>8} "
             f"{'max|w|':>7} {'rate':>4} {'hq err':>7} {'ff err':>8} {'ff rel':>8} {'fb err':>7} "
             f"{'w sat':>5} {'dfe fix':>8} {'dfe flt':>8}"]
    for kind in CHANNEL_SET:
        for snr_db in SNR_SET:
            row = compare(kind, snr_db)
            if row["clipped"]:
                raise RuntimeError(f"{kind} at {snr_db} dB clips {row['clipped']} samples")
            if row["fail"]:
                columns = ",".join(str(column) for column in row["failed_columns"])
                lines.append(f"{kind:<11} {snr_db:>4} {row['shift']:>2} {'':>5} {row['s2f']:>6} "
                             f"{row['condition']:>8.0f} {row['w_range']:>7.2f} {row['rx_rate']:>4} "
                             f"fail at columns {columns:<25} {row['float_saturated']:>5} "
                             f"{'':>8} {row['snr_float']:>8.2f}")
                continue
            lines.append(
                f"{kind:<11} {snr_db:>4} {row['shift']:>2} {row['energy']:>5.3f} {row['s2f']:>6} "
                f"{row['condition']:>8.0f} {row['w_range']:>7.2f} {row['rx_rate']:>4} "
                f"{row['hq_error']:>7.1f} {row['ff_max']:>8.1f} {row['ff_relative']:>8.1e} "
                f"{row['fb_max']:>7.1f} {row['saturated']:>5} "
                f"{row['snr_fixed']:>8.2f} {row['snr_float']:>8.2f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="fixed-point taps against float64")
    parser.add_argument("--table", action="store_true", help="print the error table")
    parser.add_argument("--rsqrt", action="store_true", help="sweep the reciprocal square root")
    arguments = parser.parse_args()
    if arguments.rsqrt:
        error = reciprocal_sqrt_error()
        print(f"max error {error['max_lsb']:.1f} LSB at d = {error['at']}, "
              f"max relative {error['max_relative']:.2e}, "
              f"max error for d >= 2^20 {error['max_lsb_upper']:.1f} LSB, "
              f"results above the exact value {error['above']}")
    if arguments.table or not arguments.rsqrt:
        for line in table():
            print(line)


if __name__ == "__main__":
    main()
