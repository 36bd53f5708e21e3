# ---------------------------------------------------------------------------
# test_model.py : checks of the trainer model, schedule and cases
# ---------------------------------------------------------------------------

import math
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import channels, make_cases, reference, schedule  # noqa: E402
from model import link_trainer_model as fixed  # noqa: E402


@pytest.fixture(scope="module")
def nominal():
    period1, period2, clipped = make_cases.samples(make_cases.CASE_LIST["nominal"])
    assert clipped == 0
    return period1, period2, fixed.train(period1, period2)


# Pilot ---------------------------------------------------------------------

def test_lfsr_period_and_balance():
    assert fixed.lfsr_period() == 1023
    states, final = fixed.pilot_states()
    assert len(set(states)) == 1023
    assert final == 0x001
    bits = fixed.pilot_bits()
    assert len(bits) == 1024
    assert sum(bits) == 512
    assert bits[1023] == 0


def test_gram_values_fit_a_word():
    values = fixed.gram_values()
    assert values[0] == 1 << 22
    assert all(abs(v) <= fixed.WORD_MAX for v in values)


# Reciprocal square root ---------------------------------------------------------

def test_reciprocal_sqrt_sweep_matches_scalar_model():
    d, rho = reference.reciprocal_sqrt_all()
    picks = np.r_[np.random.default_rng(1).integers(0, len(d), 2000),
                  [0, 1022, 1023, (1 << 20) - 2, (1 << 20) - 1, (1 << 22) - 2, (1 << 22) - 1,
                   len(d) - 1]]
    for index in picks:
        assert fixed.reciprocal_sqrt(int(d[index])) == int(rho[index])


def test_reciprocal_sqrt_accuracy():
    error = reference.reciprocal_sqrt_error()
    print(f"\nreciprocal square root: max {error['max_lsb']:.1f} LSB at d = {error['at']}, "
          f"relative {error['max_relative']:.2e}")
    assert error["max_relative"] < 3.1e-5
    assert error["above"] == 0


def test_pivot_floor_and_fail():
    pivot = fixed.PivotUnit()
    pivot.take(1 << 22, True)
    assert pivot.floor == 1024 and not pivot.fail
    assert pivot.take(1025, False) == fixed.reciprocal_sqrt(1025)
    assert pivot.take(-5, False) == fixed.reciprocal_sqrt(1024)
    assert pivot.fail

    large = fixed.PivotUnit()
    large.take(fixed.WORD_MAX, True)
    assert large.floor == fixed.WORD_MAX >> 12

    small = fixed.PivotUnit()
    small.take(1 << 19, True)
    assert small.floor == 1024

    zero = fixed.PivotUnit()
    assert zero.take(0, True) == fixed.reciprocal_sqrt(1024) < fixed.WORD_MAX
    assert zero.fail


# Arithmetic ----------------------------------------------------------------

def test_rounding_and_saturation():
    assert fixed.rnd22((3 << 22) + (1 << 21)) == 4
    assert fixed.rnd22(-(1 << 21)) == 0
    assert fixed.rnd22(-(1 << 21) - 1) == -1
    assert fixed.rnd17(1 << 47) == fixed.WORD_MIN
    assert fixed.round_shift((1 << 47) - 1, 22) == fixed.WORD_MAX
    assert fixed.round_shift(-(1 << 40), 0) == fixed.WORD_MIN
    assert fixed.wrap48(1 << 47) == -(1 << 47)
    assert fixed.tap16((1 << 23) - 1) == (1 << 15) - 1
    assert fixed.tap16(-129) == -1 and fixed.tap16(-128) == 0


def test_cholesky_solve_against_float():
    gram = fixed.gram_values()
    matrix = fixed.toeplitz(gram[0], gram)
    lower, rho = fixed.factor(matrix, fixed.PivotUnit())
    rng = np.random.default_rng(5)
    rhs = [int(v) for v in rng.integers(-(1 << 22), 1 << 22, fixed.TAPS)]
    x = fixed.backward(lower, rho, fixed.forward(lower, rho, rhs))
    exact = float(1 << 22) * np.linalg.solve(np.array(matrix, dtype=float), np.array(rhs, dtype=float))
    error = np.max(np.abs(np.array(x) - exact))
    print(f"\nGram solve: max error {error:.1f} LSB of {np.max(np.abs(exact)):.0f}")
    assert error < 8e-5 * np.max(np.abs(exact))


def test_equalizer_solve_against_float(nominal):
    period1, period2, model = nominal
    floating = reference.equalizer(period1, period2)
    assert not model["fail"]
    ff_error = np.max(np.abs(np.array(model["ff_taps"]) - floating["w8"] / reference.TAP_LSB))
    fb_error = np.max(np.abs(np.array(model["fb_taps"]) - floating["fb8"] / reference.TAP_LSB))
    print(f"\nnominal taps: feed-forward {ff_error:.2f} LSB, feedback {fb_error:.2f} LSB")
    assert ff_error < 2.0 and fb_error < 2.0


