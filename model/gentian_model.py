#!/usr/bin/env python3
# =============================================================================
# gentian_model.py  Reference model and cycle-counted solver schedule
# =============================================================================

import argparse
import multiprocessing
import random
import sys
from itertools import combinations

ROWS = 16
DATA_COLUMNS = 17
COLUMNS = 20
BEATS = 16
P_COLUMN = 17
Q_COLUMN = 18
R_COLUMN = 19
SPARE = 272
MASK = (1 << 128) - 1

# Schedule constants shared with the RTL
FIRST_ISSUE = 26
DRAIN = 4
READ_LATENCY = 3
POP_DELAY = 2
OUTBUF_DEPTH = 8
WORDS = {"R": 256, "D": 272, "A": 272}


def m17(value):
    return value % 17


def address(element, beat):
    return element * 16 + beat


# =============================================================================
# Code
# =============================================================================
def random_tile(rng):
    return [[[rng.getrandbits(128) for _ in range(BEATS)] for _ in range(DATA_COLUMNS)]
            for _ in range(ROWS)]


def element(data, row, column):
    if row == 16:
        return [0] * BEATS
    return data[row][column]


def xor_into(target, source):
    for b in range(BEATS):
        target[b] ^= source[b]


def encode(data):
    """Return the parity columns P, Q, R as lists of 16 elements."""
    diagonal = [[0] * BEATS for _ in range(17)]
    anti = [[0] * BEATS for _ in range(17)]
    parity_p = []
    for i in range(ROWS):
        row_sum = [0] * BEATS
        for j in range(DATA_COLUMNS):
            xor_into(row_sum, data[i][j])
            xor_into(diagonal[m17(i - j)], data[i][j])
            xor_into(anti[m17(i + j)], data[i][j])
        parity_p.append(row_sum)
    parity_q = [[diagonal[i][b] ^ diagonal[16][b] for b in range(BEATS)] for i in range(ROWS)]
    parity_r = [[anti[i][b] ^ anti[16][b] for b in range(BEATS)] for i in range(ROWS)]
    return parity_p, parity_q, parity_r


def full_columns(data):
    """All 20 columns of a tile, column-major: columns[c][i][b]."""
    parity_p, parity_q, parity_r = encode(data)
    columns = [[data[i][j] for i in range(ROWS)] for j in range(DATA_COLUMNS)]
    return columns + [parity_p, parity_q, parity_r]


def accumulate_banks(columns, present):
    """Bank contents at tile end, summed over the present columns."""
    bank_r = [0] * 256
    bank_d = [0] * 512
    bank_a = [0] * 512
    for c in range(COLUMNS):
        if not present[c]:
            continue
        for i in range(ROWS):
            for b in range(BEATS):
                value = columns[c][i][b]
                if c < DATA_COLUMNS:
                    bank_r[address(i, b)] ^= value
                    bank_d[address(m17(i - c), b)] ^= value
                    bank_a[address(m17(i + c), b)] ^= value
                elif c == P_COLUMN:
                    bank_r[address(i, b)] ^= value
                elif c == Q_COLUMN:
                    bank_d[address(i, b)] ^= value
                else:
                    bank_a[address(i, b)] ^= value
    return {"R": bank_r, "D": bank_d, "A": bank_a, "S": [0] * 256}


