#!/usr/bin/env python3
# ============================================================================
# schedule.py  Rotation array modulo schedule, generator and checker
# ============================================================================

import argparse
import random
import sys

ROWS = 12
COLUMNS = 13
SAMPLES = 64
BANK_WORDS = 64
HANDOFF_LIMIT = 16
PARAM_SETS = 2
LOOP_LIMIT = 26
SLACK_CYCLES = 600
TRIALS = 200
SEARCH_WINDOW = 512

PERIODS = {2: 128, 3: 102}

# ----------------------------------------------------------------------------
# Pipeline offsets
# ----------------------------------------------------------------------------

# Offsets from the issue cycle t of a step. They follow the cell RTL: bank
# read request in t, bank and hand-off data registered at the end of t + 1,
# multiplier stages in t + 2 and t + 3, saturation in t + 4.
OPERAND = 2
RSQRT_LATENCY = 14
RSQRT_SPACING = 6
PARAM_A_AFTER_DIAG = RSQRT_LATENCY
PARAM_B_AFTER_DIAG = PARAM_A_AFTER_DIAG + 3
ELEMENT_AFTER_DIAG = PARAM_B_AFTER_DIAG + 3
ROUND = 4
FORWARD_WRITE = 4
ELEMENT_WRITE = 6
WEIGHT_WRITE = 5
SUM_WRITE = 3
CL_AFTER_PARAM_A = 7

DIAG, PARAM_A, PARAM_B, ELEMENT, ZLOAD, MAC, WEIGHT = range(1, 8)
STEP_NAMES = {DIAG: "DIAG", PARAM_A: "PARAM_A", PARAM_B: "PARAM_B",
              ELEMENT: "ELEMENT", ZLOAD: "ZLOAD", MAC: "MAC",
              WEIGHT: "WEIGHT"}


class Step:
    def __init__(self, kind, row, column, cell, time=None):
        self.kind = kind
        self.row = row
        self.column = column
        self.cell = cell
        self.time = time
        self.address = 0
        self.entry = 0
        self.param_set = 0
        self.forward = False
        self.forward_entry = 0

    def __repr__(self):
        return "%s(%d,%d)@%s" % (STEP_NAMES[self.kind], self.row,
                                 self.column, self.time)


# ----------------------------------------------------------------------------
# Bank layout
# ----------------------------------------------------------------------------

def bank_layout(cells):
    base = {}
    fill = [0] * cells
    for row in range(ROWS):
        cell = row % cells
        base[row] = fill[cell]
        fill[cell] += COLUMNS - row
    return base, fill


def bank_address(base, row, column):
    return base[row] + column - row


# ----------------------------------------------------------------------------
# Resource use of one step
# ----------------------------------------------------------------------------

def usage(step, cells):
    """List of (resource, cycle) that the step occupies."""
    t = step.time
    cell = step.cell
    used = [(("issue", cell), t)]
    if step.kind in (DIAG, PARAM_A, ELEMENT, ZLOAD, MAC, WEIGHT):
        used.append((("bank_read", cell), t))
        used.append((("operand", cell), t + OPERAND))
    if step.kind in (DIAG, PARAM_A, ELEMENT, MAC):
        used.append((("x_read", cell), t + 1))
        if step.row == 0 and step.kind in (DIAG, PARAM_A, ELEMENT):
            used.append((("buffer",), t - 1))
    # The Newton step products of the shared unit use one multiplier, so an
    # operand holds the unit for RSQRT_SPACING cycles.
    if step.kind == DIAG:
        for busy in range(RSQRT_SPACING):
            used.append((("rsqrt",), t + OPERAND + busy))
    if step.kind in (PARAM_A, PARAM_B, ELEMENT, ZLOAD, MAC, WEIGHT):
        used.append((("mult", cell), t + OPERAND))
    if step.kind == PARAM_A:
        used.append((("bank_write", cell), t + OPERAND))
    if step.kind == ELEMENT:
        used.append((("operand", cell), t + OPERAND + 1))
        used.append((("mult", cell), t + OPERAND + 1))
        used.append((("bank_write", cell), t + ELEMENT_WRITE))
        if step.forward:
            used.append((("forward", (cell + 1) % cells), t + FORWARD_WRITE))
    if step.kind == WEIGHT:
        used.append((("weight_bus",), t + WEIGHT_WRITE))
        for other in range(cells):
            used.append((("forward", other), t + WEIGHT_WRITE))
    return used


