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

TAGS         = 64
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

# A fence caused by a copy at S1 in cycle n reaches S1 at an unknown cycle
# of this range. The model uses the last cycle and rejects cases in which a
# copy meets the fence anywhere inside the range.
FENCE_EARLIEST = 2
FENCE_LATEST   = 10

# Egress from the S1 decision to the east pins: latency and flits in flight.
# The depth is the model's own choice; outcomes must not depend on it.
EGRESS_LATENCY = 5
EGRESS_DEPTH   = 7

# Core cycles that the model lets pass for one register access
CYCLES_PER_ACCESS = 60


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
    return True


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
        self.owed = [[], []]
        self.credit = [0, 0]
        self.time_base = [0, 0]
        self.skid = [collections.deque(), collections.deque()]
        self.incoming = [collections.deque(), collections.deque()]
        self.queue = [collections.deque(), collections.deque()]
        self.ready_register = [0, 0]
        self.ready_pin = [0, 0]
        self.last_ready_low = [None, None]
        self.log_record = None
        self.log_pending_since = None
        self.egress = collections.deque()

    def busy(self):
        return (any(self.queue) or any(self.incoming) or any(self.skid) or self.egress
                or any(holder is not None for holder in self.holder))

    # ------------------------------------------------------------------------
    # One core cycle
    # ------------------------------------------------------------------------

    def step(self, cycle, fence, entry_fence, window, top, egress_room=True):
        events = collections.Counter()
        outputs = []
        activity = False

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

        # Held copies of a fenced plane (R11)
        for tag in range(TAGS):
            if self.holder[tag] is not None and fence[self.holder[tag]]:
                top.note_unchecked(("fenced", self.holder[tag]))
                self.holder[tag] = None

        # Head classification (R3 to R6)
        heads = [self.skid[plane][0] if self.skid[plane] else None for plane in (0, 1)]
        plans = [None, None]
        for plane in (PLANE_A, PLANE_B):
            flit = heads[plane]
            if flit is None:
                continue
            activity = True
            partner = 1 - plane
            if fence[plane]:
                plans[plane] = {"kind": "fenced"}
            elif not crc_good(flit):
                plans[plane] = {"kind": "crc"}
            elif fence[partner]:
                plans[plane] = {"kind": "alone", "output": True}
            else:
                index = None
                for position, (tag, sig) in enumerate(self.owed[plane]):
                    if tag == tag_of(flit):
                        index = position
                        break
                if index is not None and self.owed[plane][index][1] == signature(flit):
                    plans[plane] = {"kind": "stale_owed", "index": index}
                else:
                    plans[plane] = {"kind": "live", "lost": index}

        # Same-cycle pair (R7) or per-plane rules (R8 to R10)
        live = [plane for plane in (0, 1) if plans[plane] and plans[plane]["kind"] == "live"]
        pair = len(live) == 2 and tag_of(heads[0]) == tag_of(heads[1])
        if pair:
            equal = heads[0] == heads[1]
            for plane in (0, 1):
                plans[plane]["rule"] = "pair"
            plans[0]["output"] = equal
            plans[1]["output"] = False
        else:
            for plane in live:
                tag = tag_of(heads[plane])
                suspect = plans[plane]["lost"] is not None
                if self.holder[tag] == 1 - plane:
                    plans[plane]["rule"] = "second"
                    plans[plane]["output"] = self.store[tag] == heads[plane]
                elif self.holder[tag] is None and window == 0:
                    plans[plane]["rule"] = "first_now"
                    plans[plane]["output"] = (not suspect) or self.credit[plane] > 0
                elif self.holder[tag] is None:
                    plans[plane]["rule"] = "first"
                    plans[plane]["output"] = False
                else:
                    plans[plane]["rule"] = "repeat"
                    plans[plane]["output"] = False

        # Timer (R12)
        due_tag = None
        for tag in range(TAGS):
            holder = self.holder[tag]
            if holder is not None and (self.due[tag] or fence[1 - holder]):
                due_tag = tag
                break
        partner_head = None
        if due_tag is not None:
            partner = 1 - self.holder[due_tag]
            plan = plans[partner]
            if (plan and plan.get("rule") == "second"
                    and tag_of(heads[partner]) == due_tag):
                partner_head = partner
            elif self.due[due_tag] and not fence[partner]:
                if top.in_fence_uncertainty(cycle):
                    raise AmbiguousCase("window expiry inside a fence's uncertain range")
                if top.in_access:
                    raise AmbiguousCase("window expiry during a register access")

        # Output slot (5.6)
        wants = [bool(plans[plane] and plans[plane].get("output")) for plane in (0, 1)]
        taken = [heads[plane] is not None for plane in (0, 1)]
        if due_tag is not None and partner_head is None:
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
            if partner_head is None:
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
                self.credit[plane] = min(CREDIT_MAX, self.credit[plane] + 1)
                continue
            if kind == "alone":
                outputs.append(flit)
                continue
            if kind == "stale_owed":
                del self.owed[plane][plan["index"]]
                events[("stale", plane)] += 1
                continue
            suspect = plan["lost"] is not None
            if suspect:
                del self.owed[plane][plan["lost"]]
                events[("lost", plane)] += 1
            rule = plan["rule"]
            if rule == "pair":
                if plane == PLANE_A:
                    if heads[0] == heads[1]:
                        outputs.append(flit)
                    else:
                        divergences.append((heads[0], heads[1], tag))
            elif rule == "second":
                held = self.store[tag]
                self.holder[tag] = None
                if held == flit:
                    outputs.append(flit)
                elif plane == PLANE_A:
                    divergences.append((flit, held, tag))
                else:
                    divergences.append((held, flit, tag))
            elif rule == "first":
                self.holder[tag] = plane
                self.store[tag] = flit
                self.suspect[tag] = suspect
                self.deadline[tag] = self.time_base[1 - plane] + window - 1
                self.due[tag] = False
            elif rule == "first_now":
                self.lone_send(plane, tag, flit, suspect, fence, events, outputs,
                               divergences, top, cycle)
            else:
                events[("stale", plane)] += 1

        # Lone send by expiry (R12 to R14)
        if due_tag is not None and partner_head is None and egress_room:
            plane = self.holder[due_tag]
            flit = self.store[due_tag]
            self.holder[due_tag] = None
            activity = True
            self.lone_send(plane, due_tag, flit, self.suspect[due_tag], fence,
                           events, outputs, divergences, top, cycle)

        # Divergence and log record
        for copy_a, copy_b, tag in divergences:
            events[("divergence", 0)] += 1
            top.request_fence(cycle, (True, True), "fatal")
            if copy_a is None:
                top.note_unchecked(("log", None))
                continue
            record = copy_a | (copy_b << 176) | (tag << 352)
            if self.log_record is not None:
                if cycle - self.log_pending_since > 1:
                    raise AmbiguousCase("second divergence while a record may be in transit")
                events[("log_drop", 0)] += 1
            else:
                self.log_record = record
                self.log_pending_since = cycle

        if len(outputs) > 1:
            raise AssertionError("two outputs in one cycle")

        # Time bases and due marks
        held_back = []
        for plane in (PLANE_A, PLANE_B):
            waiting = heads[plane] is not None and not taken[plane]
            refused = (self.last_ready_low[plane] is not None
                       and cycle - self.last_ready_low[plane] <= 4)
            held_back.append(waiting or refused)
        for tag in range(TAGS):
            holder = self.holder[tag]
            if holder is not None and not self.due[tag]:
                if self.time_base[1 - holder] >= self.deadline[tag]:
                    self.due[tag] = True
        for plane in (PLANE_A, PLANE_B):
            if not held_back[plane]:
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

        for name, count in events.items():
            if count > 1:
                raise AmbiguousCase("two %s events in one cycle" % (name,))
        return outputs, events, activity

    def lone_send(self, plane, tag, flit, suspect, fence, events, outputs,
                  divergences, top, cycle):
        partner = 1 - plane
        if suspect and not fence[partner]:
            if self.credit[plane] > 0:
                self.credit[plane] -= 1
                top.note_unchecked(("late", partner))
                top.note_unchecked(("owed", partner))
            else:
                divergences.append((None, None, tag))
                return
        outputs.append(flit)
        if fence[partner]:
            return
        if self.credit[partner] > 0:
            self.credit[partner] -= 1
            return
        events[("late", partner)] += 1
        if len(self.owed[partner]) < OWED_DEPTH:
            self.owed[partner].append((tag, signature(flit)))
        else:
            top.request_fence(cycle, (partner == PLANE_A, partner == PLANE_B), "owed")

    def clear_plane(self, plane):
        self.owed[plane] = []
        self.credit[plane] = 0


