#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# swd_model.py  Bit-exact reference model of the decoder
# ---------------------------------------------------------------------------

import argparse
import os
import sys
from dataclasses import dataclass

# ---------------------------------------------------------------------------
# Sizes and formats
# ---------------------------------------------------------------------------

ROWS = 12
POSITIONS = 6
CHECKS = ROWS * POSITIONS
WINDOW_ROUNDS = 6
COMMIT_ROUNDS = 3
LANES = 12
MAX_CLASSES = 12
MAX_ROWS = 126
EDGES = 7
DATA_EFFECTS = 2
DATA_QUBITS = 144
NO_SENDER = 0xFF
SENDER_DR = 0x80
MESSAGE_MAX = 15
POSTERIOR_MAX = 63
DELAY = 2

PRIOR_BASE = 0x000
CLASS_BASE = 0x100
CTRL_ADDRESS = 0x200
MEMORY_WORDS = 256

CTRL_RESET_ITER_CAP = 7
CTRL_RESET_THRESHOLD = 4
ITER_CAP_MAX = 7

WINDOW_SLOTS = 6
COUNTER_MAX = 255

PARTITIONS = 4
PARTITION_NAMES = ("x0", "x1", "z0", "z1")
ROUND_BITS = PARTITIONS * CHECKS
ROUND_WORDS = 5
WORD_MASK = (1 << 64) - 1
ROUND_COUNT_MODULO = 16
MISSED_MAX = 14

# A case word with this bit follows a link disable and enable
RELINK_FLAG = 1 << 68


def check_index(row, position):
    return POSITIONS * (row % ROWS) + (position % POSITIONS)


def sender_tag(dr, class_number, edge):
    return (dr << 7) | (class_number << 3) | edge


def saturate(value, limit):
    return max(-limit, min(limit, value))


# ---------------------------------------------------------------------------
# Class descriptors
# ---------------------------------------------------------------------------

@dataclass
class FaultEdge:
    number: int
    dr: int
    a: int
    b: int


@dataclass
class DataEffect:
    block: int
    a: int
    b: int


@dataclass
class FaultClass:
    rows: int
    edges: list
    effects: list


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def wrap_a(value):
    return value - ROWS if value >= ROWS else value


def wrap_b(value):
    return value - POSITIONS if value >= POSITIONS else value


def decode_class(edge_word, info_word):
    edges = []
    for number in range(EDGES):
        low = 9 * number
        if field(edge_word, low + 8, 1):
            edges.append(FaultEdge(number=number,
                                   dr=field(edge_word, low + 7, 1),
                                   a=wrap_a(field(edge_word, low + 3, 4)),
                                   b=wrap_b(field(edge_word, low, 3))))
    effects = []
    for number in range(DATA_EFFECTS):
        low = 9 * number
        if field(info_word, low + 12, 1):
            effects.append(DataEffect(block=field(info_word, low + 11, 1),
                                      a=wrap_a(field(info_word, low + 7, 4)),
                                      b=wrap_b(field(info_word, low + 4, 3))))
    rows = min(field(info_word, 0, 4), ROWS)
    return FaultClass(rows=rows, edges=edges, effects=effects)


def encode_class(fault_class):
    edge_word = 0
    for edge in fault_class.edges:
        low = 9 * edge.number
        edge_word |= 1 << (low + 8)
        edge_word |= edge.dr << (low + 7)
        edge_word |= edge.a << (low + 3)
        edge_word |= edge.b << low
    info_word = fault_class.rows
    for number, effect in enumerate(fault_class.effects):
        low = 9 * number
        info_word |= 1 << (low + 12)
        info_word |= effect.block << (low + 11)
        info_word |= effect.a << (low + 7)
        info_word |= effect.b << (low + 4)
    return edge_word, info_word


# ---------------------------------------------------------------------------
# Fault columns and BP cycles
# ---------------------------------------------------------------------------

