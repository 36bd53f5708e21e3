# ---------------------------------------------------------------------------
# schedule.py : cycle-level command schedule of the training pass
# ---------------------------------------------------------------------------

import argparse
import math
from collections import defaultdict

from model import link_trainer_model as fixed

TAPS = fixed.TAPS
WORDS = fixed.PERIOD // 2
PASS_LIMIT = 24000
PIVOT_LIMIT = 24
WORST_WAIT = 512

ROW, PIV, VA, VB, VH = 0, 48, 96, 144, 192
COPY = 128
VECTOR = "vector_store"

ACTIVE_OPS = {"MSUB", "MADD", "ADDA", "ADDB", "ADDBQ", "SCALE", "CORR"}
SHIFT = {"SCALE": 17, "CORR": 0}

FORM_ROUND = 106

PHASES = ["CAPTURE", "CORRELATE", "GRAM", "FACTOR", "SOLVE_FWD", "SOLVE_BACK", "COPY_H",
          "FORM_A", "FACTOR", "SOLVE_FWD", "SOLVE_BACK", "FEEDBACK", "TAPS", "STREAM"]


class ScheduleError(Exception):
    pass


def base(row):
    return 0 if row < 16 else 16 if row < 32 else 48


def bank(row):
    return f"bank{row % 16}"


def capture_memory(pair):
    period, index = divmod(pair, WORDS)
    return f"capture{2 * period + index // 256}", index % 256


class Cycle:
    __slots__ = ("ops", "access", "broadcast", "events")

    def __init__(self):
        self.ops = {}
        self.access = []
        self.broadcast = None
        self.events = []


# Command generation ----------------------------------------------------------

