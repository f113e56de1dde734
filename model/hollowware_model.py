#!/usr/bin/env python3
# ============================================================================
# hollowware_model.py : reference model of the response comparator
# ============================================================================

import argparse
import collections
import sys
import zlib

# ============================================================================
# Sizes and register map
# ============================================================================

TAGS         = 48
SKID_DEPTH   = 4
OWED_DEPTH   = 4
CREDIT_MAX   = 3
LOG_DEPTH    = 64
PINS_TO_S1   = 2
PLANE_A      = 0
PLANE_B      = 1
PLANE_NAMES  = "AB"

MASK_144     = (1 << 144) - 1
MASK_176     = (1 << 176) - 1

ID_VALUE     = 0x484C5343

REG_ID             = 0x00
REG_STATUS         = 0x01
REG_CONTROL        = 0x02
REG_WINDOW         = 0x03
REG_LATE_THRESHOLD = 0x04
REG_CRC_THRESHOLD  = 0x05
REG_LATE_A         = 0x08
REG_LATE_B         = 0x09
REG_CRC_A          = 0x0A
REG_CRC_B          = 0x0B
REG_STALE_A        = 0x0C
REG_STALE_B        = 0x0D
REG_LOST_A         = 0x0E
REG_LOST_B         = 0x0F
REG_DIVERGENCE     = 0x10
REG_FENCED_A       = 0x11
REG_FENCED_B       = 0x12
REG_LOG_DROP       = 0x13
REG_TIMESTAMP      = 0x14
REG_LOG_COUNT      = 0x18
REG_LOG_INDEX      = 0x19
REG_LOG_WINDOW     = 0x20

CONTROL_RELEASE_A      = 1 << 0
CONTROL_RELEASE_B      = 1 << 1
CONTROL_FENCE_A        = 1 << 2
CONTROL_FENCE_B        = 1 << 3
CONTROL_CLEAR_FAULTS   = 1 << 4
CONTROL_CLEAR_COUNTERS = 1 << 5
CONTROL_CLEAR_LOG      = 1 << 6

# Counter register for each event name, plane A then plane B
COUNTER_OF_EVENT = {
    ("late", 0):       REG_LATE_A,
    ("late", 1):       REG_LATE_B,
    ("crc", 0):        REG_CRC_A,
    ("crc", 1):        REG_CRC_B,
    ("stale", 0):      REG_STALE_A,
    ("stale", 1):      REG_STALE_B,
    ("lost", 0):       REG_LOST_A,
    ("lost", 1):       REG_LOST_B,
    ("fenced", 0):     REG_FENCED_A,
    ("fenced", 1):     REG_FENCED_B,
    ("divergence", 0): REG_DIVERGENCE,
    ("log_drop", 0):   REG_LOG_DROP,
}

COUNTER_ADDRESSES = list(range(REG_LATE_A, REG_LOG_DROP + 1))

# An event found in cycle f is pulsed one cycle later, or later still when it
# is the second event of its name in that cycle. Its fence passes the event
# register beside the slice, the fence state and its copy beside the slice,
# and the slice's own fence register, so S1 sees it exactly FENCE_AFTER_PULSE
# cycles after the pulse, and a divergence FENCE_AFTER_DIVERGENCE cycles
# after it (section 7). The model takes the pulse at f + PULSE_LATEST at the
# latest, sets the fence at the last cycle and rejects cases in which a copy
# meets the fence in any cycle from the earliest up to it.
FENCE_EARLIEST         = 5
PULSE_LATEST           = 2
FENCE_AFTER_PULSE      = 4
FENCE_AFTER_DIVERGENCE = 4

# A compare of two copies at S1 in cycle n finds a divergence at S3 in n + 2.
# Section 7 does not say when the pulse of a divergence found at S1 follows,
# so the model allows it as late as that of a compare of the same cycle.
S1_TO_S3 = 2

# Egress from the S1 decision to the east pins: latency and flits in flight.
# The depth is the model's own choice; outcomes must not depend on it.
EGRESS_LATENCY = 5
EGRESS_DEPTH   = 7

# Core cycles that the model lets pass for one register access
CYCLES_PER_ACCESS = 60

# Log beats of one mismatch record (section 8.2)
LOG_BEATS = 6


class AmbiguousCase(Exception):
    pass


# ============================================================================
# Flit and CRC-32
# ============================================================================

def crc_of(low_bits):
    return zlib.crc32((low_bits & MASK_144).to_bytes(18, "little"))


def make_flit(data, header):
    low = ((header & 0xFFFF) << 128) | (data & ((1 << 128) - 1))
    return (crc_of(low) << 144) | low


def tag_of(flit):
    return (flit >> 128) & 0x3F


def crc_good(flit):
    return crc_of(flit) == (flit >> 144) & 0xFFFFFFFF


def signature(flit):
    return (flit >> 144) & 0xFFFF


def flip_bit(flit, bit):
    return flit ^ (1 << bit)


