#!/usr/bin/env python3
# ============================================================================
# pimc_model.py  Slot-level reference model of the canceller
# ============================================================================

import argparse
import sys
from bisect import bisect_right
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import pimc_arith as arith  # noqa: E402

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

MIN_SPACING      = 12
START_OFFSET     = 2
LOOKUP_WINDOW    = 1
HISTORY_DEPTH    = 32
TAPS             = 4
REFILL           = 4
BLOCK_SAMPLES    = 64
ACTIVATION_SLOTS = 734
OVERRUN_LIMIT    = 255

CONTROL      = 0x00
DELAY        = 0x01
INIT         = 0x02
STATUS       = 0x03
BLOCK_CYCLES = 0x04
WEIGHT_FIRST = 0x20
WEIGHT_LAST  = 0x37

INIT_RESET = 0x00010000

FLAG_WRITE      = 0x01
FLAG_COMPARE    = 0x02
FLAG_MASK       = 0x04
FLAG_WAIT       = 0x08
FLAG_CORE_RESET = 0x10
FLAG_PORT_RESET = 0x20

# Pauses are modelled as this many idle cycles. Only the order of events
# matters across a pause, and every pause is far longer than a slot.
PAUSE_CYCLES = 100000

ZERO = (0, 0)
ZERO_TERMS = (ZERO, ZERO, ZERO)

EMPTY, FILLING, FULL, ROTATING = "empty", "filling", "full", "rotating"


# ----------------------------------------------------------------------------
# Events
# ----------------------------------------------------------------------------

@dataclass
class Sample:
    gap: int
    i: int
    q: int


@dataclass
class Transmit:
    offset: int
    i: int
    q: int


@dataclass
class Operation:
    index: int
    flags: int
    address: int = 0
    upper: int = 0
    lower: int = 0

    @property
    def is_read(self):
        return not self.flags & (FLAG_WRITE | FLAG_WAIT | FLAG_CORE_RESET | FLAG_PORT_RESET)


@dataclass
class Buffer:
    state: str = EMPTY
    samples: list = field(default_factory=list)
    order: int = 0


@dataclass
class Rotation:
    buffer: int
    slots: int
    factor: arith.Factor
    weights: list


@dataclass
class Trace:
    outputs: list = field(default_factory=list)
    reads: dict = field(default_factory=dict)
    activations: list = field(default_factory=list)
    block_starts: list = field(default_factory=list)
    fills: list = field(default_factory=list)
    discards: list = field(default_factory=list)
    align_errors: list = field(default_factory=list)
    overruns: list = field(default_factory=list)
    output_index: list = field(default_factory=list)
    weight_history: list = field(default_factory=list)
    block_inputs: list = field(default_factory=list)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