@dataclass
class Column:
    index: int
    class_number: int
    row: int
    position: int
    prior: int
    checks: list
    qubits: list


@dataclass
class Cycle:
    number: int
    class_number: int
    first_row: int
    lanes: list


class Dem:
    def __init__(self, prior_words, class_words):
        self.classes = []
        self.dem_error = False
        self.cycles = []
        self.columns = []

        # class table
        total_rows = 0
        for class_number in range(MAX_CLASSES):
            fault_class = decode_class(class_words[2 * class_number],
                                       class_words[2 * class_number + 1])
            if total_rows + fault_class.rows > MAX_ROWS:
                self.dem_error = True
                self.classes.append(None)
                continue
            self.classes.append((total_rows, fault_class))
            total_rows += fault_class.rows

        # cycles and columns
        for class_number, entry in enumerate(self.classes):
            if entry is None:
                continue
            base, fault_class = entry
            for first_row in range(0, fault_class.rows, 2):
                prior_word = prior_words[len(self.cycles)]
                lanes = []
                for lane in range(LANES):
                    row = first_row + lane // POSITIONS
                    position = lane % POSITIONS
                    if row >= fault_class.rows:
                        lanes.append(None)
                        continue
                    column = self.make_column(class_number, base, fault_class,
                                              row, position,
                                              field(prior_word, 5 * lane, 5))
                    lanes.append(column)
                    self.columns.append(column)
                self.cycles.append(Cycle(number=len(self.cycles),
                                         class_number=class_number,
                                         first_row=first_row, lanes=lanes))

    @staticmethod
    def make_column(class_number, base, fault_class, row, position, prior):
        checks = []
        for edge in fault_class.edges:
            checks.append((edge.number, edge.dr,
                           check_index(row + edge.a, position + edge.b),
                           sender_tag(edge.dr, class_number, edge.number)))
        qubits = []
        for effect in fault_class.effects:
            qubits.append(CHECKS * effect.block
                          + check_index(row + effect.a, position + effect.b))
        return Column(index=POSITIONS * (base + row) + position,
                      class_number=class_number, row=row, position=position,
                      prior=prior, checks=checks, qubits=qubits)


# ---------------------------------------------------------------------------
# Trace of BP cycles
# ---------------------------------------------------------------------------

class Trace:
    def __init__(self, windows=None):
        self.windows = windows
        self.entries = []

    def wants(self, window):
        return self.windows is None or window in self.windows

    def write(self, stream):
        for entry in self.entries:
            if entry["kind"] == "load":
                stream.write("window %d load first %d\n"
                             % (entry["window"], entry["first"]))
                for check in sorted(entry["checks"]):
                    min1, min2, idx, par, det = entry["checks"][check]
                    stream.write("  check 0.%02d min1 %d min2 %d idx %02x par %d det %d\n"
                                 % (check, min1, min2, idx, par, det))
                continue
            if entry["kind"] == "iteration":
                stream.write("window %d iteration %d\n"
                             % (entry["window"], entry["iteration"]))
                continue
            if entry["kind"] == "result":
                stream.write("window %d iteration %d satisfied %d\n"
                             % (entry["window"], entry["iteration"],
                                entry["satisfied"]))
                continue
            lanes = []
            for lane in entry["lanes"]:
                lanes.append("-" if lane is None else "%d/%d" % (lane[1], lane[2]))
            stream.write("cycle %d round %d class %d row %d lanes %s\n"
                         % (entry["cycle"], entry["round"], entry["class"],
                            entry["first_row"], " ".join(lanes)))
            for check in sorted(entry["checks"]):
                min1, min2, idx, par, acc = entry["checks"][check]
                stream.write("  check %d.%02d min1 %d min2 %d idx %02x par %d acc %d\n"
                             % (check // CHECKS, check % CHECKS, min1, min2,
                                idx, par, acc))


# ---------------------------------------------------------------------------
# Commit record
# ---------------------------------------------------------------------------

