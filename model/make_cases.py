#!/usr/bin/env python3
# ============================================================================
# make_cases.py : directed case scripts for the top-level testbench
# ============================================================================

import argparse
import contextlib
import copy
import os
import random
import sys

from hollowware_model import (
    AmbiguousCase, Block, make_flit, flip_bit, tag_of, signature,
    PLANE_A, PLANE_B, TAGS, CYCLES_PER_ACCESS, COUNTER_ADDRESSES,
    REG_ID, REG_STATUS, REG_CONTROL, REG_WINDOW, REG_LATE_THRESHOLD,
    REG_CRC_THRESHOLD, REG_LATE_A, REG_LATE_B, REG_CRC_A, REG_CRC_B,
    REG_STALE_A, REG_STALE_B, REG_LOST_A, REG_LOST_B, REG_DIVERGENCE,
    REG_FENCED_A, REG_FENCED_B, REG_LOG_DROP, REG_TIMESTAMP,
    REG_LOG_COUNT, REG_LOG_INDEX, REG_LOG_WINDOW,
    CONTROL_RELEASE_A, CONTROL_RELEASE_B, CONTROL_FENCE_A, CONTROL_FENCE_B,
    CONTROL_CLEAR_FAULTS, CONTROL_CLEAR_COUNTERS, CONTROL_CLEAR_LOG,
)

A = PLANE_A
B = PLANE_B
RELEASE_BOTH = CONTROL_RELEASE_A | CONTROL_RELEASE_B

# ============================================================================
# Script records
# ============================================================================
#
# One record a line, 232 bits: op [231:224], a [223:208], b [207:192],
# c [191:176], payload [175:0]. The testbench decodes the same layout.

OP_END        = 0x00
OP_CASE       = 0x01
OP_RESET      = 0x02
OP_WRITE      = 0x03
OP_READ       = 0x04
OP_SEND       = 0x05
OP_RUN        = 0x06
OP_VOTED      = 0x07
OP_PINS       = 0x08
OP_STALL      = 0x09
OP_READ_RANGE = 0x0A
OP_HOLD       = 0x0B
OP_READ_STAMP = 0x0C

RESET_CORE = 1
RESET_REG  = 2
RESET_BOTH = 3

RUN_READY_HIGH  = 1
RUN_KEEP_QUEUED = 2

# Log words 11 and 12 hold the timestamp in record bits [391:360]
STAMP_WORDS = (11, 12)

# Stored-bit upset of the register-file model. The store run passes
# +upset_word=BADC0FFEE0DDF00D +upset_mask=10000, so a copy whose bits
# [63:0] hold UPSET_WORD is stored with flit bit UPSET_BIT inverted.
UPSET_WORD = 0xBADC0FFEE0DDF00D
UPSET_BIT  = 16


# ============================================================================
# Signatures
# ============================================================================
#
# The CRC is affine in the data bits, so for each signature bit one data mask
# flips that bit alone. A flit can then be given any signature.

def signature_masks():
    base = signature(make_flit(0, 0))
    rows = []
    for bit in range(128):
        vector = signature(make_flit(1 << bit, 0)) ^ base
        mask = 1 << bit
        for row_vector, row_mask in rows:
            if vector & (1 << (row_vector.bit_length() - 1)):
                vector ^= row_vector
                mask ^= row_mask
        if vector:
            rows.append((vector, mask))
            rows.sort(reverse=True)
    assert len(rows) == 16
    return rows


SIGNATURE_MASKS = signature_masks()


def with_signature(flit, value):
    difference = signature(flit) ^ value
    data = flit & ((1 << 128) - 1)
    for row_vector, row_mask in SIGNATURE_MASKS:
        if difference & (1 << (row_vector.bit_length() - 1)):
            difference ^= row_vector
            data ^= row_mask
    result = make_flit(data, (flit >> 128) & 0xFFFF)
    assert signature(result) == value
    return result


def record(op, a=0, b=0, c=0, payload=0):
    value = (op << 224) | ((a & 0xFFFF) << 208) | ((b & 0xFFFF) << 192)
    value |= ((c & 0xFFFF) << 176) | (payload & ((1 << 176) - 1))
    return "%058x" % value