class Pimc:

    def __init__(self):
        self.trace = Trace()
        self.core_reset()

    # Reset and restart

    def core_reset(self):
        self.cancel_en = False
        self.adapt_en = False
        self.delay = 0
        self.init = INIT_RESET
        self.activations = 0
        self.overruns = 0
        self.align_err = False
        self.idle = False
        self.active = [ZERO] * arith.ROWS
        self.factor = arith.Factor.initial(self.init)
        self.buffers = [Buffer(), Buffer()]
        self.rotation = None
        self.filling = None
        self.last_filled = None
        self.fill_order = 0
        self.waiting_arm = False
        self.rx_base = None
        self.tx_base = [None, None]
        self.taps = [ZERO_TERMS] * TAPS
        self.refill = 0
        self.last_accepted = None

    def restart(self, sample):
        self.rotation = None
        for number, buffer in enumerate(self.buffers):
            if buffer.state != EMPTY:
                self.trace.discards.append((sample, number, "restart"))
            buffer.state = EMPTY
            buffer.samples = []
        self.filling = None
        self.last_filled = None
        self.factor = arith.Factor.initial(self.init)

    def clear_history(self):
        self.taps = [ZERO_TERMS] * TAPS
        self.refill = 0

    def discard_filling(self, sample, cause):
        if self.filling is not None:
            self.trace.discards.append((sample, self.filling, cause))
            self.buffers[self.filling].state = EMPTY
            self.buffers[self.filling].samples = []
            self.filling = None

    def discard_full(self, sample, cause):
        for number, buffer in enumerate(self.buffers):
            if buffer.state == FULL:
                self.trace.discards.append((sample, number, cause))
                buffer.state = EMPTY
                buffer.samples = []

    # Register port

    def status(self):
        return (self.activations & 0xFFFF
                | self.overruns << 16
                | int(self.align_err) << 24
                | int(self.rotation is not None) << 25
                | int(self.idle) << 26)

    def read(self, address):
        if address == CONTROL:
            return int(self.cancel_en) | int(self.adapt_en) << 1
        if address == DELAY:
            return self.delay
        if address == INIT:
            return self.init
        if address == STATUS:
            return self.status()
        if WEIGHT_FIRST <= address <= WEIGHT_LAST:
            weight = self.active[(address - WEIGHT_FIRST) >> 1]
            return weight[(address - WEIGHT_FIRST) & 1] & 0xFFFFFFFF
        return 0

    def write(self, address, data, sample):
        if address == CONTROL:
            cancel = bool(data & 1)
            adapt = bool(data & 2)
            if data & 4:
                self.restart(sample)
            if self.cancel_en and not cancel:
                self.rx_base = None
                self.tx_base = [None, None]
                self.waiting_arm = False
                self.discard_filling(sample, "cancel_en")
            if cancel and not self.cancel_en:
                self.waiting_arm = True
            if self.adapt_en and not adapt:
                self.discard_filling(sample, "adapt_en")
                self.discard_full(sample, "adapt_en")
            self.cancel_en = cancel
            self.adapt_en = adapt
        elif address == DELAY:
            self.delay = data & 0xF
            self.clear_history()
            self.discard_filling(sample, "delay")
        elif address == INIT:
            self.init = data & 0x7FFFFF
        elif address == STATUS:
            if data >> 24 & 1:
                self.align_err = False
            if data >> 16 & 1:
                self.overruns = 0

    def operate(self, operation, sample):
        if operation.flags & FLAG_CORE_RESET:
            self.core_reset()
        elif operation.flags & (FLAG_WAIT | FLAG_PORT_RESET):
            pass
        elif operation.flags & FLAG_WRITE:
            self.write(operation.address, operation.upper, sample)
        else:
            return self.read(operation.address)
        return None

    # Real-time path

    def newest_terms(self, number, time, tx_times, tx_values):
        pair = []
        late = False
        for carrier in range(2):
            wanted = number - self.delay
            if wanted < 0:
                return ZERO_TERMS, False
            base = self.tx_base[carrier]
            delivered = bisect_right(tx_times[carrier], time + LOOKUP_WINDOW) - base
            if wanted >= delivered or wanted < delivered - HISTORY_DEPTH:
                late = True
                continue
            pair.append(tx_values[carrier][base + wanted])
        if late:
            return ZERO_TERMS, True
        return arith.product_terms(pair[0], pair[1]), False

    def basis(self):
        return [self.taps[k][m] for k in range(TAPS) for m in range(3)]

    # Adaptation events at a slot boundary

    def slot_events(self, sample, phi, rx):
        if self.rotation is not None:
            self.rotation.slots += 1
            if self.rotation.slots == ACTIVATION_SLOTS:
                self.active = list(self.rotation.weights)
                self.factor = self.rotation.factor
                self.buffers[self.rotation.buffer].state = EMPTY
                self.buffers[self.rotation.buffer].samples = []
                self.activations = (self.activations + 1) & 0xFFFF
                self.trace.activations.append((sample, self.rotation.buffer))
                self.trace.weight_history.append((sample, list(self.active), self.factor))
                self.rotation = None

        full = [b for b in range(2) if self.buffers[b].state == FULL]
        if self.rotation is None and self.adapt_en and full:
            chosen = min(full, key=lambda b: self.buffers[b].order)
            buffer = self.buffers[chosen]
            buffer.state = ROTATING
            factor = self.factor.copy()
            for terms, received in buffer.samples:
                arith.qr_update(factor, arith.row_input(terms, received))
            self.rotation = Rotation(chosen, 0, factor, arith.back_substitute(factor))
            self.trace.block_starts.append((sample, chosen))
            self.trace.block_inputs.append(list(buffer.samples))

        if self.filling is not None:
            buffer = self.buffers[self.filling]
            buffer.samples.append((phi, rx))
            if len(buffer.samples) == BLOCK_SAMPLES:
                buffer.state = FULL
                buffer.order = self.fill_order
                self.fill_order += 1
                self.last_filled = self.filling
                self.filling = None
            return

        following = 0 if self.last_filled is None else self.last_filled ^ 1
        if (self.cancel_en and self.adapt_en
                and self.buffers[following].state == EMPTY
                and self.refill >= REFILL
                and any(term != ZERO for term in phi)):
            buffer = self.buffers[following]
            buffer.state = FILLING
            buffer.samples = [(phi, rx)]
            self.filling = following
            self.trace.fills.append((sample, following))

    # Received valid

    def receive(self, sample, time, rx, tx_times, tx_values):
        if self.last_accepted is not None and time - self.last_accepted < MIN_SPACING:
            self.overruns = min(OVERRUN_LIMIT, self.overruns + 1)
            self.trace.overruns.append(sample)
            self.clear_history()
            self.discard_filling(sample, "overrun")
            return None
        self.last_accepted = time

        terms = ZERO_TERMS
        arming = self.cancel_en and self.waiting_arm
        if arming:
            self.waiting_arm = False
            self.rx_base = sample + 1
            start = time + START_OFFSET
            self.tx_base = [bisect_right(tx_times[c], start) for c in range(2)]
            self.clear_history()
        elif self.rx_base is not None:
            terms, late = self.newest_terms(sample - self.rx_base, time, tx_times, tx_values)
            if late:
                self.align_err = True
                self.trace.align_errors.append(sample)

        # The start point follows the arming slot, so the arming sample does
        # not count towards the refill.
        self.taps = [terms] + self.taps[:TAPS - 1]
        if not arming:
            self.refill += 1
        phi = self.basis()
        self.idle = all(term == ZERO for term in phi)

        self.slot_events(sample, phi, rx)

        if self.cancel_en:
            return arith.filter_output(rx, self.active, phi)
        return rx