def last_event(step):
    offsets = {DIAG: OPERAND, PARAM_A: OPERAND, PARAM_B: ROUND,
               ELEMENT: ELEMENT_WRITE, ZLOAD: SUM_WRITE,
               MAC: SUM_WRITE, WEIGHT: WEIGHT_WRITE}
    return step.time + offsets[step.kind]


# ----------------------------------------------------------------------------
# Reservation tables
# ----------------------------------------------------------------------------

class Table:
    def __init__(self, period):
        self.period = period
        self.slots = {}

    def key(self, resource, cycle):
        if self.period:
            return resource, cycle % self.period
        return resource, cycle

    def free(self, used):
        keys = [self.key(r, c) for r, c in used]
        return len(set(keys)) == len(keys) and not any(
            k in self.slots for k in keys)

    def take(self, used, step):
        for r, c in used:
            self.slots[self.key(r, c)] = step


# ----------------------------------------------------------------------------
# Rotation schedule
# ----------------------------------------------------------------------------

def rotation_steps(cells):
    steps = {}
    for row in range(ROWS):
        cell = row % cells
        steps[(DIAG, row, row)] = Step(DIAG, row, row, cell)
        steps[(PARAM_A, row, row)] = Step(PARAM_A, row, row, cell)
        steps[(PARAM_B, row, row)] = Step(PARAM_B, row, row, cell)
        for column in range(row + 1, COLUMNS):
            step = Step(ELEMENT, row, column, cell)
            step.forward = row < ROWS - 1
            steps[(ELEMENT, row, column)] = step
    return steps


def diag_group(steps, row):
    return [(steps[(DIAG, row, row)], 0),
            (steps[(PARAM_A, row, row)], PARAM_A_AFTER_DIAG),
            (steps[(PARAM_B, row, row)], PARAM_B_AFTER_DIAG)]


def try_place(table, group, t, cells):
    used = []
    for step, offset in group:
        step.time = t + offset
        used += usage(step, cells)
    if not table.free(used):
        return False
    for step, _ in group:
        table.take(usage(step, cells), step)
    return True


def place(table, step, earliest, cells, latest=None):
    if latest is None:
        latest = earliest + SEARCH_WINDOW
    for t in range(earliest, latest + 1):
        if try_place(table, [(step, 0)], t, cells):
            return True
    return False


def element_ready(steps, row, column):
    ready = steps[(DIAG, row, row)].time + ELEMENT_AFTER_DIAG
    if row > 0:
        ready = max(ready, steps[(ELEMENT, row - 1, column)].time
                    + FORWARD_WRITE)
    return ready


def build_rotation(cells, period):
    # Deterministic search: each spacing is first tried with the plain fill
    # order, then with seeded perturbations of it.
    for trial in range(TRIALS):
        for spacing in range(ROWS * 2, LOOP_LIMIT + 1):
            jitter = random.Random(trial * 97 + spacing) if trial else None
            steps = attempt(cells, period, spacing, jitter)
            if steps and assign_registers(steps, cells, period) and \
                    not check_rotation(cells, period, steps)[0]:
                return steps
    raise SystemExit("schedule: no rotation schedule with P = %d" % period)


def attempt(cells, period, spacing, jitter):
    steps = rotation_steps(cells)
    table = Table(period)

    # The diagonal chain is reserved first at a fixed row spacing, with the
    # element that rotates the next row's diagonal input right behind each
    # diagonal, so that the filling elements never push the chain.
    for row in range(ROWS):
        start = 1 + spacing * row
        if not try_place(table, diag_group(steps, row), start, cells):
            return None
        if row + 1 < ROWS:
            step = steps[(ELEMENT, row, row + 1)]
            first = start + ELEMENT_AFTER_DIAG
            if not place(table, step, first, cells, start + spacing -
                         FORWARD_WRITE):
                return None

    # Remaining elements in the order of their time in an unbroken row,
    # which places every producer of x before its reader
    def ideal(step):
        diag = steps[(DIAG, step.row, step.row)].time
        return diag + ELEMENT_AFTER_DIAG + 2 * (step.column - step.row - 1)

    rest = [s for s in steps.values() if s.kind == ELEMENT and s.time is None]

    def priority(step):
        spread = jitter.randint(0, 2 * cells) if jitter else 0
        return ideal(step) + spread, step.row

    for step in sorted(rest, key=priority):
        ready = element_ready(steps, step.row, step.column)
        if not place(table, step, ready, cells):
            return None
    return steps