@dataclass
class Record:
    frame: int
    window: int
    iterations: int
    converged: int
    pushed: int
    pairs: int
    min_llr: int
    low_count: int
    first_round: int

    def pack(self):
        value = self.frame & ((1 << DATA_QUBITS) - 1)
        value |= (self.window & 0xFFFF) << 144
        value |= (self.iterations & 0xF) << 160
        value |= (self.converged & 0x1) << 164
        value |= (self.pushed & 0x7F) << 165
        value |= (self.pairs & 0x7F) << 172
        value |= (self.min_llr & 0x3F) << 179
        value |= (self.low_count & 0xFFF) << 185
        value |= (self.first_round & 0xF) << 197
        return value


# ---------------------------------------------------------------------------
# Decoder partition
# ---------------------------------------------------------------------------

@dataclass
class EdgeUpdate:
    state: int
    number: int
    tag: int
    fresh: bool
    old_sign: int
    new_sign: int
    magnitude: int
    hard: int


class Partition:
    def __init__(self):
        self.prior_words = [0] * MEMORY_WORDS
        self.class_words = [0] * MEMORY_WORDS
        self.trace = None
        self.reset()

    def reset(self):
        self.enable = 0
        self.iter_cap = CTRL_RESET_ITER_CAP
        self.threshold = CTRL_RESET_THRESHOLD
        self.buffer = []
        self.last_taken = None
        self.first_window = True
        self.stalled = False
        self.windows = 0
        self.dropped = 0
        self.dem_error = False
        self.last_iterations = 0
        self.last_converged = 0
        self.last_pushed = 0

        size = WINDOW_ROUNDS * CHECKS
        self.min1 = [MESSAGE_MAX] * size
        self.min2 = [MESSAGE_MAX] * size
        self.idx = [NO_SENDER] * size
        self.par = [0] * size
        self.acc = [0] * size
        self.det = [0] * size
        self.boundary = 0
        self.crossing = 0
        self.round_numbers = [0] * WINDOW_ROUNDS
        self.round_is_new = [True] * WINDOW_ROUNDS

        self.base = 0
        self.posterior = [dict() for _ in range(WINDOW_ROUNDS)]
        self.edge_signs = [dict() for _ in range(WINDOW_ROUNDS)]

    # configuration
    def configure(self, address, data):
        address &= 0x3FF
        if address == CTRL_ADDRESS:
            self.write_ctrl(data)
            return

        # A window is decoded within deliver_round and is never in progress
        # here, so only enable refuses DEM words. The vectors load the DEM
        # before the first round.
        if address >= CTRL_ADDRESS or self.enable:
            return
        if address < CLASS_BASE:
            self.prior_words[address - PRIOR_BASE] = data & WORD_MASK
        else:
            self.class_words[address - CLASS_BASE] = data & WORD_MASK

    def write_ctrl(self, data):
        enable = data & 1
        iter_cap = (data >> 1) & 0xF
        if iter_cap == 0 or iter_cap > ITER_CAP_MAX:
            iter_cap = ITER_CAP_MAX
        self.iter_cap = iter_cap
        self.threshold = (data >> 5) & 0x3F
        if self.enable and not enable:
            self.discard_rounds()
        self.enable = enable

    # window buffer
    def discard_rounds(self):
        self.buffer = []
        self.first_window = True

    def deliver_round(self, detectors, number):
        if not self.enable:
            return []
        gap = (self.last_taken is not None
               and number != (self.last_taken + 1) % ROUND_COUNT_MODULO)
        if gap:
            self.discard_rounds()
        if len(self.buffer) == WINDOW_SLOTS:
            self.dropped = min(self.dropped + 1, COUNTER_MAX)
            self.discard_rounds()
            return []
        self.buffer.append((detectors, number))
        self.last_taken = number
        if self.stalled:
            return []
        return self.start_windows()

    # A stalled partition stands for one whose commit ring is full, so no
    # window starts and rounds collect in the buffer until release.
    def release(self):
        self.stalled = False
        return self.start_windows()

    def start_windows(self):
        records = []
        while len(self.buffer) >= (WINDOW_ROUNDS if self.first_window
                                   else WINDOW_ROUNDS - COMMIT_ROUNDS):
            records.append(self.decode_window())
        return records

    # window load
    def start_check(self, check, detector):
        self.min1[check] = MESSAGE_MAX
        self.min2[check] = MESSAGE_MAX
        self.idx[check] = NO_SENDER
        self.det[check] = detector
        self.par[check] = detector
        self.acc[check] = 0

    def move_checks(self):
        kept = COMMIT_ROUNDS * CHECKS
        for state in (self.min1, self.min2, self.idx, self.par,
                      self.acc, self.det):
            state[:kept] = state[kept:]

        # committed senders leave new round 0
        for check in range(CHECKS):
            if (self.boundary >> check) & 1:
                self.det[check] ^= 1
            if ((self.boundary ^ self.crossing) >> check) & 1:
                self.par[check] ^= 1
            if self.idx[check] != NO_SENDER and self.idx[check] & SENDER_DR:
                self.min1[check] = self.min2[check]
                self.idx[check] = NO_SENDER
                self.min2[check] = MESSAGE_MAX

    def window_load(self):
        if self.first_window:
            rounds = self.buffer[:WINDOW_ROUNDS]
            del self.buffer[:WINDOW_ROUNDS]
            self.boundary = 0
            self.crossing = 0
            new_rounds = range(WINDOW_ROUNDS)
            self.round_is_new = [True] * WINDOW_ROUNDS
        else:
            rounds = self.buffer[:COMMIT_ROUNDS]
            del self.buffer[:COMMIT_ROUNDS]
            self.move_checks()
            self.round_numbers[:COMMIT_ROUNDS] = self.round_numbers[COMMIT_ROUNDS:]
            self.base = (self.base + COMMIT_ROUNDS) % WINDOW_ROUNDS
            new_rounds = range(COMMIT_ROUNDS, WINDOW_ROUNDS)
            self.round_is_new = [False] * COMMIT_ROUNDS + [True] * COMMIT_ROUNDS

        for window_round, (detectors, number) in zip(new_rounds, rounds):
            self.round_numbers[window_round] = number
            slot = (self.base + window_round) % WINDOW_ROUNDS
            self.posterior[slot] = dict()
            self.edge_signs[slot] = dict()
            for check in range(CHECKS):
                self.start_check(CHECKS * window_round + check,
                                 (detectors >> check) & 1)
        self.first_window = False

    def state(self, check):
        return (self.min1[check], self.min2[check], self.idx[check],
                self.par[check], self.det[check])

    def trace_load(self):
        checks = {}
        for check in range(CHECKS):
            if self.state(check) != (MESSAGE_MAX, MESSAGE_MAX, NO_SENDER, 0, 0):
                checks[check] = self.state(check)
        self.trace.entries.append({"kind": "load", "window": self.windows,
                                   "first": int(self.round_is_new[0]),
                                   "checks": checks})

    # column update
    # An edge is fresh in the first iteration when its check lies in a new
    # round, which includes the dr = 1 edges of round 2 after a move.
    def column_update(self, column, window_round, first_iteration):
        slot = (self.base + window_round) % WINDOW_ROUNDS
        stored = self.edge_signs[slot].get(column.index, 0)
        edges = []
        total = column.prior
        for number, dr, check, tag in column.checks:
            if window_round + dr >= WINDOW_ROUNDS:
                continue
            state = CHECKS * (window_round + dr) + check
            fresh = first_iteration and self.round_is_new[window_round + dr]
            if fresh:
                old_sign = 0
                message = 0
            else:
                old_sign = (stored >> number) & 1
                if self.idx[state] == tag:
                    magnitude = self.min2[state]
                else:
                    magnitude = self.min1[state]
                message = -magnitude if self.par[state] ^ old_sign else magnitude
            total += message
            edges.append((number, state, tag, fresh, old_sign, message))

        posterior = saturate(total, POSTERIOR_MAX)
        hard = 1 if posterior < 0 else 0
        new_signs = 0
        updates = []
        for number, state, tag, fresh, old_sign, message in edges:
            extrinsic = posterior - message
            new_sign = 1 if extrinsic < 0 else 0
            new_signs |= new_sign << number
            updates.append(EdgeUpdate(state=state, number=number, tag=tag,
                                      fresh=fresh, old_sign=old_sign,
                                      new_sign=new_sign,
                                      magnitude=min(abs(extrinsic), MESSAGE_MAX),
                                      hard=hard))

        self.posterior[slot][column.index] = posterior
        self.edge_signs[slot][column.index] = new_signs
        return posterior, hard, updates

    # check update
    def check_update(self, updates):
        update_sets = {}
        for update in updates:
            update_sets.setdefault(update.state, []).append(update)
        for state, update_set in update_sets.items():
            for update in update_set:
                if update.old_sign != update.new_sign:
                    self.par[state] ^= 1
                if update.hard:
                    self.acc[state] ^= 1

            min1 = self.min1[state]
            idx = self.idx[state]
            min2 = self.min2[state]
            for update in update_set:
                if not update.fresh and update.tag == idx:
                    min1, idx, min2 = min2, NO_SENDER, MESSAGE_MAX
                    break

            least = min(update_set, key=lambda update: (update.magnitude, update.number))
            if least.magnitude < min1:
                min1, idx, min2 = least.magnitude, least.tag, min1
            elif least.magnitude < min2:
                min2 = least.magnitude
            self.min1[state] = min1
            self.idx[state] = idx
            self.min2[state] = min2
        return update_sets.keys()

    # one BP iteration
    def iteration(self, dem, number, tracing):
        for state in range(WINDOW_ROUNDS * CHECKS):
            self.acc[state] = 0
        frame = 0
        boundary = 0
        crossing = 0
        pending = None
        cycle_count = 0

        if tracing:
            self.trace.entries.append({"kind": "iteration",
                                       "window": self.windows,
                                       "iteration": number})

        for window_round in range(WINDOW_ROUNDS):
            for cycle in dem.cycles:
                updates = []
                lanes = []
                for column in cycle.lanes:
                    if column is None:
                        lanes.append(None)
                        continue
                    posterior, hard, column_updates = self.column_update(
                        column, window_round, number == 1)
                    updates.extend(column_updates)
                    lanes.append((column.index, posterior, hard))
                    if hard and window_round < COMMIT_ROUNDS:
                        for qubit in column.qubits:
                            frame ^= 1 << qubit

                    # boundary and crossing signs
                    if window_round != COMMIT_ROUNDS - 1:
                        continue
                    for update in column_updates:
                        check = update.state - COMMIT_ROUNDS * CHECKS
                        if check < 0:
                            continue
                        if hard:
                            boundary ^= 1 << check
                        if update.new_sign:
                            crossing ^= 1 << check

                # updates of the previous cycle land now, after this cycle's reads
                if pending is not None:
                    self.apply_pending(pending, tracing)
                pending = (cycle_count, window_round, cycle, lanes, updates)
                cycle_count += 1

        if pending is not None:
            self.apply_pending(pending, tracing)
        return frame, boundary, crossing

    def apply_pending(self, pending, tracing):
        cycle_count, window_round, cycle, lanes, updates = pending
        touched = self.check_update(updates)
        if tracing:
            checks = {}
            for state in touched:
                checks[state] = (self.min1[state], self.min2[state],
                                 self.idx[state], self.par[state],
                                 self.acc[state])
            self.trace.entries.append({"kind": "cycle", "cycle": cycle_count,
                                       "round": window_round,
                                       "class": cycle.class_number,
                                       "first_row": cycle.first_row,
                                       "lanes": lanes, "checks": checks})

    # stopping rule
    def satisfied(self):
        return self.acc == self.det

    def residual(self, window_round):
        value = 0
        for check in range(CHECKS):
            state = CHECKS * window_round + check
            value |= (self.acc[state] ^ self.det[state]) << check
        return value

    # post-processing
    @staticmethod
    def post_process(residuals, boundary):
        pushed = 0
        pairs = 0
        for check in range(CHECKS):
            defects = [window_round for window_round in range(WINDOW_ROUNDS)
                       if (residuals[window_round] >> check) & 1]
            while len(defects) >= 2:
                first = defects.pop(0)
                second = defects.pop(0)
                if first < COMMIT_ROUNDS:
                    pairs += 1
                    if second >= COMMIT_ROUNDS:
                        boundary ^= 1 << check
            if defects and defects[0] < COMMIT_ROUNDS:
                boundary ^= 1 << check
                pushed += 1
        return boundary, pushed, min(pairs, 0x7F)

    # commit
    def posterior_scan(self, dem):
        min_llr = POSTERIOR_MAX
        low_count = 0
        for window_round in range(COMMIT_ROUNDS):
            slot = (self.base + window_round) % WINDOW_ROUNDS
            for column in dem.columns:
                magnitude = abs(self.posterior[slot][column.index])
                min_llr = min(min_llr, magnitude)
                if magnitude < self.threshold:
                    low_count += 1
        return min_llr, low_count

    def decode_window(self):
        dem = Dem(self.prior_words, self.class_words)
        self.dem_error = dem.dem_error
        self.window_load()
        tracing = self.trace is not None and self.trace.wants(self.windows)
        if tracing:
            self.trace_load()

        iterations = 0
        converged = 0
        while True:
            iterations += 1
            frame, boundary, crossing = self.iteration(dem, iterations, tracing)
            if self.satisfied():
                converged = 1
            if tracing:
                self.trace.entries.append({"kind": "result",
                                           "window": self.windows,
                                           "iteration": iterations,
                                           "satisfied": converged})
            if converged or iterations >= self.iter_cap:
                break

        pushed = 0
        pairs = 0
        if not converged:
            residuals = [self.residual(window_round)
                         for window_round in range(WINDOW_ROUNDS)]
            boundary, pushed, pairs = self.post_process(residuals, boundary)

        min_llr, low_count = self.posterior_scan(dem)
        record = Record(frame=frame, window=self.windows & 0xFFFF,
                        iterations=iterations, converged=converged,
                        pushed=pushed, pairs=pairs, min_llr=min_llr,
                        low_count=low_count,
                        first_round=self.round_numbers[0])
        self.boundary = boundary
        self.crossing = crossing
        self.windows = (self.windows + 1) & 0xFFFF
        self.last_iterations = iterations
        self.last_converged = converged
        self.last_pushed = pushed
        return record