class Schedule:
    def __init__(self, lanes, capture_wait=0, fault=None):
        if not 6 <= lanes <= 14:
            raise ValueError("LANES must be 6 to 14")
        self.lanes = lanes
        self.rounds = math.ceil(TAPS / lanes)
        self.capture_wait = capture_wait
        self.fault = fault
        self.cycles = defaultdict(Cycle)
        self.phases = []
        self.slack = {}
        self.recursion = []
        self.start = 0
        self.span = None
        self.build()

    # Command helpers

    def used(self, cycle):
        if self.span is None:
            self.span = [cycle, cycle]
        else:
            self.span = [min(self.span[0], cycle), max(self.span[1], cycle)]
        return self.cycles[cycle]

    def op(self, cycle, lane, name, first=False, last=False, read=None, lag=None,
           produces=None, expects=None):
        slot = self.used(cycle)
        if lane in slot.ops:
            raise ScheduleError(f"cycle {cycle}: two operations for lane {lane}")
        slot.ops[lane] = (name, first, last, read, lag, produces, expects)
        if read is not None:
            memory, address, tag = read
            slot.access.append((memory, address, "read", tag, ("lane", lane)))

    def write(self, cycle, memory, address, tag, source):
        self.used(cycle).access.append((memory, address, "write", tag, source))

    def read(self, cycle, memory, address, tag, requester):
        self.used(cycle).access.append((memory, address, "read", tag, requester))

    def broadcast(self, cycle, source):
        slot = self.used(cycle)
        if slot.broadcast is not None:
            raise ScheduleError(f"cycle {cycle}: two broadcast sources")
        slot.broadcast = source
        if source[0] in ("vector", "shifted"):
            self.read(cycle, VECTOR, source[1], source[2], "broadcast")
        elif source[0] == "bank":
            self.read(cycle, source[1], source[2], source[3], "broadcast")

    def event(self, cycle, *event):
        self.used(cycle).events.append(event)

    def phase(self, name, length):
        first, last = self.span
        if first < self.start or last >= self.start + length:
            raise ScheduleError(f"{name}: commands in cycles {first} to {last} outside "
                                f"{self.start} to {self.start + length - 1}")
        self.slack.setdefault(name, self.start + length - 1 - last)
        self.phases.append((name, self.start, length))
        self.start += length
        self.span = None

    def groups(self, first_row):
        rows = list(range(first_row, TAPS))
        return [rows[k:k + self.lanes] for k in range(0, len(rows), self.lanes)]

    def group_count(self):
        return sum(len(self.groups(d)) for d in range(TAPS))

    # Phases

    def build(self):
        self.capture()
        self.correlate()
        self.gram()
        self.factor("gram")
        source = "vector" if self.fault == "unshifted" else "shifted"
        self.solve_forward("gram", lambda i: (source, VA + i, ("c", i)), VB, "y", "ADDB")
        self.solve_back("gram", VB, "y", VH, "hq")
        self.copy_h()
        self.form_a()
        self.factor("equalizer")
        target = "ADDB" if self.fault == "full_target" else "ADDBQ"
        self.solve_forward("equalizer", self.target, VB, "z", target)
        self.solve_back("equalizer", VB, "z", VA, "w8")
        self.feedback()
        self.taps()
        self.stream()

    def capture(self):
        self.event(0, "arm")
        flagged = 1 + self.capture_wait
        for pair in range(2 * WORDS):
            memory, address = capture_memory(pair)
            self.write(flagged + pair + 1, memory, address, ("pair", pair), ("port", pair))
        last = flagged + 2 * WORDS - 1
        self.phase("CAPTURE", last + 2)

    def correlate(self):
        t0 = self.start
        for q in range(self.rounds):
            for n in range(WORDS):
                cycle = t0 + WORDS * q + n
                self.read(cycle, *capture_memory(n), ("pair", n), "stream")
                self.read(cycle, *capture_memory(WORDS + n), ("pair", WORDS + n), "stream")
                self.broadcast(cycle, ("capture", n))
                if q == 0:
                    self.event(cycle, "snr", n)
                for lane in range(self.lanes):
                    index = q * self.lanes + lane
                    if index < TAPS:
                        self.op(cycle, lane, "CORR", n == 0, n == WORDS - 1, lag=index,
                                produces=("c", index))
            for lane in range(self.lanes):
                index = q * self.lanes + lane
                if index < TAPS:
                    self.write(t0 + WORDS * q + 522 + lane, VECTOR, VA + index, ("c", index),
                               ("lane", lane))
        self.phase("CORRELATE", WORDS * self.rounds + 11 + self.lanes)

    def gram(self):
        issue = self.start
        for d in range(TAPS):
            for group in self.groups(d):
                self.broadcast(issue, ("gram", d))
                for lane, row in enumerate(group):
                    tag = ("A", "gram", row, row - d)
                    self.op(issue, lane, "ADDB", True, True, produces=tag)
                    self.write(issue + 11, bank(row), base(row) + row - d, tag, ("lane", lane))
                issue += 1
        self.phase("GRAM", self.group_count() + 11)

    def factor(self, matrix):
        t0 = self.start
        task = t0
        for j in range(TAPS):
            for g, group in enumerate(self.groups(j)):
                for t in range(j):
                    for lane, row in enumerate(group):
                        self.op(task + t, lane, "MSUB", t == 0, False,
                                (bank(row), base(row) + t, ("L", matrix, row, t)))
                    if g == 0:
                        self.broadcast(task + t, ("row",))
                        self.write(task + t + 6, VECTOR, ROW + t, ("row", matrix, j, t), ("broadcast",))
                    elif self.fault == "no_row_copy":
                        self.broadcast(task + t, ("bank", bank(j), base(j) + t, ("L", matrix, j, t)))
                    else:
                        self.broadcast(task + t, ("vector", ROW + t, ("row", matrix, j, t)))
                for lane, row in enumerate(group):
                    self.op(task + j, lane, "ADDA", j == 0, True,
                            (bank(row), base(row) + j, ("A", matrix, row, j)),
                            produces=("u", matrix, row, j))
                if g == 0:
                    self.event(task + j + 11, "take", j == 0, (matrix, j))
                    scale, store = j + 19, j + 30
                    self.broadcast(task + scale, ("rho", (matrix, j)))
                    self.write(task + j + 25, VECTOR, PIV + j, ("rho", matrix, j), ("broadcast",))
                else:
                    scale, store = j + 5, j + 16
                    if self.fault == "early_scale":
                        scale, store = j + 4, j + 15
                    self.broadcast(task + scale, ("vector", PIV + j, ("rho", matrix, j)))
                for lane, row in enumerate(group):
                    self.op(task + scale, lane, "SCALE", True, True,
                            produces=("L", matrix, row, j), expects=("u", matrix, row, j))
                    self.write(task + store, bank(row), base(row) + j, ("L", matrix, row, j),
                               ("lane", lane))
                if g == 0:
                    self.recursion.append((task + store + 2) - (task + j + 10))
                task += store + 1
        self.phase("FACTOR", task - t0)

    def target(self, i):
        if i == TAPS - 1:
            return None
        return ("vector", VH + fixed.DELAY - i, ("hq", fixed.DELAY - i))

    def row_step(self, cycle, lane, matrix, row, first, rhs, result, tag, add="ADDB"):
        partial = ("sum", tag, row)
        if rhs is None:
            self.op(cycle, lane, "NOP", first, True, produces=partial)
        else:
            self.broadcast(cycle, rhs)
            self.op(cycle, lane, add, first, True, produces=partial)
        self.broadcast(cycle + 5, ("vector", PIV + row, ("rho", matrix, row)))
        self.op(cycle + 5, lane, "SCALE", True, True, produces=(tag, row), expects=partial)
        self.write(cycle + 16, VECTOR, result + row, (tag, row), ("lane", lane))
        return cycle + 17

    def solve_forward(self, matrix, rhs, result, tag, add):
        t0 = self.start
        cycle = t0
        for b in range(0, TAPS, self.lanes):
            size = min(self.lanes, TAPS - b)
            for t in range(b):
                self.broadcast(cycle + t, ("vector", result + t, (tag, t)))
                for s in range(size):
                    self.op(cycle + t, s, "MSUB", t == 0, False,
                            (bank(b + s), base(b + s) + t, ("L", matrix, b + s, t)))
            cycle += b
            for s in range(size):
                row = b + s
                for u in range(s):
                    self.broadcast(cycle + u, ("vector", result + b + u, (tag, b + u)))
                    self.op(cycle + u, s, "MSUB", b == 0 and u == 0, False,
                            (bank(row), base(row) + b + u, ("L", matrix, row, b + u)))
                cycle = self.row_step(cycle + s, s, matrix, row, b == 0 and s == 0, rhs(row),
                                      result, tag, add)
        self.phase("SOLVE_FWD", cycle - t0)

    def solve_back(self, matrix, rhs, rhs_tag, result, tag):
        t0 = self.start
        cycle = t0
        for i in range(TAPS - 1, -1, -1):
            for n, k in enumerate(range(TAPS - 1, i, -1)):
                self.broadcast(cycle + n, ("vector", result + k, (tag, k)))
                self.op(cycle + n, 0, "MSUB", n == 0, False,
                        (bank(k), base(k) + i, ("L", matrix, k, i)))
            cycle = self.row_step(cycle + TAPS - 1 - i, 0, matrix, i, i == TAPS - 1,
                                  ("vector", rhs + i, (rhs_tag, i)), result, tag)
        self.phase("SOLVE_BACK", cycle - t0)

    def copy_h(self):
        t0 = self.start
        for m in range(TAPS):
            self.broadcast(t0 + m, ("vector", VH + m, ("hq", m)))
            for lane in range(self.lanes):
                self.op(t0 + m, lane, "ADDB", True, True, produces=("hcopy", m))
                self.write(t0 + m + 11, f"bank{lane}", COPY + m, ("hcopy", m), ("lane", lane))
        self.phase("COPY_H", 59)

    def form_a(self):
        t0 = self.start
        delay = 10 if self.fault == "early_write" else 11
        for q in range(self.rounds):
            start = t0 + FORM_ROUND * q
            self.broadcast(start, ("s2f",))
            for step in range(fixed.DELAY + 1):
                self.broadcast(start + 2 + 2 * step, ("vector", VH + step, ("hq", step)))
            for lane in range(self.lanes):
                d = q * self.lanes + lane
                if d >= TAPS:
                    continue
                for step in range(-1, fixed.DELAY + 1):
                    issue = start if step < 0 else start + 2 + 2 * step
                    row, column = fixed.DELAY - step + d, fixed.DELAY - step
                    written = step >= d - 1
                    tag = ("A", "equalizer", row, column) if written else ("partial", d, step)
                    if step < 0:
                        self.op(issue, lane, "ADDB" if d == 0 else "NOP", True, True, produces=tag)
                    elif step >= d:
                        self.op(issue, lane, "MADD", False, True,
                                (f"bank{lane}", COPY + step - d, ("hcopy", step - d)), produces=tag)
                    else:
                        self.op(issue, lane, "NOP", False, True, produces=tag)
                    if written:
                        self.write(issue + delay, bank(row), base(row) + column, tag, ("lane", lane))
        self.phase("FORM_A", FORM_ROUND * self.rounds)

    def feedback(self):
        t0 = self.start
        length = 58 + self.lanes
        for q in range(self.rounds):
            start = t0 + length * q
            for step in range(TAPS):
                self.broadcast(start + step, ("vector", VA + step, ("w8", step)))
                for lane in range(self.lanes):
                    k = q * self.lanes + lane
                    if k >= TAPS:
                        continue
                    element = TAPS - 1 + k - step
                    active = step >= k
                    read = (f"bank{lane}", COPY + element, ("hcopy", element)) if active else None
                    self.op(start + step, lane, "MADD" if active else "NOP",
                            step == 0, step == TAPS - 1, read, produces=("fb8", k))
            for lane in range(self.lanes):
                k = q * self.lanes + lane
                if k < TAPS:
                    self.write(start + 58 + lane, VECTOR, VB + k, ("fb8", k), ("lane", lane))
        self.phase("FEEDBACK", length * self.rounds)

    def taps(self):
        t0 = self.start
        self.event(t0, "rate")
        for t in range(TAPS):
            self.read(t0 + t, VECTOR, VA + t, ("w8", t), "taps")
            self.event(t0 + t + 6, "ff_tap", t, t0 + t)
        self.phase("TAPS", 55)

    def stream(self):
        t0 = self.start
        self.event(t0, "go")
        for t in range(TAPS):
            self.read(t0 + 2 * t + 2, VECTOR, VB + t, ("fb8", t), "sequencer")
        for b in range(fixed.STREAM_BYTES):
            self.event(t0 + 6 + b, "byte", b)
        self.phase("STREAM", 105)

    # Checks and figures

    def check_ports(self):
        for cycle, slot in self.cycles.items():
            used = {}
            for access in slot.access:
                memory = access[0]
                if memory in used:
                    raise ScheduleError(f"cycle {cycle}: {memory} accessed twice "
                                        f"({used[memory]} and {access[2:]})")
                used[memory] = access[2:]

    def check_phases(self):
        if [name for name, _, _ in self.phases] != PHASES:
            raise ScheduleError("phases out of order")
        for (name, start, length), following in zip(self.phases, self.phases[1:]):
            if following[1] != start + length:
                raise ScheduleError(f"{following[0]} does not follow {name}")
        if max(self.cycles) >= self.length:
            raise ScheduleError(f"command in cycle {max(self.cycles)} after the pass ends")

    @property
    def length(self):
        return self.start

    def phase_span(self, name, occurrence=0):
        found = [p for p in self.phases if p[0] == name]
        return found[occurrence]

    def post_capture(self, fail_after=None):
        correlate = self.phase_span("CORRELATE")[1]
        if fail_after is None:
            return self.length - correlate
        name, start, length = self.phase_span("FACTOR", fail_after)
        return start + length - correlate

    def window(self):
        name, start, length = self.phase_span("FACTOR", 1)
        lane_cycles = 0
        bank_cycles = 0
        for cycle in range(start, start + length):
            slot = self.cycles.get(cycle)
            if slot is None:
                continue
            lane_cycles += sum(1 for op in slot.ops.values() if op[0] in ACTIVE_OPS)
            bank_cycles += sum(1 for access in slot.access if access[0].startswith("bank"))
        correlate = self.phase_span("CORRELATE")[1]
        return {"start": start - correlate, "end": start + length - 1 - correlate,
                "length": length,
                "lane_duty": lane_cycles / (self.lanes * length),
                "bank_duty": bank_cycles / (16 * length),
                "full_run": self.full_lane_run(start, start + length)}

    def full_lane_run(self, start, end):
        best = run = 0
        for cycle in range(start, end):
            slot = self.cycles.get(cycle)
            busy = slot is not None and sum(
                1 for op in slot.ops.values() if op[0] in ("MSUB", "MADD")) == self.lanes
            run = run + 1 if busy else 0
            best = max(best, run)
        return best