# ----------------------------------------------------------------------------
# Register and hand-off lifetimes
# ----------------------------------------------------------------------------

def param_lifetimes(steps):
    """Cycles during which a row's parameter set must hold, per row."""
    spans = {}
    for row in range(ROWS):
        first = steps[(PARAM_A, row, row)].time + ROUND + 1
        last = max(steps[(ELEMENT, row, column)].time + OPERAND + 1
                   for column in range(row + 1, COLUMNS))
        spans[row] = (first, last)
    return spans


def handoff_lifetimes(steps):
    """Cycles during which x_j for row i must sit in the hand-off file."""
    spans = {}
    for row in range(1, ROWS):
        for column in range(row, COLUMNS):
            producer = steps[(ELEMENT, row - 1, column)]
            first = producer.time + FORWARD_WRITE + 1
            if column == row:
                last = steps[(PARAM_A, row, row)].time + 1
            else:
                last = steps[(ELEMENT, row, column)].time + 1
            spans[(row, column)] = (first, last)
    return spans


def cyclic_cells(first, last, period):
    return {c % period for c in range(first, last + 1)}


def colour(spans, period, limit):
    """Assign each span a register so that no two overlap modulo P."""
    order = sorted(spans, key=lambda k: spans[k][0])
    busy = {}
    result = {}
    for key in order:
        cycles = cyclic_cells(*spans[key], period)
        for index in range(limit):
            if not busy.get(index, set()) & cycles:
                busy.setdefault(index, set()).update(cycles)
                result[key] = index
                break
        else:
            return None
    return result


def assign_registers(steps, cells, period):
    params = param_lifetimes(steps)
    for cell in range(cells):
        rows = {r: params[r] for r in params if r % cells == cell}
        sets = colour(rows, period, PARAM_SETS)
        if sets is None:
            return None
        for row, index in sets.items():
            for step in steps.values():
                if step.row == row and step.kind != DIAG:
                    step.param_set = index

    handoff = handoff_lifetimes(steps)
    depth = 0
    for cell in range(cells):
        values = {k: handoff[k] for k in handoff if k[0] % cells == cell}
        entries = colour(values, period, HANDOFF_LIMIT)
        if entries is None:
            return None
        depth = max([depth] + [e + 1 for e in entries.values()])
        for (row, column), entry in entries.items():
            steps[(ELEMENT, row - 1, column)].forward_entry = entry
            if column == row:
                steps[(DIAG, row, row)].entry = entry
                steps[(PARAM_A, row, row)].entry = entry
            else:
                steps[(ELEMENT, row, column)].entry = entry
    return max(depth, ROWS)


# ----------------------------------------------------------------------------
# Back-substitution schedule
# ----------------------------------------------------------------------------

def build_backsub(cells, start):
    table = Table(None)
    steps = []
    weight = {}
    accumulator_free = [start] * cells
    for row in range(ROWS - 1, -1, -1):
        cell = row % cells
        zload = Step(ZLOAD, row, ROWS, cell)
        place(table, zload, accumulator_free[cell], cells)
        steps.append(zload)
        last = zload
        for column in range(ROWS - 1, row, -1):
            mac = Step(MAC, row, column, cell)
            mac.entry = column
            ready = max(last.time + 1, weight[column].time + WEIGHT_WRITE)
            place(table, mac, ready, cells)
            steps.append(mac)
            last = mac
        final = Step(WEIGHT, row, row, cell)
        final.forward_entry = row
        place(table, final, last.time + SUM_WRITE, cells)
        steps.append(final)
        weight[row] = final
        accumulator_free[cell] = final.time + 1 - SUM_WRITE
    return steps


