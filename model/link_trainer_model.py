# ---------------------------------------------------------------------------
# link_trainer_model.py : bit-exact model of the link trainer
# ---------------------------------------------------------------------------

import math

TAPS = 48
PERIOD = 1024
DELAY = 46
HEADER = 0xA5
STREAM_BYTES = 99

WORD_MAX = (1 << 23) - 1
WORD_MIN = -(1 << 23)
FLOOR_MIN = 1024
NOISE_FLOOR = 1 << 11
TARGET_SHIFT = 19
SHIFT_MAX = 10


# Number formats -----------------------------------------------------------

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat24(value):
    return saturate(value, 24)


def sat16(value):
    return saturate(value, 16)


def wrap48(value):
    return ((value + (1 << 47)) & ((1 << 48) - 1)) - (1 << 47)


def round_shift(acc, shift):
    # The rounding constant is added to the signed 48-bit value at full width,
    # so an accumulator near the top of its range saturates instead of wrapping.
    acc = wrap48(acc)
    if shift == 0:
        return sat24(acc)
    return sat24((acc + (1 << (shift - 1))) >> shift)


def rnd22(acc):
    return round_shift(acc, 22)


def rnd17(acc):
    return round_shift(acc, 17)


def tap16(value):
    return sat16((value + (1 << 7)) >> 8)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Pilot --------------------------------------------------------------------

def pilot_states():
    state = 0x001
    states = []
    for _ in range(PERIOD - 1):
        states.append(state)
        feedback = (state ^ (state >> 3)) & 1
        state = (feedback << 9) | (state >> 1)
    return states, state


def pilot_bits():
    states, final = pilot_states()
    bits = [state & 1 for state in states] + [0]
    assert final == 0x001 and len(set(states)) == PERIOD - 1 and sum(bits) == PERIOD // 2
    return bits


def pilot_symbols():
    return [1 - 2 * bit for bit in pilot_bits()]


def lfsr_period():
    state = 0x001
    for step in range(1, 1 << 10):
        feedback = (state ^ (state >> 3)) & 1
        state = (feedback << 9) | (state >> 1)
        if state == 0x001:
            return step
    return None


def autocorrelation(d):
    symbols = pilot_symbols()
    return sum(symbols[n] * symbols[(n + d) % PERIOD] for n in range(PERIOD))


def gram_values():
    return [autocorrelation(d) << 12 for d in range(TAPS)]


# Reciprocal square root -----------------------------------------------------