# Execution -----------------------------------------------------------------

class Lane:
    def __init__(self, index):
        self.index = index
        self.acc = 0
        self.results = [(-1, 0, None)]

    def result(self, cycle, tag):
        for valid, value, produced in reversed(self.results):
            if valid <= cycle:
                if produced != tag:
                    raise ScheduleError(f"cycle {cycle}: lane {self.index} holds {produced}, "
                                        f"{tag} wanted")
                return value
        raise ScheduleError(f"cycle {cycle}: lane {self.index} has no result")


def execute(schedule, period1, period2):
    """Run the command schedule on data, checking every read against its producer."""
    lanes = [Lane(index) for index in range(schedule.lanes)]
    memories = defaultdict(dict)
    reads = {}
    sources = {}
    pivot = fixed.PivotUnit()
    rho_ready = []
    snr = None
    symbols = fixed.pilot_symbols()
    gram = fixed.gram_values()
    stream_sums, stream_differences = [], []
    unit_reads = {"taps": {}, "sequencer": {}}
    words = [(x[2 * n] & 0xFFF) | ((x[2 * n + 1] & 0xFFF) << 12)
             for x in (period1, period2) for n in range(WORDS)]
    factor_ends = {start + length - 1 for name, start, length in schedule.phases if name == "FACTOR"}
    registers = {}
    result = {"fail": False}

    def estimate():
        nonlocal snr
        if snr is None:
            if len(stream_sums) != fixed.PERIOD:
                raise ScheduleError(f"SNR estimate used after {len(stream_sums)} of "
                                    f"{fixed.PERIOD} sums")
            snr = fixed.snr_estimate(stream_sums, stream_differences)
        return snr

    def memory_read(cycle, memory, address, tag):
        stored = memories[memory].get(address)
        if stored is None or stored[0] != tag:
            found = None if stored is None else stored[0]
            raise ScheduleError(f"cycle {cycle}: {memory}[{address}] holds {found}, read wants {tag}")
        return stored[1]

    for cycle in range(schedule.length + 7):
        slot = schedule.cycles.get(cycle)

        # reads issued now see every write issued before
        if slot is not None:
            values = {}
            for memory, address, kind, tag, who in slot.access:
                if kind != "read":
                    continue
                value = memory_read(cycle, memory, address, tag)
                if who in unit_reads:
                    unit_reads[who][tag[1]] = value
                elif who == "stream":
                    values.setdefault("stream", []).append(value)
                else:
                    values[who] = value
            reads[cycle] = values

        # broadcast source stage of a selection made five cycles ago
        selected = schedule.cycles.get(cycle - 5)
        if selected is not None and selected.broadcast is not None:
            source = selected.broadcast
            values = reads[cycle - 5]
            kind = source[0]
            if kind in ("vector", "bank"):
                value = values["broadcast"]
            elif kind == "shifted":
                value = fixed.sat24(values["broadcast"] << estimate()["shift"])
            elif kind == "row":
                value = values[("lane", 0)]
            elif kind == "capture":
                x1 = fixed.split_pairs([values["stream"][0]])
                x2 = fixed.split_pairs([values["stream"][1]])
                value = ([x1[0] + x2[0], x1[1] + x2[1]], [x1[0] - x2[0], x1[1] - x2[1]], source[1])
                if ("snr", source[1]) in selected.events:
                    stream_sums.extend(value[0])
                    stream_differences.extend(value[1])
            elif kind == "gram":
                value = gram[source[1]]
            elif kind == "rho":
                ready = [entry for entry in rho_ready if entry[0] <= cycle]
                if not ready or ready[-1][1] != source[1]:
                    raise ScheduleError(f"cycle {cycle}: rho of {source[1]} not at the source")
                value = ready[-1][2]
            elif kind == "s2f":
                value = fixed.floored_noise(estimate()["sigma2"])
            else:
                raise ScheduleError(f"cycle {cycle}: unknown broadcast source {kind}")
            sources[cycle + 1] = value

        # lane operations reach the lanes six cycles after issue
        issued = schedule.cycles.get(cycle - 6)
        if issued is not None:
            values = reads[cycle - 6]
            b = sources.get(cycle, 0)
            for index, (name, first, last, read, lag, produces, expects) in issued.ops.items():
                lane = lanes[index]
                a = values.get(("lane", index), 0)
                acc = 0 if first else lane.acc
                if name == "MSUB":
                    acc -= a * b
                elif name == "MADD":
                    acc += a * b
                elif name == "ADDA":
                    acc += a << 22
                elif name == "ADDB":
                    acc += b << 22
                elif name == "ADDBQ":
                    acc += b << fixed.TARGET_SHIFT
                elif name == "SCALE":
                    acc = lane.result(cycle, expects) * b
                    last = True
                elif name == "CORR":
                    sums, _, n = b
                    acc += sums[0] * symbols[(2 * n - lag) % fixed.PERIOD]
                    acc += sums[1] * symbols[(2 * n + 1 - lag) % fixed.PERIOD]
                lane.acc = fixed.wrap48(acc)
                if last:
                    lane.results.append((cycle + 5, fixed.round_shift(lane.acc, SHIFT.get(name, 22)),
                                         produces))
            reads.pop(cycle - 6)

        if slot is None:
            continue

        # other units
        for event in slot.events:
            kind = event[0]
            if kind == "take":
                matrix, column = event[2]
                diagonal = lanes[0].result(cycle, ("u", matrix, column, column))
                rho = pivot.take(diagonal, event[1], event[2])
                rho_ready.append((cycle + 13, event[2], rho))
            elif kind == "rate":
                registers["rx_rate"] = estimate()["rate"]
                registers["ff_shift"] = estimate()["shift"]
            elif kind == "ff_tap" and event[1] not in unit_reads["taps"]:
                raise ScheduleError(f"cycle {cycle}: tap {event[1]} written before its read")

        # writes issued now
        for memory, address, kind, tag, who in slot.access:
            if kind != "write":
                continue
            if who[0] == "lane":
                value = lanes[who[1]].result(cycle, tag)
            elif who[0] == "broadcast":
                if cycle not in sources:
                    raise ScheduleError(f"cycle {cycle}: write of {tag} without a broadcast")
                value = sources[cycle]
            else:
                value = words[who[1]]
            memories[memory][address] = (tag, value)

        if pivot.fail and cycle in factor_ends:
            result.update(fail=True, end=cycle, failed_columns=pivot.failed_columns)
            return result

    result.update(registers)
    result["sigma2"] = snr["sigma2"]
    result["w8"] = [unit_reads["taps"][t] for t in range(TAPS)]
    result["fb8"] = [unit_reads["sequencer"][t] for t in range(TAPS)]
    result["hq"] = [memories[VECTOR][VH + t][1] for t in range(TAPS)]
    result["ff_taps"] = [fixed.tap16(v) for v in result["w8"]]
    result["stream"] = fixed.stream_bytes([fixed.tap16(v) for v in result["fb8"]],
                                          registers["rx_rate"])
    return result


