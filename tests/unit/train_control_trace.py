#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# train_control_trace.py : compare the train_control trace with the model
# ---------------------------------------------------------------------------

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..")))

from model import schedule as model  # noqa: E402

OPS = {"NOP": 0, "MSUB": 1, "MADD": 2, "ADDA": 3, "ADDB": 4, "SCALE": 5, "CORR": 6, "ADDBQ": 7}
SOURCES = {"row": 1, "vector": 2, "capture": 3, "gram": 4, "rho": 5, "s2f": 6, "shifted": 7}


def expected(lanes, wait, fail_factor):
    plan = model.Schedule(lanes, wait)
    plan.check_ports()
    end = plan.length
    if fail_factor is not None:
        name, start, length = plan.phase_span("FACTOR", fail_factor)
        end = start + length
    found = defaultdict(set)
    for cycle, slot in plan.cycles.items():
        if cycle >= end:
            continue
        for lane, operation in slot.ops.items():
            name, first, last, read, lag = operation[:5]
            if name == "NOP" and not first and not last:
                continue
            found["op"].add((cycle, lane, OPS[name], int(first), int(last),
                             lag if name == "CORR" else None))
        for memory, address, kind, tag, who in slot.access:
            write = int(kind == "write")
            if memory.startswith("bank"):
                found["bank"].add((cycle, who[1], write, int(memory[4:]), address))
            elif memory == model.VECTOR:
                found["vector"].add((cycle, write, address))
                # Tap values reach the tap store through the broadcast bus
                if who == "taps":
                    found["sel"].add((cycle, SOURCES["vector"], None))
            elif memory.startswith("capture") and memory in ("capture0", "capture1") and kind == "read":
                found["stream"].add((cycle, tag[1]))
        if slot.broadcast is not None:
            source = slot.broadcast
            index = source[1] if source[0] == "gram" else None
            found["sel"].add((cycle, SOURCES[source[0]], index))
        for event in slot.events:
            kind = event[0]
            if kind == "take":
                found["take"].add((cycle, int(event[1])))
            elif kind == "rate":
                found["rate"].add(cycle)
            elif kind == "ff_tap":
                found["tap"].add((cycle, event[1]))
            elif kind == "go":
                found["go"].add(cycle)
            elif kind == "snr":
                found["snr"].add(cycle)
    # STATUS.phase counts the phases from 1, from the cycle after the start
    for code, (name, start, length) in enumerate(plan.phases, 1):
        for cycle in range(max(start, 1), min(start + length, end)):
            found["phase"].add((cycle, code))
    found["phase"].add((end, 0))
    return found, end, plan


def measured(path):
    found = defaultdict(set)
    gram = {}
    result = None
    with open(path) as trace:
        for line in trace:
            field = line.split()
            kind = field[0]
            value = [int(v) for v in field[1:]]
            if kind == "OP":
                cycle, lane, op, first, last, lag = value
                found["op"].add((cycle - 6, lane, op, first, last, lag if op == 6 else None))
            elif kind == "MEM":
                cycle, lane, write, bank, address = value
                found["bank"].add((cycle, lane, write, bank, address))
            elif kind == "VS":
                cycle, write, address = value[:3]
                found["vector"].add((cycle - 1, write, address))
            elif kind == "SEL":
                found["selraw"].add((value[0] - 5, value[1]))
            elif kind == "PHASE":
                gram[value[0]] = value[3]
                if value[0] >= 1:
                    found["phase"].add((value[0], value[1]))
            elif kind == "STREAM":
                found["stream"].add((value[0], value[1]))
            elif kind == "TAKE":
                found["take"].add((value[0], value[1]))
            elif kind == "RATE":
                found["rate"].add(value[0])
            elif kind == "TAP":
                found["tap"].add((value[0] - 1, value[1]))
            elif kind == "GO":
                found["go"].add(value[0])
            elif kind == "SNR":
                found["snr"].add(value[0] - 5)
            elif kind == "PASS":
                result = value
    for cycle, source in found.pop("selraw", set()):
        index = gram.get(cycle + 4) if source == 4 else None
        found["sel"].add((cycle, source, index))
    return found, result


def main():
    parser = argparse.ArgumentParser(description="compare a train_control trace with the model schedule")
    parser.add_argument("trace")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--wait", type=int, default=0)
    parser.add_argument("--fail-factor", type=int, default=None,
                        help="the pivot fails in this factorization (0 or 1)")
    arguments = parser.parse_args()

    want, end, plan = expected(arguments.lanes, arguments.wait, arguments.fail_factor)
    have, result = measured(arguments.trace)
    errors = 0
    if result is None:
        print("FAIL no PASS line in the trace")
        sys.exit(1)

    for key in sorted(set(want) | set(have)):
        missing = sorted(want[key] - have[key], key=str)
        extra = sorted(have[key] - want[key], key=str)
        if missing or extra:
            errors += 1
            print(f"FAIL {key}: {len(missing)} missing, {len(extra)} extra")
            for item in missing[:6]:
                print(f"  missing {item}")
            for item in extra[:6]:
                print(f"  extra   {item}")
        else:
            print(f"ok   {key}: {len(want[key])}")

    cycles, latency, done, fail = result
    expected_fail = int(arguments.fail_factor is not None)
    print(f"FIGURE pass_cycles {cycles} (model {end})")
    print(f"FIGURE post_capture {cycles - plan.phase_span('CORRELATE')[1]} "
          f"(model {end - plan.phase_span('CORRELATE')[1]})")
    print(f"FIGURE pivot_latency {latency} (model {max(plan.recursion)})")
    if cycles != end or done != 1 or fail != expected_fail:
        errors += 1
        print(f"FAIL status: cycles {cycles}, done {done}, fail {fail}")
    if latency != max(plan.recursion):
        errors += 1
        print("FAIL pivot latency")
    print("PASS" if errors == 0 else f"FAIL {errors} groups differ")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
