#!/usr/bin/env python3
# ============================================================================
# numerics.py  Fixed-point adaptation against double precision
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
import numpy as np  # noqa: E402
import pimc_arith as arith  # noqa: E402
import pimc_model as model  # noqa: E402

LAMBDA = 1 - 2.0 ** -8
WEIGHT_LSB = 2.0 ** -16


def to_complex(value, fraction):
    return complex(value[0], value[1]) / (1 << fraction)


def factor_matrix(factor):
    size = arith.ROWS
    matrix = np.zeros((size, size), dtype=complex)
    z = np.zeros(size, dtype=complex)
    for i in range(size):
        matrix[i, i] = factor.r_diag[i] / (1 << 22)
        for j in range(i + 1, size):
            matrix[i, j] = to_complex(factor.off[(i, j)], 22)
        z[i] = to_complex(factor.off[(i, size)], 22)
    return matrix, z


def power_dbfs(values):
    return 10 * np.log10(np.mean(np.abs(values) ** 2))


# ----------------------------------------------------------------------------
# Double-precision RLS on the captured blocks
# ----------------------------------------------------------------------------

def float_weights(blocks, delta):
    """Exponentially weighted least squares over the same captured rows."""
    gram = np.eye(arith.ROWS, dtype=complex) * delta ** 2
    cross = np.zeros(arith.ROWS, dtype=complex)
    results = []
    for block in blocks:
        for phi, received in block:
            row = np.array([to_complex(p, 17) for p in phi])
            y = to_complex(received, 15)
            gram = LAMBDA * gram + np.outer(row.conj(), row)
            cross = LAMBDA * cross + row.conj() * y
        results.append(np.linalg.solve(gram, cross))
    return results


def main():
    plan = gen_cases.full_load()
    final, trace = plan.run()

    print("Fixed-point weights against a double-precision solve of the same R and z")
    print(f"{'activation':>10s} {'sample':>7s} {'max error':>12s} {'LSB':>8s} {'relative':>10s}")
    for number, (sample, weights, factor) in enumerate(trace.weight_history, 1):
        matrix, z = factor_matrix(factor)
        solved = np.linalg.solve(matrix, z)
        fixed = np.array([to_complex(w, 16) for w in weights])
        error = np.abs(fixed - solved)
        relative = np.linalg.norm(fixed - solved) / np.linalg.norm(solved)
        print(f"{number:10d} {sample:7d} {error.max():12.3e} {error.max() / WEIGHT_LSB:8.2f} "
              f"{relative:10.3e}")

    # Captured blocks in the order in which they were rotated
    model_blocks = capture_blocks(plan)
    reference = float_weights(model_blocks, plan.init / (1 << 22))
    truth = gen_cases.true_weights()
    print()
    print("Active weights against double-precision RLS on the same blocks and the true coefficients")
    print(f"{'activation':>10s} {'to RLS':>10s} {'to truth':>10s} {'RLS to truth':>13s}")
    for number, (sample, weights, _) in enumerate(trace.weight_history, 1):
        fixed = np.array([to_complex(w, 16) for w in weights])
        rls = reference[number - 1]
        print(f"{number:10d} {np.linalg.norm(fixed - rls) / np.linalg.norm(rls):10.3e} "
              f"{np.linalg.norm(fixed - truth) / np.linalg.norm(truth):10.3e} "
              f"{np.linalg.norm(rls - truth) / np.linalg.norm(truth):13.3e}")

    print()
    cancellation(plan, trace, f"INIT {plan.init:#07x}", reference)

    # Same traffic with INIT left at its reset value
    for op in plan.operations:
        if op.flags & model.FLAG_WRITE and op.address == model.INIT:
            op.upper = model.INIT_RESET
    _, trace = plan.run()
    print()
    cancellation(plan, trace, f"INIT {model.INIT_RESET:#07x} (reset value)")
    return 0


def cancellation(plan, trace, label, reference=None):
    first = trace.weight_history[0][0]
    indices = np.array(trace.output_index)
    outputs = np.array([complex(i, q) for i, q in trace.outputs]) / (1 << 15)
    after = indices >= first
    pim = plan.pim[indices[after]]
    residual = outputs[after] - plan.noise[indices[after]]
    print(f"Cancellation with {label}, {after.sum()} samples from sample {first}")
    print(f"  PIM before        {power_dbfs(pim):7.2f} dBFS")
    print(f"  PIM after         {power_dbfs(residual):7.2f} dBFS")
    print(f"  Cancellation      {power_dbfs(pim) - power_dbfs(residual):7.2f} dB")
    print(f"  Noise             {power_dbfs(plan.noise[indices[after]]):7.2f} dBFS")
    for number, (sample, _, _) in enumerate(trace.weight_history):
        last = indices[-1] + 1
        if number + 1 < len(trace.weight_history):
            last = trace.weight_history[number + 1][0]
        window = (indices >= sample) & (indices < last)
        pim = plan.pim[indices[window]]
        reduction = power_dbfs(pim) - power_dbfs(outputs[window] - plan.noise[indices[window]])
        line = f"  Weights {number + 1} (samples {sample} to {last - 1}) {reduction:7.2f} dB"
        if reference is not None:
            ideal = pim - plan.phi[indices[window]] @ reference[number]
            line += f", double-precision RLS {power_dbfs(pim) - power_dbfs(ideal):7.2f} dB"
        print(line)


def capture_blocks(plan):
    blocks = []
    original = model.Pimc.slot_events

    def recording(self, sample, phi, rx):
        before = self.rotation
        original(self, sample, phi, rx)
        if self.rotation is not None and self.rotation is not before:
            blocks.append(list(self.buffers[self.rotation.buffer].samples))

    model.Pimc.slot_events = recording
    try:
        plan.run()
    finally:
        model.Pimc.slot_events = original
    return blocks


if __name__ == "__main__":
    sys.exit(main())
