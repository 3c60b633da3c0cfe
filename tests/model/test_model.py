# ============================================================================
# test_model.py  Slot-level behaviour of the block model
# ============================================================================

import filecmp
import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import pimc_arith as arith  # noqa: E402
import pimc_model as model  # noqa: E402
from pimc_model import Operation, Sample, Transmit  # noqa: E402

RUNS = ("full_load", "partial_load", "idle", "registers", "restart",
        "alignment", "errors", "mute", "control")

ENABLE = 0x1
ADAPT = 0x2
RESTART = 0x4


def write(index, address, data):
    return Operation(index, model.FLAG_WRITE, address, data)


def read(index, address):
    return Operation(index, model.FLAG_COMPARE, address, 0xFFFFFFFF)


def traffic(count, seed, gaps=None, offsets=None, amplitude=12000):
    rng = random.Random(seed)
    gaps = gaps or [rng.randint(12, 14) for _ in range(count)]
    offsets = offsets or [[rng.randint(-9, 1) for _ in range(count)] for _ in range(2)]
    for stream in offsets:
        for k in range(1, count):
            stream[k] = max(stream[k], stream[k - 1] - gaps[k] + 1)

    def value():
        return (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))

    received = [Sample(gaps[k], *value()) for k in range(count)]
    transmit = [[Transmit(offsets[c][k], *value()) for k in range(count)] for c in range(2)]
    return received, transmit[0], transmit[1]


def weighted_block(weights):
    block = model.Pimc()
    block.active = list(weights)
    return block


def one_weight(j, value=(1 << 16, 0)):
    weights = [(0, 0)] * 12
    weights[j] = value
    return weights


# ----------------------------------------------------------------------------
# Real-time path
# ----------------------------------------------------------------------------

def test_disabled_path_returns_received():
    received, tx1, tx2 = traffic(50, 1)
    block = weighted_block([(1 << 16, 1 << 15)] * 12)
    operations = [write(0, model.CONTROL, ENABLE), write(30, model.CONTROL, 0)]
    final, trace = model.run(received, tx1, tx2, operations, block)
    plain = [(s.i, s.q) for s in received]
    assert trace.outputs[30:] == plain[30:]
    assert trace.outputs[5:30] != plain[5:30]
    assert final.idle


@pytest.mark.parametrize("delay", [0, 2, 15])
def test_pairing_by_number(delay):
    count = 80
    received, tx1, tx2 = traffic(count, 2 + delay)
    operations = [write(0, model.DELAY, delay), write(0, model.CONTROL, ENABLE)]
    weights = [((k + 1) << 13, -(k << 12)) for k in range(12)]
    _, trace = model.run(received, tx1, tx2, operations, weighted_block(weights))

    # Valid 0 arms, so valid k carries number k - 1 on all three streams
    newest = {}
    for k in range(1, count):
        number = k - 1
        if number - delay < 0:
            newest[k] = model.ZERO_TERMS
        else:
            source = number - delay + 1
            newest[k] = arith.product_terms((tx1[source].i, tx1[source].q),
                                            (tx2[source].i, tx2[source].q))
    assert trace.outputs[0] == (received[0].i, received[0].q)
    for k in range(1, count):
        taps = [newest.get(k - tap, model.ZERO_TERMS) if k - tap >= 1 else model.ZERO_TERMS
                for tap in range(4)]
        phi = [taps[tap][m] for tap in range(4) for m in range(3)]
        expected = arith.filter_output((received[k].i, received[k].q), weights, phi)
        assert trace.outputs[k] == expected, k
    assert not trace.align_errors


def test_late_transmit_is_alignment_error():
    count = 40
    offsets = [[-4] * count, [-4] * count]
    for k in range(20, 23):
        offsets[1][k] = 3
    received, tx1, tx2 = traffic(count, 3, gaps=[13] * count, offsets=offsets)
    operations = [write(0, model.CONTROL, ENABLE), read(count, model.STATUS)]
    final, trace = model.run(received, tx1, tx2, operations, weighted_block(one_weight(0)))
    assert trace.align_errors == [20, 21, 22]
    assert final.align_err
    for k in (20, 21, 22):
        assert trace.outputs[k] == (received[k].i, received[k].q)
    assert trace.outputs[23] != (received[23].i, received[23].q)


def test_overrun_after_arming_numbers_transmit_behind():
    count = 40
    gaps = [13] * count
    gaps[1] = 5
    gaps[2] = 8
    received, tx1, tx2 = traffic(count, 9, gaps=gaps, offsets=[[-9] * count, [-9] * count])
    operations = [write(0, model.CONTROL, ENABLE), read(10, model.STATUS),
                  write(10, model.DELAY, 1)]
    final, trace = model.run(received, tx1, tx2, operations)
    assert trace.overruns == [1]
    assert trace.align_errors == list(range(2, 10))
    assert final.status() == 0x01010000
    assert trace.reads[1] & 0x01000000