# ---------------------------------------------------------------------------
# Top-level data path
# ---------------------------------------------------------------------------

class Top:
    def __init__(self):
        self.partitions = [Partition() for _ in range(PARTITIONS)]
        self.records = [[] for _ in range(PARTITIONS)]
        self.next_number = 0
        self.missed = 0
        self.delivered_any = False
        self.rounds_delivered = 0
        self.frame_drops = 0
        self.expected_index = 0
        self.parity = None
        self.round_value = 0

    def configure(self, basis, address, data):
        for partition in (2 * basis, 2 * basis + 1):
            self.partitions[partition].configure(address, data)

    # framer
    # The parity of a new round is compared with that of the last round
    # started, delivered or dropped, so that a dropped partial round is
    # not counted a second time as a round lost whole.
    def miss_round(self):
        self.frame_drops = min(self.frame_drops + 1, COUNTER_MAX)
        self.missed = min(self.missed + 1, MISSED_MAX)

    def disable_link(self):
        if self.expected_index > 0:
            self.miss_round()
            self.expected_index = 0
        if self.delivered_any:
            self.missed = max(self.missed, 1)
        self.parity = None

    def receive_word(self, tag, data):
        index = tag & 0x7
        parity = (tag >> 3) & 1
        if self.expected_index > 0 and (index != self.expected_index
                                        or parity != self.parity):
            self.miss_round()
            self.expected_index = 0
        if self.expected_index == 0:
            if index != 0:
                return
            if parity == self.parity:
                self.miss_round()
            self.parity = parity
            self.round_value = 0
        if index == ROUND_WORDS - 1:
            data &= 0xFFFFFFFF
        self.round_value |= (data & WORD_MASK) << (64 * index)
        self.expected_index = index + 1
        if self.expected_index == ROUND_WORDS:
            self.expected_index = 0
            number = (self.next_number + self.missed) % ROUND_COUNT_MODULO
            self.next_number = number + 1
            self.missed = 0
            self.delivered_any = True
            self.rounds_delivered += 1
            self.deliver_round(self.round_value, number)

    def receive_case_word(self, word):
        if word & RELINK_FLAG:
            self.disable_link()
        self.receive_word((word >> 64) & 0xF, word & WORD_MASK)

    # round split
    def deliver_round(self, round_value, number):
        for partition in range(PARTITIONS):
            detectors = (round_value >> (CHECKS * partition)) & ((1 << CHECKS) - 1)
            for record in self.partitions[partition].deliver_round(detectors, number):
                self.records[partition].append(record)