# =============================================================================
# Tile classes
# =============================================================================
class Plan:
    """Class, per-beat passes, output columns and their sources for one tile."""

    def __init__(self, mode, present, discard=False, tile=0):
        self.mode = mode
        self.tile = tile
        self.present = list(present)
        self.discard = discard or (not (mode & 4) and mode != 0)
        self.check = False
        self.passes = []
        self.outputs = []
        if self.discard:
            return
        if mode == 0:
            erased = [P_COLUMN, Q_COLUMN, R_COLUMN]
        else:
            erased = [c for c in range(COLUMNS) if not present[c]]
        if mode != 0 and not erased:
            self.check = True
            self.passes = [("CHECK",)]
            return
        data = [c for c in erased if c < DATA_COLUMNS]
        lost_p = P_COLUMN in erased
        lost_q = Q_COLUMN in erased
        lost_r = R_COLUMN in erased
        self.data = data
        home = {}
        passes = []
        if len(data) == 3:
            r, s, t = data
            passes = [("CROSS", r, s, t), ("RECUR", r, s, t), ("PEEL", r, s, t)]
            home = {r: ["R"], s: ["S"], t: ["A"]}
        elif len(data) == 2:
            r, t = data
            if not lost_p and not lost_q:
                passes = [("SUM", "DR"), ("ZIGZAG", "D", r, t)]
                home = {r: ["R"], t: ["S"]}
                if lost_r:
                    passes.append(("FIX", "A", [("R", r), ("S", t)]))
            elif not lost_p:
                passes = [("SUM", "AR"), ("ZIGZAG", "A", r, t), ("FIX", "D", [("R", r), ("S", t)])]
                home = {r: ["R"], t: ["S"]}
            else:
                passes = [("SUM", "DA"), ("RCHAIN", r, t), ("TPASS", r, t)]
                home = {r: ["S"], t: ["D"], P_COLUMN: ["R", "S", "D"]}
        elif len(data) == 1:
            j = data[0]
            if not lost_p:
                place = "R"
            elif not lost_q:
                place = "S"
                passes = [("LINE", "D", j)]
            else:
                place = "S"
                passes = [("LINE", "A", j)]
            home = {j: [place]}
            if lost_p:
                home[P_COLUMN] = ["R", place]
            if lost_q:
                passes.append(("FIX", "D", [(place, j)]))
            if lost_r:
                passes.append(("FIX", "A", [(place, j)]))
        else:
            if lost_q:
                passes.append(("FIX", "D", []))
            if lost_r:
                passes.append(("FIX", "A", []))
        home.setdefault(P_COLUMN, ["R"])
        home.setdefault(Q_COLUMN, ["D"])
        home.setdefault(R_COLUMN, ["A"])
        self.passes = passes
        self.outputs = [(c, home[c]) for c in sorted(erased)]

    def name(self):
        if self.discard:
            return "discard"
        if self.check:
            return "check"
        return "+".join(p[0] for p in self.passes) or "direct"


# =============================================================================
# Schedule
# =============================================================================
class Lane:
    """One result at a return: XOR of port data and register values."""

    def __init__(self, destination=None, ports=(), registers=(), writes=(), push=None,
                 check=False):
        self.destination = destination
        self.ports = tuple(ports)
        self.registers = tuple(registers)
        self.writes = tuple(writes)
        self.push = push
        self.check = check


class Issue:
    """Requests of one cycle and the lanes evaluated when their data return."""

    def __init__(self, reads=None, lanes=(), clears=None, output=False):
        self.reads = reads or {}
        self.lanes = list(lanes)
        self.clears = clears or {}
        self.output = output


IDLE = Issue()


def read_if_real(reads, memory, row, beat):
    if row != 16:
        reads[memory] = address(row, beat)
        return [memory]
    return []


def pass_check(b):
    yield Issue({"D": address(16, b)}, [Lane("ACC0", ["D"])])
    yield Issue({"A": address(16, b)}, [Lane("ACC1", ["A"])])
    yield IDLE
    for e in range(16):
        yield Issue({"R": address(e, b)}, [Lane(check=True, ports=["R"])])
        yield Issue({"D": address(e, b)}, [Lane(check=True, ports=["D"], registers=["ACC0"])])
        yield Issue({"A": address(e, b)}, [Lane(check=True, ports=["A"], registers=["ACC1"])])


def pass_sum(b, families):
    for k in range(17):
        reads = {}
        for family in families:
            if family != "R" or k < 16:
                reads[family] = address(k, b)
        registers = ["ADJ"] if k else []
        yield Issue(reads, [Lane("ADJ", list(reads), registers)])


