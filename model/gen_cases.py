#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  Writes the testbench vector runs from the model
# ============================================================================

import argparse
import cmath
import math
import os
import random
import sys
from pathlib import Path

# One BLAS thread is plenty for these sizes and keeps the run reproducible
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import pimc_arith as arith  # noqa: E402
import pimc_model as model  # noqa: E402
from pimc_model import (BLOCK_CYCLES, BLOCK_SAMPLES, CONTROL, DELAY, INIT,  # noqa: E402
                        STATUS, WEIGHT_FIRST, Operation)

CASES = ROOT / "tests" / "cases"

# ----------------------------------------------------------------------------
# Scenario
# ----------------------------------------------------------------------------

SAMPLE_RATE_MHZ = 61.44
CARRIER_DBFS    = -14.0
NOISE_DBFS      = -60.0
TONES           = 40
PEAK            = 0.97

# Carrier centre and width in MHz
CARRIER_BANDS = ((-9.0, 9.0), (11.0, 9.0))

# True intermodulation coefficients, basis term 3k + m for tap k and term m
# (t3, t5a, t5b), as magnitude and phase in degrees
TRUE_COEFFICIENTS = (
    (0.90, 40), (1.50, -70), (1.20, 130),
    (0.35, -20), (0.60, 80), (0.50, -150),
    (0.15, 100), (0.30, 10), (0.25, -60),
    (0.08, -120), (0.15, 170), (0.10, 30),
)

ENABLE      = 0x1
ADAPT       = 0x2
RESTART     = 0x4
STATUS_MASK = 0x07FFFFFF
ALL_BITS    = 0xFFFFFFFF
READ_FLAGS  = model.FLAG_COMPARE | model.FLAG_MASK

# 100 ns at 800 MHz
CORE_RESET_CYCLES = 80


def true_weights():
    return np.array([cmath.rect(magnitude, math.radians(phase))
                     for magnitude, phase in TRUE_COEFFICIENTS])


def quantize(values, bits=15):
    scaled = np.round(np.asarray(values) * (1 << bits))
    top = (1 << bits) - 1
    real = np.clip(scaled.real, -top - 1, top).astype(np.int64)
    imag = np.clip(scaled.imag, -top - 1, top).astype(np.int64)
    return real, imag


def carrier(rng, count, centre, width):
    frequencies = (centre + width * (rng.random(TONES) - 0.5)) / SAMPLE_RATE_MHZ
    phases = 2 * np.pi * rng.random(TONES)
    index = np.arange(count)[:, None]
    signal = np.exp(1j * (2 * np.pi * frequencies[None, :] * index + phases[None, :])).sum(axis=1)
    signal *= 10 ** (CARRIER_DBFS / 20) / np.sqrt(np.mean(np.abs(signal) ** 2))
    magnitude = np.abs(signal)
    over = magnitude > PEAK
    signal[over] *= PEAK / magnitude[over]
    return signal


def basis_float(x1, x2, delay):
    count = len(x1)
    newest = np.zeros((count, 3), dtype=complex)
    shifted1 = np.zeros(count, dtype=complex)
    shifted2 = np.zeros(count, dtype=complex)
    shifted1[delay:] = x1[:count - delay]
    shifted2[delay:] = x2[:count - delay]
    t3 = shifted1 ** 2 * np.conj(shifted2)
    newest[:, 0] = t3
    newest[:, 1] = 4 * t3 * np.abs(shifted1) ** 2
    newest[:, 2] = 4 * t3 * np.abs(shifted2) ** 2
    phi = np.zeros((count, 12), dtype=complex)
    for tap in range(4):
        phi[tap:, 3 * tap:3 * tap + 3] = newest[:count - tap]
    return phi


# ----------------------------------------------------------------------------
# Run plan
# ----------------------------------------------------------------------------