# ---------------------------------------------------------------------------
# Case files
# ---------------------------------------------------------------------------

def read_hex(path):
    values = []
    with open(path) as stream:
        for line in stream:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def run_case(folder, trace=None, trace_source=None):
    dem_words = {0: read_hex(os.path.join(folder, "dem.hex"))}
    dem_z = os.path.join(folder, "dem_z.hex")
    dem_words[1] = read_hex(dem_z) if os.path.exists(dem_z) else dem_words[0]
    ctrl = read_hex(os.path.join(folder, "ctrl.hex"))

    top = Top()
    if trace is not None:
        top.partitions[trace_source].trace = trace
    for basis in (0, 1):
        for address, data in enumerate(dem_words[basis]):
            top.configure(basis, address, data)
        top.configure(basis, CTRL_ADDRESS, ctrl[basis])

    for word in read_hex(os.path.join(folder, "rounds.hex")):
        top.receive_case_word(word)
    return top


def main():
    parser = argparse.ArgumentParser(description="Run a case through the model")
    parser.add_argument("case", help="case folder with dem.hex, ctrl.hex, rounds.hex")
    parser.add_argument("--source", type=int, default=0,
                        help="partition to trace (0 x0, 1 x1, 2 z0, 3 z1)")
    parser.add_argument("--window", type=int, action="append",
                        help="window number to trace (repeatable)")
    parser.add_argument("--trace", help="file for the BP cycle trace")
    arguments = parser.parse_args()

    trace = Trace(arguments.window) if arguments.trace else None
    top = run_case(arguments.case, trace, arguments.source)
    if trace is not None:
        with open(arguments.trace, "w") as stream:
            trace.write(stream)

    lines = []
    for source in range(PARTITIONS):
        for record in top.records[source]:
            lines.append("%x%064x" % (source, record.pack()))
    expected_path = os.path.join(arguments.case, "expected.hex")
    if not os.path.exists(expected_path):
        print("\n".join(lines))
        return 0
    expected = ["%065x" % value for value in read_hex(expected_path)]
    mismatches = sum(1 for got, want in zip(lines, expected) if got != want)
    mismatches += abs(len(lines) - len(expected))
    print("%d records, %d mismatches" % (len(lines), mismatches))
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