def pass_line(b, family, j):
    zero = m17(16 - j) if family == "D" else m17(j - 1)
    yield Issue({family: address(zero, b)}, [Lane("ADJ", [family])])
    for i in range(16):
        k = m17(i - j) if family == "D" else m17(i + j)
        yield Issue({family: address(k, b)},
                    [Lane(None, [family], ["ADJ"], [("S", address(i, b), "lane")])])


def pass_cross(b, r, s, t):
    u = s - r
    v = t - s
    for k in range(17):
        a = m17(u - 1 + k * v)
        reads = {"D": address(m17(a - s), b), "A": address(m17(a - s + r + t), b)}
        row_ports = read_if_real(reads, "R", m17(a - u), b)
        yield Issue(reads, [
            Lane("ACC0", ["D", "A"] + row_ports, ["ACC0"] if k else []),
            Lane("ADJ", ["D"] + row_ports, ["ADJ"] if k else []),
        ])
        reads = {}
        row_ports = read_if_real(reads, "R", m17(a + v), b)
        writes = []
        if k < 16:
            writes = [("D", SPARE + k + 1, "lane"), ("A", SPARE + k + 1, "lane")]
        yield Issue(reads, [Lane("ACC0", row_ports, ["ACC0"], writes)])


def recurrence_indices(n, j):
    k = m17(2 * n * j)
    other = k + n
    wrap = other >= 17
    other = m17(other)
    correct = (n + wrap) % 2 == 1
    return k, other, correct


def pass_recur(b, r, s, t, n):
    u = s - r
    for j in range(16):
        k, other, correct = recurrence_indices(n, j)
        reads = {}
        if k:
            reads["D"] = SPARE + k
        if other:
            reads["A"] = SPARE + other
        registers = (["ACC1"] if j else []) + (["ACC0"] if correct else [])
        row = m17((2 * j + 2) * u - 1)
        yield Issue(reads, [Lane("ACC1", list(reads), registers,
                                 [("S", address(row, b), "lane")])])


def pass_zigzag(b, family, r, t, s=None):
    step = (r - t) if family == "D" else (t - r)
    t_home = "A" if s is not None else "S"
    for q in range(16):
        i = m17(16 + (q + 1) * step)
        k = m17(i - r) if family == "D" else m17(i + r)
        reads = {family: address(k, b)}
        ports = [family]
        if s is not None:
            ports += read_if_real(reads, "S", m17(k + s), b)
        yield Issue(reads, [Lane("ACC0", ports, ["ADJ"] + (["ACC1"] if q else []),
                                 [("R", address(i, b), "lane")])])
        reads = {"R": address(i, b)}
        ports = ["R"]
        if s is not None:
            reads["S"] = address(i, b)
            ports.append("S")
        yield Issue(reads, [Lane("ACC1", ports, ["ACC0"], [(t_home, address(i, b), "lane")])])


def pass_rchain(b, r, t):
    d = t - r
    for q in range(16):
        previous = m17(16 + 2 * d * q)
        i = m17(previous + 2 * d)
        reads = {"D": address(m17(previous - r), b), "A": address(m17(previous + d + t), b)}
        yield Issue(reads, [Lane("ACC0", ["D", "A"], ["ADJ"] + (["ACC0"] if q else []),
                                 [("S", address(i, b), "lane")])])


def pass_tpass(b, r, t):
    for n in range(17):
        k = m17(16 - (n + 1) * t)
        yield Issue({"D": address(k, b)}, [Lane("ACC0", ["D"])])
        reads = {}
        ports = read_if_real(reads, "S", m17(k + r), b)
        if n == 0:
            yield Issue(reads, [Lane("ADJ", ports, ["ACC0"])])
        else:
            yield Issue(reads, [Lane(None, ports, ["ACC0", "ADJ"],
                                     [("D", address(m17(k + t), b), "lane")])])


