# ---------------------------------------------------------------------------
# make_cases.py : writes the testbench cases under tests/cases
# ---------------------------------------------------------------------------

import argparse
from pathlib import Path

import numpy as np

from model import channels, schedule
from model import link_trainer_model as fixed

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


# Case list -----------------------------------------------------------------

def nominal_channel():
    h = channels.gamma_shape(2, 0.6, 0.3)
    return 1700.0 * h / np.sum(np.abs(h))


CASE_LIST = {
    "nominal":         {"channel": nominal_channel, "snr": 25, "seed": 1},
    "steep_noiseless": {"channel": lambda: channels.response("steep"), "snr": None, "seed": 2,
                        "identical": True},
    "all_zero":        {"channel": None, "snr": None, "seed": 3},
    "unequal_rates":   {"channel": lambda: channels.response("mild"), "snr": 30, "seed": 4,
                        "rate_offset": 12},
    "random_a":        {"channel": lambda: channels.response("random", 21), "snr": 22, "seed": 5},
    "random_b":        {"channel": lambda: channels.response("random", 22), "snr": 28, "seed": 6},
    "random_c":        {"channel": lambda: channels.response("random", 23), "snr": 32, "seed": 7},
    "weak_signal":     {"channel": lambda: nominal_channel() / 8, "snr": 25, "seed": 8},
    # Random channel 196 at 22 dB puts an equalizer pivot where bit 27 of the
    # Newton error term decides the last bit of rho, and that bit reaches the taps.
    "pivot_round":     {"channel": lambda: channels.response("random", 196), "snr": 22, "seed": 696},
}


PARTNER_SNR = 25


# Inputs ---------------------------------------------------------------------

def samples(case):
    if case["channel"] is None:
        zero = [0] * fixed.PERIOD
        return zero, list(zero), 0
    return channels.received(case["channel"](), case["snr"], seed=case["seed"],
                             identical=case.get("identical", False))


def partner_taps(case):
    # The partner trains on its own capture of a fiber like ours, at 25 dB, so its
    # feedback taps have the size and decay of real ones.
    shape = case["channel"] or nominal_channel
    period1, period2, _ = channels.received(shape(), PARTNER_SNR, seed=1000 + case["seed"])
    partner = fixed.train(period1, period2)
    if partner["fail"]:
        raise RuntimeError("partner pass fails")
    return partner["fb_taps"]


def pair_words(period):
    return [(period[2 * n] & 0xFFF) | ((period[2 * n + 1] & 0xFFF) << 12)
            for n in range(fixed.PERIOD // 2)]


# Case files -----------------------------------------------------------------

def build(name, case, lanes):
    period1, period2, clipped = samples(case)
    model = fixed.train(period1, period2)
    plan = schedule.Schedule(lanes, 0)
    plan.check_ports()
    executed = schedule.execute(plan, period1, period2)
    if executed["fail"] != model["fail"]:
        raise RuntimeError(f"{name}: schedule and model disagree on the pivot failure")
    if not model["fail"]:
        for key in ("w8", "fb8", "hq", "ff_taps", "stream", "rx_rate", "ff_shift"):
            if executed[key] != model[key]:
                raise RuntimeError(f"{name}: schedule and model disagree on {key}")

    tx_rate = (model["rx_rate"] + case.get("rate_offset", 0)) % 16
    taps = partner_taps(case)
    partner = fixed.stream_bytes(taps, tx_rate)
    receiver = fixed.ByteReceiver()
    for byte in partner:
        receiver.receive(byte)
    if receiver.good != 1 or receiver.rate_writes != [tx_rate] or \
            [tap for _, tap in receiver.tap_writes] != taps:
        raise RuntimeError(f"{name}: partner stream not received as sent")

    failed_factor = None
    if model["fail"]:
        failed_factor = 0 if model["failed_in"] == "gram" else 1
    window = plan.window()
    expected = [
        plan.post_capture(failed_factor),
        window["start"],
        window["end"],
        model["rx_rate"],
        1 if model["fail"] else 0,
        round(1000 * window["lane_duty"]),
        round(1000 * window["bank_duty"]),
        max(plan.recursion),
        tx_rate,
        lanes,
        model["ff_shift"],
    ]

    files = {
        "samples.hex": [f"{w:06x}" for w in pair_words(period1) + pair_words(period2)],
        "partner_stream.hex": [f"{b:02x}" for b in partner],
        "partner_taps.hex": [f"{t & 0xFFFF:04x}" for t in taps],
        "expected.hex": [f"{v & 0xFFFFFFFF:08x}" for v in expected],
    }
    if not model["fail"]:
        files["ff_taps.hex"] = [f"{t & 0xFFFF:04x}" for t in model["ff_taps"]]
        files["stream.hex"] = [f"{b:02x}" for b in model["stream"]]
    summary = {"clipped": clipped, "fail": model["fail"], "rx_rate": model["rx_rate"],
               "ff_shift": model["ff_shift"],
               "energy": model.get("energy", 0.0), "s2f": model.get("s2f", 0),
               "tx_rate": tx_rate, "post_capture": expected[0],
               "ff_saturated": sum(1 for v in model.get("w8", []) if abs(v) >= fixed.WORD_MAX),
               "failed_columns": [column for _, column in model.get("failed_columns", [])]}
    return files, summary


def render(lanes):
    output = {}
    summaries = {}
    for name, case in CASE_LIST.items():
        files, summary = build(name, case, lanes)
        output[name] = {file: "\n".join(lines) + "\n" for file, lines in files.items()}
        summaries[name] = summary
    return output, summaries


def main():
    parser = argparse.ArgumentParser(description="write tests/cases")
    parser.add_argument("--lanes", type=int, default=14)
    parser.add_argument("--output", type=Path, default=CASES)
    arguments = parser.parse_args()
    output, summaries = render(arguments.lanes)
    for name, files in output.items():
        directory = arguments.output / name
        directory.mkdir(parents=True, exist_ok=True)
        for stale in directory.glob("*.hex"):
            if stale.name not in files:
                stale.unlink()
        for file, text in files.items():
            (directory / file).write_text(text)
        summary = summaries[name]
        columns = summary["failed_columns"]
        failed = f"{columns[0]}..{columns[-1]}" if columns else "none"
        print(f"{name:<16} fail {int(summary['fail'])}  rx_rate {summary['rx_rate']:>2}  "
              f"ff_shift {summary['ff_shift']:>2}  r(0) {summary['energy']:.3f}  "
              f"s2f {summary['s2f']:>5}  failed columns {failed:<7}  "
              f"tx_rate {summary['tx_rate']:>2}  post-capture {summary['post_capture']}  "
              f"clipped {summary['clipped']}  saturated w {summary['ff_saturated']}")


if __name__ == "__main__":
    main()