class Plan:

    def __init__(self, name, seed, count, delay=3, burst=None):
        self.name = name
        self.seed = seed
        self.count = count
        self.delay = delay
        self.rng = random.Random(seed)
        generator = np.random.default_rng(seed)

        self.tx = [carrier(generator, count, centre, width)
                   for centre, width in CARRIER_BANDS]
        noise = generator.standard_normal(count) + 1j * generator.standard_normal(count)
        self.noise = noise * 10 ** (NOISE_DBFS / 20) / np.sqrt(2)

        self.gaps = [self.rng.choice((12, 13, 13, 13, 14, 14)) for _ in range(count)]
        self.gaps[0] = 20
        if burst is not None:
            for k in range(*burst):
                self.gaps[k] = 12

        self.offsets = []
        for _ in range(2):
            phase = self.rng.random() * 11
            drift = 0.15 + 0.3 * self.rng.random()
            self.offsets.append([-9 + int((phase + k * drift) % 11) for k in range(count)])

        self.init = model.INIT_RESET
        self.coefficients = true_weights()
        self.tx_override = [{}, {}]
        self.rx_override = {}
        self.operations = []
        self.notes = []

    # Stream edits

    def mute(self, carriers, first, last):
        for c in carriers:
            for k in range(first, last):
                self.tx_override[c][k] = (0, 0)

    def set_transmit(self, c, k, value):
        self.tx_override[c][k] = value

    def set_received(self, k, value):
        self.rx_override[k] = value

    def overrun(self, k, gaps):
        # Received valids k, k + 1, ... arrive after the given gaps, all less
        # than 12 cycles after valid k - 1, and the next valid is accepted.
        total = 0
        for step, gap in enumerate(gaps):
            self.gaps[k + step] = gap
            total += gap
        following = k + len(gaps)
        self.gaps[following] = 12 - total + self.rng.randint(0, 2)
        for j in range(k - 1, following + 1):
            for c in range(2):
                self.offsets[c][j] = -9

    def late(self, c, first, last, offset):
        for k in range(first, last):
            self.offsets[c][k] = offset

    def misarm(self, index):
        # Arm at valid index and follow it with an overrun whose transmit
        # samples arrive before the start point. Both carriers are then
        # numbered one behind the received stream until the next arming.
        self.write(index, CONTROL, ADAPT)
        self.write(index, CONTROL, ENABLE | ADAPT)
        self.overrun(index + 1, [5])

    # Register operations

    def write(self, index, address, data):
        self.operations.append(Operation(index, model.FLAG_WRITE, address, data & ALL_BITS, 0))

    def read(self, index, address, mask=ALL_BITS):
        flags = READ_FLAGS if mask else 0
        self.operations.append(Operation(index, flags, address, mask, 0))

    def read_status(self, index):
        self.read(index, STATUS, STATUS_MASK)

    def read_weights(self, index):
        for k in range(24):
            self.read(index, WEIGHT_FIRST + k)

    def special(self, index, flags, value):
        self.operations.append(Operation(index, flags, 0, value, 0))

    # Streams

    def streams(self):
        x = []
        for c in range(2):
            real, imag = quantize(self.tx[c])
            values = list(zip(real.tolist(), imag.tolist()))
            for k, value in self.tx_override[c].items():
                values[k] = value
            x.append(values)

        floats = [np.array([complex(i, q) for i, q in x[c]]) / (1 << 15) for c in range(2)]
        self.phi = basis_float(floats[0], floats[1], self.delay)
        self.pim = self.phi @ self.coefficients
        real, imag = quantize(self.pim + self.noise)
        rx = list(zip(real.tolist(), imag.tolist()))
        for k, value in self.rx_override.items():
            rx[k] = value

        # A late stretch is followed by offsets raised just enough to keep
        # every stream's arrivals increasing.
        offsets = [list(stream) for stream in self.offsets]
        for stream in offsets:
            for k in range(1, self.count):
                stream[k] = max(stream[k], stream[k - 1] - self.gaps[k] + 1)

        received = [model.Sample(self.gaps[k], rx[k][0], rx[k][1]) for k in range(self.count)]
        transmit = [[model.Transmit(offsets[c][k], x[c][k][0], x[c][k][1])
                     for k in range(self.count)] for c in range(2)]
        return received, transmit[0], transmit[1]

    def run(self):
        received, transmit1, transmit2 = self.streams()
        operations = sorted(self.operations, key=lambda op: op.index)
        return model.run(received, transmit1, transmit2, operations)

    def activations(self):
        _, trace = self.run()
        return [sample for sample, _ in trace.activations]


