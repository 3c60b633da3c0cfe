#!/usr/bin/env python3
# ============================================================================
# gen_datapath_cases.py  Vectors for the datapath unit testbench
# ============================================================================

import argparse
import random
import sys
from bisect import bisect_right
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import pimc_arith as arith  # noqa: E402

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

SPACING       = 12
START_OFFSET  = 2
LOOKUP_WINDOW = 1
DEPTH         = 32
TAPS          = 4
BLOCK         = 64
HOLD_SLOTS    = 100
PAUSE_CYCLES  = 100000

# Control words: [63:48] sample index, [47:44] kind, [43:40] weight index,
# [39:0] value. Every kind but ACTIVATE_TICK is done in a pause before the
# received valid of that index.
CANCEL        = 1
ADAPT         = 2
DELAY         = 3
SHADOW        = 4
ACTIVATE_TICK = 5
ACTIVATE      = 6
DISCARD       = 7

ZERO_TERMS = ((0, 0), (0, 0), (0, 0))


@dataclass
class Control:
    index: int
    kind: int
    weight: int = 0
    value: int = 0


@dataclass
class Case:
    gaps: list = field(default_factory=list)
    rx: list = field(default_factory=list)
    offsets: tuple = (None, None)
    tx: tuple = (None, None)
    controls: list = field(default_factory=list)


# ----------------------------------------------------------------------------
# Slot model of the input stage, product array, filter and capture unit
# ----------------------------------------------------------------------------

class Buffer:

    def __init__(self):
        self.state = "empty"
        self.samples = []
        self.order = 0


class Datapath:

    def __init__(self, case):
        self.case = case
        self.cancel = False
        self.adapt = False
        self.delay = 0
        self.shadow = [(0, 0)] * 12
        self.active = [(0, 0)] * 12
        self.waiting_arm = False
        self.arm_time = None
        self.rx_base = None
        self.tx_base = [0, 0]
        self.taps = [ZERO_TERMS] * TAPS
        self.refill = 0
        self.last_accepted = None
        self.buffers = [Buffer(), Buffer()]
        self.filling = None
        self.last_filled = None
        self.fill_order = 0
        self.held = None
        self.held_slots = 0
        self.outputs = []
        self.blocks = []
        self.align_errors = 0
        self.overruns = 0

    def clear_history(self):
        self.taps = [ZERO_TERMS] * TAPS
        self.refill = 0

    def discard_filling(self):
        if self.filling is not None:
            self.buffers[self.filling].state = "empty"
            self.buffers[self.filling].samples = []
            self.filling = None

    def discard_full(self):
        for buffer in self.buffers:
            if buffer.state == "full":
                buffer.state = "empty"
                buffer.samples = []

    def control(self, item):
        if item.kind == CANCEL:
            if self.cancel and not item.value:
                self.rx_base = None
                self.arm_time = None
                self.waiting_arm = False
                self.discard_filling()
            if item.value and not self.cancel:
                self.waiting_arm = True
            self.cancel = bool(item.value)
        elif item.kind == ADAPT:
            if self.adapt and not item.value:
                self.discard_filling()
                self.discard_full()
            self.adapt = bool(item.value)
        elif item.kind == DELAY:
            self.delay = item.value
            self.clear_history()
            self.discard_filling()
        elif item.kind == SHADOW:
            self.shadow[item.weight] = (signed(item.value >> 20, 20), signed(item.value, 20))
        elif item.kind == ACTIVATE:
            self.active = list(self.shadow)
        elif item.kind == DISCARD:
            for buffer in self.buffers:
                buffer.state = "empty"
                buffer.samples = []
            self.filling = None
            self.last_filled = None
            self.held = None

    def number(self, sample, times):
        if self.rx_base is None and self.arm_time is not None and times[sample] > self.arm_time + START_OFFSET:
            self.rx_base = sample
        if self.rx_base is None:
            return None
        return sample - self.rx_base

    def newest_terms(self, number, time, tx_times):
        wanted = number - self.delay
        if wanted < 0:
            return ZERO_TERMS
        pair = []
        for carrier in range(2):
            delivered = bisect_right(tx_times[carrier], time + LOOKUP_WINDOW) - self.tx_base[carrier]
            if wanted >= delivered or wanted < delivered - DEPTH:
                self.align_errors += 1
                return ZERO_TERMS
            pair.append(self.case.tx[carrier][self.tx_base[carrier] + wanted])
        return arith.product_terms(pair[0], pair[1])

    def array_events(self, sample):
        if self.held is not None:
            self.held_slots += 1
            if self.held_slots == HOLD_SLOTS:
                self.buffers[self.held].state = "empty"
                self.buffers[self.held].samples = []
                self.held = None
        full = [b for b in range(2) if self.buffers[b].state == "full"]
        if self.held is None and self.adapt and full:
            chosen = min(full, key=lambda b: self.buffers[b].order)
            self.buffers[chosen].state = "rotation"
            self.blocks.append(list(self.buffers[chosen].samples))
            self.held = chosen
            self.held_slots = 0

    def capture(self, phi, rx, taps):
        if self.filling is not None:
            buffer = self.buffers[self.filling]
            buffer.samples.append((taps, rx))
            if len(buffer.samples) == BLOCK:
                buffer.state = "full"
                buffer.order = self.fill_order
                self.fill_order += 1
                self.last_filled = self.filling
                self.filling = None
            return
        following = 0 if self.last_filled is None else self.last_filled ^ 1
        if (self.cancel and self.adapt and self.buffers[following].state == "empty"
                and self.refill >= TAPS and any(term != (0, 0) for term in phi)):
            self.buffers[following].state = "filling"
            self.buffers[following].samples = [(taps, rx)]
            self.filling = following

    def run(self, times, tx_times):
        ticks = {c.index for c in self.case.controls if c.kind == ACTIVATE_TICK}
        for sample, time in enumerate(times):
            for item in self.case.controls:
                if item.index == sample and item.kind != ACTIVATE_TICK:
                    self.control(item)
            number = self.number(sample, times)
            if self.last_accepted is not None and time - self.last_accepted < SPACING:
                self.overruns += 1
                self.clear_history()
                self.discard_filling()
                continue
            self.last_accepted = time
            if sample in ticks:
                self.active = list(self.shadow)

            terms = ZERO_TERMS
            arming = self.cancel and self.waiting_arm
            if arming:
                self.waiting_arm = False
                self.arm_time = time
                self.rx_base = None
                start = time + START_OFFSET
                self.tx_base = [bisect_right(tx_times[c], start) for c in range(2)]
                self.clear_history()
            elif number is not None:
                terms = self.newest_terms(number, time, tx_times)

            self.taps = [terms] + self.taps[:TAPS - 1]
            if not arming:
                self.refill += 1
            phi = [self.taps[k][m] for k in range(TAPS) for m in range(3)]
            idle = all(term == (0, 0) for term in phi)
            rx = self.case.rx[sample]

            self.array_events(sample)
            self.capture(phi, rx, list(self.taps))

            if number is not None:
                out = arith.filter_output(rx, self.active, phi)
            else:
                out = rx
            self.outputs.append((out, idle))


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def schedule(case):
    pauses = {c.index for c in case.controls if c.kind != ACTIVATE_TICK}
    times = []
    now = 0
    for sample, gap in enumerate(case.gaps):
        if sample in pauses:
            now += PAUSE_CYCLES
        now += gap
        times.append(now)
    tx_times = [[times[k] + case.offsets[c][k] for k in range(len(times))] for c in range(2)]
    for stream in tx_times:
        for k in range(1, len(stream)):
            if stream[k] <= stream[k - 1]:
                raise ValueError(f"transmit arrivals not increasing at sample {k}")
    return times, tx_times


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def random_sample(rng, amplitude):
    return (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))


