#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_model.py  Hand-worked checks of the reference model
# ---------------------------------------------------------------------------

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import swd_model as model

results = {"passed": 0, "failed": 0, "known": 0}


def check(name, got, expected):
    if got == expected:
        results["passed"] += 1
        return
    results["failed"] += 1
    print("FAIL %s: got %r, expected %r" % (name, got, expected))


# A listed miss of the design: it must keep failing until the design is
# fixed, and is then moved to check().
def known_miss(name, got, expected):
    if got == expected:
        results["failed"] += 1
        print("FAIL %s: a listed miss now passes, move it to check()" % name)
        return
    results["known"] += 1
    print("KNOWN MISS %s: got %r, expected %r" % (name, got, expected))


def loaded_partition(words, ctrl):
    partition = model.Partition()
    for address, data in enumerate(words):
        partition.configure(address, data)
    partition.configure(model.CTRL_ADDRESS, ctrl)
    return partition


def single_fault_rounds(class_number, row, position, window_round):
    fault_class = gen_cases.fault_classes()[class_number]
    detectors = [0] * (model.WINDOW_ROUNDS + 1)
    for edge in fault_class.edges:
        detectors[window_round + edge.dr] ^= 1 << model.check_index(row + edge.a,
                                                                    position + edge.b)
    frame = 0
    if window_round < model.COMMIT_ROUNDS:
        for effect in fault_class.effects:
            frame ^= 1 << (model.CHECKS * effect.block
                           + model.check_index(row + effect.a, position + effect.b))
    return detectors[:model.WINDOW_ROUNDS], frame


def decode_first_window(partition, detectors):
    records = []
    for number, value in enumerate(detectors):
        records += partition.deliver_round(value, number)
    return records


# ---------------------------------------------------------------------------
# Zero syndromes
# ---------------------------------------------------------------------------

# With every detector 0 the first iteration is satisfied.  In the first
# window every column is fresh, so L equals the prior and the least prior
# (12, the measurement class) gives min_llr, and with a threshold of 13
# the 3 x 72 committed measurement columns are counted as low.  In the
# second window a measurement column of round 2 reads 12 on its dr = 0
# edge and nothing on its fresh dr = 1 edge, so min_llr is 24.
def test_zero():
    top = model.Top()
    words = gen_cases.dem_words()
    for basis in (0, 1):
        for address, data in enumerate(words):
            top.configure(basis, address, data)
        top.configure(basis, model.CTRL_ADDRESS, gen_cases.ctrl_value(1, 7, 13))
    for number in range(9):
        for index in range(model.ROUND_WORDS):
            top.receive_word((number & 1) << 3 | index, 0)

    for source in range(model.PARTITIONS):
        records = top.records[source]
        check("zero records", len(records), 2)
        for window, record in enumerate(records):
            check("zero frame", record.frame, 0)
            check("zero iterations", record.iterations, 1)
            check("zero converged", record.converged, 1)
            check("zero post-processing", (record.pushed, record.pairs), (0, 0))
            check("zero window", record.window, window)
            check("zero first round", record.first_round, 3 * window)
        check("zero min_llr", records[0].min_llr, 12)
        check("zero low_count", records[0].low_count, 3 * model.CHECKS)
        check("zero second min_llr", records[1].min_llr, 24)
        check("zero second low_count", records[1].low_count, 0)


# ---------------------------------------------------------------------------
# Single faults
# ---------------------------------------------------------------------------

# A data_left fault at (3, 2) of window round 0 flips checks 2, 19 and 18.
# Iteration 1 cannot satisfy them (all columns fresh), and in iteration 2
# the faulty column receives three negative messages of at least 12, so
# L = 14 - 36 < 0 and the window converges with only qubit 20 in the frame.
def test_single_fault_round_zero():
    partition = loaded_partition(gen_cases.dem_words(), gen_cases.ctrl_value(1, 7, 4))
    detectors, frame = single_fault_rounds(0, 3, 2, 0)
    check("single detectors", detectors[0], (1 << 2) | (1 << 19) | (1 << 18))
    record = decode_first_window(partition, detectors)[0]
    check("single converged", record.converged, 1)
    check("single iterations", record.iterations, 2)
    check("single frame", record.frame, 1 << 20)
    check("single frame as injected", record.frame, frame)