class Joined:

    # Plans replayed one after the other in a single run, each after a core
    # reset of the minimum length, so that every part starts from reset.

    def __init__(self, name, parts):
        self.name = name
        self.parts = parts
        self.seed = parts[0].seed
        self.notes = [note for part in parts for note in part.notes]
        self.starts = []
        start = 0
        for part in parts:
            self.starts.append(start)
            start += part.count
        self.count = start

    @property
    def operations(self):
        operations = []
        for start, part in zip(self.starts, self.parts):
            if start:
                operations.append(Operation(start, model.FLAG_CORE_RESET, 0, CORE_RESET_CYCLES, 0))
            operations += [Operation(op.index + start, op.flags, op.address, op.upper, op.lower)
                           for op in part.operations]
        return operations

    def streams(self):
        joined = ([], [], [])
        for part in self.parts:
            for stream, events in zip(joined, part.streams()):
                stream.extend(events)
        return joined

    def set_received(self, k, value):
        for start, part in reversed(list(zip(self.starts, self.parts))):
            if k >= start:
                part.set_received(k - start, value)
                return


# ----------------------------------------------------------------------------
# Checks on the event list
# ----------------------------------------------------------------------------

def check_streams(plan, received, transmit, operations):
    paused = {op.index for op in operations}
    times, tx_times = model.schedule(received, transmit, operations)
    last_accepted = None
    arrivals = [set(stream) for stream in tx_times]
    for k, entry in enumerate(received):
        if not 1 <= entry.gap < 0xFFFF:
            raise ValueError(f"{plan.name}: gap {entry.gap} at sample {k}")
        for c in range(2):
            if not -9 <= transmit[c][k].offset <= 1:
                raise ValueError(f"{plan.name}: offset out of range at sample {k}")
            if k in paused and entry.gap + transmit[c][k].offset < 1:
                raise ValueError(f"{plan.name}: transmit {k} precedes the resume point")
        if k in paused and entry.gap < model.MIN_SPACING:
            raise ValueError(f"{plan.name}: pause before overrun sample {k}")
        accepted = last_accepted is None or times[k] - last_accepted >= model.MIN_SPACING
        if accepted:
            last_accepted = times[k]
            # A transmit valid two cycles after an accepted received valid
            # would meet both the start point and the lookup on the same edge.
            for c in range(2):
                if times[k] + 2 in arrivals[c]:
                    raise ValueError(f"{plan.name}: carrier {c + 1} arrives at cycle 2 "
                                     f"of sample {k}")


def estimated_cycles(received, operations):
    cycles = sum(entry.gap for entry in received) + 24
    pauses = {op.index for op in operations}
    cycles += len(pauses) * (24 + 200 + 64)
    for op in operations:
        if op.flags & model.FLAG_WAIT:
            cycles += op.upper
        elif op.flags & model.FLAG_CORE_RESET:
            cycles += op.upper + 200
        else:
            cycles += 80
    return cycles


# ----------------------------------------------------------------------------
# Rounding corners of the back-substitution
# ----------------------------------------------------------------------------

