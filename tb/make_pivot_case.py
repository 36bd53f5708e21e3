# ---------------------------------------------------------------------------
# make_pivot_case.py : writes the pivot rounding case under tb/cases
# ---------------------------------------------------------------------------

import argparse
from pathlib import Path

from model import channels
from model import link_trainer_model as fixed
from model import make_cases

ROOT = Path(__file__).resolve().parent.parent

# Random channel 196 at 22 dB puts an equalizer pivot where bit 27 of the
# Newton error term decides the last bit of rho, and that bit reaches the taps.
CASE = {"channel": lambda: channels.response("random", 196), "snr": 22, "seed": 696}
NAME = "pivot_round"


def main():
    parser = argparse.ArgumentParser(description="write the pivot rounding case")
    parser.add_argument("--lanes", type=int, default=14)
    parser.add_argument("--output", type=Path, default=ROOT / "tb" / "cases")
    arguments = parser.parse_args()

    files, summary = make_cases.build(NAME, CASE, arguments.lanes)
    if summary["fail"] or summary["clipped"]:
        raise RuntimeError(f"{NAME}: the pass fails or clips")

    directory = arguments.output / NAME
    directory.mkdir(parents=True, exist_ok=True)
    for file, lines in files.items():
        (directory / file).write_text("\n".join(lines) + "\n")
    print(f"{NAME}: rx_rate {summary['rx_rate']}  ff_shift {summary['ff_shift']}  "
          f"post-capture {summary['post_capture']}  tx_rate {summary['tx_rate']}")


if __name__ == "__main__":
    main()