def random_weight(rng, amplitude):
    return (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))


def weight_word(weight):
    return (weight[0] & 0xFFFFF) << 20 | (weight[1] & 0xFFFFF)


def load_weights(case, rng, index, amplitude):
    for k in range(12):
        case.controls.append(Control(index, SHADOW, k, weight_word(random_weight(rng, amplitude))))


def offsets(rng, count, low, high, late=()):
    # A slowly drifting arrival phase, kept strictly increasing by the
    # caller's gaps of at least 12 cycles.
    result = []
    phase = rng.randint(low, high)
    for k in range(count):
        if rng.random() < 0.2:
            phase = min(high, max(low, phase + rng.choice((-1, 1))))
        result.append(phase)
    for k, value in late:
        result[k] = value
    return result


def main_case(rng):
    count = 420
    case = Case()
    case.gaps = [rng.randint(12, 14) for _ in range(count)]
    case.gaps[0] = 20
    for k in range(100, 140):
        case.gaps[k] = 12
    case.gaps[150] = 12
    case.gaps[151] = 12
    case.gaps[200] = 5
    for k in (160, 260, 330, 350, 380):
        case.gaps[k] = 20

    case.rx = [random_sample(rng, 30000) for _ in range(count)]
    x1 = [random_sample(rng, 20000) for _ in range(count)]
    x2 = [random_sample(rng, 20000) for _ in range(count)]
    for k in range(60, 75):
        x2[k] = (0, 0)
    for k in range(230, 236):
        x1[k] = (32767, -32768)
        x2[k] = (-32768, 32767)
    case.tx = (x1, x2)

    first = offsets(rng, count, -9, 1)
    second = offsets(rng, count, -9, 1)
    for k in range(260, 330):
        first[k] = 1
        second[k] = 1
    case.offsets = (first, second)

    load_weights(case, rng, 0, 1 << 13)
    case.controls += [
        Control(0, ACTIVATE),
        Control(0, DELAY, value=3),
        Control(0, ADAPT, value=1),
        Control(0, CANCEL, value=1),
    ]
    load_weights(case, rng, 140, 1 << 15)
    case.controls.append(Control(151, ACTIVATE_TICK))
    case.controls.append(Control(160, ADAPT, value=0))
    case.controls.append(Control(160, ADAPT, value=1))
    case.controls.append(Control(260, DELAY, value=0))
    case.controls.append(Control(330, CANCEL, value=0))
    case.controls.append(Control(350, CANCEL, value=1))
    case.controls.append(Control(380, DISCARD))
    return case