def rotate_logged(factor, x):
    # arith.qr_update that also returns the parameters of every row
    steps = []
    x = list(x)
    for i in range(arith.ROWS):
        r = factor.r_diag[i]
        q, factor.r_diag[i] = arith.rsqrt(arith.diag_input(r, x[i]))
        factor.q[i] = q
        _, c, cl, s, sl = arith.rotation_parameters(r, x[i], q)
        steps.append((c, cl, s, sl))
        for j in range(i + 1, arith.COLUMNS):
            factor.off[(i, j)], x[j] = arith.rotate_element(factor.off[(i, j)], x[j], c, cl, s, sl)
    return steps


def rounding_corners(factor):
    # Rows and parts whose sum ACC + 2^17 ends 1 to 4 LSB below a multiple
    # of 2^18, and where one more LSB of a also changes the weight
    weights = [(0, 0)] * arith.ROWS
    corners = []
    for i in range(arith.ROWS - 1, -1, -1):
        z = factor.off[(i, arith.ROWS)]
        sums = [z[0] << 16, z[1] << 16]
        for j in range(i + 1, arith.ROWS):
            r = factor.off[(i, j)]
            w = weights[j]
            sums[0] -= r[0] * w[0] - r[1] * w[1]
            sums[1] -= r[0] * w[1] + r[1] * w[0]
        a = [arith.narrow(v, 18, 24) for v in sums]
        q = factor.q[i]
        weights[i] = tuple(arith.narrow(q * v, 15, 20) for v in a)
        for part in range(2):
            below = -(sums[part] + (1 << 17)) % (1 << 18)
            if (1 <= below <= 4 and a[part] < (1 << 23) - 1
                    and arith.narrow(q * (a[part] + 1), 15, 20) != weights[i][part]):
                corners.append((i, part))
    return corners


def place_rounding_corner(plan, block, rows, part):
    # The received sample that ends the block is chosen so that the
    # back-substitution of one of the given rows meets a rounding corner.
    # The factor is rebuilt from the earlier blocks, so no restart may come
    # before this block.
    _, trace = plan.run()
    first = trace.fills[block][0]
    if (trace.fills[block][1] != trace.block_starts[block][1]
            or any(first <= k < first + BLOCK_SAMPLES for k in trace.overruns)):
        raise RuntimeError(f"{plan.name}: block {block} is not a plain capture")
    factor = arith.Factor.initial(plan.init)
    for inputs in trace.block_inputs[:block]:
        for terms, received in inputs:
            arith.qr_update(factor, arith.row_input(terms, received))
    inputs = trace.block_inputs[block]
    for terms, received in inputs[:-1]:
        arith.qr_update(factor, arith.row_input(terms, received))

    column = [factor.off[(i, arith.ROWS)] for i in range(arith.ROWS)]
    steps = rotate_logged(factor, arith.row_input(inputs[-1][0], (0, 0)))
    rng = random.Random(plan.seed + block)
    for _ in range(400000):
        y = (rng.randint(-16384, 16383), rng.randint(-16384, 16383))
        x = (y[0] << 7, y[1] << 7)
        for i, step in enumerate(steps):
            factor.off[(i, arith.ROWS)], x = arith.rotate_element(column[i], x, *step)
        if any(row in rows and p == part for row, p in rounding_corners(factor)):
            plan.set_received(first + BLOCK_SAMPLES - 1, y)
            return
    raise RuntimeError(f"{plan.name}: no rounding corner for block {block}")


# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------