def test_single_fault_every_class():
    for class_number, fault_class in enumerate(gen_cases.fault_classes()):
        row = min(3, fault_class.rows - 1)
        partition = loaded_partition(gen_cases.dem_words(),
                                     gen_cases.ctrl_value(1, 7, 4))
        detectors, frame = single_fault_rounds(class_number, row, 2, 1)
        record = decode_first_window(partition, detectors)[0]
        check("class %d converged" % class_number, record.converged, 1)
        check("class %d frame" % class_number, record.frame, frame)


# ---------------------------------------------------------------------------
# Delayed check update
# ---------------------------------------------------------------------------

# Class 0 (one row, prior 2) touches checks (0, j) and (1, j), classes 1
# and 2 (two rows, prior 9) touch check (i, j).  Only check 6 of round 0
# is set.  After iteration 1, check 0 is (min1 2, min2 9, idx 00, par 0).
# In iteration 2, cycle 0 moves it to (7, 9, 00, par 1).  Cycle 1 must
# still read the old state (L = 9 + 2 = 11) and its update lands on top of
# cycle 0's, and cycle 2 sees cycle 0's update (L = 9 - 7 = 2).
def test_delayed_update():
    classes = [
        model.FaultClass(rows=1,
                         edges=[model.FaultEdge(0, 0, 0, 0), model.FaultEdge(1, 0, 1, 0)],
                         effects=[model.DataEffect(0, 0, 0)]),
        model.FaultClass(rows=2, edges=[model.FaultEdge(0, 0, 0, 0)], effects=[]),
        model.FaultClass(rows=2, edges=[model.FaultEdge(0, 0, 0, 0)], effects=[]),
    ]
    partition = loaded_partition(gen_cases.dem_words(classes, [2, 9, 9]),
                                 gen_cases.ctrl_value(1, 2, 4))
    partition.trace = model.Trace()
    decode_first_window(partition, [1 << 6, 0, 0, 0, 0, 0])

    cycles = {}
    iteration = 0
    for entry in partition.trace.entries:
        if entry["kind"] == "iteration":
            iteration = entry["iteration"]
        if entry["kind"] == "cycle":
            cycles[(iteration, entry["cycle"])] = entry

    check("iteration 1 cycle 0 check 0", cycles[(1, 0)]["checks"][0], (2, 15, 0x00, 0, 0))
    check("iteration 1 cycle 1 check 0", cycles[(1, 1)]["checks"][0], (2, 9, 0x00, 0, 0))
    check("iteration 1 cycle 1 check 6", cycles[(1, 1)]["checks"][6], (2, 9, 0x01, 1, 0))
    check("cycle 0 lane 0", cycles[(2, 0)]["lanes"][0], (0, 2, 0))
    check("cycle 0 check 0", cycles[(2, 0)]["checks"][0], (7, 9, 0x00, 1, 0))
    check("cycle 0 check 6", cycles[(2, 0)]["checks"][6], (9, 11, 0xFF, 1, 0))
    check("cycle 1 lane 0 reads old state", cycles[(2, 1)]["lanes"][0][1], 11)
    check("cycle 1 lane 6 reads old state", cycles[(2, 1)]["lanes"][6][1], 7)
    check("cycle 1 check 0", cycles[(2, 1)]["checks"][0], (7, 9, 0x00, 1, 0))
    check("cycle 2 lane 0 sees cycle 0", cycles[(2, 2)]["lanes"][0][1], 2)


# ---------------------------------------------------------------------------
# Fault across the window edge
# ---------------------------------------------------------------------------