# ----------------------------------------------------------------------------
# Run over an event list
# ----------------------------------------------------------------------------

def schedule(received, transmit, operations):
    paused = {operation.index for operation in operations}
    times = []
    now = 0
    for sample, entry in enumerate(received):
        if sample in paused:
            now += PAUSE_CYCLES
        now += entry.gap
        times.append(now)
    tx_times = [[times[k] + stream[k].offset for k in range(len(received))]
                for stream in transmit]
    return times, tx_times


def run(received, transmit1, transmit2, operations, block=None):
    transmit = (transmit1, transmit2)
    times, tx_times = schedule(received, transmit, operations)
    for stream in tx_times:
        for k in range(1, len(stream)):
            if stream[k] <= stream[k - 1]:
                raise ValueError(f"transmit arrivals not increasing at sample {k}")
    tx_values = [[(t.i, t.q) for t in stream] for stream in transmit]

    model = block if block is not None else Pimc()
    trace = model.trace
    pending = sorted(range(len(operations)), key=lambda k: operations[k].index)
    cursor = 0
    for sample in range(len(received) + 1):
        while cursor < len(pending) and operations[pending[cursor]].index == sample:
            position = pending[cursor]
            value = model.operate(operations[position], sample)
            if value is not None:
                trace.reads[position] = value
            cursor += 1
        if sample == len(received):
            break
        entry = received[sample]
        out = model.receive(sample, times[sample], (entry.i, entry.q), tx_times, tx_values)
        if out is not None:
            trace.outputs.append(out)
            trace.output_index.append(sample)
    return model, trace


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

def read_hex(path, digits):
    words = [int(line, 16) for line in Path(path).read_text().split()]
    if not words or words[-1] != (1 << (4 * digits)) - 1:
        raise ValueError(f"{path} has no sentinel line")
    return words[:-1]


def write_hex(path, words, digits):
    lines = [f"{word:0{digits}x}" for word in words]
    lines.append("f" * digits)
    Path(path).write_text("\n".join(lines) + "\n")


def pack_sample(high, i, q):
    return (high & 0xFFFF) << 48 | (i & 0xFFFF) << 16 | (q & 0xFFFF)


def pack_output(value):
    return (value[0] & 0xFFFF) << 16 | (value[1] & 0xFFFF)


def pack_operation(operation):
    return (operation.index << 80 | operation.flags << 72 | operation.address << 64
            | (operation.upper & 0xFFFFFFFF) << 32 | (operation.lower & 0xFFFFFFFF))


def load_case(directory):
    directory = Path(directory)
    received = [Sample(signed(w >> 48, 16), signed(w >> 16, 16), signed(w, 16))
                for w in read_hex(directory / "rx.hex", 16)]
    transmit = [[Transmit(signed(w >> 48, 16), signed(w >> 16, 16), signed(w, 16))
                 for w in read_hex(directory / f"tx{c}.hex", 16)] for c in (1, 2)]
    operations = [Operation(w >> 80 & 0xFFFF, w >> 72 & 0xFF, w >> 64 & 0xFF,
                            w >> 32 & 0xFFFFFFFF, w & 0xFFFFFFFF)
                  for w in read_hex(directory / "ops.hex", 24)]
    outputs = read_hex(directory / "out.hex", 8)
    return received, transmit[0], transmit[1], operations, outputs


def check_case(directory):
    received, transmit1, transmit2, operations, outputs = load_case(directory)
    _, trace = run(received, transmit1, transmit2, operations)
    errors = []
    produced = [pack_output(value) for value in trace.outputs]
    if len(produced) != len(outputs):
        errors.append(f"{len(produced)} outputs modelled, out.hex holds {len(outputs)}")
    for k, (model_word, file_word) in enumerate(zip(produced, outputs)):
        if model_word != file_word:
            errors.append(f"output {k}: model {model_word:08x}, out.hex {file_word:08x}")
            break
    for position, operation in enumerate(operations):
        if operation.is_read and operation.flags & FLAG_COMPARE:
            value = trace.reads[position]
            if (value ^ operation.lower) & operation.upper:
                errors.append(f"operation {position} at sample {operation.index}: "
                              f"model {value:08x}, ops.hex {operation.lower:08x} "
                              f"under {operation.upper:08x}")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Check a vector directory against the model.")
    parser.add_argument("directories", nargs="+")
    arguments = parser.parse_args()
    failed = False
    for directory in arguments.directories:
        errors = check_case(directory)
        print(f"{directory}: {'PASS' if not errors else 'FAIL'}")
        for line in errors:
            print(f"  {line}")
        failed |= bool(errors)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