class Script:

    def __init__(self, name, seed, spread=False):
        self.name = name
        self.spread = spread
        self.spread_case = False
        self.random = random.Random(seed)
        self.block = Block()
        self.lines = []
        self.sends = []
        self.stalls = []
        self.cases = 0
        self.shadows = []
        self.shadows_held = False
        self.held_outputs = None
        self.shadow_outputs = None

    # ------------------------------------------------------------------------
    # Flits
    # ------------------------------------------------------------------------

    def flit(self, tag):
        data = self.random.getrandbits(128)
        header = (self.random.getrandbits(16) & ~0x3F) | tag
        return make_flit(data, header)

    def variant(self, flit):
        """Same tag, different data, good CRC"""
        data = (flit & ((1 << 128) - 1)) ^ (1 << self.random.randrange(128))
        return make_flit(data, (flit >> 128) & 0xFFFF)

    def bad(self, flit, bit=None):
        if bit is None:
            bit = self.random.randrange(128)
        return flip_bit(flit, bit)

    def upset_flit(self, tag):
        """Good flit that the register-file model stores with a flipped bit"""
        data = (self.random.getrandbits(64) << 64) | UPSET_WORD
        header = (self.random.getrandbits(16) & ~0x3F) | tag
        return make_flit(data, header)

    def upset(self, channel, tag):
        for block in self.blocks():
            unit = block.slices[channel]
            assert unit.store[tag] & ((1 << 64) - 1) == UPSET_WORD, "no upset word held"
            unit.store_fault(tag, UPSET_BIT)

    # ------------------------------------------------------------------------
    # Operations
    # ------------------------------------------------------------------------

    def case(self, name):
        assert len(name) <= 24, name
        assert not self.shadows, "hold left open"
        text = int.from_bytes(name.encode().rjust(24, b"\0"), "big")
        self.lines.append(record(OP_CASE, a=self.cases, payload=text & ((1 << 176) - 1),
                                 c=text >> 176))
        self.cases += 1
        self.spread_case = False

    def reset(self, which=RESET_BOTH):
        self.block.reset()
        self.lines.append(record(OP_RESET, a=which))

    def emit_outputs(self, outputs):
        for channel, flits in enumerate(outputs):
            for flit in flits:
                self.lines.append(record(OP_VOTED, b=channel, payload=flit))

    def access(self, action):
        value = None
        for block in self.blocks():
            outputs = block.idle(CYCLES_PER_ACCESS // 2)
            value = action(block)
            later = block.idle(CYCLES_PER_ACCESS - CYCLES_PER_ACCESS // 2)
            for channel in range(4):
                outputs[channel].extend(later[channel])
            self.collect(block, outputs)
        return value

    def write(self, address, value):
        self.access(lambda block: block.write(address, value))
        self.lines.append(record(OP_WRITE, b=address, payload=value & 0xFFFFFFFF))

    def read(self, address, mask=0xFFFFFFFF):
        value = self.access(lambda block: block.read(address))
        self.lines.append(record(OP_READ, b=address, payload=(value & mask) | (mask << 32)))
        return value

    def read_stamped(self, address):
        """A log word whose timestamp bits the testbench fills in from the
        run and cycle in which the slice transferred the record's last beat"""
        value = self.access(lambda block: block.read(address))
        stamp = self.block.log_window_stamp
        if stamp is None:
            raise AmbiguousCase("log record completed outside a run")
        run_number, offset = stamp
        self.lines.append(record(OP_READ_STAMP, a=run_number, b=address, c=offset,
                                 payload=value & 0xFFFFFFFF))

    def read_range(self, address, low, high):
        self.access(lambda block: None)
        self.lines.append(record(OP_READ_RANGE, b=address, payload=low | (high << 32)))

    # ------------------------------------------------------------------------
    # voted_ready held low across runs and register accesses
    # ------------------------------------------------------------------------
    #
    # From the first hold to the next counter check, shadow blocks run the
    # same script and must give the same outcome. By default one shadow runs
    # without the hold. A case that needs a full egress holds its shadows
    # too and gives them other egress depths, since the depth is the model's
    # own choice.

    def blocks(self):
        return [self.block] + self.shadows

    def collect(self, block, outputs):
        if block is self.block:
            self.emit_outputs(outputs)
            if self.shadows:
                for channel in range(4):
                    self.held_outputs[channel].extend(outputs[channel])
        else:
            flits = self.shadow_outputs[self.shadows.index(block)]
            for channel in range(4):
                flits[channel].extend(outputs[channel])

    def hold(self, channels, depths=None):
        if channels and self.spread_case:
            channels = 0xF
        if channels and not self.shadows:
            if depths:
                self.shadows = [copy.deepcopy(self.block) for _ in depths]
                for shadow, depth in zip(self.shadows, depths):
                    shadow.egress_depth = depth
            else:
                self.shadows = [copy.deepcopy(self.block)]
                self.shadows[0].hold = 0
            self.shadows_held = bool(depths)
            self.held_outputs = [[] for _ in range(4)]
            self.shadow_outputs = [[[] for _ in range(4)] for _ in self.shadows]
        self.block.hold = channels
        if self.shadows and self.shadows_held:
            for shadow in self.shadows:
                shadow.hold = channels
        self.lines.append(record(OP_HOLD, c=channels))

    def compare_shadow(self):
        if not self.shadows or self.block.hold:
            return
        for shadow, outputs in zip(self.shadows, self.shadow_outputs):
            if self.held_outputs != outputs or shadow.counters != self.block.counters:
                if self.shadows_held:
                    raise AmbiguousCase("the egress depth changes the outcome")
                raise AmbiguousCase("holding voted_ready changes the outcome")
        self.shadows = []

    @contextlib.contextmanager
    def outputs_ahead(self):
        """The flits that the enclosed operations expect are given to the
        testbench before the first of them, for outputs whose split over the
        operations depends on the egress depth"""
        start = len(self.lines)
        yield
        tail = self.lines[start:]
        voted = [line for line in tail if int(line[:2], 16) == OP_VOTED]
        self.lines[start:] = voted + [line for line in tail if int(line[:2], 16) != OP_VOTED]

    def send(self, cycle, channel, plane, flit):
        self.sends.append((cycle, channel, plane, flit))

    def pair(self, cycle, channel, flit, lag_b=0):
        """Both copies, plane B lag_b cycles after plane A (negative: before)"""
        self.send(cycle + max(0, -lag_b), channel, A, flit)
        self.send(cycle + max(0, lag_b), channel, B, flit)

    def stall(self, start, length, channels=0xF):
        self.stalls.append((start, length, channels))

    def spread_sends(self):
        """A run on one channel is given to all four channels alike"""
        channels = {send[1] for send in self.sends}
        if not self.spread or len(channels) != 1:
            return
        channel = channels.pop()
        self.sends = [(cycle, target, plane, flit) for cycle, _, plane, flit in self.sends
                      for target in range(4)]
        self.stalls = [(start, length, 0xF if channels_mask & (1 << channel) else 0)
                       for start, length, channels_mask in self.stalls]
        self.stalls = [stall for stall in self.stalls if stall[2]]
        self.spread_case = True

    def run(self, cycles, flags=0):
        self.spread_sends()
        # The testbench offers each plane's copies in record order
        for channel in range(4):
            for plane in (A, B):
                queued = [send[0] for send in self.sends if send[1:3] == (channel, plane)]
                assert queued == sorted(queued), "copies of one plane out of order"
        if self.stalls:
            reference = copy.deepcopy(self.block)
            expected = reference.run(self.sends, cycles)
        for shadow in self.shadows:
            self.collect(shadow, shadow.run(self.sends, cycles))
        outputs = self.block.run(self.sends, cycles, self.stalls)
        queued = any(unit.queue[0] or unit.queue[1] for unit in self.block.slices)
        assert queued == bool(flags & RUN_KEEP_QUEUED), "queued copies and RUN_KEEP_QUEUED disagree"
        if self.stalls and (outputs != expected or reference.counters != self.block.counters):
            raise AmbiguousCase("back-pressure changes the outcome")
        self.collect(self.block, outputs)
        for cycle, channel, plane, flit in self.sends:
            self.lines.append(record(OP_SEND, a=cycle, b=channel, c=plane, payload=flit))
        for start, length, channels in self.stalls:
            self.lines.append(record(OP_STALL, a=start, b=length, c=channels))
        self.lines.append(record(OP_RUN, a=cycles, c=flags))
        self.sends = []
        self.stalls = []
        return outputs

    def pins(self):
        block = self.block
        value = int(block.fence[0]) | (int(block.fence[1]) << 1)
        value |= int(block.faults["fatal"]) << 2
        value |= int(block.faults["late"]) << 3
        value |= int(block.faults["crc"]) << 4
        value |= int(block.faults["owed"]) << 5
        self.lines.append(record(OP_PINS, payload=value | (0x3F << 8)))

    def counters(self):
        self.pins()
        for address in COUNTER_ADDRESSES:
            self.read(address)
        self.read(REG_STATUS)
        self.read(REG_LOG_COUNT)
        self.compare_shadow()

    def setup(self, window=16, late_threshold=0, crc_threshold=0):
        self.reset()
        if window != 16:
            self.write(REG_WINDOW, window)
        if late_threshold:
            self.write(REG_LATE_THRESHOLD, late_threshold)
        if crc_threshold:
            self.write(REG_CRC_THRESHOLD, crc_threshold)
        self.write(REG_CONTROL, RELEASE_BOTH)

    def log_record(self, index, words=range(16)):
        indices = range(4 * index, 4 * index + 4) if self.spread_case else (index,)
        for shown in indices:
            self.write(REG_LOG_INDEX, shown)
            for word in words:
                if word in STAMP_WORDS:
                    self.read_stamped(REG_LOG_WINDOW + word)
                else:
                    self.read(REG_LOG_WINDOW + word)

    def save(self, folder):
        path = os.path.join(folder, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// %s.hex : generated by model/make_cases.py, do not edit\n" % self.name)
            for line in self.lines + [record(OP_END)]:
                handle.write(line + "\n")
        return path


# ============================================================================
# Rules of section 5
# ============================================================================

def rules(script):
    s = script

    s.case("R7_R8_R9_voted")
    s.setup()
    for k in range(8):
        s.pair(k, 0, s.flit(k))
        s.pair(k, 1, s.flit(k), lag_b=3)
        s.pair(k, 2, s.flit(k), lag_b=-5)
        s.pair(2 * k, 3, s.flit(40 + k), lag_b=1)
    s.run(60)
    s.counters()

    s.case("R1_fenced_at_entry")
    s.reset()
    for k in range(3):
        s.send(k, 0, A, s.flit(k))
    s.send(4, 0, B, s.flit(9))
    s.send(6, 0, B, s.flit(10))
    s.send(2, 3, A, s.flit(11))
    s.run(30)
    s.write(REG_CONTROL, RELEASE_BOTH)
    for k in range(4):
        s.pair(k, 0, s.flit(k), lag_b=2)
    s.run(40)
    s.counters()

    s.case("R4_R13_crc_credit")
    s.setup(window=8)
    first = s.flit(1)
    s.send(0, 0, A, first)
    s.send(1, 0, B, s.bad(first))
    s.pair(30, 0, s.flit(2), lag_b=1)
    saturating = [s.flit(tag) for tag in (3, 4, 5, 6)]
    for k, flit in enumerate(saturating):
        s.send(60 + k, 0, A, flit)
        s.send(61 + k, 0, B, s.bad(flit, 129 + k))
    s.run(110)
    s.pair(0, 0, s.flit(6), lag_b=2)
    s.run(40)
    s.counters()

    s.case("R5_R15_partner_fenced")
    s.setup(window=6)
    missing = s.flit(20)
    s.send(0, 1, A, missing)
    s.send(20, 1, B, s.bad(s.flit(21)))
    s.run(40)
    s.write(REG_CONTROL, CONTROL_FENCE_B)
    for k in range(4):
        s.pair(k, 1, s.flit(10 + k), lag_b=3)
    s.run(40)
    s.write(REG_CONTROL, CONTROL_RELEASE_B)
    s.send(0, 1, B, missing)
    s.send(4, 1, A, s.flit(22))
    s.pair(30, 1, s.flit(23))
    s.run(70)
    s.counters()

    s.case("R6_owed_stale_lost")
    s.setup(window=4)
    stale = s.flit(7)
    s.send(0, 2, A, stale)
    s.send(9, 2, B, stale)
    s.send(20, 2, A, s.flit(8))
    s.pair(40, 2, s.flit(8), lag_b=2)
    s.pair(60, 2, s.flit(8), lag_b=-2)
    s.run(90)
    s.counters()

    s.case("R8_divergence_log")
    s.setup()
    copy_a = s.flit(33)
    s.pair(0, 1, s.flit(32))
    s.send(2, 3, A, copy_a)
    s.send(4, 3, B, s.variant(copy_a))
    s.run(40)
    s.pins()
    s.read(REG_LOG_COUNT)
    s.log_record(0)
    s.write(REG_CONTROL, RELEASE_BOTH)
    s.read(REG_STATUS)
    s.write(REG_CONTROL, CONTROL_CLEAR_FAULTS)
    s.read(REG_STATUS)
    s.write(REG_CONTROL, RELEASE_BOTH)
    s.pair(0, 3, s.flit(33), lag_b=2)
    s.run(30)
    s.counters()

    s.case("R7_divergence_four")
    s.setup()
    for channel in range(4):
        copy_a = s.flit(40 + channel)
        s.send(5, channel, A, copy_a)
        s.send(5, channel, B, s.variant(copy_a))
    s.run(60)
    s.counters()
    for index in range(4):
        s.log_record(index, words=(0, 6, 11))

    s.case("R10_repeated_copy")
    s.setup()
    held = s.flit(40)
    s.send(0, 1, A, held)
    s.send(3, 1, A, s.variant(held))
    s.send(8, 1, B, held)
    s.run(40)
    s.counters()

    s.case("R13_owed_overflow")
    s.setup(window=4)
    for k in range(5):
        s.send(3 * k, 0, A, s.flit(30 + k))
    s.run(50)
    s.counters()
    s.write(REG_CONTROL, CONTROL_CLEAR_FAULTS | CONTROL_RELEASE_B)
    s.pair(0, 0, s.flit(30), lag_b=1)
    s.run(30)
    s.counters()

    s.case("R14_suspect_credit")
    s.setup(window=4)
    s.send(0, 2, A, s.flit(9))
    s.run(30)
    s.send(0, 2, B, s.bad(s.flit(11)))
    s.send(3, 2, B, s.flit(9))
    s.run(40)
    s.counters()

    s.case("CRC_four_in_one_cycle")
    s.setup()
    for channel in range(4):
        flit = s.flit(channel)
        s.send(3, channel, A, s.bad(flit, 130 + channel))
        s.send(3, channel, B, flit)
    s.run(40)
    s.counters()


def thresholds(script):
    s = script

    s.case("late_threshold_fence")
    s.setup(window=4, late_threshold=2)
    s.send(0, 0, A, s.flit(1))
    s.send(20, 3, A, s.flit(2))
    s.run(50)
    s.counters()
    s.write(REG_CONTROL, CONTROL_RELEASE_B)
    s.read(REG_STATUS)
    s.write(REG_CONTROL, CONTROL_CLEAR_COUNTERS)
    s.write(REG_CONTROL, CONTROL_RELEASE_B)
    s.write(REG_CONTROL, CONTROL_CLEAR_FAULTS)
    s.pair(0, 0, s.flit(1), lag_b=1)
    s.run(30)
    s.counters()

    s.case("crc_threshold_fence")
    s.setup(crc_threshold=1)
    flit = s.flit(5)
    s.send(0, 2, A, s.bad(flit))
    s.send(1, 2, B, flit)
    s.run(50)
    s.counters()
    s.write(REG_CONTROL, CONTROL_RELEASE_A)
    s.read(REG_STATUS)
    s.write(REG_CRC_THRESHOLD, 5)
    s.write(REG_CONTROL, CONTROL_RELEASE_A | CONTROL_CLEAR_FAULTS)
    s.pair(0, 2, s.flit(6), lag_b=1)
    s.run(30)
    s.counters()

    s.case("fence_write_release")
    s.setup()
    s.write(REG_CONTROL, CONTROL_FENCE_A)
    s.pins()
    s.write(REG_CONTROL, CONTROL_FENCE_B | CONTROL_RELEASE_A)
    s.pins()
    s.write(REG_CONTROL, CONTROL_CLEAR_FAULTS)
    s.pins()
    s.write(REG_CONTROL, CONTROL_RELEASE_B)
    s.pair(0, 1, s.flit(3), lag_b=1)
    s.run(30)
    s.counters()


# ============================================================================
# Tags 48 to 63 under rule R4
# ============================================================================

def tag_range(script):
    s = script

    s.case("R4_range_pair_no_credit")
    s.setup(window=4)
    outside = s.flit(50)
    s.pair(0, 0, outside)
    lone = s.flit(5)
    s.send(10, 0, A, lone)
    s.send(30, 0, B, lone)
    s.pair(40, 0, s.flit(50), lag_b=3)
    s.run(70)
    s.counters()

    s.case("R4_range_plane_fenced")
    s.setup(window=4)
    s.write(REG_CONTROL, CONTROL_FENCE_A)
    outside = s.flit(50)
    s.pair(0, 1, outside)
    s.send(6, 1, A, s.bad(s.flit(52)))
    s.send(6, 1, B, s.flit(47))
    s.send(12, 1, B, s.flit(61))
    s.run(40)
    s.counters()
    s.write(REG_CONTROL, CONTROL_RELEASE_A)
    s.send(0, 1, A, s.flit(9))
    s.run(30)
    s.counters()

    s.case("R4_range_bad_crc_credit")
    s.setup(window=4)
    outside = s.flit(50)
    s.send(0, 2, A, outside)
    s.send(0, 2, B, s.bad(outside))
    s.send(10, 2, A, s.flit(6))
    s.send(20, 2, A, s.flit(7))
    s.send(30, 2, B, s.flit(8))
    s.run(60)
    s.counters()

    s.case("R4_range_boundary")
    s.setup(window=4)
    edge = s.flit(47)
    s.pair(0, 3, edge, lag_b=1)
    s.pair(4, 3, s.flit(48), lag_b=1)
    s.pair(8, 3, s.flit(63))
    s.send(12, 3, A, s.flit(48))
    s.send(16, 3, B, s.flit(48))
    lone = s.flit(47)
    s.send(20, 3, A, lone)
    s.send(40, 3, B, lone)
    s.run(70)
    s.counters()

    s.case("R4_range_crc_threshold")
    s.setup(window=4, crc_threshold=2)
    s.send(0, 0, B, s.flit(55))
    s.send(20, 0, B, s.flit(62))
    s.run(40)
    s.counters()
    s.send(0, 0, A, s.flit(3))
    s.run(30)
    s.counters()


# ============================================================================
# Lone sends, credits and due reasons (R11, R13, R14)
# ============================================================================

def lone_sends(script):
    s = script

    s.case("R13_credit_both_planes")
    s.setup(window=4)
    first = s.flit(1)
    s.send(0, 0, B, first)
    s.send(1, 0, A, s.bad(first))
    s.pair(30, 0, s.flit(1), lag_b=1)
    second_copy = s.flit(2)
    s.send(50, 0, A, second_copy)
    s.send(51, 0, B, s.bad(second_copy))
    s.pair(80, 0, s.flit(2), lag_b=-1)
    s.run(110)
    s.counters()

    s.case("R14_own_credit_A")
    s.setup(window=4)
    s.send(0, 1, B, s.flit(9))
    s.run(30)
    s.send(0, 1, A, s.bad(s.flit(11)))
    s.send(3, 1, A, s.flit(9))
    s.run(40)
    s.counters()

    s.case("R14_suspect_fenced_A")
    s.setup(window=4)
    owed = s.flit(6)
    s.send(0, 2, A, owed)
    s.run(30)
    s.write(REG_WINDOW, 255)
    s.send(0, 2, B, s.variant(owed))
    s.run(30)
    s.write(REG_CONTROL, CONTROL_FENCE_A)
    s.write(REG_CONTROL, CONTROL_RELEASE_A)
    s.counters()

    s.case("R13_window_0_lone")
    s.setup(window=0)
    alone_a = s.flit(3)
    alone_b = s.flit(4)
    owed = s.flit(5)
    s.send(0, 3, A, alone_a)
    s.send(10, 3, B, alone_a)
    s.send(20, 3, B, alone_b)
    s.send(30, 3, A, alone_b)
    s.send(40, 3, A, owed)
    s.send(50, 3, B, s.bad(s.flit(7)))
    s.send(55, 3, B, s.variant(owed))
    s.run(90)
    s.counters()

    # A lookup in the cycle after a lone send sees its record parked behind
    # zero to three older records
    s.case("R6_owed_parked_lookup")
    s.setup(window=4)
    for missing in (B, A):
        present = 1 - missing
        for depth in range(4):
            older = [s.flit(10 + k) for k in range(depth)]
            late = s.flit(3)
            for k, flit in enumerate(older):
                s.send(k, 0, present, flit)
            s.send(depth, 0, present, late)
            s.send(depth + 5, 0, missing, late)
            for k, flit in enumerate(older):
                s.send(20 + k, 0, missing, flit)
            fresh = s.flit(3)
            s.send(40, 0, missing, fresh)
            s.send(41, 0, present, fresh)
            s.run(70)
        late = s.flit(5)
        neighbour = s.flit(6)
        s.send(0, 0, present, late)
        s.send(1, 0, present, neighbour)
        s.send(5, 0, missing, neighbour)
        s.send(10, 0, missing, late)
        s.run(40)
    s.counters()

    # The timer frees a tag while the partner plane's heads carry that tag:
    # a CRC-bad copy in the cycle of the lone send, a differing copy next
    s.case("R12_timer_frees_head_tag")
    s.setup(window=4)
    for present in (A, B):
        held = s.flit(7)
        s.send(0, 1, present, held)
        s.send(4, 1, 1 - present, s.bad(held))
        s.send(5, 1, 1 - present, s.variant(held))
        s.run(40)
    s.counters()

    # A second copy reaches S1 in or near the cycle in which the timer sends
    # another tag of the same holder, so it waits one cycle and must still
    # vote against the held copy
    s.case("R12_vote_waits_for_timer")
    s.setup(window=6)
    for holder in (A, B):
        for arrival in range(4, 10):
            lone = s.flit(12)
            voted = s.flit(13)
            s.send(0, 2, holder, lone)
            s.send(2, 2, holder, voted)
            s.send(arrival, 2, 1 - holder, voted)
            s.send(30, 2, 1 - holder, lone)
            s.run(50)
    s.counters()

    # A repeated plane A copy waits behind a full egress while plane A is
    # fenced and released. The fence discards the held copy, so the repeat
    # becomes a first copy and no stale copy is counted. Plane B's copies
    # of the other tags vote or, once their plane A copies are discarded,
    # are held and leave when plane A is fenced again, in tag order either
    # way.
    s.case("R9_release_full_egress")
    s.setup(window=255)
    held = [s.flit(tag) for tag in range(41)]
    for tag, flit in enumerate(held):
        s.send(tag, 3, A, flit)
    s.run(60)
    with s.outputs_ahead():
        s.hold(0x8, depths=(5, 6, 7, 9, 12, 20, 30, 38))
        for tag in range(1, 41):
            s.send(tag - 1, 3, B, held[tag])
        s.send(50, 3, A, s.variant(held[0]))
        s.run(70, flags=RUN_KEEP_QUEUED)
        s.write(REG_CONTROL, CONTROL_FENCE_A)
        s.write(REG_CONTROL, CONTROL_RELEASE_A)
        s.hold(0)
        s.run(80)
        s.write(REG_CONTROL, CONTROL_FENCE_A)
        s.write(REG_CONTROL, CONTROL_RELEASE_A)
    s.counters()

    # Two copies due by their window wait behind a full egress while the
    # partner plane is fenced and released
    for holder, fence, release in ((A, CONTROL_FENCE_B, CONTROL_RELEASE_B),
                                   (B, CONTROL_FENCE_A, CONTROL_RELEASE_A)):
        s.case("R11_window_due_kept_%s" % "AB"[holder])
        s.setup()
        s.hold(0x1)
        s.send(0, 0, holder, s.flit(1))
        s.send(1, 0, holder, s.flit(2))
        for k in range(7):
            s.pair(2 + k, 0, s.flit(20 + k))
        s.run(40)
        s.write(REG_CONTROL, fence)
        s.write(REG_CONTROL, release)
        s.hold(0)
        s.run(40)
        s.counters()


# ============================================================================
# Alignment window of section 6
# ============================================================================

def window(script):
    s = script

    for width in (0, 1, 2, 16, 255):
        s.case("window_%d_edges" % width)
        s.setup(window=width)
        gap = width + 30
        for channel, lag_sign in ((0, 1), (1, -1)):
            s.pair(0, channel, s.flit(1), lag_b=lag_sign * width)
            s.pair(gap, channel, s.flit(2), lag_b=lag_sign * (width + 1))
        s.run(2 * gap + 40)
        s.counters()

    s.case("E2_window_0_stream")
    s.setup(window=0)
    for k in range(16):
        s.pair(k, 0, s.flit(k))
        s.pair(k, 1, s.flit(k), lag_b=1)
    s.run(60)
    s.counters()

    s.case("E2_window_1_stream")
    s.setup(window=1)
    for k in range(24):
        s.pair(k, 0, s.flit(k), lag_b=1)
        s.pair(k, 3, s.flit(k), lag_b=-1)
    s.run(60)
    s.counters()

    s.case("O3_expiry_meets_partner")
    s.setup(window=10)
    for k in range(24):
        s.pair(k, 2, s.flit(k), lag_b=10)
        s.pair(k, 1, s.flit(k), lag_b=-10)
    s.run(70)
    s.counters()

    s.case("window_write_keeps_held")
    s.setup(window=200)
    held = s.flit(4)
    s.send(0, 0, A, held)
    s.run(20)
    s.write(REG_WINDOW, 4)
    s.send(10, 0, B, held)
    fresh = s.flit(5)
    s.send(20, 0, A, fresh)
    s.send(26, 0, B, fresh)
    s.run(60)
    s.counters()


# ============================================================================
# Design-review findings
# ============================================================================

def review(script):
    s = script

    s.case("O1_crc_bad_tag_flip")
    s.setup(window=255)
    five = s.flit(5)
    seven = s.flit(7)
    s.send(0, 1, A, five)
    s.send(1, 1, A, seven)
    s.send(1, 1, B, flip_bit(five, 129))
    s.send(2, 1, B, seven)
    s.run(300)
    s.pair(0, 1, s.flit(7), lag_b=1)
    s.pair(5, 1, s.flit(5), lag_b=1)
    s.run(30)
    s.counters()

    s.case("O2_backpressure_window")
    s.setup(window=16)
    for k in range(48):
        for channel in range(4):
            s.pair(k, channel, s.flit(k), lag_b=2)
    s.stall(10, 40)
    s.run(160)
    s.counters()

    s.case("O3_expiry_same_cycle")
    s.setup(window=10)
    for k in range(20):
        s.pair(k, 0, s.flit(k), lag_b=10)
    s.run(60)
    s.counters()

    s.case("O4_east_buffer_full_rate")
    s.setup()
    for k in range(60):
        for channel in range(4):
            s.pair(k, channel, s.flit(k % TAGS))
    s.stall(15, 1, 0x1)
    s.stall(20, 1, 0xF)
    s.stall(30, 2, 0x6)
    s.stall(40, 3, 0x9)
    s.stall(50, 1, 0x2)
    s.stall(52, 1, 0x2)
    s.run(100)
    s.counters()

    s.case("O5_stale_meets_new_copy")
    s.setup(window=20)
    old = s.flit(9)
    new = s.flit(9)
    s.send(0, 2, A, old)
    s.send(120, 2, B, old)
    s.send(120, 2, A, new)
    s.send(125, 2, B, new)
    s.run(160)
    s.counters()

    s.case("E1_window16_stall30")
    s.setup(window=16)
    for k in range(80):
        for channel in range(4):
            s.pair(60 + k, channel, s.flit(k % TAGS), lag_b=4)
    s.stall(100, 30)
    s.run(220)
    s.counters()

    s.case("E2_window_0_and_1")
    s.setup(window=0)
    s.pair(0, 0, s.flit(1))
    s.pair(5, 0, s.flit(2), lag_b=1)
    s.run(30)
    s.write(REG_WINDOW, 1)
    s.pair(0, 0, s.flit(3), lag_b=1)
    s.pair(5, 0, s.flit(4), lag_b=2)
    s.run(30)
    s.counters()

    s.case("E3_lost_copy_tag_free")
    s.setup(window=4)
    s.send(0, 3, A, s.flit(9))
    for k in range(3):
        s.pair(20 + 15 * k, 3, s.flit(9), lag_b=1 - 2 * (k % 2))
    s.run(90)
    s.counters()

    s.case("E4_core_reset_stale")
    s.setup(window=4)
    stale = s.flit(12)
    s.send(0, 0, A, stale)
    s.run(30)
    s.reset(RESET_CORE)
    s.send(0, 0, B, stale)
    s.run(20)
    s.write(REG_WINDOW, 4)
    s.write(REG_CONTROL, RELEASE_BOTH)
    s.pair(0, 0, s.flit(12), lag_b=2)
    s.run(30)
    s.counters()

    s.case("E5_fence_on_held_copies")
    s.setup(window=255)
    for tag in range(4):
        s.send(tag, 0, A, s.flit(tag))
    s.send(2, 2, A, s.flit(7))
    s.run(36)
    s.write(REG_CONTROL, CONTROL_FENCE_B)
    s.run(36)
    s.write(REG_CONTROL, CONTROL_RELEASE_B)
    held = [s.flit(tag) for tag in (20, 21)]
    for k, flit in enumerate(held):
        s.send(k, 1, A, flit)
    s.run(36)
    s.write(REG_CONTROL, CONTROL_FENCE_A)
    for k, flit in enumerate(held):
        s.send(10 + k, 1, B, flit)
    s.run(44)
    s.counters()

    s.case("E5_divergence_held")
    s.setup(window=255)
    for tag in range(3):
        s.send(tag, 2, A, s.flit(tag))
    diverging = s.flit(30)
    s.send(10, 0, A, diverging)
    s.send(10, 0, B, s.variant(diverging))
    s.run(40)
    s.counters()

    s.case("B1_skid_full_rate")
    s.setup()
    for k in range(120):
        for channel in range(4):
            s.pair(k, channel, s.flit(k % TAGS), lag_b=channel - 1)
    s.run(150, flags=RUN_READY_HIGH)
    for k in range(120):
        for channel in range(4):
            s.pair(k, channel, s.flit(k % TAGS), lag_b=1 - channel)
    for start in range(5, 110, 13):
        s.stall(start, 1 + (start % 7), 1 << (start % 4))
    s.stall(60, 25, 0xF)
    s.run(270)
    s.counters()


# ============================================================================
# Second-review cases
# ============================================================================

def second(script):
    s = script

    s.case("two_lone_sends_stale")
    s.setup(window=4)
    first = s.flit(17)
    second_copy = s.flit(17)
    s.send(0, 1, A, first)
    s.send(20, 1, A, second_copy)
    s.send(40, 1, B, first)
    s.send(41, 1, B, second_copy)
    s.run(60)
    s.pair(0, 1, s.flit(17), lag_b=1)
    s.run(20)
    s.counters()

    s.case("repeated_poll_after_crc")
    s.setup(window=6)
    poll = s.flit(25)
    s.send(0, 2, A, poll)
    s.send(1, 2, B, s.bad(poll))
    s.pair(30, 2, poll, lag_b=1)
    s.pair(50, 2, poll, lag_b=-1)
    s.run(80)
    s.counters()

    s.case("late_copy_differs_fatal")
    s.setup(window=4)
    copy_a = s.flit(30)
    s.send(0, 3, A, copy_a)
    s.send(20, 3, B, s.variant(copy_a))
    s.run(50)
    s.counters()

    s.case("window_restart_stall")
    s.setup(window=2)
    for k in range(40):
        for channel in range(4):
            s.pair(k, channel, s.flit(k), lag_b=1)
    s.stall(5, 45)
    s.run(120)
    s.counters()


# ============================================================================
# Stored copies that read back with a bad CRC
# ============================================================================
#
# Each first copy is held through one run, upset in the model as the
# register-file model upsets it at the write, and met by its partner in the
# next run.

def store_faults(script):
    s = script

    s.case("R8_bad_store_each_plane")
    s.setup(window=40)
    held = []
    for channel in range(4):
        holder = A if channel % 2 == 0 else B
        flit = s.upset_flit(8 + 5 * channel)
        s.send(channel, channel, holder, flit)
        held.append((channel, holder, flit))
    s.run(30)
    for channel, holder, flit in held:
        s.upset(channel, tag_of(flit))
        s.send(2 * channel, channel, 1 - holder, flit)
    s.run(30)
    s.counters()

    s.case("R8_bad_store_then_tag")
    s.setup(window=40)
    held_b = s.upset_flit(20)
    held_a = s.upset_flit(21)
    s.send(0, 2, B, held_b)
    s.send(0, 1, A, held_a)
    s.run(30)
    s.upset(2, 20)
    s.upset(1, 21)
    s.send(0, 2, A, held_b)
    s.send(0, 1, B, held_a)
    s.pair(10, 2, s.flit(20), lag_b=3)
    s.pair(10, 1, s.flit(21), lag_b=-3)
    lone_a = s.flit(22)
    lone_b = s.flit(23)
    s.send(20, 2, A, lone_a)
    s.send(20, 1, B, lone_b)
    s.run(90)
    s.send(0, 2, B, lone_a)
    s.send(0, 1, A, lone_b)
    s.run(30)
    s.counters()

    s.case("R8_store_and_head_crc")
    s.setup(window=40)
    held = [s.upset_flit(30 + channel) for channel in range(4)]
    for channel, flit in enumerate(held):
        s.send(0, channel, B, flit)
    s.run(30)
    for channel, flit in enumerate(held):
        s.upset(channel, tag_of(flit))
        s.send(0, channel, A, flit)
        s.send(1 + channel, channel, B, s.bad(s.flit(40 + channel)))
    s.run(30)
    s.counters()

    s.case("R8_bad_store_threshold")
    s.setup(window=40, crc_threshold=1)
    flit = s.upset_flit(5)
    s.send(0, 3, A, flit)
    s.run(30)
    s.upset(3, 5)
    s.send(0, 3, B, flit)
    s.run(30)
    s.pins()
    s.pair(0, 3, s.flit(6), lag_b=2)
    s.run(30)
    s.counters()

    # Timer sends whose store reads back bad: nothing leaves, R13 still
    # applies, and the owed record makes the late partner stale
    s.case("R12_bad_store_expiry")
    s.setup(window=40)
    held = []
    for channel in range(4):
        holder = A if channel % 2 == 0 else B
        flit = s.upset_flit(12 + channel)
        s.send(channel, channel, holder, flit)
        held.append((channel, holder, flit))
    s.run(30)
    for channel, holder, flit in held:
        s.upset(channel, tag_of(flit))
    s.run(80)
    s.counters()
    for channel, holder, flit in held:
        s.send(channel, channel, 1 - holder, flit)
    s.run(40)
    s.counters()

    for holder in (A, B):
        s.case("R11_bad_store_fence_%s" % "AB"[holder])
        s.setup(window=200)
        held = [s.upset_flit(24 + channel) for channel in range(4)]
        for channel, flit in enumerate(held):
            s.send(channel, channel, holder, flit)
        s.run(30)
        for channel, flit in enumerate(held):
            s.upset(channel, tag_of(flit))
        s.write(REG_CONTROL, CONTROL_FENCE_B if holder == A else CONTROL_FENCE_A)
        s.run(30)
        s.counters()

    # A suspect copy that its plane's credit lets leave alone (R14)
    s.case("R14_bad_store_credit")
    s.setup(window=60)
    for channel in range(4):
        holder = A if channel % 2 == 0 else B
        s.send(0, channel, 1 - holder, s.flit(36 + channel))
    s.run(100)
    suspects = []
    for channel in range(4):
        holder = A if channel % 2 == 0 else B
        late = s.upset_flit(36 + channel)
        assert all(signature(late) != sig for _, sig in s.block.slices[channel].owed[holder])
        s.send(channel, channel, holder, late)
        s.send(4 + channel, channel, holder, s.bad(s.flit(44)))
        suspects.append((channel, late))
    s.run(30)
    for channel, late in suspects:
        assert s.block.slices[channel].suspect[tag_of(late)], "copy not held as suspect"
        s.upset(channel, tag_of(late))
    s.run(100)
    s.counters()

    # A bad head and a bad store read of plane A in every cycle of a long
    # run: every event reaches the counter
    s.case("crc_events_every_cycle")
    s.setup(window=250)
    length = 40
    held = [s.upset_flit(tag) for tag in range(length)]
    for channel in range(4):
        for tag, flit in enumerate(held):
            s.send(tag, channel, A, flit)
    s.run(length + 30)
    for channel in range(4):
        for tag in range(length):
            s.upset(channel, tag)
    for channel in range(4):
        for tag, flit in enumerate(held):
            s.send(tag, channel, B, flit)
            s.send(tag, channel, A, s.bad(s.flit(tag)))
    s.run(length + 40)
    assert s.block.counters[REG_CRC_A] == 8 * length
    s.counters()


# ============================================================================
# Counterexamples of the protocol models
# ============================================================================

def paced_pairs(script, count, tags, lags, stalls, margin=4):
    """Pairs sent in turn over tags, each tag again only margin cycles after
    its response left the east pins under the given stalls; returns the run
    length"""
    s = script
    probe = copy.deepcopy(s.block)
    start = probe.cycle
    absolute = [(start + first, length, mask) for first, length, mask in stalls]
    sent = [0] * 4
    busy = [set() for _ in range(4)]
    free_from = [{} for _ in range(4)]
    offset = 0
    while any(busy) or min(sent) < count:
        for channel, lag_b in enumerate(lags):
            if sent[channel] == count:
                continue
            tag = sent[channel] % tags
            if tag in busy[channel] or free_from[channel].get(tag, 0) > offset:
                continue
            flit = s.flit(tag)
            s.pair(offset, channel, flit, lag_b)
            for plane, lag in ((A, max(0, -lag_b)), (B, max(0, lag_b))):
                probe.slices[channel].queue[plane].append((start + offset + lag, flit))
            busy[channel].add(tag)
            sent[channel] += 1
        for channel, produced in enumerate(probe.step(absolute)):
            for flit in produced:
                busy[channel].discard(tag_of(flit))
                free_from[channel][tag_of(flit)] = offset + 1 + margin
        offset += 1
        if offset > 5000:
            raise AmbiguousCase("paced pairs do not drain")
    for first, length, channels in stalls:
        s.stall(first, length, channels)
    return offset + 30


def stall_pattern(script, length, lows, highs):
    """voted_ready low in random bursts, separately per channel"""
    s = script
    stalls = []
    for channel in range(4):
        cycle = s.random.randrange(4)
        while cycle < length:
            low = s.random.choice(lows)
            stalls.append((cycle, low, 1 << channel))
            cycle += low + s.random.choice(highs)
    return stalls


def models(script):
    s = script

    # Owed check before the partner fence: no duplicate, lost still leaves
    s.case("C1_duplicate_after_fence")
    s.setup(window=4)
    late = s.flit(0)
    lost = s.flit(1)
    s.send(0, 0, A, late)
    s.send(2, 0, A, lost)
    s.run(40)
    s.write(REG_CONTROL, CONTROL_FENCE_A)
    s.send(0, 0, B, late)
    s.send(3, 0, B, s.variant(lost))
    s.run(40)
    s.counters()
    s.write(REG_CONTROL, CONTROL_RELEASE_A)
    s.pair(0, 0, s.flit(0), lag_b=1)
    s.pair(4, 0, s.flit(1), lag_b=-1)
    s.run(30)
    s.counters()

    # Copies due by a fence leave without R13 or R14 after the release
    s.case("C2_lost_after_release")
    s.setup(window=4)
    s.send(0, 1, B, s.flit(5))
    s.run(40)
    s.write(REG_WINDOW, 255)
    held = [s.flit(tag) for tag in range(12)]
    for tag, flit in enumerate(held):
        s.send(tag, 1, A, flit)
    s.run(40)
    s.hold(0x2)
    s.write(REG_CONTROL, CONTROL_FENCE_B)
    s.write(REG_CONTROL, CONTROL_RELEASE_B)
    s.hold(0)
    s.write(REG_WINDOW, 4)
    s.send(0, 1, B, held[0])
    s.run(40)
    s.counters()

    # Release with the plane A copy in flight: a second response leaves
    s.case("C3_release_in_flight")
    s.setup(window=4)
    s.write(REG_CONTROL, CONTROL_FENCE_A)
    answer = s.flit(3)
    s.send(0, 2, B, answer)
    s.run(30)
    s.write(REG_CONTROL, CONTROL_RELEASE_A)
    s.send(0, 2, A, answer)
    s.run(30)
    s.counters()
    s.pair(0, 2, s.flit(3), lag_b=-2)
    s.run(30)
    s.counters()

    # Plane B copies at S1 from the cycle of an R14 divergence
    s.case("C8_no_vote_after_R14")
    s.setup(window=4)
    s.send(0, 3, B, s.flit(0))
    s.run(30)
    s.send(0, 3, A, s.flit(0))
    for k in range(3):
        flit = s.flit(1 + k)
        s.send(1 + k, 3, A, flit)
        s.send(4 + k, 3, B, flit)
    s.run(40)
    s.counters()

    # Pairs at S1 in the two cycles after a compare that diverges are voted
    s.case("C8_votes_after_R8")
    s.setup()
    diverging = s.flit(40)
    s.send(0, 1, A, diverging)
    s.send(0, 1, B, s.variant(diverging))
    for k in range(4):
        s.pair(1 + k, 1, s.flit(41 + k))
    s.run(40)
    s.counters()

    # Planes one cycle apart under voted_ready bursts: every pair is voted
    for name, width in (("C9_no_late_window_2", 2), ("C10_no_late_window_1", 1)):
        s.case(name)
        s.setup(window=width)
        stalls = stall_pattern(s, 260, lows=(1, 1, 2, 3, 5, 8, 12, 20), highs=(1, 1, 2, 3))
        cycles = paced_pairs(s, 140, 12, (1, -1, 1, -1), stalls)
        s.run(cycles)
        s.counters()


# ============================================================================
# Per-slice and per-tag state of all four slices
# ============================================================================

def tag_sweep(script, width, round_number, late_signature):
    """Every tag of every slice once, five cycles apart so that no output
    waits for another and the deadlines take every value modulo 4. Half the
    partners come at the window's edge and half one cycle late; the late
    copies carry the given signature. Neither the window nor the window plus
    one is a multiple of 5, so a partner never meets a first copy at the
    pins."""
    s = script
    assert width % 5 in (1, 2, 3)
    sends = []
    for channel in range(4):
        for tag in range(TAGS):
            first = A if (tag // 2 + channel + round_number // 2) % 2 == 0 else B
            late = (tag + channel + round_number) % 2
            flit = s.flit(tag)
            if late:
                flit = with_signature(flit, late_signature)
            sends.append((5 * tag, channel, first, flit))
            sends.append((5 * tag + width + late, channel, 1 - first, flit))
    for cycle, channel, plane, flit in sorted(sends, key=lambda item: item[0]):
        s.send(cycle, channel, plane, flit)
    s.run(5 * TAGS + width + 40)


def owed_four(script, missing, tags, order, lost=None):
    """Four lone sends per slice fill the owed list of the plane given for
    each channel; the late copies then come in the given order. The copy
    with the index lost has other data and the newest record's signature,
    so only the oldest matching record tells it from a stale copy."""
    s = script
    flits = [[s.flit(tag) for tag in tags] for _ in range(4)]
    for channel in range(4):
        for k, flit in enumerate(flits[channel]):
            s.send(8 * k, channel, 1 - missing[channel], flit)
    s.run(50)
    for channel in range(4):
        for k, index in enumerate(order):
            flit = flits[channel][index]
            if index == lost:
                flit = with_signature(s.variant(flit), signature(flits[channel][3]))
            s.send(8 * k, channel, missing[channel], flit)
    s.run(60)


def fence_due_sweep(script, holder, tags, fillers):
    """Copies of the given tags held by one plane in every slice, the filler
    pairs filling the egress behind a voted_ready hold, then the partner
    plane fenced and released before any held copy leaves"""
    s = script
    fence, release = ((CONTROL_FENCE_B, CONTROL_RELEASE_B) if holder == A
                      else (CONTROL_FENCE_A, CONTROL_RELEASE_A))
    for channel in range(4):
        for k, tag in enumerate(tags):
            s.send(k, channel, holder, s.flit(tag))
    s.run(len(tags) + 20)
    s.hold(0xF)
    for channel in range(4):
        for k, tag in enumerate(fillers):
            s.pair(k, channel, s.flit(tag))
    s.run(30)
    s.write(REG_CONTROL, fence)
    s.write(REG_CONTROL, release)
    s.hold(0)
    s.run(len(tags) + 30)


def signature_sweep(script, width, round_number):
    """Every tag of every slice leaves alone once, first on plane A or B as
    the round gives, and its partner follows three cycles after the lone
    send. Other copies pass S1 while each copy is held, so the owed record
    must carry the held copy's own signature for the partner to be stale."""
    s = script
    sends = []
    for channel in range(4):
        for tag in range(TAGS):
            first = A if (tag + channel + round_number) % 2 == 0 else B
            flit = s.flit(tag)
            sends.append((3 * tag, channel, first, flit))
            sends.append((3 * tag + width + 3, channel, 1 - first, flit))
    for cycle, channel, plane, flit in sorted(sends, key=lambda item: item[0]):
        s.send(cycle, channel, plane, flit)
    s.run(3 * TAGS + width + 40)


def due_wait_sweep(script, width, waiting, tags):
    """Copies of the given four tags wait on one plane, due by their window,
    while partners of due copies of twenty other tags win the slot each
    cycle (R12). They then leave alone in tag order and their own partners
    follow as stale copies."""
    s = script
    others = [(tags[-1] + 1 + k) % TAGS for k in range(20)]
    sends = []
    for channel in range(4):
        for k, tag in enumerate(tags):
            flit = s.flit(tag)
            sends.append((k, channel, waiting, flit))
            sends.append((width + 40 + k, channel, 1 - waiting, flit))
        for k, tag in enumerate(others):
            flit = s.flit(tag)
            sends.append((k, channel, 1 - waiting, flit))
            sends.append((k + width, channel, waiting, flit))
    for cycle, channel, plane, flit in sorted(sends, key=lambda item: item[0]):
        s.send(cycle, channel, plane, flit)
    s.run(width + 80)


def slices(script):
    s = script

    s.case("R12_due_waits_every_tag")
    s.setup(window=6)
    for waiting in (B, A):
        for first in range(0, TAGS, 4):
            due_wait_sweep(s, 6, waiting, list(range(first, first + 4)))
    s.counters()

    s.case("R11_fence_due_every_tag")
    s.setup(window=255)
    for holder in (A, B):
        fence_due_sweep(s, holder, range(0, 40), range(40, 47))
        fence_due_sweep(s, holder, range(7, 48), range(0, 7))
    s.counters()

    s.case("R9_signature_every_tag")
    s.setup(window=12)
    signature_sweep(s, 12, 0)
    s.write(REG_WINDOW, 25)
    signature_sweep(s, 25, 1)
    s.counters()

    s.case("tags_every_slice")
    s.setup()
    sweeps = ((71, 0x0000), (102, 0x0000), (166, 0xFFFF), (133, 0xFFFF), (198, 0x5555), (91, 0xAAAA),
              (37, 0x0000), (52, 0x0000), (233, 0xFFFF), (121, 0xFFFF), (146, 0x3333), (251, 0xCCCC))
    for round_number, (width, late_signature) in enumerate(sweeps):
        s.write(REG_WINDOW, width)
        tag_sweep(s, width, round_number, late_signature)
    s.counters()

    s.case("owed_four_every_slice")
    s.setup(window=4)
    owed_four(s, (A, B, A, B), (10, 11, 12, 13), (2, 0, 3, 1))
    owed_four(s, (B, A, B, A), (20, 21, 22, 23), (3, 1, 0, 2))
    owed_four(s, (A, B, A, B), (5, 6, 5, 7), (1, 0, 2, 3))
    owed_four(s, (B, A, B, A), (40, 41, 40, 42), (2, 1, 0, 3))
    s.counters()

    for name, missing in (("owed_four_lost_AB", (A, B, A, B)), ("owed_four_lost_BA", (B, A, B, A))):
        s.case(name)
        s.setup(window=4)
        owed_four(s, missing, (30, 31, 32, 33), (1, 3, 0, 2), lost=1)
        s.counters()

    for name, missing in (("owed_four_oldest_AB", (A, B, A, B)), ("owed_four_oldest_BA", (B, A, B, A))):
        s.case(name)
        s.setup(window=4)
        owed_four(s, missing, (30, 31, 32, 30), (0,), lost=0)
        s.counters()

    s.case("R14_lost_window_0")
    s.setup(window=4)
    owed = [s.flit(tag) for tag in (3, 4)]
    for channel in range(4):
        for k, flit in enumerate(owed):
            s.send(6 * k, channel, channel % 2, flit)
    s.run(40)
    s.write(REG_WINDOW, 0)
    for channel in range(4):
        s.send(0, channel, 1 - channel % 2, owed[0])
        s.send(4, channel, 1 - channel % 2, s.variant(owed[1]))
    s.run(40)
    s.counters()

    for second_plane in (A, B):
        s.case("divergence_second_%s" % "AB"[second_plane])
        s.setup()
        for channel in range(4):
            copy_first = s.flit(44 + channel)
            s.send(channel, channel, 1 - second_plane, copy_first)
            s.send(channel + 3, channel, second_plane, s.variant(copy_first))
        s.run(50)
        s.counters()
        for index in range(4):
            s.log_record(index)

    s.case("R10_repeated_copy_B")
    s.setup()
    for channel in range(4):
        held = s.flit(40 + channel)
        s.send(channel, channel, B, held)
        s.send(channel + 3, channel, B, s.variant(held))
        s.send(channel + 8, channel, A, held)
    s.run(40)
    s.counters()

    s.case("CRC_B_four_in_one_cycle")
    s.setup()
    for channel in range(4):
        flit = s.flit(channel)
        s.send(3, channel, A, flit)
        s.send(3, channel, B, s.bad(flit, 130 + channel))
    s.run(40)
    s.counters()


# ============================================================================
# Register port and log
# ============================================================================

def registers(script):
    s = script

    s.case("register_reset_values")
    s.reset()
    for address in (REG_ID, REG_STATUS, REG_CONTROL, REG_WINDOW, REG_LATE_THRESHOLD,
                    REG_CRC_THRESHOLD, REG_LOG_COUNT, REG_LOG_INDEX):
        s.read(address)
    s.counters()
    for address in (0x06, 0x07, 0x15, 0x17, 0x1A, 0x1F, 0x30, 0x7F, 0x80, 0xFF):
        s.read(address)
    s.read_range(REG_TIMESTAMP, 1, 6000)

    s.case("register_read_write")
    s.write(REG_WINDOW, 0xFFFFFF5A)
    s.write(REG_LATE_THRESHOLD, 0xFFFF1234)
    s.write(REG_CRC_THRESHOLD, 0xABCD8765)
    s.write(REG_LOG_INDEX, 0xFF)
    for address in (REG_WINDOW, REG_LATE_THRESHOLD, REG_CRC_THRESHOLD, REG_LOG_INDEX):
        s.read(address)
    for address in (REG_ID, REG_STATUS, REG_LATE_A, REG_DIVERGENCE, REG_LOG_COUNT,
                    0x06, 0x15, 0x1A, 0x30, 0xFF):
        s.write(address, 0xFFFFFFFF)
    for address in (REG_ID, REG_STATUS, REG_LATE_A, REG_DIVERGENCE, REG_LOG_COUNT,
                    0x06, 0x15, 0x1A, 0x30, 0xFF, REG_CONTROL):
        s.read(address)
    s.write(REG_WINDOW, 0x00000001)
    s.write(REG_LATE_THRESHOLD, 0x00000000)
    s.write(REG_CRC_THRESHOLD, 0x00000000)
    s.read(REG_WINDOW)
    s.read(REG_LATE_THRESHOLD)

    s.case("clear_counters_faults")
    s.setup(window=4)
    s.send(0, 0, A, s.flit(1))
    flit = s.flit(2)
    s.send(2, 1, A, s.bad(flit))
    s.send(2, 1, B, flit)
    s.run(40)
    s.write(REG_CONTROL, CONTROL_FENCE_A)
    s.send(0, 2, A, s.flit(3))
    s.run(20)
    s.counters()
    s.write(REG_CONTROL, CONTROL_CLEAR_COUNTERS)
    s.counters()
    s.read_range(REG_TIMESTAMP, 200, 0xFFFFFFFF)

    s.case("log_drop_in_slice")
    s.setup()
    for k in range(2):
        copy_a = s.flit(10 + k)
        s.send(k, 1, A, copy_a)
        s.send(k, 1, B, s.variant(copy_a))
    s.run(40)
    s.counters()

    s.case("log_full_and_clear")
    s.setup()
    for round_number in range(17):
        for channel in range(4):
            copy_a = s.flit(round_number)
            s.send(2, channel, A, copy_a)
            s.send(2, channel, B, s.variant(copy_a))
        s.run(40)
        s.write(REG_CONTROL, CONTROL_CLEAR_FAULTS | RELEASE_BOTH)
        s.write(REG_CONTROL, RELEASE_BOTH)
    s.counters()
    s.log_record(63)
    s.log_record(17, words=(0, 5, 6, 11))
    s.write(REG_CONTROL, CONTROL_CLEAR_LOG)
    s.read(REG_LOG_COUNT)
    s.read(REG_STATUS)
    copy_a = s.flit(44)
    s.send(0, 2, A, copy_a)
    s.send(1, 2, B, s.variant(copy_a))
    s.run(40)
    s.counters()
    s.log_record(0)


BUILDERS = {
    "regport":  (1000, [registers]),
    "review":   (1001, [review]),
    "rules":    (1002, [rules, thresholds, tag_range, lone_sends]),
    "second":   (1003, [second]),
    "window":   (1004, [window]),
    "models":   (1005, [models]),
    "slices":   (1006, [slices, rules, thresholds, tag_range, lone_sends, window, second, models]),
    "store":    (1007, [store_faults]),
}

# Scripts whose single-channel runs are given to all four channels
SPREAD = {"slices"}


def main():
    parser = argparse.ArgumentParser(description="write the directed case scripts")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--only", default=None)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name, (seed, builders) in BUILDERS.items():
        if arguments.only and name != arguments.only:
            continue
        script = Script(name, seed, spread=name in SPREAD)
        try:
            for builder in builders:
                builder(script)
        except AmbiguousCase as error:
            print("%s: case %d is ambiguous: %s" % (name, script.cases - 1, error))
            return 1
        path = script.save(arguments.out)
        print("%-8s %3d cases %5d records  %s" % (name, script.cases, len(script.lines), os.path.normpath(path)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