# ----------------------------------------------------------------------------
# Checker
# ----------------------------------------------------------------------------

def check_rotation(cells, period, rotation, depth=HANDOFF_LIMIT):
    errors = []
    base, fill = bank_layout(cells)

    # Bank size
    for cell in range(cells):
        if fill[cell] > BANK_WORDS:
            errors.append("bank %d holds %d words" % (cell, fill[cell]))

    # Steady-state resources, every pair of steps modulo P
    seen = {}
    for step in rotation.values():
        for resource, cycle in usage(step, cells):
            key = (resource, cycle % period)
            if key in seen:
                errors.append("%s at phase %d: %s and %s" % (
                    resource, cycle % period, seen[key], step))
            seen[key] = step

    # Data dependencies of one sample
    def get(kind, row, column):
        return rotation[(kind, row, column)]

    for row in range(ROWS):
        diag = get(DIAG, row, row)
        if get(PARAM_A, row, row).time != diag.time + PARAM_A_AFTER_DIAG:
            errors.append("row %d: reciprocal not met by step A" % row)
        if get(PARAM_B, row, row).time < get(PARAM_A, row, row).time + 3:
            errors.append("row %d: step B before u and s" % row)
        for column in range(row + 1, COLUMNS):
            element = get(ELEMENT, row, column)
            if element.time + OPERAND < get(PARAM_B, row, row).time + 5:
                errors.append("%s before c and sl" % element)
            if element.time + OPERAND + 1 < \
                    get(PARAM_A, row, row).time + CL_AFTER_PARAM_A:
                errors.append("%s before cl" % element)
        if row > 0:
            for column in range(row, COLUMNS):
                producer = get(ELEMENT, row - 1, column)
                readers = [get(ELEMENT, row, column)] if column > row else \
                    [diag, get(PARAM_A, row, row)]
                for reader in readers:
                    if reader.time + 1 < producer.time + FORWARD_WRITE + 1:
                        errors.append("%s reads x before %s writes it" % (
                            reader, producer))

    # Recurrence through the bank from sample s to sample s + 1
    for step in rotation.values():
        if step.kind == ELEMENT:
            if step.time + ELEMENT_WRITE >= step.time + period:
                errors.append("%s: next sample reads before write" % step)
        if step.kind == PARAM_A:
            diag = get(DIAG, step.row, step.row)
            if step.time + OPERAND >= diag.time + period:
                errors.append("row %d: diagonal written after next read"
                              % step.row)

    # Diagonal loop: read of r_ii to the write of the next diagonal input,
    # and the spacing of consecutive diagonal reads
    loops = []
    for row in range(ROWS - 1):
        diag = get(DIAG, row, row)
        forward = get(ELEMENT, row, row + 1)
        loop = forward.time + FORWARD_WRITE - diag.time + 1
        spacing = get(DIAG, row + 1, row + 1).time - diag.time
        loops.append((loop, spacing))
        if loop > LOOP_LIMIT or spacing > LOOP_LIMIT:
            errors.append("row %d: diagonal loop %d, spacing %d" % (
                row, loop, spacing))

    # Parameter sets and hand-off entries, modulo P
    params = param_lifetimes(rotation)
    for a in params:
        for b in params:
            if a < b and a % cells == b % cells:
                sa = get(PARAM_A, a, a).param_set
                sb = get(PARAM_A, b, b).param_set
                if sa == sb and cyclic_cells(*params[a], period) & \
                        cyclic_cells(*params[b], period):
                    errors.append("rows %d and %d share a parameter set"
                                  % (a, b))
    for row in range(ROWS):
        length = params[row][1] - params[row][0] + 1
        if length > period:
            errors.append("row %d parameters live %d cycles" % (row, length))
    handoff = handoff_lifetimes(rotation)
    for a in handoff:
        for b in handoff:
            if a < b and a[0] % cells == b[0] % cells:
                ea = get(ELEMENT, a[0] - 1, a[1]).forward_entry
                eb = get(ELEMENT, b[0] - 1, b[1]).forward_entry
                if ea == eb and cyclic_cells(*handoff[a], period) & \
                        cyclic_cells(*handoff[b], period):
                    errors.append("x%s and x%s share hand-off entry %d"
                                  % (a, b, ea))
    for (row, column), (first, last) in handoff.items():
        if last - first + 1 > period:
            errors.append("x(%d,%d) lives %d cycles" % (row, column,
                                                        last - first + 1))
        if get(ELEMENT, row - 1, column).forward_entry >= depth:
            errors.append("x(%d,%d) beyond the hand-off depth" % (row,
                                                                  column))
    if depth > HANDOFF_LIMIT:
        errors.append("hand-off depth %d" % depth)
    return errors, loops