def test_equalizer_matrix_is_the_partial_autocorrelation(nominal):
    _, _, model = nominal
    hq = np.array(model["hq"], dtype=float)
    s2f = model["s2f"]
    assert s2f == max(model["sigma2"], 1 << 11)
    for i in range(fixed.TAPS):
        for j in range(fixed.TAPS):
            top = fixed.DELAY - max(i, j)
            d = abs(i - j)
            exact = (np.dot(hq[:top + 1], hq[d:d + top + 1]) if top >= 0 else 0.0) / (1 << 22)
            exact += s2f if i == j else 0
            assert abs(model["matrix"][i][j] - exact) <= 0.5 + 1e-9, (i, j)
    assert model["matrix"][47] == [0] * 47 + [s2f]
    assert model["w8"][47] == 0


def test_noise_floor():
    hq = [0] * fixed.TAPS
    hq[1] = 1 << 20
    assert fixed.floored_noise(3) == 2048 and fixed.floored_noise(2047) == 2048
    assert fixed.floored_noise(5000) == 5000
    matrix = fixed.equalizer_matrix(hq, 2048)
    assert matrix[0][0] == 2048 + (1 << 18) and matrix[46][46] == 2048 and matrix[47][47] == 2048
    assert matrix[1][0] == 0 and matrix[45][45] == 2048 + (1 << 18)


def test_target_enters_at_one_eighth():
    gram = fixed.gram_values()
    matrix = fixed.toeplitz(gram[0], gram)
    lower, rho = fixed.factor(matrix, fixed.PivotUnit())
    rhs = [(k * 7919) % (1 << 22) - (1 << 21) for k in range(fixed.TAPS)]
    eighth = fixed.backward(lower, rho, fixed.forward(lower, rho, rhs, fixed.TARGET_SHIFT))
    full = fixed.backward(lower, rho, fixed.forward(lower, rho, rhs))
    assert max(abs(8 * a - b) for a, b in zip(eighth, full)) <= 16


def test_snr_rate_rules():
    assert fixed.snr_estimate([0] * 4, [0] * 4)["rate"] == 0
    assert fixed.snr_estimate([4] * 4, [0] * 4)["rate"] == 15
    result = fixed.snr_estimate([64] * 4, [2] * 4)
    assert result["rate"] == fixed.msb(result["signal"]) - fixed.msb(16)
    assert fixed.snr_estimate([1] * 4, [2] * 4)["rate"] == 0


def test_normalization_shift_rules():
    assert fixed.normalization_shift(0) == 0
    assert fixed.normalization_shift(1) == 10
    assert fixed.normalization_shift((1 << 12) - 1) == 10
    assert fixed.normalization_shift(1 << 12) == 10
    assert fixed.normalization_shift(1 << 13) == 9
    assert fixed.normalization_shift(1 << 20) == 6
    assert fixed.normalization_shift((1 << 22) - 1) == 5
    assert fixed.normalization_shift(1 << 31) == 0
    assert fixed.normalization_shift((1 << 35) - 1) == 0
    result = fixed.snr_estimate([64] * 4, [2] * 4)
    assert result["shift"] == 9
    assert result["sigma2"] == ((16 << 18) + (1 << 10)) >> 11
    assert fixed.normalize([1 << 20, -(1 << 20), 5], 4) == [fixed.WORD_MAX, fixed.WORD_MIN, 80]


@pytest.fixture(scope="module")
def channel_set():
    rows = {}
    for kind in reference.CHANNEL_SET:
        for snr_db in reference.SNR_SET:
            h = reference.channel(kind, snr_db)
            period1, period2, _ = channels.received(h, snr_db, seed=100 + snr_db)
            rows[kind, snr_db] = fixed.train(period1, period2)
    for name in ("nominal", "weak_signal"):
        period1, period2, _ = make_cases.samples(make_cases.CASE_LIST[name])
        rows[name, None] = fixed.train(period1, period2)
    return rows


def test_shift_brings_channel_energy_into_range(channel_set):
    for key, model in channel_set.items():
        energy = model["energy"]
        assert 0.125 <= energy < 0.5, f"{key}: r(0) = {energy:.3f} with e = {model['ff_shift']}"
    assert channel_set["weak_signal", None]["ff_shift"] == channel_set["nominal", None]["ff_shift"] + 3


def test_every_channel_passes_above_the_noise_floor(channel_set):
    for key, model in channel_set.items():
        assert not model["fail"], f"{key}: failed at columns {model['failed_columns']}"
        assert model["s2f"] >= fixed.NOISE_FLOOR


# Byte stream ---------------------------------------------------------------

def receive(data):
    receiver = fixed.ByteReceiver()
    for byte in data:
        receiver.receive(byte)
    return receiver