# ============================================================================
# Shared top
# ============================================================================

class Block:

    def __init__(self):
        self.slices = [Slice(channel) for channel in range(4)]
        self.reset()

    def reset(self):
        for unit in self.slices:
            unit.reset()
        self.cycle = 0
        self.fence = [True, True]
        self.fence_pending = []
        self.uncertain = []
        self.in_access = False
        self.last_activity = -1
        self.faults = {"fatal": False, "late": False, "crc": False, "owed": False}
        self.counters = {address: 0 for address in COUNTER_ADDRESSES}
        self.window = 0x10
        self.late_threshold = 0
        self.crc_threshold = 0
        self.log = []
        self.log_index = 0
        self.log_window = 0
        self.log_busy_until = -1
        self.log_current = None
        self.unchecked = set()

    # ------------------------------------------------------------------------
    # Fences
    # ------------------------------------------------------------------------

    def note_unchecked(self, what):
        self.unchecked.add(what)

    def in_fence_uncertainty(self, cycle):
        return any(first <= cycle <= last for first, last in self.uncertain)

    def request_fence(self, cycle, planes, reason):
        self.fence_pending.append((cycle + FENCE_LATEST, planes))
        self.uncertain.append((cycle + FENCE_EARLIEST, cycle + FENCE_LATEST - 1))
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
        if self.late_threshold:
            for plane, address in ((0, REG_LATE_A), (1, REG_LATE_B)):
                if self.counters[address] >= self.late_threshold:
                    self.faults["late"] = True
                    self.set_fence((plane == 0, plane == 1))
        if self.crc_threshold:
            for plane, address in ((0, REG_CRC_A), (1, REG_CRC_B)):
                if self.counters[address] >= self.crc_threshold:
                    self.faults["crc"] = True
                    self.set_fence((plane == 0, plane == 1))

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
            room = len(unit.egress) < EGRESS_DEPTH
            decided, events, activity = unit.step(cycle, fence, fence, self.window, self, room)
            for flit in decided:
                unit.egress.append((cycle + EGRESS_LATENCY, flit))
            produced = []
            stalled = any(first <= cycle < first + length and mask >> unit.channel & 1
                          for first, length, mask in stalls)
            if unit.egress and unit.egress[0][0] <= cycle and not stalled:
                produced.append(unit.egress.popleft()[1])
            if activity and self.in_fence_uncertainty(cycle):
                raise AmbiguousCase("copy at S1 while a fence may or may not be seen (channel %d, cycle %d)"
                                    % (unit.channel, cycle))
            outputs.append(produced)
            activity_seen = activity_seen or activity
            for (name, plane), count in events.items():
                address = COUNTER_OF_EVENT[(name, plane)]
                self.counters[address] = min(0xFFFFFFFF, self.counters[address] + count)
            self.check_threshold_events(before_threshold, cycle)
        self.log_writer(cycle)
        if activity_seen:
            self.last_activity = cycle
        self.cycle += 1
        return outputs

    def check_threshold_events(self, before, cycle):
        pairs = []
        if self.late_threshold:
            pairs += [(REG_LATE_A, 0, self.late_threshold, "late"),
                      (REG_LATE_B, 1, self.late_threshold, "late")]
        if self.crc_threshold:
            pairs += [(REG_CRC_A, 0, self.crc_threshold, "crc"),
                      (REG_CRC_B, 1, self.crc_threshold, "crc")]
        for address, plane, threshold, reason in pairs:
            if before[address] < threshold <= self.counters[address]:
                self.request_fence(cycle, (plane == 0, plane == 1), reason)

    def log_writer(self, cycle):
        if self.log_current is not None and cycle >= self.log_busy_until:
            channel, record = self.log_current
            self.log_current = None
            if len(self.log) < LOG_DEPTH:
                self.log.append(record | (channel << 358))
            else:
                self.counters[REG_LOG_DROP] = min(0xFFFFFFFF, self.counters[REG_LOG_DROP] + 1)
        if self.log_current is None:
            for unit in self.slices:
                if unit.log_record is not None and cycle >= unit.log_pending_since + 3:
                    self.log_current = (unit.channel, unit.log_record)
                    self.log_busy_until = cycle + 6
                    unit.log_record = None
                    break

    def busy(self):
        return any(unit.busy() for unit in self.slices) or self.log_current is not None

    def run(self, sends, cycles, stalls=()):
        for cycle, channel, plane, flit in sorted(sends, key=lambda item: item[0]):
            self.slices[channel].queue[plane].append((self.cycle + cycle, flit))
        stalls = [(self.cycle + first, length, mask) for first, length, mask in stalls]
        outputs = [[] for _ in range(4)]
        for _ in range(cycles):
            for channel, produced in enumerate(self.step(stalls)):
                outputs[channel].extend(produced)
        if any(unit.queue[0] or unit.queue[1] for unit in self.slices):
            raise AmbiguousCase("run ended with copies still queued")
        if self.last_activity > self.cycle - 16:
            raise AmbiguousCase("run ends %d cycles after the last copy"
                                % (self.cycle - 1 - self.last_activity))
        return outputs

    def idle(self, cycles):
        outputs = [[] for _ in range(4)]
        self.in_access = True
        for _ in range(cycles):
            if any(unit.skid[0] or unit.skid[1] or unit.incoming[0] or unit.incoming[1]
                   for unit in self.slices):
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
            if not self.faults["fatal"]:
                if value & CONTROL_RELEASE_A:
                    self.fence[0] = False
                if value & CONTROL_RELEASE_B:
                    self.fence[1] = False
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
            else:
                self.log_window = None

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