def finish(plan, cases=CASES):
    # An output of all ones would read as a sentinel, so the received sample
    # behind it is moved by one LSB and the run is modelled again.
    for _ in range(20):
        received, transmit1, transmit2 = plan.streams()
        operations = sorted(plan.operations, key=lambda op: op.index)
        final, trace = model.run(received, transmit1, transmit2, operations)
        clashes = [trace.output_index[k] for k, value in enumerate(trace.outputs)
                   if model.pack_output(value) == 0xFFFFFFFF]
        if not clashes:
            break
        for k in clashes:
            i, q = received[k].i, received[k].q
            plan.set_received(k, (i + 1 if i < 32767 else i - 1, q))
    else:
        raise RuntimeError(f"{plan.name}: sentinel clash persists")

    check_streams(plan, received, (transmit1, transmit2), operations)

    for position, op in enumerate(operations):
        if op.is_read:
            op.lower = trace.reads[position] & op.upper if op.flags & model.FLAG_COMPARE else 0

    directory = Path(cases) / plan.name
    directory.mkdir(parents=True, exist_ok=True)
    model.write_hex(directory / "rx.hex",
                    [model.pack_sample(s.gap, s.i, s.q) for s in received], 16)
    for number, stream in ((1, transmit1), (2, transmit2)):
        model.write_hex(directory / f"tx{number}.hex",
                        [model.pack_sample(t.offset, t.i, t.q) for t in stream], 16)
    model.write_hex(directory / "ops.hex", [model.pack_operation(op) for op in operations], 24)
    model.write_hex(directory / "out.hex", [model.pack_output(v) for v in trace.outputs], 8)

    fills = [0, 0]
    for _, number in trace.fills:
        fills[number] += 1
    completed = [0, 0]
    for _, number in trace.block_starts:
        completed[number] += 1
    lines = [
        "# Written by model/gen_cases.py",
        f"run                 {plan.name}",
        f"seed                {plan.seed}",
        f"received_valids     {len(received)}",
        f"outputs             {len(trace.outputs)}",
        f"operations          {len(operations)}",
        f"estimated_cycles    {estimated_cycles(received, operations)}",
        f"overruns            {len(trace.overruns)}",
        f"alignment_errors    {len(trace.align_errors)}",
        f"buffer_fills        {fills[0]} {fills[1]}",
        f"blocks_started      {completed[0]} {completed[1]}",
        f"block_starts        {' '.join(str(s) for s, _ in trace.block_starts) or '-'}",
        f"activations         {' '.join(str(s) for s, _ in trace.activations) or '-'}",
        f"discards            {' '.join(f'{s}:{b}:{c}' for s, b, c in trace.discards) or '-'}",
        f"final_status        {final.status():08x}",
    ]
    lines += plan.notes
    (directory / "meta.txt").write_text("\n".join(lines) + "\n")
    return plan, trace, final


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def enable(plan, index):
    plan.write(index, DELAY, plan.delay)
    plan.write(index, CONTROL, ENABLE | ADAPT)


# The reset INIT of 1/64 holds the weakly excited fifth-order directions back
# for several blocks. INIT = 1/256 is the smallest value whose reciprocal
# still fits q, and the sustained run uses it.
SUSTAINED_INIT = 0x00004000


def plan_trace(plan):
    return plan.run()[1]


def reads_after_activations(plan):
    for sample in plan.activations():
        if sample + 1 <= plan.count:
            plan.read_status(sample + 1)
            plan.read_weights(sample + 1)


def full_load():
    plan = Plan("full_load", 101, 2300, delay=3, burst=(1000, 1300))
    plan.init = SUSTAINED_INIT
    plan.write(0, INIT, plan.init)
    plan.write(0, DELAY, plan.delay)
    plan.write(0, CONTROL, ENABLE | ADAPT | RESTART)
    plan.read(0, INIT)
    reads_after_activations(plan)
    plan.read_status(plan.count)
    return plan


def partial_load():
    plan = Plan("partial_load", 102, 1500, delay=3)
    enable(plan, 0)
    # Adaptation is cleared while the first block rotates, which discards the
    # second buffer, so the filter runs alone once the weights are active.
    plan.write(80, CONTROL, ENABLE)
    plan.read(80, CONTROL)
    first = plan.activations()[0]
    plan.read_status(first + 1)
    plan.read_weights(first + 1)
    plan.read_status(plan.count)
    plan.read_weights(plan.count)
    return plan