def pass_fix(b, family, terms):
    for step in range(17):
        e = 16 if step == 0 else step - 1
        rows = [m17(e + j) if family == "D" else m17(e - j) for (_, j) in terms]
        reads = {family: address(e, b)}
        ports = [family]
        if terms:
            ports += read_if_real(reads, terms[0][0], rows[0], b)
        yield Issue(reads, [Lane("ACC0", ports, ["ADJ"] if e != 16 else [])])
        reads = {}
        ports = []
        if len(terms) > 1:
            ports = read_if_real(reads, terms[1][0], rows[1], b)
        if e == 16:
            yield Issue(reads, [Lane("ADJ", ports, ["ACC0"])])
        else:
            yield Issue(reads, [Lane(None, ports, ["ACC0"], [(family, address(e, b), "lane")])])


def multiplier(u, v):
    """n with n * v = u (mod 17), found by the same search as the RTL."""
    total = 0
    for n in range(17):
        if total == u:
            return n
        total = m17(total + v)
    raise ValueError("no multiplier")


def beat_passes(plan):
    """Per-beat schedule, beat-major, with a drain after every pass that writes."""
    for b in range(BEATS):
        for spec in plan.passes:
            kind = spec[0]
            if kind == "CHECK":
                yield from pass_check(b)
                continue
            if kind == "SUM":
                yield from pass_sum(b, spec[1])
                continue
            if kind == "LINE":
                yield from pass_line(b, spec[1], spec[2])
            elif kind == "CROSS":
                yield from pass_cross(b, *spec[1:])
            elif kind == "RECUR":
                r, s, t = spec[1:]
                yield from pass_recur(b, r, s, t, multiplier(s - r, t - s))
            elif kind == "PEEL":
                r, s, t = spec[1:]
                yield from pass_zigzag(b, "D", r, t, s)
            elif kind == "ZIGZAG":
                yield from pass_zigzag(b, spec[1], spec[2], spec[3])
            elif kind == "RCHAIN":
                yield from pass_rchain(b, spec[1], spec[2])
            elif kind == "TPASS":
                yield from pass_tpass(b, spec[1], spec[2])
            elif kind == "FIX":
                yield from pass_fix(b, spec[1], spec[2])
            for _ in range(DRAIN):
                yield IDLE


class OutputPhase:
    """Returns the columns in order and clears each bank once it is no longer read."""

    def __init__(self, plan):
        self.plan = plan
        self.columns = plan.outputs
        self.column = 0
        self.word = 0
        self.last_use = {}
        for index, (_, sources) in enumerate(self.columns):
            for memory in sources:
                self.last_use[memory] = index
        self.cleared = {m: 0 for m in WORDS}

    def done(self):
        return self.column >= len(self.columns) and all(
            self.cleared[m] >= WORDS[m] for m in WORDS)

    def step(self, allowed):
        clears = {}
        for memory in WORDS:
            if self.column > self.last_use.get(memory, -1) and self.cleared[memory] < WORDS[memory]:
                clears[memory] = self.cleared[memory]
                self.cleared[memory] += 1
        if self.column < len(self.columns) and allowed:
            number, sources = self.columns[self.column]
            reads = {m: self.word for m in sources}
            tag = (self.plan.tile << 8) | (self.plan.mode << 5) | number
            issue = Issue(reads, [Lane(None, sources, push=tag)], clears, output=True)
            self.word += 1
            if self.word == 256:
                self.word = 0
                self.column += 1
            return issue
        return Issue(clears=clears)


# =============================================================================
# Cycle simulation
# =============================================================================
class SolverError(Exception):
    pass