def check(cells, period, rotation, backsub, depth, backsub_start):
    errors, loops = check_rotation(cells, period, rotation, depth)
    # Back-substitution resources, and no overlap with the rotation drain
    seen = {}
    for step in backsub:
        for resource, cycle in usage(step, cells):
            if (resource, cycle) in seen:
                errors.append("%s at cycle %d: %s and %s" % (
                    resource, cycle, seen[(resource, cycle)], step))
            seen[(resource, cycle)] = step
            if cycle < backsub_start:
                errors.append("%s used before the rotation drains" % step)
    drain = (SAMPLES - 1) * period + max(last_event(s)
                                         for s in rotation.values())
    if backsub_start <= drain:
        errors.append("back-substitution starts at %d, drain ends at %d"
                      % (backsub_start, drain))

    # Back-substitution dependencies
    weight = {s.row: s for s in backsub if s.kind == WEIGHT}
    for step in backsub:
        if step.kind == MAC:
            if step.time + 1 < weight[step.column].time + WEIGHT_WRITE + 1:
                errors.append("%s reads w before it is written" % step)
        if step.kind == WEIGHT:
            updates = [s.time for s in backsub if s.row == step.row and
                       s.kind in (ZLOAD, MAC)]
            if step.time < max(updates) + SUM_WRITE:
                errors.append("%s before its sum is complete" % step)
    # The sum register of a cell belongs to one row from its first update
    # to the cycle in which the weight step takes the rounded sum.
    for step in backsub:
        if step.kind != WEIGHT:
            continue
        own = [s for s in backsub if s.row == step.row and
               s.kind in (ZLOAD, MAC)]
        first = min(s.time for s in own) + SUM_WRITE
        for other in backsub:
            if other.cell == step.cell and other.row != step.row and \
                    other.kind in (ZLOAD, MAC) and \
                    first <= other.time + SUM_WRITE <= step.time:
                errors.append("%s updates the sum of row %d" % (
                    other, step.row))

    # Block time
    last_write = max(s.time + WEIGHT_WRITE for s in backsub
                     if s.kind == WEIGHT)
    block_cycles = last_write + 2
    if block_cycles > SAMPLES * period + SLACK_CYCLES:
        errors.append("block takes %d cycles" % block_cycles)

    return errors, loops, block_cycles


def check_restart(cells, period, rotation, backsub, backsub_start):
    """Replay a restart in every cycle of one period and of the
    back-substitution against the cancel rules of the RTL.

    A restart in cycle r stops the issue in r, suppresses every step write
    presented from r on and clears the pipeline valids at the end of r. The
    discard follows in r + 1 and the first initialization word in r + 2."""
    errors = []
    writes = []
    for sample in range(SAMPLES):
        for step in rotation.values():
            issue = sample * period + step.time
            for resource, cycle in usage(step, cells):
                if resource[0] in ("bank_write", "forward"):
                    writes.append((issue, sample * period + cycle, step))
    for step in backsub:
        for resource, cycle in usage(step, cells):
            if resource[0] in ("bank_write", "forward", "weight_bus"):
                writes.append((step.time, cycle, step))
    depth = max(cycle - issue for issue, cycle, _ in writes)
    points = list(range(10 * period, 11 * period)) + \
        list(range(backsub_start - 4, backsub_start + 160))
    for restart in points:
        init_start = restart + 2
        for issue, cycle, step in writes:
            survives = issue < restart and cycle < restart
            if survives and cycle >= init_start:
                errors.append("restart at %d: %s lands at %d" % (
                    restart, step, cycle))
            if not survives and issue < restart and \
                    cycle - restart > depth:
                errors.append("restart at %d: %s beyond the cancelled "
                              "pipeline" % (restart, step))
    return errors, depth