def self_test():
    data = 0x0123456789ABCDEF_FEDCBA9876543210
    flit = make_flit(data, 0x1205)
    assert (flit >> 144) == 0x88CE9420
    assert flit == 0x88CE9420_1205_0123456789ABCDEF_FEDCBA9876543210
    assert tag_of(flit) == 5
    assert crc_good(flit)
    assert signature(flit) == 0x9420
    assert crc_of(0) == 0x671BCF4D
    assert not crc_good(flip_bit(flit, 129))
    assert tag_of(flip_bit(flit, 129)) == 7

    block = Block()
    block.reset()
    block.write(REG_WINDOW, 4)
    block.write(REG_CONTROL, CONTROL_RELEASE_A | CONTROL_RELEASE_B)

    # Aligned pair, pair four cycles apart, lone send
    first = make_flit(0x11, 0x0001)
    second = make_flit(0x22, 0x0002)
    lone = make_flit(0x33, 0x0003)
    sends = [(0, 0, PLANE_A, first), (0, 0, PLANE_B, first),
             (1, 0, PLANE_A, second), (5, 0, PLANE_B, second),
             (2, 0, PLANE_A, lone)]
    outputs = block.run(sends, 40)
    assert outputs[0] == [first, second, lone], outputs
    assert block.read(REG_LATE_B) == 1
    assert block.read(REG_STATUS) == 0

    # The late copy is stale
    block.run([(0, 0, PLANE_B, lone)], 20)
    assert block.read(REG_STALE_B) == 1

    # Window edge: partner W cycles behind is voted, W+1 is late
    for window in (1, 2, 16):
        block.reset()
        block.write(REG_WINDOW, window)
        block.write(REG_CONTROL, CONTROL_RELEASE_A | CONTROL_RELEASE_B)
        on_time = make_flit(0x44, 0x0004)
        too_late = make_flit(0x55, 0x0005)
        sends = [(0, 1, PLANE_A, on_time), (window, 1, PLANE_B, on_time),
                 (window + 40, 1, PLANE_A, too_late),
                 (2 * window + 41, 1, PLANE_B, too_late)]
        outputs = block.run(sends, 3 * window + 80)
        assert outputs[1] == [on_time, too_late], (window, outputs)
        assert block.read(REG_LATE_B) == 1, window
        assert block.read(REG_STALE_B) == 1, window

    # Divergence fences both planes and logs both copies
    block.reset()
    block.write(REG_CONTROL, CONTROL_RELEASE_A | CONTROL_RELEASE_B)
    copy_a = make_flit(0x66, 0x0006)
    copy_b = make_flit(0x67, 0x0006)
    outputs = block.run([(0, 2, PLANE_A, copy_a), (0, 2, PLANE_B, copy_b)], 40)
    assert outputs[2] == []
    assert block.read(REG_STATUS) == 0x7
    assert block.read(REG_LOG_COUNT) == 1
    block.write(REG_LOG_INDEX, 0)
    record = copy_a | (copy_b << 176) | (6 << 352) | (2 << 358)
    for word in range(11):
        assert block.read(REG_LOG_WINDOW + word) == (record >> (32 * word)) & 0xFFFFFFFF

    # Owed check before the partner fence: stale dropped, lost leaves alone
    block = released(4)
    late = make_flit(0x71, 0x0000)
    lost = make_flit(0x72, 0x0001)
    block.run([(0, 0, PLANE_A, late), (2, 0, PLANE_A, lost)], 30)
    block.write(REG_CONTROL, CONTROL_FENCE_A)
    other = make_flit(0x73, 0x0001)
    outputs = block.run([(0, 0, PLANE_B, late), (3, 0, PLANE_B, other)], 30)
    assert outputs[0] == [other], outputs
    assert [block.read(address) for address in (REG_LATE_B, REG_STALE_B, REG_LOST_B)] == [2, 1, 1]

    # A due partner wins over the lowest due tag
    block = released(12)
    low = make_flit(0x81, 0x0001)
    high = make_flit(0x85, 0x0005)
    sends = [(0, 0, PLANE_A, low), (1, 0, PLANE_A, high), (14, 0, PLANE_B, high)]
    for k in range(EGRESS_DEPTH):
        flit = make_flit(0x90 + k, 0x0010 + k)
        sends += [(2 + k, 0, PLANE_A, flit), (2 + k, 0, PLANE_B, flit)]
    outputs = block.run(sends, 60, stalls=[(0, 20, 0x1)])
    assert [tag_of(flit) for flit in outputs[0][-2:]] == [5, 1], outputs
    assert block.read(REG_LATE_B) == 1

    # Due by a fence, released before it leaves: no late event
    block = released(255)
    held = [make_flit(0xC0 + tag, tag) for tag in range(12)]
    block.run([(tag, 1, PLANE_A, flit) for tag, flit in enumerate(held)], 40)
    block.hold = 0x2
    block.write(REG_CONTROL, CONTROL_FENCE_B)
    assert block.idle(30) == [[], [], [], []]
    block.write(REG_CONTROL, CONTROL_RELEASE_B)
    block.hold = 0
    outputs = block.idle(40)
    assert outputs[1] == held, outputs
    assert block.read(REG_LATE_B) == 0 and block.read(REG_STATUS) == 0

    # No vote after a divergence at S1 in the same slice
    block = released(4)
    block.run([(0, 3, PLANE_B, make_flit(0xA0, 0x0000))], 30)
    sends = [(0, 3, PLANE_A, make_flit(0xA1, 0x0000))]
    for k in range(3):
        flit = make_flit(0xB0 + k, 1 + k)
        sends += [(1 + k, 3, PLANE_A, flit), (4 + k, 3, PLANE_B, flit)]
    outputs = block.run(sends, 40)
    assert outputs[3] == [], outputs
    assert block.read(REG_DIVERGENCE) == 1 and block.read(REG_FENCED_B) == 3

    # Held copy read back with a bad CRC: the partner leaves alone (R8)
    block = released(40)
    held = make_flit(0xE0, 0x0008)
    block.run([(0, 1, PLANE_A, held)], 20)
    block.slices[1].store_fault(8, 40)
    outputs = block.run([(0, 1, PLANE_B, held)], 30)
    assert outputs[1] == [held], outputs
    assert [block.read(address) for address in (REG_CRC_A, REG_CRC_B, REG_LATE_A,
                                                REG_DIVERGENCE)] == [1, 0, 0, 0]
    assert block.read(REG_STATUS) == 0

    # Held copy read back with a bad CRC by the timer: nothing leaves (R12)
    block = released(40)
    held = make_flit(0xE1, 0x0009)
    block.run([(0, 2, PLANE_A, held)], 20)
    block.slices[2].store_fault(9, 40)
    outputs = block.run([], 60)
    assert outputs[2] == [], outputs
    assert [block.read(address) for address in (REG_CRC_A, REG_CRC_B, REG_LATE_B)] == [1, 0, 1]

    # Tags 48 to 63: dropped and counted by R4, a credit only for a bad CRC
    block = released(4)
    outside = make_flit(0xD0, 0x0032)
    last = make_flit(0xD1, 0x002F)
    lone = make_flit(0xD2, 0x0030)
    outputs = block.run([(0, 0, PLANE_A, outside), (0, 0, PLANE_B, outside),
                         (6, 0, PLANE_A, last), (12, 0, PLANE_A, lone)], 40)
    assert outputs[0] == [last], outputs
    assert [block.read(address) for address in (REG_CRC_A, REG_CRC_B, REG_LATE_B)] == [2, 1, 1]
    outputs = block.run([(0, 0, PLANE_A, outside), (0, 0, PLANE_B, flip_bit(outside, 3)),
                         (6, 0, PLANE_A, make_flit(0xD3, 0x0004))], 40)
    assert len(outputs[0]) == 1
    assert [block.read(address) for address in (REG_CRC_A, REG_CRC_B, REG_LATE_B)] == [3, 2, 1]
    return True