def seed(index):
    return math.isqrt((1 << 41) // (2 * index + 1))


def reciprocal_sqrt(d):
    if d >= 1 << 22:
        k = -1
        q = d >> 2
    else:
        k = 0
        while (d << (2 * k)) < 1 << 20:
            k += 1
        q = d << (2 * k)
    y0 = seed(q >> 14)
    t = y0 * y0
    v = 3 * (1 << 32) - ((q * t) >> 22)
    y1 = (y0 * v) >> 32
    rho = y1 >> 1 if k < 0 else y1 << k
    return min(rho, WORD_MAX)


class PivotUnit:
    def __init__(self):
        self.floor = 0
        self.fail = False
        self.failed_columns = []

    def take(self, diagonal, column0, label=None):
        if column0:
            self.floor = max(diagonal >> 12, FLOOR_MIN)
        failed = diagonal <= self.floor
        if failed:
            self.fail = True
            self.failed_columns.append(label)
        d = self.floor if failed else diagonal
        if d <= 0:
            d = 1
        return reciprocal_sqrt(d)


# Factorization and substitution ---------------------------------------------

def factor(matrix, pivot, name="A"):
    size = len(matrix)
    lower = [[0] * size for _ in range(size)]
    rho = [0] * size
    for j in range(size):
        update = {}
        for i in range(j, size):
            acc = matrix[i][j] << 22
            for t in range(j):
                acc -= lower[i][t] * lower[j][t]
            update[i] = rnd22(acc)
        rho[j] = pivot.take(update[j], j == 0, (name, j))
        for i in range(j, size):
            lower[i][j] = rnd17(update[i] * rho[j])
    return lower, rho


def forward(lower, rho, rhs, rhs_shift=22):
    size = len(lower)
    y = [0] * size
    for i in range(size):
        acc = (rhs[i] << rhs_shift) if rhs[i] is not None else 0
        for t in range(i):
            acc -= lower[i][t] * y[t]
        y[i] = rnd17(rnd22(acc) * rho[i])
    return y


def backward(lower, rho, y):
    size = len(lower)
    x = [0] * size
    for i in range(size - 1, -1, -1):
        acc = y[i] << 22
        for k in range(i + 1, size):
            acc -= lower[k][i] * x[k]
        x[i] = rnd17(rnd22(acc) * rho[i])
    return x


# Capture, correlation and SNR ----------------------------------------------

def sums_and_differences(period1, period2):
    sums = [a + b for a, b in zip(period1, period2)]
    differences = [a - b for a, b in zip(period1, period2)]
    return sums, differences


def correlate(sums):
    symbols = pilot_symbols()
    return [round_shift(sum(sums[n] * symbols[(n - k) % PERIOD] for n in range(PERIOD)), 0)
            for k in range(TAPS)]


def msb(value):
    return value.bit_length() - 1


def snr_estimate(sums, differences):
    energy_sum = sum(v * v for v in sums) & ((1 << 35) - 1)
    energy_difference = sum(v * v for v in differences) & ((1 << 35) - 1)
    signal = max(energy_sum - energy_difference, 0)
    if signal == 0:
        rate = 0
    elif energy_difference == 0:
        rate = 15
    else:
        rate = max(0, min(15, msb(signal) - msb(energy_difference)))
    shift = normalization_shift(signal)
    sigma2 = sat24(((energy_difference << 2 * shift) + (1 << 10)) >> 11)
    return {"energy_sum": energy_sum, "energy_difference": energy_difference,
            "signal": signal, "rate": rate, "shift": shift, "sigma2": sigma2}


def normalization_shift(signal):
    if signal == 0:
        return 0
    return max(0, min(SHIFT_MAX, (32 - msb(signal)) >> 1))


def normalize(c, shift):
    return [sat24(v << shift) for v in c]


# Equalizer -----------------------------------------------------------------

def floored_noise(sigma2):
    return max(sigma2, NOISE_FLOOR)


def equalizer_matrix(hq, s2f):
    # Each diagonal is one running sum, and every step's rounded partial sum is
    # an entry, in the order FORM_A writes them.
    matrix = [[0] * TAPS for _ in range(TAPS)]
    for d in range(TAPS):
        acc = s2f << 22 if d == 0 else 0
        for u in range(-1, DELAY + 1):
            if u >= d:
                acc = wrap48(acc + hq[u - d] * hq[u])
            if u >= d - 1:
                row, column = DELAY - u + d, DELAY - u
                matrix[row][column] = matrix[column][row] = rnd22(acc)
    return matrix


def toeplitz(diagonal, values):
    return [[diagonal if i == j else values[abs(i - j)] for j in range(TAPS)]
            for i in range(TAPS)]


def target_vector(hq):
    return [hq[DELAY - i] for i in range(DELAY + 1)] + [None]


def feedback_taps(w, hq):
    return [rnd22(sum(w[i] * hq[TAPS - 1 + k - i] for i in range(k, TAPS))) for k in range(TAPS)]


# Byte stream -----------------------------------------------------------------

def stream_bytes(taps, rate):
    data = [HEADER]
    for tap in taps:
        word = tap & 0xFFFF
        data += [word & 0xFF, word >> 8]
    data.append(rate & 0xF)
    check = 0
    for byte in data:
        check ^= byte
    data.append(check)
    return data


class ByteReceiver:
    IDLE, TAPS, RATE, CHECK = range(4)

    def __init__(self):
        self.state = self.IDLE
        self.tap_writes = []
        self.rate_writes = []
        self.good = 0
        self.errors = 0
        self.fb_valid = False

    def receive(self, byte):
        if self.state == self.IDLE:
            if byte == HEADER:
                self.state = self.TAPS
                self.fb_valid = False
                self.count = 0
                self.check = byte
            return
        self.check ^= byte
        if self.state == self.TAPS:
            if self.count % 2 == 0:
                self.low = byte
            else:
                self.tap_writes.append((self.count // 2, to_signed((byte << 8) | self.low, 16)))
            self.count += 1
            if self.count == 2 * TAPS:
                self.state = self.RATE
        elif self.state == self.RATE:
            self.rate = byte
            self.state = self.CHECK
        else:
            if self.check == 0 and self.rate >> 4 == 0:
                self.good += 1
                self.rate_writes.append(self.rate)
                self.fb_valid = True
            else:
                self.errors += 1
            self.state = self.IDLE


# Training pass -----------------------------------------------------------------

def split_pairs(words):
    samples = []
    for word in words:
        samples += [to_signed(word, 12), to_signed(word >> 12, 12)]
    return samples


def train(period1, period2):
    result = {}
    pivot = PivotUnit()
    sums, differences = sums_and_differences(period1, period2)
    snr = snr_estimate(sums, differences)
    result.update(snr)
    result["rx_rate"] = snr["rate"]
    result["ff_shift"] = snr["shift"]

    c = correlate(sums)
    cn = normalize(c, snr["shift"])
    gram = gram_values()
    gram_lower, gram_rho = factor(toeplitz(gram[0], gram), pivot, "gram")
    result["c"] = c
    result["cn"] = cn
    result["gram_rho"] = gram_rho
    result["fail_gram"] = pivot.fail
    if pivot.fail:
        result["fail"] = True
        result["failed_in"] = "gram"
        return result

    y = forward(gram_lower, gram_rho, cn)
    hq = backward(gram_lower, gram_rho, y)
    s2f = floored_noise(snr["sigma2"])
    matrix = equalizer_matrix(hq, s2f)
    result.update(y=y, hq=hq, s2f=s2f, matrix=matrix,
                  energy=sum(v * v for v in hq) / float(1 << 44))

    lower, rho = factor(matrix, pivot, "equalizer")
    result["rho"] = rho
    result["lower"] = lower
    result["failed_columns"] = pivot.failed_columns
    if pivot.fail:
        result["fail"] = True
        result["failed_in"] = "equalizer"
        return result

    z = forward(lower, rho, target_vector(hq), TARGET_SHIFT)
    w8 = backward(lower, rho, z)
    fb8 = feedback_taps(w8, hq)
    result.update(z=z, w8=w8, fb8=fb8, fail=False)
    result["ff_taps"] = [tap16(v) for v in w8]
    result["fb_taps"] = [tap16(v) for v in fb8]
    result["stream"] = stream_bytes(result["fb_taps"], result["rx_rate"])
    return result