def idle():
    plan = Plan("idle", 103, 1500, delay=3)
    enable(plan, 0)
    # Adaptation is held off while the second buffer would fill, so that no
    # block is pending when the carriers are muted.
    plan.write(80, CONTROL, ENABLE)
    first = plan.activations()[0]
    plan.read_weights(first + 1)
    plan.write(first + 1, CONTROL, ENABLE | ADAPT)
    plan.mute((0, 1), first - 10, plan.count)
    plan.read_status(first + 1)
    plan.read_status(first + 20)
    plan.read_status(plan.count)
    return plan


def registers():
    plan = Plan("registers", 104, 1000, delay=0)
    addresses = [CONTROL, DELAY, INIT, STATUS, 0x05, 0x10, 0x1F] \
        + list(range(WEIGHT_FIRST, WEIGHT_FIRST + 24)) + [0x38, 0x80, 0xFF]
    for address in addresses:
        plan.read(0, address)
    plan.read(0, BLOCK_CYCLES)

    # Read-write fields and ignored bits
    plan.write(0, CONTROL, 0xFFFFFFF8)
    plan.read(0, CONTROL)
    plan.write(0, DELAY, 0xFFFFFFF5)
    plan.read(0, DELAY)
    plan.write(0, INIT, 0xFFFFFFFF)
    plan.read(0, INIT)
    plan.write(0, INIT, 0x00012345)
    plan.read(0, INIT)
    plan.write(0, INIT, model.INIT_RESET)

    # Read-only and unmapped writes
    for address in (BLOCK_CYCLES, WEIGHT_FIRST, WEIGHT_FIRST + 23, 0x05, 0x1F, 0x38, 0xFF):
        plan.write(0, address, 0xA5A5A5A5)
    for address in (CONTROL, DELAY, INIT, WEIGHT_FIRST, WEIGHT_FIRST + 23, 0x05, 0x38, 0xFF):
        plan.read(0, address)
    plan.read_status(0)

    plan.write(0, DELAY, plan.delay)
    plan.write(0, CONTROL, ENABLE | ADAPT | RESTART)
    plan.read(0, CONTROL)

    # Overrun and alignment error for the clear-on-write bits
    plan.overrun(40, [6])
    plan.overrun(60, [4, 5])
    plan.misarm(100)
    plan.read_status(110)
    plan.write(110, CONTROL, ADAPT)
    plan.write(110, CONTROL, ENABLE | ADAPT)
    plan.write(120, DELAY, plan.delay)
    plan.read_status(120)
    plan.write(120, STATUS, 0x00FEFFFF)
    plan.read_status(120)
    plan.write(120, STATUS, 0x01000000)
    plan.read_status(120)
    plan.write(120, STATUS, 0x00010000)
    plan.read_status(120)

    activation = plan.activations()[0]
    plan.read_status(activation)
    plan.read_weights(activation)
    plan.read_status(activation + 1)
    plan.read_weights(activation + 1)
    plan.read(activation + 1, BLOCK_CYCLES, 0)
    plan.read_weights(activation + 2)
    plan.write(activation + 2, STATUS, ALL_BITS)
    plan.read_status(activation + 2)
    plan.read_status(plan.count)
    return plan


def restart():
    plan = Plan("restart", 105, 2660, delay=3, burst=(0, 2660))
    plan.write(0, DELAY, plan.delay)
    plan.write(0, CONTROL, ENABLE | ADAPT)

    # Restarts early in a block, swept over the phase of one period
    sample = 0
    for step, wait in enumerate((0, 26, 51, 77, 102)):
        starts = [s for s, _ in plan_trace(plan).block_starts if s >= sample]
        start = starts[0]
        index = start + 1 + step
        if wait:
            plan.special(index, model.FLAG_WAIT, wait)
        plan.write(index, CONTROL, ENABLE | ADAPT | RESTART)
        plan.read_status(index)
        sample = index

    # Restarts near the end of the rotation. At 12 cycles a slot, the pause
    # places them about 8,400 and 8,760 cycles after the block start, inside
    # back-substitution for a 64 x 128 cycle rotation.
    for slots in (675, 705):
        start = [s for s, _ in plan_trace(plan).block_starts if s >= sample][0]
        index = start + slots
        plan.read_status(index)
        plan.write(index, CONTROL, ENABLE | ADAPT | RESTART)
        plan.read_status(index)
        sample = index

    activations = plan.activations()
    plan.notes.append(f"activation_after_restarts {activations}")
    for activation in activations:
        plan.read_status(activation + 1)
        plan.read_weights(activation + 1)
    plan.read_status(plan.count)
    return plan