def simulate(plan, banks, depth=OUTBUF_DEPTH):
    """Run one tile's schedule; return pushes, check result and cycle figures."""
    memory = {m: list(banks[m]) for m in banks}
    registers = {"ADJ": 0, "ACC0": 0, "ACC1": 0}
    returns = {}
    writes = {}
    pops = {}
    pushes = []
    reads_per_bank = {m: 0 for m in "RDAS"}
    inconsistent = False
    credit = depth
    beat_schedule = beat_passes(plan)
    output = OutputPhase(plan)
    in_beats = True
    cycle = 0
    last_push = None
    while True:
        used = set()

        # Write requests of this cycle
        for (target, word, value) in writes.pop(cycle, []):
            if target in used:
                raise SolverError(f"cycle {cycle}: two writes to {target}")
            used.add(target)
            memory[target][word] = value

        # Issue
        issue = IDLE
        if cycle >= FIRST_ISSUE:
            if in_beats:
                issue = next(beat_schedule, None)
                if issue is None:
                    in_beats = False
                    issue = IDLE
            if not in_beats:
                if output.done() and not returns and not writes:
                    break
                issue = output.step(credit >= 1)
        if issue.output:
            credit -= 1
        credit += pops.pop(cycle - 1, 0)
        for target, word in issue.reads.items():
            if target in used:
                raise SolverError(f"cycle {cycle}: port conflict on {target}")
            used.add(target)
            reads_per_bank[target] += 1
        data = {target: memory[target][word] for target, word in issue.reads.items()}
        for target, word in issue.clears.items():
            if target in used:
                raise SolverError(f"cycle {cycle}: clear meets an access on {target}")
            used.add(target)
            memory[target][word] = 0
        if issue.lanes:
            returns[cycle + READ_LATENCY] = (issue, data)

        # Returns of this cycle
        if cycle in returns:
            returned, data = returns.pop(cycle)
            updates = {}
            for lane in returned.lanes:
                value = 0
                for port in lane.ports:
                    value ^= data[port]
                for name in lane.registers:
                    value ^= registers[name]
                if lane.check:
                    inconsistent |= value != 0
                if lane.destination:
                    updates[lane.destination] = value
                for (target, word, source) in lane.writes:
                    written = value if source == "lane" else registers[source]
                    writes.setdefault(cycle + 1, []).append((target, word, written))
                if lane.push is not None:
                    pushes.append((cycle + 1, lane.push, value))
                    pops[cycle + 1 + POP_DELAY] = pops.get(cycle + 1 + POP_DELAY, 0) + 1
                    last_push = cycle + 1
            registers.update(updates)
        cycle += 1
        if cycle > 20000:
            raise SolverError("schedule does not end")
    for m in WORDS:
        if any(memory[m][:WORDS[m]]):
            raise SolverError(f"bank {m} not cleared")
    return {
        "pushes": pushes,
        "inconsistent": inconsistent,
        "last_push": last_push,
        "finish": cycle,
        "reads": reads_per_bank,
    }


# =============================================================================
# Checks
# =============================================================================
def patterns():
    """Every set of up to three erased columns among the 20."""
    result = []
    for e in range(4):
        result.extend(combinations(range(COLUMNS), e))
    return result


def expected_pushes(plan, columns):
    beats = []
    for number, _ in plan.outputs:
        tag = (plan.tile << 8) | (plan.mode << 5) | number
        for i in range(ROWS):
            for b in range(BEATS):
                beats.append((tag, columns[number][i][b]))
    return beats


def check_pattern(arguments):
    erased, seed, flip = arguments
    rng = random.Random(seed)
    data = random_tile(rng)
    columns = full_columns(data)
    present = [c not in erased for c in range(COLUMNS)]
    mode = 4 | len(erased)
    plan = Plan(mode, present, tile=rng.getrandbits(8))
    banks = accumulate_banks(columns, present)
    if flip:
        banks["R"][rng.randrange(256)] ^= 1 << rng.randrange(128)
    try:
        result = simulate(plan, banks)
    except SolverError as error:
        return erased, plan.name(), False, str(error), None
    got = [(tag, value) for (_, tag, value) in result["pushes"]]
    if plan.check:
        ok = result["inconsistent"] == bool(flip)
        return erased, plan.name(), ok, "check result", result
    ok = got == expected_pushes(plan, columns)
    return erased, plan.name(), ok, "output mismatch", result