def late_case(rng):
    count = 300
    case = Case()
    case.gaps = [rng.randint(12, 13) for _ in range(count)]
    case.gaps[0] = 20
    case.gaps[150] = 20
    case.gaps[220] = 20
    case.gaps[221] = 12
    case.rx = [random_sample(rng, 20000) for _ in range(count)]
    case.tx = ([random_sample(rng, 25000) for _ in range(count)],
               [random_sample(rng, 25000) for _ in range(count)])

    # One cycle late is the last arrival that is still paired. Two and
    # three cycles late are alignment errors. Around the arming sample 220
    # one carrier arrives on the start point and the other one cycle after.
    late = [(k, 3) for k in (40, 41, 90)] + [(k, 2) for k in (120, 200, 220)]
    first = [1] * count
    second = offsets(rng, count, -9, 1, late=[(40, 2), (170, 3), (220, 1), (221, -9)])
    for k, value in late:
        first[k] = value
    for k in range(1, count):
        for stream in (first, second):
            if stream[k] + case.gaps[k] <= stream[k - 1]:
                stream[k] = stream[k - 1] - case.gaps[k] + 1
    case.offsets = (first, second)

    load_weights(case, rng, 0, 1 << 14)
    case.controls += [
        Control(0, ACTIVATE),
        Control(0, DELAY, value=0),
        Control(0, ADAPT, value=1),
        Control(0, CANCEL, value=1),
        Control(150, DELAY, value=15),
        Control(220, CANCEL, value=0),
        Control(220, CANCEL, value=1),
    ]
    return case


CASES = {"main": main_case, "late": late_case}


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_hex(path, words, digits):
    lines = [f"{word:0{digits}x}" for word in words]
    lines.append("f" * digits)
    Path(path).write_text("\n".join(lines) + "\n")


def term_word(terms):
    word = 0
    for position, (re, im) in enumerate(terms):
        word |= ((re & 0x3FFFF) << 18 | (im & 0x3FFFF)) << (36 * position)
    return word


def write_case(directory, case):
    directory.mkdir(parents=True, exist_ok=True)
    times, tx_times = schedule(case)
    model = Datapath(case)
    model.run(times, tx_times)

    write_hex(directory / "rx.hex",
              [(g & 0xFFFF) << 48 | (i & 0xFFFF) << 16 | (q & 0xFFFF)
               for g, (i, q) in zip(case.gaps, case.rx)], 16)
    for carrier in range(2):
        write_hex(directory / f"tx{carrier + 1}.hex",
                  [(o & 0xFFFF) << 48 | (i & 0xFFFF) << 16 | (q & 0xFFFF)
                   for o, (i, q) in zip(case.offsets[carrier], case.tx[carrier])], 16)
    write_hex(directory / "control.hex",
              [c.index << 48 | c.kind << 44 | c.weight << 40 | c.value for c in case.controls], 16)

    # out.hex: [32] idle, [31:16] I, [15:0] Q
    write_hex(directory / "out.hex",
              [int(idle) << 32 | (i & 0xFFFF) << 16 | (q & 0xFFFF)
               for (i, q), idle in model.outputs], 9)

    # capture.hex: for each block taken, 256 basis words and then 64
    # received samples in the low 32 bits
    words = []
    for block in model.blocks:
        for taps, _ in block:
            words += [term_word(taps[k]) for k in range(TAPS)]
        for _, (i, q) in block:
            words.append((i & 0xFFFF) << 16 | (q & 0xFFFF))
    write_hex(directory / "capture.hex", words, 32)

    # counts.hex: outputs, alignment errors, overruns, blocks
    counts = [len(model.outputs), model.align_errors, model.overruns, len(model.blocks)]
    write_hex(directory / "counts.hex", counts, 8)
    return counts


def main():
    parser = argparse.ArgumentParser(description="Write the datapath unit test vectors.")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases" / "datapath"))
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    for name, builder in CASES.items():
        rng = random.Random(f"{arguments.seed}-{name}")
        counts = write_case(Path(arguments.out) / name, builder(rng))
        print(f"{name}: {counts[0]} outputs, {counts[1]} alignment errors, "
              f"{counts[2]} overruns, {counts[3]} blocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