def figures(lanes, capture_wait=WORST_WAIT):
    schedule = Schedule(lanes, capture_wait)
    schedule.check_ports()
    schedule.check_phases()
    return schedule


def table(capture_wait=WORST_WAIT):
    lines = [f"{'LANES':>5} {'pass':>7} {'post-capture':>12} {'factor':>7} {'solve':>7} "
             f"{'window':>13} {'lane duty':>9} {'bank duty':>9} {'busy run':>8} {'pivot':>5} "
             f"{'meets':>6}"]
    for lanes in range(6, 15):
        schedule = figures(lanes, capture_wait)
        window = schedule.window()
        factor = schedule.phase_span("FACTOR", 1)[2]
        solve = schedule.phase_span("SOLVE_FWD", 1)[2] + schedule.phase_span("SOLVE_BACK", 1)[2]
        meets = "yes" if schedule.length <= PASS_LIMIT else "no"
        lines.append(f"{lanes:>5} {schedule.length:>7} {schedule.post_capture():>12} {factor:>7} "
                     f"{solve:>7} {window['start']:>6}-{window['end']:<6} "
                     f"{window['lane_duty']:>9.3f} {window['bank_duty']:>9.3f} "
                     f"{window['full_run']:>8} {max(schedule.recursion):>5} {meets:>6}")
    return lines


def phase_lines(lanes, capture_wait):
    schedule = figures(lanes, capture_wait)
    lines = [f"{'phase':<11} {'start':>6} {'length':>6}"]
    for name, start, length in schedule.phases:
        lines.append(f"{name:<11} {start:>6} {length:>6}")
    lines.append(f"{'pass':<11} {'':>6} {schedule.length:>6}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="training pass schedule")
    parser.add_argument("--table", action="store_true", help="pass length for LANES 6 to 14")
    parser.add_argument("--lanes", type=int, default=14)
    parser.add_argument("--wait", type=int, default=WORST_WAIT, help="capture wait in cycles")
    arguments = parser.parse_args()
    lines = table(arguments.wait) if arguments.table else phase_lines(arguments.lanes, arguments.wait)
    for line in lines:
        print(line)


if __name__ == "__main__":
    main()