def alignment():
    plan = Plan("alignment", 106, 1800, delay=0)
    enable(plan, 0)
    first = plan.activations()[0]
    plan.read_weights(first + 1)

    # Phase drift continues throughout, then the carriers one cycle late
    plan.late(0, first + 100, first + 250, 1)
    plan.late(1, first + 180, first + 250, 1)

    # D = 15, then enable again during traffic at several phases
    plan.write(first + 260, DELAY, 15)
    plan.read(first + 260, DELAY)
    plan.write(first + 500, CONTROL, ADAPT)
    plan.write(first + 503, CONTROL, ENABLE | ADAPT)
    plan.write(first + 600, CONTROL, ADAPT)
    plan.write(first + 601, CONTROL, ENABLE | ADAPT)
    plan.write(first + 700, DELAY, 0)
    plan.write(first + 800, CONTROL, 0)
    plan.write(first + 800, CONTROL, ENABLE)
    plan.read_status(first + 900)
    plan.read_status(plan.count)
    return plan


def errors():
    plan = Plan("errors", 107, 1300, delay=0)
    enable(plan, 0)

    # Overrun during the first capture discards it
    plan.overrun(30, [7])
    plan.read_status(200)
    first = plan.activations()[0]
    plan.read_weights(first + 1)
    plan.read_status(first + 1)

    # Overruns with active weights: single, double, and a run of them
    base = first + 20
    plan.overrun(base, [10])
    plan.overrun(base + 30, [4, 4])
    plan.overrun(base + 60, [5])
    plan.overrun(base + 64, [6])
    for k in range(40):
        plan.overrun(base + 100 + 3 * k, [4])
    plan.read_status(base + 250)
    plan.write(base + 250, STATUS, 0x00010000)
    plan.read_status(base + 250)

    # Numbering one behind at D = 0 gives an alignment error in every slot,
    # and D = 1 pairs the samples correctly again
    plan.misarm(base + 300)
    plan.read_status(base + 320)
    plan.write(base + 320, STATUS, 0x01000000)
    plan.read_status(base + 320)
    plan.write(base + 330, DELAY, 1)
    plan.write(base + 330, STATUS, 0x01000000)
    plan.read_status(base + 345)
    plan.write(base + 350, DELAY, 0)
    plan.write(base + 350, CONTROL, ADAPT)
    plan.write(base + 350, CONTROL, ENABLE | ADAPT)

    # Widest values on every input
    corners = [(-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768)]
    for k in range(base + 360, base + 420):
        corner = corners[k % 4]
        plan.set_transmit(0, k, corner)
        plan.set_transmit(1, k, corners[(k // 4) % 4])
        plan.set_received(k, corners[(k // 2) % 4])
    plan.read_status(plan.count)
    plan.read_weights(plan.count)
    return plan


def mute():
    plan = Plan("mute", 108, 1600, delay=3)
    enable(plan, 0)
    plan.mute((0,), 40, 52)
    plan.mute((1,), 90, 110)
    plan.mute((0, 1), 150, 320)
    plan.read_status(200)
    plan.read_status(330)
    reads_after_activations(plan)
    plan.read_status(plan.count)
    return plan


def control():
    plan = Plan("control", 109, 1810, delay=3)
    enable(plan, 0)
    plan.write(30, DELAY, plan.delay)
    plan.read_status(30)
    plan.write(60, CONTROL, ADAPT)
    plan.write(60, CONTROL, ENABLE | ADAPT)
    plan.write(90, CONTROL, ENABLE)
    plan.read(90, CONTROL)
    plan.write(95, CONTROL, ENABLE | ADAPT)

    # ADAPT_EN cleared while a block rotates and the other buffer is full
    start = [s for s, _ in plan_trace(plan).block_starts][0]
    plan.write(start + 100, CONTROL, ENABLE)
    plan.read_status(start + 100)
    plan.write(start + 110, CONTROL, ENABLE | ADAPT)
    plan.write(start + 300, DELAY, 4)
    plan.write(start + 400, DELAY, plan.delay)

    # Core reset of the minimum length while the second block rotates, then
    # reset values and a fresh adaptation
    second = [s for s, _ in plan_trace(plan).block_starts][1]
    reset = second + 40
    plan.special(reset, model.FLAG_CORE_RESET, CORE_RESET_CYCLES)
    for address in (CONTROL, DELAY, INIT, STATUS):
        plan.read(reset, address)
    plan.read_weights(reset)
    enable(plan, reset)
    reads_after_activations(plan)
    plan.read_status(plan.count)
    return plan


def numerics():
    plan = Plan("numerics", 110, 1800, delay=1)

    # Mirrored carriers 0 to 12 dB above the usual level saturate many terms,
    # and a received signal of 6j times the newest t3 drives the imaginary
    # part of z_0 into positive saturation. Most diagonal steps then have D
    # between 1/16 and 4, where r' depends on the low bits of the seed square.
    levels = np.exp(np.random.default_rng(plan.seed + 1).uniform(0.0, math.log(4.0), plan.count))
    for c in range(2):
        plan.tx[c] = np.conj(plan.tx[c]) * levels
    plan.coefficients = np.zeros(12, dtype=complex)
    plan.coefficients[0] = 6j

    enable(plan, 0)

    # An overrun 5 cycles after the last sample of the first block arrives
    # while that sample is still being written, and must leave the full block
    # as it is.
    completing = plan_trace(plan).fills[0][0] + BLOCK_SAMPLES - 1
    plan.overrun(completing + 1, [5])

    # The received samples that end the first two blocks put the real, then
    # the imaginary back-substitution sum of an odd row a few LSB below a
    # rounding half, so that a small error in the accumulation moves a weight.
    odd_rows = range(1, arith.ROWS, 2)
    place_rounding_corner(plan, 0, odd_rows, 0)
    place_rounding_corner(plan, 1, odd_rows, 1)
    reads_after_activations(plan)

    # INIT at its largest with strong terms gives D above 4, so the first
    # rows of the new block saturate r'.
    plan.write(1700, INIT, 0x7FFFFF)
    plan.write(1700, CONTROL, ENABLE | ADAPT | RESTART)
    plan.read(1700, INIT)
    plan.read_status(plan.count)
    return plan


def errors_and_numerics():
    return Joined("errors", [errors(), numerics()])


RUNS = {
    "full_load": full_load,
    "partial_load": partial_load,
    "idle": idle,
    "registers": registers,
    "restart": restart,
    "alignment": alignment,
    "errors": errors_and_numerics,
    "mute": mute,
    "control": control,
}


def main():
    parser = argparse.ArgumentParser(description="Write the vector runs under tests/cases.")
    parser.add_argument("runs", nargs="*", help="run names (default: all)")
    parser.add_argument("--output", default=str(CASES), help="directory of the runs")
    arguments = parser.parse_args()
    unknown = set(arguments.runs) - set(RUNS)
    if unknown:
        parser.error(f"unknown runs: {' '.join(sorted(unknown))}")
    for name in arguments.runs or RUNS:
        plan, trace, final = finish(RUNS[name](), arguments.output)
        print(f"{name:14s} {len(trace.outputs):5d} outputs  "
              f"{len(plan.operations):4d} operations  "
              f"activations at {[s for s, _ in trace.activations]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