# Class 0 (prior 12) has edges 0 (dr 0, 0, 0), 1 (dr 1, 0, 0) and
# 2 (dr 1, 6, 0) and flips qubit (i, j).  Classes 1 and 2 (priors 4 and 6)
# have one edge (dr 0, 0, 0).  A class 0 fault at column (0, 0) of round 2
# sets checks 2.00, 3.00 and 3.36.
#
# Window 0 converges in iteration 3.  There the faulty column reads -4 on
# edges 0 and 1 (min1 of class 1) and -15 on edge 2 (min2 of its own
# check), so L = 12 - 4 - 4 - 15 = -11.  Edge 1 sends 7 with sign 1 and
# edge 2 sends 4 with sign 0, which gives boundary bits 0 and 36 and
# crossing bit 0.  Check 3.00 is (4, 6, 08, par 0) and check 3.36 is
# (4, 15, 82, par 1).
#
# After the move the remaining senders of check 0.00 are class 0 (15),
# class 1 (4) and class 2 (6), all with sign 0, and det is 0.  The
# committed edge's 7 was not among the two least, so the state is
# (4, 6, 08, par 0), as at the untouched check 0.01.  Check 0.36
# keeps no sender and must equal the new check 0.37.  In iteration 1 of
# window 1 the class 0 columns of round 2 read only edge 0 (min1 4), so
# L = 16, where reading the new round-3 checks would give 46.
def test_crossing_fault():
    classes = [
        model.FaultClass(rows=2,
                         edges=[model.FaultEdge(0, 0, 0, 0), model.FaultEdge(1, 1, 0, 0),
                                model.FaultEdge(2, 1, 6, 0)],
                         effects=[model.DataEffect(0, 0, 0)]),
        model.FaultClass(rows=2, edges=[model.FaultEdge(0, 0, 0, 0)], effects=[]),
        model.FaultClass(rows=2, edges=[model.FaultEdge(0, 0, 0, 0)], effects=[]),
    ]
    partition = loaded_partition(gen_cases.dem_words(classes, [12, 4, 6]),
                                 gen_cases.ctrl_value(1, 7, 4))
    partition.trace = model.Trace()
    detectors = [0, 0, 1, 1 | (1 << 36), 0, 0]
    records = decode_first_window(partition, detectors)
    check("crossing first record", len(records), 1)
    check("crossing frame", records[0].frame, 1)
    check("crossing iterations", records[0].iterations, 3)
    check("crossing boundary", partition.boundary, (1 << 0) | (1 << 36))
    check("crossing signs", partition.crossing, 1 << 0)
    check("crossing check 3.00", partition.state(3 * model.CHECKS + 0),
          (4, 6, 0x08, 0, 1))
    check("crossing check 3.36", partition.state(3 * model.CHECKS + 36),
          (4, 15, 0x82, 1, 1))

    records = []
    for number in (6, 7, 8):
        records += partition.deliver_round(0, number)
    check("crossing second record", len(records), 1)
    check("crossing second converged", (records[0].iterations, records[0].converged), (1, 1))
    check("crossing second frame", records[0].frame, 0)

    load = [entry for entry in partition.trace.entries if entry["kind"] == "load"][1]
    new_check = (model.MESSAGE_MAX, model.MESSAGE_MAX, model.NO_SENDER, 0, 0)
    check("moved check 0.00", load["checks"].get(0, new_check), (4, 6, 0x08, 0, 0))
    check("moved check 0.00 as 0.01", load["checks"].get(0), load["checks"].get(1))
    check("moved check 0.36", load["checks"].get(36, new_check), new_check)
    check("moved check 0.36 as 0.37", load["checks"].get(36, new_check),
          load["checks"].get(37, new_check))

    iteration = None
    lane = None
    for entry in partition.trace.entries:
        if entry["kind"] == "iteration":
            iteration = (entry["window"], entry["iteration"])
        if (entry["kind"] == "cycle" and iteration == (1, 1)
                and entry["round"] == 2 and entry["class"] == 0):
            lane = entry["lanes"][0]
    check("fresh dr = 1 edges", lane, (0, 16, 0))