def test_overrun_clears_history_and_keeps_numbering():
    count = 40
    gaps = [13] * count
    gaps[20] = 5
    gaps[21] = 9
    offsets = [[-9] * count, [-9] * count]
    received, tx1, tx2 = traffic(count, 4, gaps=gaps, offsets=offsets)
    operations = [write(0, model.CONTROL, ENABLE)]
    final, trace = model.run(received, tx1, tx2, operations, weighted_block(one_weight(3)))
    assert trace.overruns == [20]
    assert final.overruns == 1
    assert len(trace.outputs) == count - 1
    assert 20 not in trace.output_index

    # Tap 1 of sample 21 was cleared, tap 1 of sample 22 is sample 21's term
    position = trace.output_index.index(21)
    assert trace.outputs[position] == (received[21].i, received[21].q)
    number = 21 - 1
    t3 = arith.product_terms((tx1[number + 1].i, tx1[number + 1].q),
                             (tx2[number + 1].i, tx2[number + 1].q))[0]
    phi = [(0, 0)] * 12
    phi[3] = t3
    expected = arith.filter_output((received[22].i, received[22].q), one_weight(3), phi)
    assert trace.outputs[position + 1] == expected


def test_overrun_counter_saturates():
    count = 700
    gaps = [13] * count
    for k in range(10, 690, 2):
        gaps[k] = 4
        gaps[k + 1] = 9
    received, tx1, tx2 = traffic(count, 5, gaps=gaps, offsets=[[-9] * count, [-9] * count])
    final, trace = model.run(received, tx1, tx2, [])
    assert len(trace.overruns) == 340
    assert final.status() >> 16 & 0xFF == 255


# ----------------------------------------------------------------------------
# Adaptation events
# ----------------------------------------------------------------------------

def test_block_timing_and_activation():
    count = 900
    received, tx1, tx2 = traffic(count, 6, amplitude=6000)
    operations = [write(0, model.CONTROL, ENABLE | ADAPT)]
    final, trace = model.run(received, tx1, tx2, operations)

    # Arming at 0, numbers from 1, four refill samples, then 64 captured
    assert trace.fills[:2] == [(4, 0), (68, 1)]
    assert trace.block_starts[0] == (68, 0)
    assert trace.activations == [(68 + 734, 0)]
    assert trace.block_starts[1] == (68 + 734, 1)
    assert final.activations == 1

    weights = trace.weight_history[0][1]
    assert any(w != (0, 0) for w in weights)
    activation = trace.activations[0][0]
    assert trace.fills[2] == (activation, 0)


def test_discards():
    count = 300
    received, tx1, tx2 = traffic(count, 7, amplitude=6000)
    operations = [
        write(0, model.CONTROL, ENABLE | ADAPT),
        write(30, model.DELAY, 0),
        write(60, model.CONTROL, ADAPT),
        write(60, model.CONTROL, ENABLE | ADAPT),
        write(90, model.CONTROL, ENABLE),
        write(95, model.CONTROL, ENABLE | ADAPT),
        write(250, model.CONTROL, ENABLE),
    ]
    final, trace = model.run(received, tx1, tx2, operations)
    assert trace.discards == [(30, 0, "delay"), (60, 0, "cancel_en"), (90, 0, "adapt_en"),
                              (250, 1, "adapt_en")]
    assert trace.fills == [(4, 0), (33, 0), (64, 0), (95, 0), (159, 1)]
    assert trace.block_starts == [(159, 0)]
    assert final.rotation is not None


def test_restart_cancels_activation():
    count = 900
    received, tx1, tx2 = traffic(count, 8, amplitude=6000)
    operations = [write(0, model.CONTROL, ENABLE | ADAPT),
                  write(300, model.CONTROL, ENABLE | ADAPT | RESTART)]
    final, trace = model.run(received, tx1, tx2, operations)
    assert trace.block_starts[:2] == [(68, 0), (364, 0)]
    assert trace.activations == []
    assert final.factor.r_diag == [model.INIT_RESET] * 12


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

def test_register_map():
    block = model.Pimc()
    assert [block.read(a) for a in range(5)] == [0, 0, model.INIT_RESET, 0, 0]
    assert all(block.read(a) == 0 for a in range(0x05, 0x100) if not 0x20 <= a <= 0x37)
    block.write(model.CONTROL, 0xFFFFFFFB, 0)
    assert block.read(model.CONTROL) == 3
    block.write(model.DELAY, 0x1234, 0)
    assert block.read(model.DELAY) == 4
    block.write(model.INIT, 0xFFFFFFFF, 0)
    assert block.read(model.INIT) == 0x7FFFFF
    block.overruns = 9
    block.align_err = True
    block.activations = 5
    block.write(model.STATUS, 0x00FEFFFF, 0)
    assert block.read(model.STATUS) == 0x01090005
    block.write(model.STATUS, 0x01000000, 0)
    assert block.read(model.STATUS) == 0x00090005
    block.write(model.STATUS, 0x00010000, 0)
    assert block.read(model.STATUS) == 0x00000005
    block.active[11] = (-3, 5)
    assert block.read(0x36) == 0xFFFFFFFD
    assert block.read(0x37) == 5


# ----------------------------------------------------------------------------
# Committed vectors
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("run", RUNS)
def test_committed_case_matches_model(run):
    directory = ROOT / "tests" / "cases" / run
    assert directory.is_dir(), f"missing {directory}"
    assert model.check_case(directory) == []


def test_cases_regenerate_identically(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"),
                             "--output", str(tmp_path)], capture_output=True, text=True,
                            timeout=600)
    assert result.returncode == 0, result.stderr
    for run in RUNS:
        for name in ("rx.hex", "tx1.hex", "tx2.hex", "ops.hex", "out.hex", "meta.txt"):
            committed = ROOT / "tests" / "cases" / run / name
            assert filecmp.cmp(committed, tmp_path / run / name, shallow=False), \
                f"{run}/{name} differs from the generator"