def released(window):
    block = Block()
    block.write(REG_WINDOW, window)
    block.write(REG_CONTROL, CONTROL_RELEASE_A | CONTROL_RELEASE_B)
    return block


# ============================================================================
# Channel slice at the S1 level
# ============================================================================

class Slice:

    def __init__(self, channel):
        self.channel = channel
        self.reset()

    def reset(self):
        self.holder = [None] * TAGS
        self.store = [0] * TAGS
        self.suspect = [False] * TAGS
        self.deadline = [0] * TAGS
        self.due = [False] * TAGS
        self.fence_due = [False] * TAGS
        self.owed = [[], []]
        self.credit = [0, 0]
        self.time_base = [0, 0]
        self.skid = [collections.deque(), collections.deque()]
        self.incoming = [collections.deque(), collections.deque()]
        self.queue = [collections.deque(), collections.deque()]
        self.ready_register = [0, 0]
        self.ready_pin = [0, 0]
        self.last_ready_low = [None, None]
        self.log_loads = collections.deque()
        self.log_valid = False
        self.log_beats_left = 0
        self.log_sending = None
        self.link_valid = False
        self.link_ready = True
        self.link_records = collections.deque()
        self.egress = collections.deque()
        self.local_fence = None

    def busy(self):
        return (any(self.queue) or any(self.incoming) or any(self.skid) or self.egress
                or any(holder is not None for holder in self.holder)
                or self.log_loads or self.log_valid or self.link_valid)

    # ------------------------------------------------------------------------
    # Own fence after a divergence (section 7)
    # ------------------------------------------------------------------------

    def fence_locally(self, found, last):
        first = found + 1
        if self.local_fence is not None and self.local_fence[1] > found:
            first = min(first, self.local_fence[0])
            last = max(last, self.local_fence[1])
        self.local_fence = (first, last)

    def locally_fenced(self, cycle):
        return self.local_fence is not None and self.local_fence[0] <= cycle < self.local_fence[1]

    def is_due(self, tag):
        return self.holder[tag] is not None and (self.due[tag] or self.fence_due[tag])

    # ------------------------------------------------------------------------
    # One core cycle
    # ------------------------------------------------------------------------

    def step(self, cycle, top_fence, window, top, egress_room=True):
        events = collections.Counter()
        outputs = []
        activity = False
        entry_fence = top_fence
        if self.locally_fenced(cycle):
            fence = (True, True)
        else:
            fence = tuple(top_fence)

        # West pins
        for plane in (PLANE_A, PLANE_B):
            if not self.ready_pin[plane]:
                self.last_ready_low[plane] = cycle
            waiting = self.queue[plane]
            if waiting and waiting[0][0] <= cycle and self.ready_pin[plane]:
                _, flit = waiting.popleft()
                self.incoming[plane].append((cycle + PINS_TO_S1, flit))

        # Skid entry (R1, R2)
        for plane in (PLANE_A, PLANE_B):
            arriving = self.incoming[plane]
            while arriving and arriving[0][0] == cycle:
                _, flit = arriving.popleft()
                activity = True
                if entry_fence[plane]:
                    events[("fenced", plane)] += 1
                else:
                    self.skid[plane].append(flit)
                    if len(self.skid[plane]) > SKID_DEPTH:
                        raise AssertionError("skid overflow")

        # Held copies of a fenced plane, and copies made due by a fence (R11)
        for tag in range(TAGS):
            holder = self.holder[tag]
            if holder is None:
                continue
            if fence[holder]:
                self.holder[tag] = None
            elif fence[1 - holder] and not self.due[tag]:
                self.fence_due[tag] = True

        # Credits and owed lists as at the start of the cycle, since S1
        # updates them for both heads and the timer at once
        self.credit_start = list(self.credit)
        self.credit_change = [0, 0]
        self.owed_start = [len(self.owed[0]), len(self.owed[1])]

        # Head classification in the order R3, R4, R6, R5
        heads = [self.skid[plane][0] if self.skid[plane] else None for plane in (0, 1)]
        plans = [None, None]
        for plane in (PLANE_A, PLANE_B):
            flit = heads[plane]
            if flit is None:
                continue
            # A head that waits for egress room takes no action in the cycle
            activity = activity or egress_room
            partner = 1 - plane
            if fence[plane]:
                plans[plane] = {"kind": "fenced"}
                continue
            if not crc_good(flit):
                plans[plane] = {"kind": "crc"}
                continue
            if tag_of(flit) >= TAGS:
                plans[plane] = {"kind": "range"}
                continue
            index = None
            for position, (tag, sig) in enumerate(self.owed[plane]):
                if tag == tag_of(flit):
                    index = position
                    break
            if index is not None and self.owed[plane][index][1] == signature(flit):
                plans[plane] = {"kind": "stale_owed", "index": index}
            elif fence[partner]:
                plans[plane] = {"kind": "alone", "lost": index, "slot": True}
            else:
                plans[plane] = {"kind": "live", "lost": index}

        # Same-cycle pair (R7) or per-plane rules (R8 to R10). A compare or a
        # lone send takes the output slot whatever its outcome, which S1
        # does not know yet.
        live = [plane for plane in (0, 1) if plans[plane] and plans[plane]["kind"] == "live"]
        pair = (len(live) == 2 and tag_of(heads[0]) == tag_of(heads[1])
                and self.holder[tag_of(heads[0])] is None)
        if pair:
            for plane in (0, 1):
                plans[plane]["rule"] = "pair"
            plans[0]["slot"] = True
            plans[1]["slot"] = False
        else:
            for plane in live:
                tag = tag_of(heads[plane])
                if self.holder[tag] == 1 - plane:
                    plans[plane]["rule"] = "second"
                    plans[plane]["slot"] = True
                elif self.holder[tag] is None and window == 0:
                    plans[plane]["rule"] = "first_now"
                    plans[plane]["slot"] = True
                elif self.holder[tag] is None:
                    plans[plane]["rule"] = "first"
                    plans[plane]["slot"] = False
                else:
                    plans[plane]["rule"] = "repeat"
                    plans[plane]["slot"] = False

        # Partner of any due copy, else the lowest due tag (R12)
        partner_head = None
        for plane in (PLANE_A, PLANE_B):
            plan = plans[plane]
            if plan and plan.get("rule") == "second" and self.is_due(tag_of(heads[plane])):
                partner_head = plane
                break
        due_tag = None
        if partner_head is None:
            for tag in range(TAGS):
                if self.is_due(tag):
                    due_tag = tag
                    break
            # The timer waits while the egress has no room, so the cycle in
            # which a fence or register write acts cannot change the outcome
            if (due_tag is not None and egress_room and not self.fence_due[due_tag]
                    and not fence[1 - self.holder[due_tag]]):
                if top.in_fence_uncertainty(cycle):
                    raise AmbiguousCase("window expiry inside a fence's uncertain range")
                if top.in_access:
                    raise AmbiguousCase("window expiry during a register access")

        # Output slot (5.6)
        wants = [bool(plans[plane] and plans[plane].get("slot")) for plane in (0, 1)]
        taken = [heads[plane] is not None for plane in (0, 1)]
        if due_tag is not None:
            for plane in (0, 1):
                if wants[plane]:
                    taken[plane] = False
        elif partner_head is not None:
            if wants[1 - partner_head]:
                taken[1 - partner_head] = False
        elif wants[0] and wants[1] and not pair:
            taken[1] = False
        if pair and not (taken[0] and taken[1]):
            taken = [False, False]
        if not egress_room:
            taken = [False, False]
            due_tag = None

        # Heads
        divergences = []
        for plane in (PLANE_A, PLANE_B):
            if not taken[plane]:
                continue
            flit = heads[plane]
            plan = plans[plane]
            kind = plan["kind"]
            self.skid[plane].popleft()
            tag = tag_of(flit)
            if kind == "fenced":
                events[("fenced", plane)] += 1
                continue
            if kind == "crc":
                events[("crc", plane)] += 1
                self.credit_change[plane] += 1
                continue
            if kind == "range":
                events[("crc", plane)] += 1
                continue
            if kind == "stale_owed":
                del self.owed[plane][plan["index"]]
                events[("stale", plane)] += 1
                continue
            suspect = plan["lost"] is not None
            if suspect:
                del self.owed[plane][plan["lost"]]
                events[("lost", plane)] += 1
            if kind == "alone":
                outputs.append(flit)
                continue
            rule = plan["rule"]
            if rule == "pair":
                if plane == PLANE_A:
                    if heads[0] == heads[1]:
                        outputs.append(flit)
                    else:
                        divergences.append((heads[0], heads[1], tag, cycle + S1_TO_S3))
            elif rule == "second":
                held = self.store[tag]
                self.holder[tag] = None
                if not crc_good(held):
                    outputs.append(flit)
                    events[("crc", 1 - plane)] += 1
                elif held == flit:
                    outputs.append(flit)
                elif plane == PLANE_A:
                    divergences.append((flit, held, tag, cycle + S1_TO_S3))
                else:
                    divergences.append((held, flit, tag, cycle + S1_TO_S3))
            elif rule == "first":
                self.holder[tag] = plane
                self.store[tag] = flit
                self.suspect[tag] = suspect
                self.deadline[tag] = self.time_base[1 - plane] + window - 1
                self.due[tag] = False
                self.fence_due[tag] = False
            elif rule == "first_now":
                self.lone_send(plane, tag, flit, suspect, False, events, outputs,
                               divergences, top, cycle)
            else:
                events[("stale", plane)] += 1

        # Lone send by expiry (R12 to R14)
        if due_tag is not None:
            plane = self.holder[due_tag]
            flit = self.store[due_tag]
            self.holder[due_tag] = None
            activity = True
            alone = self.fence_due[due_tag] or fence[1 - plane]
            self.lone_send(plane, due_tag, flit, self.suspect[due_tag], alone,
                           events, outputs, divergences, top, cycle, from_store=True)

        # Divergence, own fence and log record
        for copy_a, copy_b, tag, found in divergences:
            events[("divergence", 0)] += 1
            pulse = cycle + S1_TO_S3 + PULSE_LATEST
            top.request_fence(found, (True, True), "fatal", pulse)
            self.fence_locally(found, pulse + FENCE_AFTER_DIVERGENCE)
            if copy_a is None:
                continue
            record = copy_a | (copy_b << 176) | (tag << 352)
            self.log_loads.append((found, record))

        if len(outputs) > 1:
            raise AssertionError("two outputs in one cycle")
        for plane in (PLANE_A, PLANE_B):
            self.credit[plane] = min(CREDIT_MAX, self.credit_start[plane] + self.credit_change[plane])

        # Time bases and due marks (section 6)
        advancing = []
        for plane in (PLANE_A, PLANE_B):
            waiting = heads[plane] is not None and not taken[plane]
            refused = (self.last_ready_low[plane] is not None
                       and cycle - self.last_ready_low[plane] <= 4)
            advancing.append(not (waiting or refused))
        for tag in range(TAGS):
            holder = self.holder[tag]
            if holder is not None and not self.due[tag] and advancing[1 - holder]:
                if self.time_base[1 - holder] >= self.deadline[tag]:
                    if top.in_access and not egress_room and not self.fence_due[tag]:
                        raise AmbiguousCase("window ends during a register access behind a full egress")
                    self.due[tag] = True
        for plane in (PLANE_A, PLANE_B):
            if advancing[plane]:
                self.time_base[plane] += 1

        # Ready rule (4.1)
        for plane in (PLANE_A, PLANE_B):
            next_writes = sum(1 for arrival, _ in self.incoming[plane] if arrival == cycle + 1)
            if entry_fence[plane]:
                next_writes = 0
            occupancy_next = len(self.skid[plane]) + next_writes
            ready_next = int(occupancy_next + self.ready_register[plane] + self.ready_pin[plane] <= 3)
            self.ready_pin[plane] = self.ready_register[plane]
            self.ready_register[plane] = ready_next

        return outputs, events, activity

    def lone_send(self, plane, tag, flit, suspect, partner_fenced, events, outputs,
                  divergences, top, cycle, from_store=False):
        partner = 1 - plane
        # A copy read back from the store with a bad CRC does not leave and
        # counts against its own plane, without a credit (R12)
        read_bad = from_store and not crc_good(flit)
        # Partner fenced, or made due by its fence: leaves as by R5 (R11)
        if partner_fenced:
            if read_bad:
                events[("crc", plane)] += 1
            else:
                outputs.append(flit)
            return
        if suspect:
            if self.credit_start[plane] > 0:
                self.credit_change[plane] -= 1
            else:
                divergences.append((None, None, tag, cycle))
                return
        if read_bad:
            events[("crc", plane)] += 1
        else:
            outputs.append(flit)
        if self.credit_start[partner] > 0:
            self.credit_change[partner] -= 1
            return
        events[("late", partner)] += 1
        if self.owed_start[partner] < OWED_DEPTH:
            self.owed[partner].append((tag, signature(flit)))
        else:
            top.request_fence(cycle, (partner == PLANE_A, partner == PLANE_B), "owed")

    def store_fault(self, tag, bit):
        """A stored word that reads back with one bit flipped"""
        assert self.holder[tag] is not None, "store fault on a free tag"
        self.store[tag] = flip_bit(self.store[tag], bit)

    def clear_plane(self, plane):
        self.owed[plane] = []
        self.credit[plane] = 0


