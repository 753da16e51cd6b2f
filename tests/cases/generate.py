#!/usr/bin/env python3
# Testbench cases of the top level, written from the reference model

import argparse
import sys
from multiprocessing import Pool
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import builder as b  # noqa: E402
from builder import Case, m, request, response  # noqa: E402
from stimulus import CONSTANT, EVERY, FULL_SCALE, GAPS, NONE, PERIODIC, QAM, RANDOM  # noqa: E402

MAX_VARIANTS = 64
TABLE = m.OP_TABLE
STATS = m.OP_STATS


def table_address(polarization, table, entry):
    return (polarization << 8) | (table << 6) | entry


def touched_entries(case, slice_number, count):
    """Entries of a slice that hold a nonzero word, first come first."""
    found = []
    tables = case.model.slices[slice_number].latest
    for polarization in range(2):
        for table in range(m.TABLES_PER_LANE):
            for entry in range(m.ENTRIES):
                if tables[polarization][table][entry] != (0, 0):
                    found.append(table_address(polarization, table, entry))
    step = max(1, len(found) // count)
    return found[::step][:count]


def read_tables(case, slice_number, count, addresses=None):
    case.idle()
    case.model.flush()
    for address in touched_entries(case, slice_number, count) if addresses is None else addresses:
        case.read(slice_number, address, opcode=TABLE)


def read_stats(case, slice_number):
    for polarization in range(2):
        case.read(slice_number, polarization, opcode=STATS)


def enable(case, slices, step=None):
    for slice_number in slices:
        case.write(slice_number, m.ADAPT, 1)
        if step is not None:
            case.write(slice_number, m.STEP, step)


def background_traffic(case, steps, every, first=5):
    """Requests that give the same answer whenever they land."""
    events = []
    registers = [m.STEP, m.ADAPT, m.STATS_WINDOW, m.TRIPLET + 5, m.QSHIFT + 1]
    for index in range(first, steps, every):
        choice = case.choices.randrange(5)
        slice_number = case.choices.randrange(8)
        if choice == 0:
            words = request(0, m.OP_READ, slice_number, case.choices.choice(registers))
        elif choice == 1:
            words = request(case.choices.randrange(1, 8), case.choices.randrange(4), slice_number,
                            case.choices.randrange(1024), case.choices.getrandbits(31))
        elif choice == 2:
            opcode = case.choices.randrange(8)
            length = m.packet_length(m.header(m.RESPONSE, 0, opcode, 0, 0))
            words = response(case.choices.randrange(8), opcode, slice_number, case.choices.randrange(1024),
                             [case.choices.getrandbits(31) for _ in range(length - 1)], case.choices.randrange(2))
        elif choice == 3:
            words = request(0, m.OP_READ, m.INSTANCE, m.OVL_DELAY)
        else:
            words = request(0, m.OP_READ, m.INSTANCE, m.STATUS)
        events.append((index, "send", words))
    return events


# runs

def workload(case):
    # a reset in traffic first, so that the statistics windows of 1024 groups
    # below also show anything that the reset left behind
    case.log("reset in traffic")
    case.sym(150, EVERY, data=QAM, data_parameter=0x48, events=[(140, "srst", 4)])
    case.log("workload setup")
    case.ready(200)
    enable(case, range(8))
    case.write(3, m.STEP, 6)
    case.write(5, m.STATS_WINDOW, 700)
    case.wait_cfg()
    case.log("sustained groups")
    case.sym(2400, EVERY, data=QAM, data_parameter=0x48, events=background_traffic(case, 2400, 61))
    case.log("final reads")
    for slice_number in range(8):
        read_stats(case, slice_number)
    read_tables(case, 3, 4)


def ring(case):
    # a single instance closes the carrier on itself: lower overlap two groups
    # late, upper overlap from the next group
    case.write(m.INSTANCE, m.OVL_DELAY, 0x2)
    case.ovl_loop(True)
    case.wait_cfg()


def under_traffic(case, slice_number, words_for, send_index, valid=EVERY, valid_parameter=0, warm_up=100,
                  steps=60, data=QAM, data_parameter=0x48, after=0):
    """One epoch with a request that lands at an edge of the design's choosing."""
    case.sym(warm_up, valid, valid_parameter, data=data, data_parameter=data_parameter)
    case.idle()
    case.model.flush()
    # chosen before the landing, so that every variant reads the same entries
    readback = touched_entries(case, slice_number, 3) or [table_address(0, 0, 0), table_address(0, 0, 63),
                                                           table_address(1, 1, 7), table_address(1, 0, 56)]
    words = words_for(case)
    case.write(slice_number, m.STATS_WINDOW, steps)
    case.wait_cfg()
    case.sym(steps, valid, valid_parameter, data=data, data_parameter=data_parameter,
             events=[(send_index, "float", words)])
    read_stats(case, slice_number)
    if m.header_fields(words[0])["opcode"] == TABLE:
        readback = readback[:1] + [m.header_fields(words[0])["address"]]
    read_tables(case, slice_number, 3, readback)
    case.wait_cfg()
    if after:
        case.sym(after, valid, valid_parameter, data=data, data_parameter=data_parameter)
        read_stats(case, slice_number)
        case.wait_cfg()
    case.sym(8, NONE, events=[(0, "srst", 4)])


def loop(case):
    case.log("R1 leading lookups 1 to 7 apart")
    ring(case)
    enable(case, (3,), step=12)
    pattern = 0b10_01_11_00
    window = [pattern] * 20
    for distance in range(1, 8):
        case.sym(2 * distance + 1, PERIODIC, distance, data=CONSTANT, data_parameter=pattern)
        case.sym(20, NONE)
        for polarization in range(2):
            for table in range(m.TABLES_PER_LANE):
                entry = m.table_address(window, 0, polarization, table, m.RESET_OFFSETS, 5)
                case.read(3, table_address(polarization, table, entry), opcode=TABLE)

    case.log("R2 enable cleared in a pause, gaps of 1 to 8")
    case.ovl_loop(False)
    case.write(3, m.ADAPT, 0)
    enable(case, (6,), step=7)
    case.sym(200, GAPS, 8, data=QAM, data_parameter=0x48)
    read_tables(case, 3, 3)
    read_tables(case, 6, 3)
    case.write(6, m.ADAPT, 0)
    case.sym(150, GAPS, 8, data=QAM, data_parameter=0x48)
    read_tables(case, 6, 3)
    case.write(6, m.ADAPT, 1)
    case.sym(150, GAPS, 8, data=QAM, data_parameter=0x48)
    read_tables(case, 6, 4)
    read_stats(case, 6)
    case.wait_cfg()
    case.sym(8, NONE, events=[(0, "srst", 4)])

    case.log("R2 enable cleared under traffic")
    enable(case, (2, 5), step=5)
    under_traffic(case, 2, lambda case: request(0, m.OP_WRITE, 2, m.ADAPT, 0), 20, GAPS, 3)
    case.log("R2 enable set under traffic")
    enable(case, (2,), step=5)
    under_traffic(case, 5, lambda case: request(0, m.OP_WRITE, 5, m.ADAPT, 1), 21, GAPS, 2)
    # A window of two groups ends at the group after the restart, and a late landing
    # is told apart by more groups once the write has certainly landed
    case.log("statistics window written under traffic")
    under_traffic(case, 4, lambda case: request(0, m.OP_WRITE, 4, m.STATS_WINDOW, 2), 24, after=5)


def steps(case):
    case.log("R9 step sizes 24, 4 and 0")
    ring(case)
    enable(case, (2,))
    for step in (24, 4, 0):
        case.write(2, m.STEP, step)
        case.sym(40, EVERY, data=QAM, data_parameter=0x6C)
        read_tables(case, 2, 4)
    case.write(2, m.ADAPT, 0)

    case.log("accumulator saturation")
    enable(case, (3,), step=2)
    corner = table_address(0, 0, 27)
    case.sym(12, EVERY, data=FULL_SCALE, data_parameter=127)
    case.read(3, corner, opcode=TABLE)
    case.read(3, table_address(1, 1, 27), opcode=TABLE)
    case.sym(12, EVERY, data=FULL_SCALE, data_parameter=0x80)
    case.read(3, corner, opcode=TABLE)
    case.read(3, table_address(1, 1, 36), opcode=TABLE)
    case.sym(30, EVERY, data=FULL_SCALE, data_parameter=0x80)
    case.read(3, table_address(0, 0, 36), opcode=TABLE)
    case.read(3, table_address(1, 1, 36), opcode=TABLE)
    case.write(3, m.ADAPT, 0)

    # Residual +25 or -25 in all four lanes on one entry at step size 2: six updates
    # land before the first of them is seen, which passes the 32-bit range
    case.log("S4 saturation at residual +25 and -25")
    for slice_number, value in ((4, 73), (6, -73)):
        entry = m.table_address([m.symbol_decision((value & 0xFF) * 0x01010101, 0)] * 20, 0, 0, 0,
                                m.RESET_OFFSETS, 5)
        enable(case, (slice_number,), step=2)
        case.sym(8, EVERY, data=FULL_SCALE, data_parameter=value & 0xFF)
        case.read(slice_number, table_address(0, 0, entry), opcode=TABLE)
        limit = m.sat32(value << 32)
        assert case.model.slices[slice_number].latest[0][0][entry] == (limit, limit), "no saturation"
        case.read(slice_number, table_address(1, 1, entry), opcode=TABLE)
        case.sym(21, EVERY, data=FULL_SCALE, data_parameter=value & 0xFF)
        case.read(slice_number, table_address(0, 1, entry), opcode=TABLE)
        case.read(slice_number, table_address(1, 0, entry), opcode=TABLE)
        case.write(slice_number, m.ADAPT, 0)


def biggest_entry(slice_number, polarization, table):
    def words_for(case):
        entries = case.model.slices[slice_number].latest[polarization][table]
        entry = max(range(m.ENTRIES), key=lambda item: abs(entries[item][0]) + abs(entries[item][1]))
        return request(0, TABLE, slice_number, table_address(polarization, table, entry))
    return words_for


def table_read(case):
    # one epoch for each slice and polarization; the request step moves by one
    # from epoch to epoch, so the landing meets every leading lane
    for number in range(16):
        slice_number, polarization, table = number % 8, number // 8, (number // 2) % m.TABLES_PER_LANE
        case.log(f"R8 table read under traffic, slice {slice_number}, polarization {polarization}")
        enable(case, (slice_number,), step=3)
        under_traffic(case, slice_number, biggest_entry(slice_number, polarization, table), 14 + number % 4,
                      warm_up=50, steps=46)

    # With one decision pattern every lane reads the leading lane's entry, so a read that
    # lands while lane 0 leads must drop the steps of lanes 1 to 3 as well
    for number in range(8):
        slice_number, polarization, table = 2 + number % 3, number % 2, (number // 2) % m.TABLES_PER_LANE
        case.log(f"S5 table read with every lane on one entry, request step {number}")
        enable(case, (slice_number,), step=3)
        under_traffic(case, slice_number, biggest_entry(slice_number, polarization, table), 14 + number,
                      warm_up=30, steps=46, data=CONSTANT, data_parameter=0b10_01_11_00)
    case.check_lead_zero()


def gaps(case):
    case.log("R5 end instance, ring, gaps")
    ring(case)
    enable(case, (0, 7), step=6)
    case.write(0, m.STATS_WINDOW, 150)
    case.sym(260, GAPS, 8, data=QAM, data_parameter=0x48)
    case.sym(160, RANDOM, 128, data=QAM, data_parameter=0x48)
    read_stats(case, 0)
    read_tables(case, 7, 3)
    case.sym(8, NONE, events=[(0, "srst", 5)])

    case.log("R5 other end, neighbour decisions")
    case.ovl_loop(False)
    case.write(m.INSTANCE, m.OVL_DELAY, 0x8)
    enable(case, (0, 7), step=6)
    for slice_number in range(8):
        case.write(slice_number, m.STATS_WINDOW, 100 if slice_number == 7 else 23 + slice_number)
    case.sym(260, GAPS, 5, data=QAM, data_parameter=0x48)
    for slice_number in range(8):
        read_stats(case, slice_number)
    read_tables(case, 0, 3)
    case.sym(8, NONE, events=[(0, "srst", 4)])

    case.log("offsets and quantizer shifts")
    case.write(m.INSTANCE, m.OVL_DELAY, 0xA)
    offsets = [(-8, 0), (8, -8), (4, 4), (-4, -3), (0, 8), (-1, 7), (2, -6), (-8, 8)]
    for index, (first, second) in enumerate(offsets):
        case.write(0, m.TRIPLET + index, m.encode_offsets(first, second))
        case.write(7, m.TRIPLET + 7 - index, m.encode_offsets(first, second))
    case.write(0, m.QSHIFT, 0)
    case.write(7, m.QSHIFT + 1, 7)
    case.write(4, m.QSHIFT + 1, 3)
    enable(case, (0, 4, 7), step=4)
    case.sym(200, RANDOM, 180, data=QAM, data_parameter=0x48)
    read_tables(case, 0, 3)
    read_tables(case, 7, 2)
    case.write(4, m.STATS_WINDOW, 50)
    case.sym(120, EVERY, data=QAM, data_parameter=0x48)
    read_stats(case, 4)
    case.write(4, m.STATS_WINDOW, 50)
    read_stats(case, 4)
    case.sym(30, EVERY, data=QAM, data_parameter=0x48)
    read_stats(case, 4)


# Offset pairs in which m, n and m+n each take every value from -8 to +8 once
COVERING_OFFSETS = [(-8, 0), (-7, 1), (-6, -1), (-5, 2), (-4, 3), (-3, -2), (-2, 6), (-1, 7), (0, 8), (1, 4),
                    (2, 5), (3, -7), (4, -6), (5, -4), (6, -3), (7, -5), (8, -8)]
assert all(sorted(pair[index] if index < 2 else sum(pair) for pair in COVERING_OFFSETS) == list(range(-8, 9))
           for index in range(3))


def legal_offsets(case):
    pairs = [(first, second) for first in range(-8, 9) for second in range(-8, 9) if m.offsets_legal(first, second)]
    return case.choices.choice(pairs)


def offsets(case):
    for epoch in range(3):
        case.log(f"random offsets and shifts in every slice, set {epoch}")
        for slice_number in range(8):
            for index in range(4 * m.TABLES_PER_LANE):
                case.write(slice_number, m.TRIPLET + index, m.encode_offsets(*legal_offsets(case)))
            for table in range(m.TABLES_PER_LANE):
                case.write(slice_number, m.QSHIFT + table, case.choices.randrange(8))
            if epoch == 0:
                case.write(slice_number, m.STEP, case.choices.randrange(2, 9))
                case.write(slice_number, m.ADAPT, 1)
        case.sym(180, RANDOM, 200, data=QAM, data_parameter=0x48)
    for slice_number in (1, 6):
        read_tables(case, slice_number, 3)
        read_stats(case, slice_number)

    # Every selector of every triplet takes each window position once
    case.log("every window position in every triplet selector")
    for slice_number in range(8):
        for table in range(m.TABLES_PER_LANE):
            case.write(slice_number, m.QSHIFT + table, 4)
    for epoch in range(len(COVERING_OFFSETS)):
        for slice_number in range(8):
            for index in range(4 * m.TABLES_PER_LANE):
                pair = COVERING_OFFSETS[(epoch + 5 * index + 3 * slice_number) % len(COVERING_OFFSETS)]
                case.write(slice_number, m.TRIPLET + index, m.encode_offsets(*pair))
        case.sym(30, RANDOM, 200, data=QAM, data_parameter=0x48)
    for slice_number in range(8):
        read_tables(case, slice_number, 2)


def network(case):
    case.log("register map of slice 2")
    case.ready(90)
    values = {m.STEP: 24, m.ADAPT: 1, m.STATS_WINDOW: 0xFFFF, m.QSHIFT: 0, m.QSHIFT + 1: 7}
    for index in range(4 * m.TABLES_PER_LANE):
        values[m.TRIPLET + index] = m.encode_offsets(index - 4, 4 - 2 * (index % 3))
    for address, value in values.items():
        case.write(2, address, value)
        case.read(2, address)
    case.log("one register of every slice")
    for slice_number in range(8):
        case.write(slice_number, m.STEP, slice_number + 3)
    for slice_number in range(8):
        case.read(slice_number, m.STEP)
    case.read(m.INSTANCE, m.OVL_DELAY)
    case.read(m.INSTANCE, m.STATUS)

    case.log("R11 illegal values")
    illegal = [(m.TRIPLET, m.encode_offsets(5, 5)), (m.TRIPLET + 6, m.encode_offsets(9, -2)),
               (m.TRIPLET + 1, m.encode_offsets(-8, -1)), (m.TRIPLET + 3, m.encode_offsets(-9, 8)),
               (m.STEP, 25), (m.STEP, 0x7FFFFFFF), (m.STATS_WINDOW, 0), (m.STATS_WINDOW, 0x10000)]
    for address, value in illegal:
        case.write(2, address, value)
        case.read(2, address)
        case.read(m.INSTANCE, m.STATUS)
        case.write(m.INSTANCE, m.STATUS, 1)
        case.read(m.INSTANCE, m.STATUS)
    for value in (0x3, 0xC, 0xF, 0x7):
        case.write(m.INSTANCE, m.OVL_DELAY, value)
        case.read(m.INSTANCE, m.OVL_DELAY)
    case.read(m.INSTANCE, m.STATUS)
    case.write(m.INSTANCE, m.STATUS, 0)
    case.read(m.INSTANCE, m.STATUS)
    case.write(m.INSTANCE, m.STATUS, 1)

    case.log("unknown addresses, slices, opcodes")
    for address in (0x003, 0x00F, 0x018, 0x022, 0x3FF):
        case.write(1, address, 1)
        case.read(1, address)
    case.read(m.INSTANCE, 0x002)
    case.write(m.INSTANCE, 0x3FF, 0)
    for slice_number in range(8, 15):
        case.send(request(0, slice_number % 4, slice_number, 0, 1))
    for opcode in range(4, 8):
        case.send(request(0, opcode, opcode - 2, 0x155))
    case.read(0, table_address(0, 2, 5), opcode=TABLE)
    case.read(0, table_address(1, 3, 63), opcode=TABLE)
    case.read(0, 2, opcode=STATS)
    case.read(m.INSTANCE, m.STATUS)
    case.write(m.INSTANCE, m.STATUS, 1)
    # reserved header bits are ignored and come back as zero
    case.send([request(0, m.OP_READ, 2, m.STEP)[0] | 0x3FE])
    case.read(m.INSTANCE, m.STATUS)

    case.log("R10 forwarding")
    case.ready(60)
    for hops in range(1, 8):
        for opcode in (hops, hops + 3):
            case.send(request(hops, opcode % 8, hops, (opcode << 6) | hops, 0x5A5A5A5A >> hops))
    for hops in range(8):
        for opcode in (hops, hops + 5):
            opcode %= 8
            length = m.packet_length(m.header(m.RESPONSE, 0, opcode, 0, 0))
            case.send(response(hops, opcode, opcode, 0x300 | hops,
                               [(0x2AAAAAAA >> opcode) ^ index for index in range(length - 1)], hops & 1))
    case.read(2, m.QSHIFT + 1)
    case.read(3, m.STEP, hops=1)
    case.read(3, m.STEP, hops=3)
    case.wait_cfg()

    case.log("early header and stray words")
    case.send([request(0, m.OP_WRITE, 2, m.STEP, 0)[0]])
    case.send(request(0, m.OP_READ, 2, m.STEP))
    case.send([0x1234567, 0x7FFFFFFF])
    case.send(request(0, m.OP_READ, 2, m.ADAPT))
    case.send([request(3, m.OP_WRITE, 6, m.STEP, 0)[0]])
    case.send(request(2, m.OP_READ, 6, m.STEP))
    case.send([response(2, TABLE, 1, 1, [5, 6, 7])[0], 5])
    case.send(response(4, m.OP_WRITE, 1, 1))
    case.send([0])
    case.wait_cfg()

    case.log("requests under traffic")
    case.ready(120)
    case.write(m.INSTANCE, m.STATUS, 1)
    events = background_traffic(case, 300, 9)
    events += [(7, "send", request(0, 6, 1, 0)), (150, "send", request(0, m.OP_READ, 1, 0x3FF))]
    case.sym(300, RANDOM, 200, data=QAM, data_parameter=0x48, events=events)
    case.read(m.INSTANCE, m.STATUS)


def cfg_reset(case):
    case.log("R3 reset between header and data")
    case.write(4, m.STEP, 9)
    case.wait_cfg()
    case.send([request(0, m.OP_WRITE, 4, m.STEP, 3)[0]])
    case.wait_tx()
    case.cfg_reset(4, blocking=False)
    case.send(request(0, m.OP_WRITE, 4, m.STEP, 17), gap=0)
    case.send(request(0, m.OP_READ, 4, m.STEP), gap=0)
    case.wait_cfg()

    case.log("S3 short reset during a read")
    enable(case, (5,), step=4)
    case.sym(40, EVERY, data=QAM, data_parameter=0x48)
    case.wait_cfg()
    for delay in range(0, 26, 2):
        slice_number = (delay // 2) % 8
        if delay % 4:
            case.read(slice_number, delay & 1, opcode=STATS)
        else:
            case.read(slice_number, table_address(delay & 1, (delay >> 2) & 1, 5 + delay), opcode=TABLE)
        case.wait_tx()
        case.wait_cfg_cycles(delay)
        case.cfg_reset(4 + delay % 3, blocking=False)
        case.read(5, m.STEP)
        case.wait_cfg()

    case.log("S3 short reset while a table read executes")
    for delay in range(12):
        slice_number = (delay + 3) % 8
        case.read(slice_number, table_address(delay & 1, (delay >> 1) & 1, 40 + delay), opcode=TABLE)
        case.wait_tx()
        case.wait_cfg_cycles(delay)
        case.cfg_reset(4, blocking=False)
        case.read(5, m.STEP)
        case.wait_cfg()

    case.log("R4 configuration reset at every phase")
    # slice 5 adapts, so its registers stay out of the sweep
    targets = [(slice_number, address) for slice_number in (0, 1, 2, 3, 4, 6, 7)
               for address in (m.STEP, m.STATS_WINDOW, m.QSHIFT, m.QSHIFT + 1)]
    for delay, (slice_number, address) in zip(range(26), targets):
        old = case.model.slices[slice_number].registers.read(address)
        new = {m.STEP: 3 + delay % 20, m.STATS_WINDOW: 1000 + delay}.get(address, (old + 1 + delay) % 8)
        case.write(slice_number, address, new)
        case.expect_optional_tail(1)
        case.wait_tx()
        case.wait_cfg_cycles(delay)
        case.cfg_reset(4 + delay % 3)
        case.read(slice_number, address)
        case.expect_either(new)
        case.wait_cfg()
        case.model.slices[slice_number].registers.write(address, old)
    case.log("reset mid-traffic, access in the first ready cycle")
    case.ready(180)
    case.sym(300, EVERY, data=QAM, data_parameter=0x48, events=[
        (20, "send", request(2, m.OP_READ, 1, 2)),
        (100, "crst", 6),
        (100, "send", request(0, m.OP_READ, 5, m.STEP)),
        (101, "send", request(1, m.OP_READ, 5, m.STEP)),
        (200, "crst", 4),
        (200, "send", request(0, m.OP_READ, m.INSTANCE, m.OVL_DELAY)),
    ])
    case.read(5, m.STEP)


def sym_reset(case):
    case.log("R6 entry 63 after a reset")
    case.write(m.INSTANCE, m.OVL_DELAY, 0x6)
    enable(case, range(8), step=3)
    case.sym(300, EVERY, data=QAM, data_parameter=0x5C)
    case.idle()
    case.model.flush()
    source = next((s, p, t) for s in range(8) for p in range(2) for t in range(m.TABLES_PER_LANE)
                  if case.model.slices[s].latest[p][t][63] != (0, 0))
    address = table_address(source[1], source[2], 63)
    case.read(source[0], address, opcode=TABLE)
    case.wait_cfg()
    # tables are zero after the reset, so the answer does not depend on the landing edge
    case.sym(120, EVERY, data=QAM, data_parameter=0x5C, events=[
        (10, "srst", 6),
        (40, "send_untimed", request(0, TABLE, source[0], address)),
    ])
    case.read(0, m.STEP)
    case.read(m.INSTANCE, m.OVL_DELAY)

    case.log("reset mid-traffic, first group at a+80")
    enable(case, (1, 6), step=5)
    case.sym(300, EVERY, data=QAM, data_parameter=0x48, events=[(100, "srst", 4)])
    enable(case, (1, 6), step=5)
    case.sym(200, GAPS, 3, data=QAM, data_parameter=0x48, events=[(37, "srst", 9)])
    case.sym(120, EVERY, data=QAM, data_parameter=0x48)
    read_tables(case, 6, 2)

    case.log("R4 symbol reset at every phase")
    for delay in range(0, 40, 2):
        slice_number = delay % 8
        case.log(f"reset {delay} cycles after the write")
        case.write(slice_number, m.STEP, 20)
        case.expect_optional_tail(1)
        case.wait_tx()
        # the read waits until cfg_in_ready must have fallen, because a request taken
        # while the reset is still being synchronized may be discarded
        case.sym(delay + 32, NONE, events=[(delay, "srst", 4)], keep_pending=True)
        case.read(slice_number, m.STEP)
        case.wait_cfg()

    case.log("S2 symbol reset during a read")
    for delay in range(4, 28, 2):
        slice_number = (delay // 2 + 3) % 8
        if delay % 4:
            case.read(slice_number, table_address(1, 0, delay), opcode=TABLE)
        else:
            case.read(slice_number, 1, opcode=STATS)
        case.expect_optional_tail(1)
        case.wait_tx()
        case.sym(delay + 32, NONE, events=[(delay, "srst", 4)], keep_pending=True)
        case.read(slice_number, 0, opcode=STATS)
        case.read(slice_number, m.STATS_WINDOW)
        case.wait_cfg()

    # The read may be cut by the reset or taken after it, and STEP holds its reset value,
    # so every outcome gives the same answer or none
    case.log("S2 request arriving while a symbol reset is synchronized")
    for delay in range(16):
        slice_number = delay % 8
        case.sym(delay + 40, NONE, events=[(0, "srst", 4),
                                           (delay, "send", request(0, m.OP_READ, slice_number, m.STEP), 0)])
        case.expect_optional_tail(1)
        case.read(slice_number, m.STATS_WINDOW)
        case.wait_cfg()

    # Offsets at the window edges make lane 0 of both end slices use the overlap, and the
    # pins keep their last neighbour words through the reset
    case.log("R5 delay lines cleared by a reset in traffic")
    case.write(m.INSTANCE, m.OVL_DELAY, 0xA)
    case.sym(60, EVERY, data=QAM, data_parameter=0x48, events=[(50, "srst", 4)])
    case.sym(90, NONE)
    case.write(m.INSTANCE, m.OVL_DELAY, 0xA)
    case.write(0, m.TRIPLET, m.encode_offsets(-8, 8))
    case.write(7, m.TRIPLET, m.encode_offsets(8, -8))
    case.write(7, m.STATS_WINDOW, 24)
    enable(case, (0, 1, 7), step=4)
    case.sym(40, EVERY, data=QAM, data_parameter=0x48)
    read_stats(case, 7)
    for slice_number in (0, 1, 7):
        read_tables(case, slice_number, 3)


def long_window(case):
    # The window end is compared with the window minus two while groups arrive back to back,
    # and with the window minus one after a pause. Bit 12 of the group count takes part first
    # at windows of 4,098 and 4,099 groups.
    case.log("statistics windows of 4,098 and 4,099 groups")
    enable(case, range(8), step=9)
    for slice_number in range(8):
        case.write(slice_number, m.STATS_WINDOW, 4098 if slice_number < 4 else 4099)
    case.sym(4099, EVERY, data=QAM, data_parameter=0x5C)

    # Slices 0 to 3 end their window in traffic, slices 4 to 7 are one group short
    case.log("4,098 groups corrected")
    for slice_number in range(8):
        read_stats(case, slice_number)
    done = [bool(case.model.slices[slice_number].read_stats(0)) for slice_number in range(8)]
    assert done == [True] * 4 + [False] * 4, "windows ended at the wrong group"

    # One group after the pause ends the windows of slices 4 to 7
    case.sym(1, EVERY, data=QAM, data_parameter=0x5C)
    case.log("4,099 groups corrected")
    for slice_number in range(8):
        read_stats(case, slice_number)
    assert all(case.model.slices[slice_number].read_stats(0) for slice_number in range(8)), "no window ended"


# run: builder, seed, cfg_clk offset in ps, sustained workload
RUNS = {
    "workload": (workload, 1, 137, True),
    "loop": (loop, 2, 613, False),
    "steps": (steps, 8, 2441, False),
    "table_read": (table_read, 3, 1291, False),
    "gaps": (gaps, 4, 1871, False),
    "offsets": (offsets, 9, 733, False),
    "network": (network, 5, 389, False),
    "cfg_reset": (cfg_reset, 6, 2207, False),
    "sym_reset": (sym_reset, 7, 1063, False),
    "long_window": (long_window, 10, 1607, False),
}


# files

def build(name, variant, keep_data=False):
    function, seed, offset, workload_run = RUNS[name]
    case = Case(name, seed, offset, variant, workload_run)
    case.keep_data = keep_data
    function(case)
    case.finish()
    return case


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def write_run(name, folder):
    first = build(name, 0)
    variants = max(len(candidates) for candidates in first.epoch_candidates)
    assert variants <= MAX_VARIANTS, f"{name}: {variants} landing variants"
    with Pool(3) as pool:
        cases = [first] + pool.starmap(build, [(name, variant) for variant in range(1, variants)])
    for case in cases[1:]:
        assert case.commands == first.commands and len(case.groups) == len(first.groups)

    responses = [[word for slot in case.responses for word in slot] for case in cases]
    epochs = len(first.epoch_candidates)
    header = [
        (b.MAGIC << 32) | (8 + len(first.commands)),
        (variants << 48) | (epochs << 32) | len(first.groups),
        (len(responses[0]) << 32) | len(first.forwards),
        (first.cfg_offset_ps << 32) | (first.known_steps + 2500 * first.waits + 4000),
        (first.seed << 32) | first.valid_seed,
        int(first.workload),
        0,
        0,
    ]
    title = f"// Generated by tests/cases/generate.py (run {name}); do not edit\n"
    files = {
        "cmd": hex_lines(header + first.commands, 16),
        "grp": hex_lines(((group["stimulus"] << 32) | group["overlap"] for group in first.groups), 16),
        "corr": hex_lines((group["corrected"] for case in cases for group in case.groups), 8),
        "rsp": hex_lines(((flags << 64) | (alternative << 32) | value
                          for words in responses for flags, alternative, value in words), 18),
        "fwd": hex_lines(first.forwards, 8),
        "var": hex_lines((cases[min(variant, len(cases) - 1)].epoch_info[epoch][0]
                          for epoch in range(epochs) for variant in range(variants)), 8),
    }
    for suffix, text in files.items():
        (folder / f"{name}.{suffix}").write_text(title + text)
    print(f"{name}: {len(first.commands)} commands, {len(first.groups)} groups, {len(responses[0])} response words, "
          f"{len(first.forwards)} forwarded words, {variants} variants, about {first.known_steps} symbol cycles "
          f"and {first.waits} configuration waits")
    return first


def show_group(name, index, variant):
    case = build(name, variant, keep_data=True)
    group = case.groups[index]
    print(f"run {name}, variant {variant}, group {index}")
    for key in ("stimulus", "overlap", "corrected"):
        print(f"  {key} CRC {group[key]:08x}")
    for key in ("soft", "output"):
        if key in group:
            print(f"  {key} data (position 31 first)")
            for position in range(31, -1, -8):
                print("   ", " ".join(f"{(group[key] >> (32 * item)) & 0xFFFFFFFF:08x}"
                                      for item in range(position, position - 8, -1)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    parser.add_argument("--out", type=Path, default=HERE)
    parser.add_argument("--group", type=int, help="print the expected data of one group of the first run")
    parser.add_argument("--variant", type=int, default=0)
    arguments = parser.parse_args()
    if arguments.group is not None:
        show_group(arguments.runs[0], arguments.group, arguments.variant)
        return
    for name in arguments.runs:
        write_run(name, arguments.out)


if __name__ == "__main__":
    main()