# ----------------------------------------------------------------------------
# Deliberate faults for the checker's own test
# ----------------------------------------------------------------------------

def inject(kind, rotation, backsub):
    if kind == "port":
        a = rotation[(ELEMENT, 0, 5)]
        b = rotation[(ELEMENT, 2, 5)]
        b.time = a.time
    elif kind == "dependency":
        rotation[(ELEMENT, 3, 7)].time = rotation[(ELEMENT, 2, 7)].time + 1
    elif kind == "handoff":
        for step in rotation.values():
            if step.kind == ELEMENT and step.row == 4:
                step.forward_entry = 0
    elif kind == "backsub":
        weight = [s for s in backsub if s.kind == WEIGHT and s.row == 5][0]
        weight.time -= 3
    elif kind == "rsqrt":
        rotation[(DIAG, 1, 1)].time = rotation[(DIAG, 0, 0)].time
        rotation[(DIAG, 3, 3)].time = rotation[(DIAG, 2, 2)].time + \
            RSQRT_SPACING - 1


# ----------------------------------------------------------------------------
# Package output
# ----------------------------------------------------------------------------

def rotation_entry(step, period, from_buffer=False):
    lag = step.time // period
    return dict(step=step.kind, lag=lag, address=step.address,
                from_buffer=from_buffer, entry=step.entry,
                param_set=step.param_set, forward=step.forward,
                forward_entry=step.forward_entry)


def entry_literal(e):
    return ("'{step: %s, lag: 3'd%d, address: 6'd%d, from_buffer: 1'b%d, "
            "entry: 4'd%d, param_set: 1'b%d, forward: 1'b%d, "
            "forward_entry: 4'd%d}" % (
                "STEP_" + STEP_NAMES[e["step"]], e["lag"], e["address"],
                e["from_buffer"], e["entry"], e["param_set"], e["forward"],
                e["forward_entry"]))