# ============================================================================
# Shared top
# ============================================================================

class Block:

    def __init__(self, egress_depth=EGRESS_DEPTH):
        self.slices = [Slice(channel) for channel in range(4)]
        self.egress_depth = egress_depth
        self.run_number = -1
        self.run_start = 0
        self.run_end = 0
        self.reset()

    def reset(self):
        for unit in self.slices:
            unit.reset()
        self.cycle = 0
        self.fence = [True, True]
        self.fence_pending = []
        self.uncertain = []
        self.in_access = False
        self.hold = 0
        self.last_activity = -1
        self.faults = {"fatal": False, "late": False, "crc": False, "owed": False}
        self.counters = {address: 0 for address in COUNTER_ADDRESSES}
        self.window = 0x10
        self.late_threshold = 0
        self.crc_threshold = 0
        self.log = []
        self.log_stamps = []
        self.log_index = 0
        self.log_window = 0
        self.log_window_stamp = None
        self.log_grant = None
        self.log_grant_beats = 0

    # ------------------------------------------------------------------------
    # Fences
    # ------------------------------------------------------------------------

    def in_fence_uncertainty(self, cycle):
        return any(first <= cycle <= last for first, last in self.uncertain)

    def request_fence(self, found, planes, reason, pulse=None):
        if pulse is None:
            pulse = found + PULSE_LATEST
        after = FENCE_AFTER_DIVERGENCE if reason == "fatal" else FENCE_AFTER_PULSE
        last = pulse + after
        self.fence_pending.append((last, planes))
        self.uncertain.append((found + FENCE_EARLIEST, last - 1))
        self.faults[reason] = True

    def set_fence(self, planes):
        for plane in (PLANE_A, PLANE_B):
            if planes[plane] and not self.fence[plane]:
                self.fence[plane] = True
                for unit in self.slices:
                    unit.clear_plane(plane)
            elif planes[plane]:
                for unit in self.slices:
                    unit.clear_plane(plane)

    def threshold_fences(self):
        causes = []
        if self.late_threshold:
            for plane, address in ((0, REG_LATE_A), (1, REG_LATE_B)):
                if self.counters[address] >= self.late_threshold:
                    causes.append((plane, "late"))
        if self.crc_threshold:
            for plane, address in ((0, REG_CRC_A), (1, REG_CRC_B)):
                if self.counters[address] >= self.crc_threshold:
                    causes.append((plane, "crc"))
        for plane, reason in causes:
            self.faults[reason] = True
            self.set_fence((plane == 0, plane == 1))
        return causes

    # ------------------------------------------------------------------------
    # Core cycles
    # ------------------------------------------------------------------------

    def step(self, stalls=()):
        cycle = self.cycle
        for due, planes in list(self.fence_pending):
            if due <= cycle:
                self.set_fence(planes)
                self.fence_pending.remove((due, planes))
        fence = tuple(self.fence)
        outputs = []
        activity_seen = False
        for unit in self.slices:
            before_threshold = dict(self.counters)
            room = len(unit.egress) < self.egress_depth
            decided, events, activity = unit.step(cycle, fence, self.window, self, room)
            for flit in decided:
                unit.egress.append((cycle + EGRESS_LATENCY, flit))
            produced = []
            stalled = (self.hold >> unit.channel & 1
                       or any(first <= cycle < first + length and mask >> unit.channel & 1
                              for first, length, mask in stalls))
            if unit.egress and unit.egress[0][0] <= cycle and not stalled:
                produced.append(unit.egress.popleft()[1])
            if activity and self.in_fence_uncertainty(cycle) and not unit.locally_fenced(cycle):
                raise AmbiguousCase("copy at S1 while a fence may or may not be seen (channel %d, cycle %d)"
                                    % (unit.channel, cycle))
            outputs.append(produced)
            activity_seen = activity_seen or activity
            for (name, plane), count in events.items():
                address = COUNTER_OF_EVENT[(name, plane)]
                self.counters[address] = min(0xFFFFFFFF, self.counters[address] + count)
            self.check_threshold_events(before_threshold, cycle, events)
        self.log_path(cycle)
        if activity_seen:
            self.last_activity = cycle
        self.cycle += 1
        return outputs

    def check_threshold_events(self, before, cycle, events):
        pairs = []
        if self.late_threshold:
            pairs += [(REG_LATE_A, ("late", 0), self.late_threshold, "late"),
                      (REG_LATE_B, ("late", 1), self.late_threshold, "late")]
        if self.crc_threshold:
            pairs += [(REG_CRC_A, ("crc", 0), self.crc_threshold, "crc"),
                      (REG_CRC_B, ("crc", 1), self.crc_threshold, "crc")]
        for address, event, threshold, reason in pairs:
            if before[address] < threshold <= self.counters[address]:
                # The second pulse of one name follows at an unknown cycle
                if before[address] + 1 < threshold:
                    raise AmbiguousCase("threshold reached by a second %s event of one cycle"
                                        % (event,))
                plane = event[1]
                self.request_fence(cycle, (plane == 0, plane == 1), reason)

    # ------------------------------------------------------------------------
    # Log path (section 8.2)
    # ------------------------------------------------------------------------
    #
    # Register by register: the slice's log port, the two-entry buffer beside
    # each slice and the collector's grant. The slice offers the first beat
    # in the cycle after it finds the divergence. The collector grants the
    # lowest buffer holding a beat when no record is granted, one cycle
    # before it takes that beat, and releases the grant with the last beat.

    def log_stamp(self, cycle):
        if self.run_start <= cycle < self.run_end:
            return (self.run_number, cycle - self.run_start)
        return None

    def log_path(self, cycle):
        transfers = [unit.log_valid and unit.link_ready for unit in self.slices]
        accepts = [unit.link_valid and self.log_grant == unit.channel for unit in self.slices]

        # Collector
        if self.log_grant is None:
            for unit in self.slices:
                if unit.link_valid:
                    self.log_grant = unit.channel
                    self.log_grant_beats = 0
                    break
        elif accepts[self.log_grant]:
            unit = self.slices[self.log_grant]
            self.log_grant_beats += 1
            if self.log_grant_beats == LOG_BEATS:
                record, sent = unit.link_records.popleft()
                if sent != cycle - 1:
                    raise AssertionError("last log beat taken %d cycles after the transfer"
                                         % (cycle - sent))
                if len(self.log) < LOG_DEPTH:
                    self.log.append(record | (unit.channel << 358))
                    self.log_stamps.append(self.log_stamp(sent))
                else:
                    self.counters[REG_LOG_DROP] = min(0xFFFFFFFF, self.counters[REG_LOG_DROP] + 1)
                self.log_grant = None

        for unit in self.slices:
            transfer = transfers[unit.channel]

            # Slice log port: a record found while one is being sent is dropped
            load = None
            while unit.log_loads and unit.log_loads[0][0] <= cycle:
                found, record = unit.log_loads.popleft()
                if found < cycle or load is not None:
                    raise AssertionError("two mismatch records in one cycle")
                load = record
            if load is not None and unit.log_valid:
                self.counters[REG_LOG_DROP] = min(0xFFFFFFFF, self.counters[REG_LOG_DROP] + 1)
                load = None
            if load is not None:
                unit.log_valid = True
                unit.log_beats_left = LOG_BEATS
                unit.log_sending = load
            elif transfer:
                unit.log_beats_left -= 1
                if unit.log_beats_left == 0:
                    unit.log_valid = False
                    unit.link_records.append((unit.log_sending, cycle))
                    unit.log_sending = None

            # Two-entry buffer: the ready register falls when a beat goes to
            # the second entry
            if not unit.link_valid or accepts[unit.channel]:
                unit.link_valid = transfer or not unit.link_ready
                unit.link_ready = True
            elif transfer:
                unit.link_ready = False

    def busy(self):
        return any(unit.busy() for unit in self.slices) or self.log_grant is not None

    def run(self, sends, cycles, stalls=()):
        self.run_number += 1
        self.run_start = self.cycle
        self.run_end = self.cycle + cycles
        for cycle, channel, plane, flit in sorted(sends, key=lambda item: item[0]):
            self.slices[channel].queue[plane].append((self.cycle + cycle, flit))
        stalls = [(self.cycle + first, length, mask) for first, length, mask in stalls]
        outputs = [[] for _ in range(4)]
        for _ in range(cycles):
            for channel, produced in enumerate(self.step(stalls)):
                outputs[channel].extend(produced)
        if any((unit.queue[0] or unit.queue[1]) and not self.frozen(unit) for unit in self.slices):
            raise AmbiguousCase("run ended with copies still queued")
        if self.last_activity > self.cycle - 16:
            raise AmbiguousCase("run ends %d cycles after the last copy"
                                % (self.cycle - 1 - self.last_activity))
        return outputs

    def frozen(self, unit):
        """The slice's egress is full behind a voted_ready hold, so S1 takes
        nothing, and every plane with copies queued at the port has a full
        skid, so its ready stays low"""
        if not (self.hold >> unit.channel & 1 and len(unit.egress) >= self.egress_depth):
            return False
        if unit.incoming[0] or unit.incoming[1]:
            return False
        return all(len(unit.skid[plane]) == SKID_DEPTH or not unit.queue[plane]
                   for plane in (PLANE_A, PLANE_B))

    def idle(self, cycles):
        outputs = [[] for _ in range(4)]
        self.in_access = True
        for _ in range(cycles):
            if any((unit.skid[0] or unit.skid[1] or unit.incoming[0] or unit.incoming[1])
                   and not self.frozen(unit) for unit in self.slices):
                raise AmbiguousCase("copies in flight during a register access")
            for channel, produced in enumerate(self.step()):
                outputs[channel].extend(produced)
        self.in_access = False
        return outputs

    # ------------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------------

    def status(self):
        value = int(self.fence[0]) | (int(self.fence[1]) << 1)
        value |= int(self.faults["fatal"]) << 2
        value |= int(self.faults["late"]) << 3
        value |= int(self.faults["crc"]) << 4
        value |= int(self.faults["owed"]) << 5
        value |= int(len(self.log) >= LOG_DEPTH) << 6
        return value

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return self.status()
        if address == REG_WINDOW:
            return self.window
        if address == REG_LATE_THRESHOLD:
            return self.late_threshold
        if address == REG_CRC_THRESHOLD:
            return self.crc_threshold
        if address in self.counters:
            return self.counters[address]
        if address == REG_LOG_COUNT:
            return len(self.log)
        if address == REG_LOG_INDEX:
            return self.log_index
        if REG_LOG_WINDOW <= address < REG_LOG_WINDOW + 16:
            return (self.log_window >> (32 * (address - REG_LOG_WINDOW))) & 0xFFFFFFFF
        return 0

    def write(self, address, value):
        value &= 0xFFFFFFFF
        if address == REG_CONTROL:
            # A fence or fault cause of this cycle wins over a release or clear
            causes = self.threshold_fences()
            fatal = self.faults["fatal"]
            if value & CONTROL_FENCE_A:
                self.set_fence((True, False))
            if value & CONTROL_FENCE_B:
                self.set_fence((False, True))
            if value & CONTROL_CLEAR_FAULTS:
                for name in self.faults:
                    self.faults[name] = False
            if value & CONTROL_CLEAR_COUNTERS:
                for counter in self.counters:
                    self.counters[counter] = 0
            if value & CONTROL_CLEAR_LOG:
                self.log = []
                self.log_stamps = []
            for plane, reason in causes:
                self.faults[reason] = True
            held = {plane for plane, _ in causes}
            for plane, release, fence in ((0, CONTROL_RELEASE_A, CONTROL_FENCE_A),
                                          (1, CONTROL_RELEASE_B, CONTROL_FENCE_B)):
                if value & release and not value & fence and not fatal and plane not in held:
                    self.fence[plane] = False
            self.threshold_fences()
        elif address == REG_WINDOW:
            self.window = value & 0xFF
        elif address == REG_LATE_THRESHOLD:
            self.late_threshold = value & 0xFFFF
            self.threshold_fences()
        elif address == REG_CRC_THRESHOLD:
            self.crc_threshold = value & 0xFFFF
            self.threshold_fences()
        elif address == REG_LOG_INDEX:
            self.log_index = value & 0x3F
            if self.log_index < len(self.log):
                self.log_window = self.log[self.log_index]
                self.log_window_stamp = self.log_stamps[self.log_index]
            else:
                self.log_window = None
                self.log_window_stamp = None

    def log_window_known(self):
        return self.log_window is not None


def main():
    parser = argparse.ArgumentParser(description="Hollowware-LSC reference model")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        self_test()
        print("model self-test passed")
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