# Check 0 loses its min1 sender (idx 81), check 1 keeps it (idx 08), and
# check 2 has no sender recorded, so 0xFF must not count as dr = 1.
def test_move_rule():
    partition = model.Partition()
    moved = {0: ((3, 5, 0x81, 1, 1), 1, 1, (5, 15, 0xFF, 1, 0)),
             1: ((3, 5, 0x08, 0, 1), 1, 0, (3, 5, 0x08, 1, 0)),
             2: ((2, 9, 0xFF, 1, 0), 0, 1, (2, 9, 0xFF, 0, 0))}
    offset = model.COMMIT_ROUNDS * model.CHECKS
    for check_position, (state, boundary, crossing, _) in moved.items():
        min1, min2, idx, par, det = state
        partition.min1[offset + check_position] = min1
        partition.min2[offset + check_position] = min2
        partition.idx[offset + check_position] = idx
        partition.par[offset + check_position] = par
        partition.det[offset + check_position] = det
        partition.boundary |= boundary << check_position
        partition.crossing |= crossing << check_position
    partition.move_checks()
    for check_position, (_, _, _, expected) in moved.items():
        check("move check %d" % check_position, partition.state(check_position), expected)


# Senders A, B and C reach one check with magnitudes 2, 3 and 9.  B rises
# to 8 and then A to 10, so the true least magnitude that C should receive
# is 8.  The state keeps the sender of min1 only, so the stale 3 remains.
def test_stale_minimum():
    partition = model.Partition()
    state = 0
    senders = {"A": 0x01, "B": 0x02, "C": 0x03}

    def update(sender, magnitude):
        partition.check_update([model.EdgeUpdate(
            state=state, number=senders[sender] & 0x7, tag=senders[sender],
            fresh=False, old_sign=0, new_sign=0, magnitude=magnitude, hard=0)])

    partition.min1[state] = model.MESSAGE_MAX
    partition.min2[state] = model.MESSAGE_MAX
    partition.idx[state] = model.NO_SENDER
    for sender, magnitude in (("A", 2), ("B", 3), ("C", 9)):
        update(sender, magnitude)
    check("stale minimum start", (partition.min1[state], partition.idx[state],
                                  partition.min2[state]), (2, 0x01, 3))
    update("B", 8)
    update("A", 10)
    to_c = partition.min1[state] if partition.idx[state] != senders["C"] else partition.min2[state]
    known_miss("stale minimum sent to C", to_c, 8)


# ---------------------------------------------------------------------------
# Post-processing
# ---------------------------------------------------------------------------

def test_post_process():
    patterns = {
        0: (0, 1),        # pair inside the commit rounds
        1: (2, 3),        # pair across the commit edge
        2: (1,),          # lone defect, pushed
        3: (4,),          # left to the next window
        4: (0, 1, 2),     # pair, then a lone defect
        5: (3, 4),        # pair after the commit rounds, not counted
        6: (0, 5),        # pair across the commit edge
        7: (2, 3, 4),     # pair across, then a defect left
    }
    residuals = [0] * model.WINDOW_ROUNDS
    for check_position, defects in patterns.items():
        for window_round in defects:
            residuals[window_round] |= 1 << check_position
    boundary, pushed, pairs = model.Partition.post_process(residuals, 1 << 1)
    check("post-process boundary", boundary,
          (1 << 2) | (1 << 4) | (1 << 6) | (1 << 7))
    check("post-process pushed", pushed, 2)
    check("post-process pairs", pairs, 5)


# ---------------------------------------------------------------------------
# Configuration decoding
# ---------------------------------------------------------------------------