def check_encode(seed):
    rng = random.Random(seed)
    data = random_tile(rng)
    columns = full_columns(data)
    present = [True] * DATA_COLUMNS + [False] * 3
    plan = Plan(0, present, tile=rng.getrandbits(8))
    result = simulate(plan, accumulate_banks(columns, present))
    got = [(tag, value) for (_, tag, value) in result["pushes"]]
    return got == expected_pushes(plan, columns), result


def check_zero_erasure(seed):
    """A valid tile is consistent and one flipped bit in any column is not."""
    rng = random.Random(seed)
    data = random_tile(rng)
    columns = full_columns(data)
    present = [True] * COLUMNS
    plan = Plan(4, present)
    failures = []
    if simulate(plan, accumulate_banks(columns, present))["inconsistent"]:
        failures.append("valid tile flagged")
    for c in range(COLUMNS):
        damaged = [[list(e) for e in column] for column in columns]
        damaged[c][rng.randrange(ROWS)][rng.randrange(BEATS)] ^= 1 << rng.randrange(128)
        if not simulate(plan, accumulate_banks(damaged, present))["inconsistent"]:
            failures.append(f"flip in column {c} not flagged")
    return failures


def check_discard(seed):
    rng = random.Random(seed)
    columns = full_columns(random_tile(rng))
    present = [True] * DATA_COLUMNS + [False] * 3
    plan = Plan(1, present)
    result = simulate(plan, accumulate_banks(columns, present))
    return not result["pushes"], result


def run_checks(flip, seed, workers):
    jobs = [(erased, seed + index, flip) for index, erased in enumerate(patterns())]
    failures = []
    worst = {}
    triples = []
    with multiprocessing.Pool(workers) as pool:
        for erased, name, ok, message, result in pool.imap(check_pattern, jobs, chunksize=8):
            if not ok:
                failures.append(f"{erased} {name}: {message}")
                continue
            if result is None:
                continue
            if name not in worst or result["finish"] > worst[name][1]["finish"]:
                worst[name] = (erased, result)
            if len(erased) == 3 and max(erased) < DATA_COLUMNS:
                triples.append((result["finish"], result["last_push"], erased, result["reads"]))
    return failures, worst, triples


def write_bench_case(path, plan, banks, expected, result, tile_set, flip, rng):
    """One unit-bench case: descriptor, model figures, bank words and pushes."""
    present = sum(1 << c for c in range(COLUMNS) if plan.present[c])
    with open(path, "w") as handle:
        handle.write(f"{tile_set} {plan.tile} {plan.mode} {present} {int(plan.discard)} "
                     f"{int(bool(result['inconsistent']))} {result['last_push'] or 0} "
                     f"{result['finish']} {len(expected)}\n")
        spare = {"R": 256, "D": SPARE, "A": SPARE}
        for bank, size in (("R", 256), ("D", 512), ("A", 512)):
            for word in range(size):
                value = banks[bank][word] if word < spare[bank] else rng.getrandbits(128)
                handle.write(f"{value:032x}\n")
        for tag, value in expected:
            handle.write(f"{tag:04x} {value:032x}\n")


def bench_cases(directory, seed):
    """Every erasure pattern, encode, discard and flipped zero-erasure tiles."""
    import os
    os.makedirs(directory, exist_ok=True)
    rng = random.Random(seed)
    cases = []
    for erased in patterns():
        cases.append((4 | len(erased), [c not in erased for c in range(COLUMNS)], False, None))
    encode_present = [True] * DATA_COLUMNS + [False] * 3
    cases.append((0, encode_present, False, None))
    cases.append((2, encode_present, False, None))
    cases.append((6, [c not in (3, 9) for c in range(COLUMNS)], True, None))
    for column in range(COLUMNS):
        cases.append((4, [True] * COLUMNS, False, column))
    for index, (mode, present, discard, flip) in enumerate(cases):
        data = random_tile(rng)
        columns = full_columns(data)
        if flip is not None:
            columns[flip][rng.randrange(ROWS)][rng.randrange(BEATS)] ^= 1 << rng.randrange(128)
        plan = Plan(mode, present, discard=discard, tile=rng.getrandbits(8))
        banks = accumulate_banks(columns, present)
        result = simulate(plan, banks)
        expected = [(tag, value) for (_, tag, value) in result["pushes"]]
        write_bench_case(os.path.join(directory, f"case_{index:04d}.txt"), plan, banks,
                         expected, result, index % 2, flip, rng)
    with open(os.path.join(directory, "cases.txt"), "w") as handle:
        handle.write(f"{len(cases)}\n")
    return len(cases)