def emit(results):
    lines = []
    put = lines.append
    put("// Generated by model/schedule.py, do not edit.")
    put("// " + "=" * 76)
    put("// pimc_schedule_pkg.sv  Rotation array schedule tables")
    put("// " + "=" * 76)
    put("")
    put("package pimc_schedule_pkg;")
    put("")
    put("  typedef enum logic [2:0] {")
    put("    STEP_NONE    = 3'd0,")
    put("    STEP_DIAG    = 3'd1,")
    put("    STEP_PARAM_A = 3'd2,")
    put("    STEP_PARAM_B = 3'd3,")
    put("    STEP_ELEMENT = 3'd4,")
    put("    STEP_ZLOAD   = 3'd5,")
    put("    STEP_MAC     = 3'd6,")
    put("    STEP_WEIGHT  = 3'd7")
    put("  } step_kind_t;")
    put("")
    put("  typedef struct packed {")
    put("    step_kind_t  step;")
    put("    logic [2:0]  lag;")
    put("    logic [5:0]  address;")
    put("    logic        from_buffer;")
    put("    logic [3:0]  entry;")
    put("    logic        param_set;")
    put("    logic        forward;")
    put("    logic [3:0]  forward_entry;")
    put("  } step_t;")
    put("")
    put("  typedef struct packed {")
    put("    logic        valid;")
    put("    logic        received;")
    put("    logic [1:0]  tap;")
    put("    logic [2:0]  lag;")
    put("  } buffer_read_t;")
    put("")
    put("  localparam step_t STEP_IDLE = '0;")
    put("")

    put("  // " + "=" * 74)
    put("  // Sizes")
    put("  // " + "=" * 74)
    put("")
    put("  localparam int RSQRT_SPACING = %d;" % RSQRT_SPACING)
    put("")
    for name, field in (("period", "period"), ("lag_max", "lag_max"),
                        ("backsub_start", "backsub_start"),
                        ("backsub_length", "backsub_length"),
                        ("handoff_depth", "depth"),
                        ("block_length", "block_cycles")):
        put("  function automatic int %s(input int cells);" % name)
        put("    case (cells)")
        for cells, r in sorted(results.items()):
            put("      %d:       return %d;" % (cells, r[field]))
        put("      default: return 0;")
        put("    endcase")
        put("  endfunction")
        put("")

    put("  function automatic logic [63:0] diag_mask(input int cells, "
        "input int cell_index);")
    put("    case ({cells[3:0], cell_index[3:0]})")
    for cells, r in sorted(results.items()):
        base, _ = bank_layout(cells)
        for cell in range(cells):
            mask = 0
            for row in range(cell, ROWS, cells):
                mask |= 1 << base[row]
            put("      {4'd%d, 4'd%d}: return 64'h%016x;" % (cells, cell, mask))
    put("      default:   return '0;")
    put("    endcase")
    put("  endfunction")
    put("")

    put("  // " + "=" * 74)
    put("  // Rotation steps by phase")
    put("  // " + "=" * 74)
    put("")
    for cells, r in sorted(results.items()):
        period = r["period"]
        for cell in range(cells):
            put("  function automatic step_t rotation_%d_%d(input logic [6:0] "
                "phase);" % (cells, cell))
            put("    case (phase)")
            by_phase = {}
            for step in r["rotation"].values():
                if step.cell == cell:
                    by_phase[step.time % period] = step
            for phase in sorted(by_phase):
                step = by_phase[phase]
                e = rotation_entry(step, period, step.row == 0 and
                                   step.kind != PARAM_B)
                put("      7'd%-3d: return %s;" % (phase, entry_literal(e)))
            put("      default: return STEP_IDLE;")
            put("    endcase")
            put("  endfunction")
            put("")
    put("  function automatic step_t rotation_step(input int cells, "
        "input int cell_index, input logic [6:0] phase);")
    put("    case ({cells[3:0], cell_index[3:0]})")
    for cells, r in sorted(results.items()):
        for cell in range(cells):
            put("      {4'd%d, 4'd%d}: return rotation_%d_%d(phase);"
                % (cells, cell, cells, cell))
    put("      default:   return STEP_IDLE;")
    put("    endcase")
    put("  endfunction")
    put("")

    put("  // " + "=" * 74)
    put("  // Buffer reads by phase")
    put("  // " + "=" * 74)
    put("")
    for cells, r in sorted(results.items()):
        period = r["period"]
        put("  function automatic buffer_read_t buffer_%d(input logic [6:0] "
            "phase);" % cells)
        put("    case (phase)")
        reads = {}
        for step in r["rotation"].values():
            if step.row == 0 and step.kind in (DIAG, PARAM_A, ELEMENT):
                cycle = step.time - 1
                received = step.column == ROWS
                tap = 0 if received else step.column // 3
                reads[cycle % period] = (received, tap, cycle // period)
        for phase in sorted(reads):
            received, tap, lag = reads[phase]
            put("      7'd%-3d: return '{valid: 1'b1, received: 1'b%d, "
                "tap: 2'd%d, lag: 3'd%d};" % (phase, received, tap, lag))
        put("      default: return '0;")
        put("    endcase")
        put("  endfunction")
        put("")
    put("  function automatic buffer_read_t buffer_read(input int cells, "
        "input logic [6:0] phase);")
    put("    case (cells)")
    for cells in sorted(results):
        put("      %d:       return buffer_%d(phase);" % (cells, cells))
    put("      default: return '0;")
    put("    endcase")
    put("  endfunction")
    put("")

    put("  // " + "=" * 74)
    put("  // Back-substitution steps by cycle")
    put("  // " + "=" * 74)
    put("")
    for cells, r in sorted(results.items()):
        start = r["backsub_start"]
        for cell in range(cells):
            put("  function automatic step_t backsub_%d_%d(input logic [7:0] "
                "index);" % (cells, cell))
            put("    case (index)")
            for step in sorted(r["backsub"], key=lambda s: s.time):
                if step.cell != cell:
                    continue
                e = rotation_entry(step, 1 << 20)
                e["lag"] = 0
                put("      8'd%-3d: return %s;" % (step.time - start,
                                                  entry_literal(e)))
            put("      default: return STEP_IDLE;")
            put("    endcase")
            put("  endfunction")
            put("")
    put("  function automatic step_t backsub_step(input int cells, "
        "input int cell_index, input logic [7:0] index);")
    put("    case ({cells[3:0], cell_index[3:0]})")
    for cells, r in sorted(results.items()):
        for cell in range(cells):
            put("      {4'd%d, 4'd%d}: return backsub_%d_%d(index);"
                % (cells, cell, cells, cell))
    put("      default:   return STEP_IDLE;")
    put("    endcase")
    put("  endfunction")
    put("")
    put("endpackage")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def schedule(cells, fault=None):
    period = PERIODS[cells]
    rotation = build_rotation(cells, period)
    depth = assign_registers(rotation, cells, period)
    base, _ = bank_layout(cells)
    for step in rotation.values():
        step.address = bank_address(base, step.row, step.column)
        if step.row == 0 and step.kind in (DIAG, PARAM_A, ELEMENT):
            step.entry = 3 if step.column == ROWS else step.column % 3

    drain = (SAMPLES - 1) * period + max(last_event(s)
                                         for s in rotation.values())
    backsub_start = drain + 1
    backsub = build_backsub(cells, backsub_start)
    for step in backsub:
        step.address = bank_address(base, step.row, step.column)

    if fault:
        inject(fault, rotation, backsub)

    errors, loops, block_cycles = check(cells, period, rotation, backsub,
                                        depth, backsub_start)
    restart_errors, cancel_depth = check_restart(cells, period, rotation,
                                                 backsub, backsub_start)
    errors += restart_errors
    lag_max = max(s.time // period for s in rotation.values())
    backsub_length = max(s.time for s in backsub) - backsub_start + 1 + \
        WEIGHT_WRITE + 1
    return dict(period=period, rotation=rotation, backsub=backsub,
                depth=depth, backsub_start=backsub_start,
                backsub_length=backsub_length, lag_max=lag_max,
                block_cycles=block_cycles, loops=loops, errors=errors,
                cancel_depth=cancel_depth, drain=drain)


def report(cells, r):
    period = r["period"]
    rotation = r["rotation"]
    busy = {}
    for step in rotation.values():
        for resource, _ in usage(step, cells):
            if resource[0] == "mult":
                busy[resource[1]] = busy.get(resource[1], 0) + 1
    print("cells %d: P %d, multiplier steps per cell %s" % (
        cells, period, [busy.get(c, 0) for c in range(cells)]))
    print("  lag max %d, hand-off depth %d, back-substitution %d to %d" % (
        r["lag_max"], r["depth"], r["backsub_start"],
        r["backsub_start"] + r["backsub_length"] - 1))
    print("  block cycles %d (limit %d), cancelled pipeline depth %d" % (
        r["block_cycles"], SAMPLES * period + SLACK_CYCLES,
        r["cancel_depth"]))
    print("  diagonal loop (read to hand-off write) %s" % [
        l for l, _ in r["loops"]])
    print("  diagonal read spacing %s" % [s for _, s in r["loops"]])
    span = max(last_event(s) for s in rotation.values())
    print("  one sample spans %d cycles, drain ends at %d" % (span,
                                                           r["drain"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", help="write the SystemVerilog package")
    parser.add_argument("--fault", choices=["port", "dependency", "handoff",
                                            "backsub", "rsqrt"],
                        help="inject a conflict to test the checker")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    results = {}
    failed = False
    for cells in sorted(PERIODS):
        r = schedule(cells, args.fault)
        results[cells] = r
        report(cells, r)
        if args.verbose:
            for step in sorted(r["rotation"].values(), key=lambda s: s.time):
                print("   ", step, "cell", step.cell, "set", step.param_set,
                      "entry", step.entry, "forward", step.forward_entry)
        for error in r["errors"][:20]:
            print("  ERROR", error)
        if r["errors"]:
            failed = True
            print("  %d errors" % len(r["errors"]))

    if failed:
        print("schedule: FAIL")
        return 1
    if args.output:
        with open(args.output, "w") as stream:
            stream.write(emit(results))
    print("schedule: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