def test_class_decode():
    edge_word = (1 << 8) | (1 << 7) | (13 << 3) | 7
    info_word = 15 | (1 << 12) | (1 << 11) | (14 << 7) | (6 << 4)
    fault_class = model.decode_class(edge_word, info_word)
    check("decode rows", fault_class.rows, 12)
    check("decode edge", fault_class.edges, [model.FaultEdge(0, 1, 1, 1)])
    check("decode effect", fault_class.effects, [model.DataEffect(1, 2, 0)])

    classes = [model.FaultClass(rows=12, edges=[model.FaultEdge(0, 0, 0, 0)],
                                effects=[]) for _ in range(11)]
    classes.append(model.FaultClass(rows=6, edges=[model.FaultEdge(0, 0, 0, 0)],
                                    effects=[]))
    words = gen_cases.dem_words(classes, [10] * 12)
    dem = model.Dem(words[:model.MEMORY_WORDS], words[model.MEMORY_WORDS:])
    check("dem error", dem.dem_error, True)
    check("dem skipped class", dem.classes[10], None)
    check("dem columns", len(dem.columns), 6 * 126)
    check("dem last class base", dem.classes[11][0], 120)


def test_ctrl():
    partition = model.Partition()
    for value, expected in ((0, 7), (3, 3), (7, 7), (8, 7), (15, 7)):
        partition.configure(model.CTRL_ADDRESS, gen_cases.ctrl_value(1, value, 9))
        check("iter_cap %d" % value, partition.iter_cap, expected)
    check("threshold", partition.threshold, 9)
    partition.configure(0x100, 0x123)
    check("dem write while enabled", partition.class_words[0], 0)
    partition.configure(model.CTRL_ADDRESS, gen_cases.ctrl_value(0, 7, 4))
    partition.configure(0x100, 0x123)
    check("dem write while disabled", partition.class_words[0], 0x123)
    check("round while disabled", partition.deliver_round(0, 0), [])
    check("round while disabled not taken", partition.last_taken, None)


def test_record_pack():
    record = model.Record(frame=1 << 143, window=0x1234, iterations=5, converged=1,
                          pushed=0x41, pairs=0x22, min_llr=0x2A, low_count=0x9C5,
                          first_round=0xA)
    value = record.pack()
    check("pack frame", value & ((1 << 144) - 1), 1 << 143)
    check("pack window", (value >> 144) & 0xFFFF, 0x1234)
    check("pack iterations", (value >> 160) & 0xF, 5)
    check("pack converged", (value >> 164) & 1, 1)
    check("pack pushed", (value >> 165) & 0x7F, 0x41)
    check("pack pairs", (value >> 172) & 0x7F, 0x22)
    check("pack min_llr", (value >> 179) & 0x3F, 0x2A)
    check("pack low_count", (value >> 185) & 0xFFF, 0x9C5)
    check("pack first_round", (value >> 197) & 0xF, 0xA)
    check("pack top bits", value >> 201, 0)


# Round 0 ends at a word of the wrong parity and round 2 at a word with
# the wrong index.  Round 4 is lost whole, so round 5 repeats the parity of
# round 3.  Every lost round still takes a number.
def test_framer():
    top = model.Top()
    delivered = []
    top.deliver_round = lambda value, number: delivered.append((value, number))
    tags = (0x0, 0x1, 0xA, 0x3,
            0x8, 0x9, 0xA, 0xB, 0xC,
            0x0, 0x1, 0x3, 0x4,
            0x8, 0x9, 0xA, 0xB, 0xC,
            0x8, 0x9, 0xA, 0xB, 0xC,
            0x0, 0x1, 0x2, 0x3, 0x4)
    for tag in tags:
        top.receive_word(tag, tag)
    check("framer drops", top.frame_drops, 3)
    check("framer rounds", top.rounds_delivered, 4)
    check("framer numbers", [number for _, number in delivered], [1, 3, 5, 6])
    expected = 0
    for index in range(model.ROUND_WORDS):
        expected |= (0x8 | index) << (64 * index)
    check("framer round", delivered[0][0], expected)

    top = model.Top()
    delivered = []
    top.deliver_round = lambda value, number: delivered.append((value, number))
    for round_number in range(18):
        for index in range(model.ROUND_WORDS):
            top.receive_word((round_number & 1) << 3 | index, 0)
    check("framer wrap", [number for _, number in delivered][14:], [14, 15, 0, 1])