def describe(erased, seed):
    """Pass list, reads per bank and cycle figures of one decode pattern."""
    rng = random.Random(seed)
    columns = full_columns(random_tile(rng))
    present = [c not in erased for c in range(COLUMNS)]
    plan = Plan(4 | len(erased), present)
    result = simulate(plan, accumulate_banks(columns, present))
    reads = result["reads"]
    passes = " ".join("(" + ",".join(str(x) for x in p if not isinstance(x, list)) + ")"
                      for p in plan.passes)
    sources = " ".join(f"{c}:{'+'.join(m)}" for c, m in plan.outputs)
    return (f"{str(erased):<14} {plan.name():<18} R {reads['R']:>5} D {reads['D']:>5} "
            f"A {reads['A']:>5} S {reads['S']:>4}  push {str(result['last_push']):>5}  "
            f"free {result['finish']:>5}  passes {passes}  out {sources}")


def main():
    parser = argparse.ArgumentParser(description="Gentian-EC reference model")
    parser.add_argument("--check", action="store_true", help="check every erasure pattern")
    parser.add_argument("--flip", action="store_true",
                        help="flip one bit of the row bank before each solve (must fail)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--classes", action="store_true", help="print the figures per class")
    parser.add_argument("--bench", metavar="DIRECTORY", help="write the unit-bench cases")
    parser.add_argument("--table", action="store_true",
                        help="print passes, reads per bank and cycles of every pattern")
    parser.add_argument("--pattern", help="the same for one pattern, e.g. 0,1,11")
    arguments = parser.parse_args()
    if arguments.pattern is not None:
        erased = tuple(sorted(int(c) for c in arguments.pattern.split(",") if c != ""))
        print(describe(erased, arguments.seed))
        return 0
    if arguments.table:
        for erased in patterns():
            print(describe(erased, arguments.seed))
        return 0
    if arguments.bench:
        print(f"cases written      {bench_cases(arguments.bench, arguments.seed)}")
        return 0
    if not arguments.check:
        parser.print_help()
        return 2

    failures, worst, triples = run_checks(arguments.flip, arguments.seed, arguments.workers)
    if not arguments.flip:
        ok, encode_result = check_encode(arguments.seed)
        if not ok:
            failures.append("encode output mismatch")
        failures += check_zero_erasure(arguments.seed)
        ok, discard_result = check_discard(arguments.seed)
        if not ok:
            failures.append("discarded tile returned beats")
        worst["encode"] = ((), encode_result)
        worst["discard"] = ((), discard_result)

    print(f"patterns checked   {len(patterns())}")
    if arguments.classes:
        print(f"{'class':<28} {'worst pattern':<16} {'last push':>9} {'finish':>7}")
        for name, (erased, result) in sorted(worst.items(), key=lambda x: x[1][1]["finish"]):
            print(f"{name:<28} {str(erased):<16} {str(result['last_push']):>9} "
                  f"{result['finish']:>7}")
    if triples:
        finish, last_push, erased, reads = max(triples)
        print(f"data triples       {len(triples)}")
        print(f"worst finish       {finish} cycles after tile end, erasures {erased}")
        print(f"  last push        {last_push}")
        print(f"  reads per bank   R {reads['R']}  D {reads['D']}  A {reads['A']}  S {reads['S']}")
        print(f"best finish        {min(triples)[0]}")
    for line in failures[:20]:
        print(f"FAIL {line}")
    if failures:
        print(f"{len(failures)} failures")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