def test_byte_receiver_rules():
    taps = list(range(-24, 24))
    stream = fixed.stream_bytes(taps, 6)
    good = receive([0x00, 0x13] + stream)
    assert good.good == 1 and good.errors == 0 and good.rate_writes == [6]
    assert [tap for _, tap in good.tap_writes] == taps

    corrupt = list(stream)
    corrupt[40] ^= 0x10
    bad = receive(corrupt)
    assert bad.errors == 1 and bad.good == 0 and not bad.fb_valid
    assert len(bad.tap_writes) == fixed.TAPS

    high_rate = fixed.stream_bytes(taps, 6)
    high_rate[97] |= 0x20
    high_rate[98] ^= 0x20
    assert receive(high_rate).errors == 1

    assert receive(stream + stream).good == 2

    # A header clears fb_valid, so a bad stream after a good one leaves it clear
    assert receive(stream).fb_valid
    assert not receive(stream + corrupt).fb_valid
    assert not receive(stream + stream[:30]).fb_valid
    assert receive(corrupt + stream).fb_valid


# Schedule ------------------------------------------------------------------

@pytest.mark.parametrize("lanes", range(6, 15))
def test_schedule_ports_and_order(lanes, nominal):
    period1, period2, model = nominal
    plan = schedule.Schedule(lanes, schedule.WORST_WAIT)
    plan.check_ports()
    plan.check_phases()
    assert set(plan.recursion) == {22}
    assert max(plan.recursion) <= schedule.PIVOT_LIMIT
    rounds = math.ceil(fixed.TAPS / lanes)
    assert plan.phase_span("CORRELATE")[2] == 512 * rounds + 11 + lanes
    assert plan.phase_span("FORM_A")[2] == 106 * rounds
    assert plan.phase_span("FEEDBACK")[2] == (58 + lanes) * rounds
    executed = schedule.execute(plan, period1, period2)
    for key in ("w8", "fb8", "hq", "ff_taps", "stream", "rx_rate", "ff_shift"):
        assert executed[key] == model[key]


@pytest.mark.parametrize("lanes", [6, 14])
def test_form_a_reads_on_even_and_writes_on_odd_offsets(lanes):
    plan = schedule.Schedule(lanes, 0)
    name, start, length = plan.phase_span("FORM_A")
    writes = 0
    for cycle in range(start, start + length):
        slot = plan.cycles.get(cycle)
        for memory, address, kind, tag, who in slot.access if slot else []:
            if memory.startswith("bank"):
                assert (kind == "write") == ((cycle - start) % 106 % 2 == 1)
                writes += kind == "write"
    assert writes == fixed.TAPS * (fixed.TAPS + 1) // 2


def test_pass_length_at_fourteen_lanes():
    plan = schedule.figures(14)
    assert len(plan.phases) == 14
    assert plan.length <= schedule.PASS_LIMIT


@pytest.mark.parametrize("fault", ["no_row_copy", "early_scale", "early_write"])
def test_schedule_checker_rejects_a_bad_schedule(fault, nominal):
    period1, period2, _ = nominal
    plan = schedule.Schedule(14, 0, fault=fault)
    with pytest.raises(schedule.ScheduleError):
        plan.check_ports()
        schedule.execute(plan, period1, period2)


def test_executor_finds_a_full_scale_target(nominal):
    period1, period2, model = nominal
    executed = schedule.execute(schedule.Schedule(14, 0, fault="full_target"), period1, period2)
    assert executed["ff_taps"] != model["ff_taps"]


def test_executor_rejects_an_unshifted_solve():
    period1, period2, _ = make_cases.samples(make_cases.CASE_LIST["weak_signal"])
    model = fixed.train(period1, period2)
    assert model["ff_shift"] == 3
    executed = schedule.execute(schedule.Schedule(14, 0, fault="unshifted"), period1, period2)
    assert executed["hq"] != model["hq"]
    assert executed["ff_taps"] != model["ff_taps"]


def test_all_zero_trains_to_zero_taps():
    zero = [0] * fixed.PERIOD
    model = fixed.train(zero, zero)
    assert not model["fail"] and model["s2f"] == fixed.NOISE_FLOOR
    assert model["ff_taps"] == [0] * fixed.TAPS and model["fb_taps"] == [0] * fixed.TAPS
    executed = schedule.execute(schedule.Schedule(14, 0), zero, zero)
    assert not executed["fail"] and executed["ff_taps"] == model["ff_taps"]


# Cases ---------------------------------------------------------------------

def test_cases_regenerate_identically():
    output, _ = make_cases.render(14)
    committed = {path.parent.name for path in make_cases.CASES.glob("*/*.hex")}
    assert committed == set(output)
    for name, files in output.items():
        directory = make_cases.CASES / name
        assert {path.name for path in directory.glob("*.hex")} == set(files)
        for file, text in files.items():
            assert (directory / file).read_text() == text, f"{name}/{file} differs"