# Sixteen dropped rounds still leave a gap, and so does a link disable
# between rounds.  Before any delivered round a disable changes nothing.
def test_framer_gaps():
    top = model.Top()
    delivered = []
    top.deliver_round = lambda value, number: delivered.append(number)

    def send_round(parity, indices=range(model.ROUND_WORDS)):
        for index in indices:
            top.receive_word(parity << 3 | index, 0)

    top.disable_link()
    send_round(0)
    check("framer first number", delivered, [0])
    for count in range(16):
        send_round(count & 1 ^ 1, (0, 1, 3))
    send_round(1)
    check("framer drops sixteen", top.frame_drops, 16)
    check("framer sixteen gap", delivered, [0, 15])
    send_round(0)
    top.disable_link()
    send_round(0)
    check("framer disable gap", delivered, [0, 15, 0, 2])
    check("framer disable not counted", top.frame_drops, 16)
    send_round(1, (0, 1))
    top.disable_link()
    send_round(0)
    check("framer partial at disable", delivered, [0, 15, 0, 2, 4])
    check("framer partial counted", top.frame_drops, 17)


# A case word with the relink flag disables the link before it, so the
# round it starts is numbered after a gap, and its repeated parity is not
# counted as a round lost whole.
def test_case_relink():
    top = model.Top()
    delivered = []
    top.deliver_round = lambda value, number: delivered.append(number)
    rounds = [[0] * 3 for _ in range(model.PARTITIONS)]
    words = gen_cases.phy_words(rounds, 0, relink={2})
    check("relink flag", [word >> 68 for word in words[::model.ROUND_WORDS]], [0, 0, 1])
    check("relink parity", (words[10] >> 67) & 1, (words[5] >> 67) & 1)
    for word in words:
        top.receive_case_word(word)
    check("relink numbers", delivered, [0, 1, 3])
    check("relink drops", top.frame_drops, 0)


# ---------------------------------------------------------------------------
# Window buffer
# ---------------------------------------------------------------------------

def deliver(partition, numbers):
    records = []
    for number in numbers:
        records += partition.deliver_round(0, number % model.ROUND_COUNT_MODULO)
    return [record.first_round for record in records]


# Round 8 is missing, so rounds 6 and 7 are discarded and the next window
# needs six rounds from round 9.  Rounds 15 and 0 are in sequence.
def test_round_gap():
    partition = loaded_partition(gen_cases.dem_words(), gen_cases.ctrl_value(1, 7, 4))
    check("gap first window", deliver(partition, range(6)), [0])
    check("gap held rounds", deliver(partition, (6, 7, 9, 10, 11, 12, 13)), [])
    check("gap restart", deliver(partition, (14,)), [9])
    check("gap wrap", deliver(partition, (15, 16, 17)), [12])
    check("gap windows", partition.windows, 3)
    check("gap no drops", partition.dropped, 0)


# A stalled partition holds six rounds and drops the seventh, which
# discards the six, so nothing is decoded on release.
def test_round_drop():
    partition = loaded_partition(gen_cases.dem_words(), gen_cases.ctrl_value(1, 7, 4))
    check("drop first window", deliver(partition, range(6)), [0])
    partition.stalled = True
    check("drop held rounds", deliver(partition, range(6, 12)), [])
    check("drop buffer full", len(partition.buffer), model.WINDOW_SLOTS)
    check("drop seventh round", deliver(partition, (12,)), [])
    check("drop count", partition.dropped, 1)
    check("drop release", [record.first_round for record in partition.release()], [])
    check("drop restart", deliver(partition, range(13, 18)), [])
    check("drop first window again", deliver(partition, (18,)), [13])


def main():
    test_zero()
    test_single_fault_round_zero()
    test_single_fault_every_class()
    test_delayed_update()
    test_crossing_fault()
    test_move_rule()
    test_stale_minimum()
    test_post_process()
    test_class_decode()
    test_ctrl()
    test_record_pack()
    test_framer()
    test_framer_gaps()
    test_case_relink()
    test_round_gap()
    test_round_drop()
    print("%d passed, %d failed, %d listed misses" % (results["passed"], results["failed"], results["known"]))
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
