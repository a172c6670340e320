# --------------------------------------------------------------------------
# ctt_model.py
# Transaction-level reference model of the tracker
# --------------------------------------------------------------------------
"""Reference model of the command-tag tracker at transaction level.

Events of one slice are processed one at a time in issue order.  Time is
not modelled: timeouts are applied where the caller says a command has
reached its wheel slot, and reorder entries leave as soon as they can.
"""

from collections import deque
import copy

# ==========================================================================
# Sizes and codes
# ==========================================================================

SEGMENTS = 4
SLICES = 4
LOCAL_QUEUES = 128
QUEUES = SLICES * LOCAL_QUEUES
CONTEXTS = 256
TAG_BANKS = 4
TAG_ROWS = 128
REORDER_SLOTS = 128
WHEEL_SLOTS = 64

KIND_CAPSULE = 0
KIND_SEGMENT = 1
KIND_COMPLETION = 2
KIND_RESERVED = 3

DUP_CAPSULE = 1
DUP_COMPLETION = 2
UNKNOWN = 3
TABLE_FULL = 4
RETRY_SEGMENT = 5
RETRY_COMPLETION = 6
INVALID = 7

STATUS_NAMES = {
    DUP_CAPSULE: "DUP_CAPSULE",
    DUP_COMPLETION: "DUP_COMPLETION",
    UNKNOWN: "UNKNOWN",
    TABLE_FULL: "TABLE_FULL",
    RETRY_SEGMENT: "RETRY_SEGMENT",
    RETRY_COMPLETION: "RETRY_COMPLETION",
    INVALID: "INVALID",
}

NET = 0
HOST = 1

# response classes of the checker: one ordered list per slice, one ordered
# list for the ingress retries, and a set for kind errors, which the slice
# or the ingress may answer
CLASS_RETRY = 4
CLASS_KIND = 5

# ring registers
RING_ID_TOP = 0x43540000
RING_ID_SLICE = 0x43540001
TIMEOUT_RESET = 8
TICK_PERIOD_RESET = 256
REG_DUPLICATES = 2
COUNT_LIMIT = 0xFFFF

# ==========================================================================
# Field packing
# ==========================================================================


def g0(cid):
    return (cid & 0x7F) ^ ((cid >> 7) & 0x7F) ^ ((cid >> 14) & 0x3)


def g1(cid):
    swapped = ((cid & 0xF) << 3) | ((cid >> 4) & 0x7)
    return swapped ^ ((cid >> 9) & 0x7F) ^ (((cid >> 7) & 0x3) << 5)


def hash_rows(local_queue, cid):
    return local_queue ^ g0(cid), local_queue ^ g1(cid)


def candidates(local_queue, cid):
    h0, h1 = hash_rows(local_queue, cid)
    order = []
    for bank in range(TAG_BANKS):
        row = h0 if bank < 2 else h1
        for half in range(2):
            order.append((bank, row, half))
    return order


def capsule_word(queue, cid, read, length, junk=0):
    return ((KIND_CAPSULE << 94) | (queue << 85) | (cid << 69) | (read << 68)
            | (length << 52) | (junk & ((1 << 52) - 1)))


def segment_word(queue, cid, offset, end, junk=0):
    return ((KIND_SEGMENT << 94) | (queue << 85) | (cid << 69) | (offset << 53)
            | (end << 37) | (junk & ((1 << 37) - 1)))


def completion_word(queue, cid, dw0, sqhd, status, junk=0):
    return ((KIND_COMPLETION << 94) | (queue << 85) | (cid << 69) | (dw0 << 37)
            | (sqhd << 21) | (status << 6) | (junk & 0x3F))


def reserved_word(queue, cid, body=0):
    return (KIND_RESERVED << 94) | (queue << 85) | (cid << 69) | (body & ((1 << 69) - 1))


def decode(word):
    kind = (word >> 94) & 0x3
    event = {
        "kind": kind,
        "queue": (word >> 85) & 0x1FF,
        "cid": (word >> 69) & 0xFFFF,
    }
    if kind == KIND_CAPSULE:
        event["read"] = (word >> 68) & 1
        event["length"] = (word >> 52) & 0xFFFF
    elif kind == KIND_SEGMENT:
        event["offset"] = (word >> 53) & 0xFFFF
        event["end"] = (word >> 37) & 0xFFFF
    elif kind == KIND_COMPLETION:
        event["dw0"] = (word >> 37) & 0xFFFFFFFF
        event["sqhd"] = (word >> 21) & 0xFFFF
        event["status"] = (word >> 6) & 0x7FFF
    return event


def response_word(status, queue, cid, offset=0):
    return (status << 41) | (queue << 32) | (cid << 16) | offset


def completion_entry(queue, cid, dw0, sqhd, status):
    return dw0 | (sqhd << 64) | (queue << 80) | (cid << 96) | (status << 113)


def abort_word(queue, cid, cause, slot=0):
    return (queue << 23) | (cid << 7) | (cause << 6) | slot


# ==========================================================================
# Slice
# ==========================================================================


class TagEntry:
    __slots__ = ("valid", "finished", "cid", "context")

    def __init__(self, valid, finished, cid, context):
        self.valid = valid
        self.finished = finished
        self.cid = cid
        self.context = context

    def word(self):
        return (self.valid << 31) | (self.finished << 30) | (self.cid << 8) | self.context


class Context:
    __slots__ = ("number", "queue", "local_queue", "cid", "read", "length",
                 "prefix", "held", "completed", "entry", "tag", "arm")

    def __init__(self, number, queue, cid, read, length, tag, arm):
        self.number = number
        self.queue = queue
        self.local_queue = queue >> 2
        self.cid = cid
        self.read = read
        self.length = length
        self.prefix = 0
        self.held = [None] * SEGMENTS
        self.completed = False
        self.entry = None
        self.tag = tag
        self.arm = arm

    def data_complete(self):
        return self.prefix >= self.length


def merge_segment(prefix, held, start, end):
    """Merge [start, end) as spec 4.2; return (prefix, held, recorded)."""
    held = list(held)
    if end <= prefix:
        return prefix, held, True
    if start <= prefix:
        new_prefix = end
        for slot, segment in enumerate(held):
            if segment is not None and segment[0] <= end:
                new_prefix = max(new_prefix, segment[1])
                held[slot] = None
        return new_prefix, held, True
    touching = [slot for slot, segment in enumerate(held)
                if segment is not None and segment[0] <= end and segment[1] >= start]
    if touching:
        joined_start = min([start] + [held[slot][0] for slot in touching])
        joined_end = max([end] + [held[slot][1] for slot in touching])
        for slot in touching:
            held[slot] = None
        held[touching[0]] = (joined_start, joined_end)
        return prefix, held, True
    for slot, segment in enumerate(held):
        if segment is None:
            held[slot] = (start, end)
            return prefix, held, True
    return prefix, held, False


class Slice:
    def __init__(self, slice_id):
        self.slice_id = slice_id
        self.tags = {}
        self.free = deque(range(CONTEXTS))
        self.contexts = [None] * CONTEXTS
        self.scratch = 0
        self.dup_capsules = 0
        self.dup_completions = 0

    def contexts_in_use(self):
        return CONTEXTS - len(self.free)

    def count_response(self, status):
        if status == DUP_CAPSULE:
            self.dup_capsules = min(self.dup_capsules + 1, COUNT_LIMIT)
        elif status == DUP_COMPLETION:
            self.dup_completions = min(self.dup_completions + 1, COUNT_LIMIT)

    def duplicates(self):
        return (self.dup_completions << 16) | self.dup_capsules

    def clear_duplicates(self, capsules=True, completions=True):
        if capsules:
            self.dup_capsules = 0
        if completions:
            self.dup_completions = 0

    def _find(self, local_queue, cid, live):
        for position in candidates(local_queue, cid):
            entry = self.tags.get(position)
            if entry is None or entry.cid != cid:
                continue
            if live and entry.valid:
                return position
            if not live and not entry.valid and entry.finished:
                return position
        return None

    def live_context(self, local_queue, cid):
        position = self._find(local_queue, cid, True)
        if position is None:
            return None
        return self.contexts[self.tags[position].context]

    def capsule(self, queue, cid, read, length, arm):
        local_queue = queue >> 2
        if self._find(local_queue, cid, True) is not None:
            return DUP_CAPSULE, None
        free_position = None
        for position in candidates(local_queue, cid):
            entry = self.tags.get(position)
            if entry is None or not entry.valid:
                free_position = position
                break
        if free_position is None or not self.free:
            return TABLE_FULL, None
        number = self.free.popleft()
        context = Context(number, queue, cid, read, length, free_position, arm)
        self.contexts[number] = context
        self.tags[free_position] = TagEntry(1, 0, cid, number)
        return None, context

    def finish(self, context):
        entry = self.tags[context.tag]
        entry.valid = 0
        entry.finished = 1
        self._release(context)

    def abort(self, context):
        entry = self.tags[context.tag]
        entry.valid = 0
        entry.finished = 0
        self._release(context)

    def _release(self, context):
        self.contexts[context.number] = None
        self.free.append(context.number)

    def finished_entry(self, local_queue, cid):
        return self._find(local_queue, cid, False) is not None


# ==========================================================================
# Reorder buffer
# ==========================================================================


class ReorderEntry:
    __slots__ = ("serial", "queue", "cid", "cpl", "state", "source")

    PENDING = 0
    READY = 1
    ABORTED = 2
    DROPPED = 3

    def __init__(self, serial, queue, cid, cpl, source):
        self.serial = serial
        self.queue = queue
        self.cid = cid
        self.cpl = cpl
        self.state = ReorderEntry.PENDING
        self.source = source


class Reorder:
    def __init__(self):
        self.queues = {}
        self.held = 0
        self.serial = 0

    def free_slots(self):
        return REORDER_SLOTS - self.held

    def take(self, queue, cid, cpl, source):
        if self.held >= REORDER_SLOTS:
            return None
        entry = ReorderEntry(self.serial, queue, cid, cpl, source)
        self.serial += 1
        self.queues.setdefault(queue, deque()).append(entry)
        self.held += 1
        return entry

    def resolve(self, entry, state):
        """Set the state and return the completion entries that leave."""
        assert entry.state == ReorderEntry.PENDING
        entry.state = state
        leaving = []
        line = self.queues[entry.queue]
        while line and line[0].state != ReorderEntry.PENDING:
            head = line.popleft()
            self.held -= 1
            if head.state == ReorderEntry.READY:
                leaving.append(head)
        return leaving

    def signature(self):
        return tuple(sorted((queue, tuple((e.serial, e.state) for e in line))
                            for queue, line in self.queues.items() if line))


# ==========================================================================
# Tracker
# ==========================================================================


class Output:
    """One observable result: a response, a completion entry or an abort."""

    __slots__ = ("kind", "stream", "cls", "word", "queue", "source", "arm")

    def __init__(self, kind, word, stream=None, cls=None, queue=None, source=None, arm=None):
        self.kind = kind
        self.word = word
        self.stream = stream
        self.cls = cls
        self.queue = queue
        self.source = source
        self.arm = arm

    def key(self):
        return (self.kind, self.stream, self.cls, self.word, self.queue)

    def __repr__(self):
        return "Output(%s, %x)" % (self.kind, self.word)


class Tracker:
    def __init__(self):
        self.slices = [Slice(number) for number in range(SLICES)]
        self.reorder = Reorder()
        self.timeout = TIMEOUT_RESET
        self.tick_period = TICK_PERIOD_RESET
        self.scratch = 0

    def core_reset(self):
        """Every core register, SCRATCH included, goes back to its reset value."""
        self.slices = [Slice(number) for number in range(SLICES)]
        self.reorder = Reorder()
        self.timeout = TIMEOUT_RESET
        self.tick_period = TICK_PERIOD_RESET
        self.scratch = 0

    # timer settings as they act
    def timeout_ticks(self):
        return self.timeout if self.timeout >= 2 else 2

    def period_cycles(self):
        return self.tick_period if self.tick_period >= 32 else 32

    def _respond(self, outputs, stream, cls, status, event, offset=0, source=None):
        word = response_word(status, event["queue"], event["cid"], offset)
        outputs.append(Output("rsp", word, stream=stream, cls=cls, source=source))
        if cls < SLICES:
            self.slices[cls].count_response(status)

    def _leave(self, outputs, leaving):
        for entry in leaving:
            outputs.append(Output("cpl", entry.cpl, queue=entry.queue, source=entry.source))

    def _finish(self, outputs, slice_, context):
        slice_.finish(context)
        self._leave(outputs, self.reorder.resolve(context.entry, ReorderEntry.READY))

    def event(self, stream, word, source=None, arm=None):
        """Process one event in issue order; return its outputs."""
        event = decode(word)
        outputs = []
        kind = event["kind"]
        slice_number = event["queue"] & 3
        slice_ = self.slices[slice_number]
        wrong = (kind == KIND_RESERVED
                 or (stream == HOST and kind in (KIND_CAPSULE, KIND_COMPLETION)))
        if wrong:
            self._respond(outputs, stream, CLASS_KIND, INVALID, event, source=source)
            return outputs

        if kind == KIND_CAPSULE:
            status, _ = slice_.capsule(event["queue"], event["cid"], event["read"],
                                       event["length"], arm)
            if status is not None:
                self._respond(outputs, stream, slice_number, status, event, source=source)
            return outputs

        if kind == KIND_COMPLETION:
            cpl = completion_entry(event["queue"], event["cid"], event["dw0"],
                                   event["sqhd"], event["status"])
            entry = self.reorder.take(event["queue"], event["cid"], cpl, source)
            if entry is None:
                self._respond(outputs, stream, CLASS_RETRY, RETRY_COMPLETION, event,
                              source=source)
                return outputs
            local_queue = event["queue"] >> 2
            context = slice_.live_context(local_queue, event["cid"])
            if context is not None and not context.completed:
                context.completed = True
                context.entry = entry
                if context.data_complete():
                    self._finish(outputs, slice_, context)
                return outputs
            if context is not None or slice_.finished_entry(local_queue, event["cid"]):
                status = DUP_COMPLETION
            else:
                status = UNKNOWN
            self._respond(outputs, stream, slice_number, status, event, source=source)
            self._leave(outputs, self.reorder.resolve(entry, ReorderEntry.DROPPED))
            return outputs

        # segment
        offset = event["offset"]
        end = event["end"]
        context = slice_.live_context(event["queue"] >> 2, event["cid"])
        if context is None:
            self._respond(outputs, stream, slice_number, UNKNOWN, event, offset, source)
            return outputs
        if end <= offset or end > context.length:
            self._respond(outputs, stream, slice_number, INVALID, event, offset, source)
            return outputs
        counted = (stream == HOST) == bool(context.read)
        if not counted:
            return outputs
        was_complete = context.data_complete()
        prefix, held, recorded = merge_segment(context.prefix, context.held, offset, end)
        if not recorded:
            self._respond(outputs, stream, slice_number, RETRY_SEGMENT, event, offset, source)
            return outputs
        context.prefix = prefix
        context.held = held
        if not was_complete and context.data_complete() and context.completed:
            self._finish(outputs, slice_, context)
        return outputs

    def expire(self, queue, cid):
        """The command (queue, cid) reaches its wheel slot while still live."""
        slice_ = self.slices[queue & 3]
        context = slice_.live_context(queue >> 2, cid)
        outputs = []
        if context is None:
            return outputs
        cause = 1 if context.completed else 0
        outputs.append(Output("abort", abort_word(queue, cid, cause), queue=queue,
                              arm=context.arm))
        slice_.abort(context)
        if context.completed:
            self._leave(outputs, self.reorder.resolve(context.entry, ReorderEntry.ABORTED))
        return outputs

    def live_commands(self):
        commands = []
        for slice_ in self.slices:
            for context in slice_.contexts:
                if context is not None:
                    commands.append(context)
        return commands

    def signature(self):
        """State that later events can observe.

        Context numbers and tag entry positions are left out: they differ
        between issue orders and show only once a bucket is full.
        """
        live = []
        for context in self.live_commands():
            live.append((context.queue, context.cid, context.read, context.length,
                         context.prefix, tuple(context.held), context.completed,
                         None if context.entry is None else context.entry.serial))
        return (tuple(sorted(live)),
                tuple(s.contexts_in_use() for s in self.slices),
                self.reorder.signature(),
                self.reorder.held)

    # ring registers as seen in a quiet state
    def ring_read(self, node, register):
        if node == 0:
            values = {0: RING_ID_TOP, 1: self.timeout, 2: self.tick_period,
                      3: self.scratch, 4: self.reorder.free_slots()}
            return values.get(register, 0)
        if 1 <= node <= SLICES:
            slice_ = self.slices[node - 1]
            values = {0: RING_ID_SLICE + node - 1, 1: slice_.contexts_in_use(),
                      REG_DUPLICATES: slice_.duplicates(), 3: slice_.scratch}
            return values.get(register, 0)
        return None

    def ring_write(self, node, register, value):
        if node == 0:
            if register == 1:
                self.timeout = value & 0x3F
            elif register == 2:
                self.tick_period = value & 0xFFFF
            elif register == 3:
                self.scratch = value & 0xFFFFFFFF
        elif 1 <= node <= SLICES and register == 3:
            self.slices[node - 1].scratch = value & 0xFFFFFFFF
        elif 1 <= node <= SLICES and register == REG_DUPLICATES:
            low = bool(value & 1)
            high = bool(value >> 16 & 1)
            self.slices[node - 1].clear_duplicates(low or not high, high or not low)

    def clone(self):
        return copy.deepcopy(self)


# ==========================================================================
# Self test
# ==========================================================================


def _self_test():
    assert g0(0) == 0 and g1(0) == 0
    assert g0(0x4000) == 1 and g0(0x0080) == 1
    assert g1(0x0001) == 0x08 and g1(0x0010) == 0x01 and g1(0x0080) == 0x20
    assert g1(0x0200) == 0x01
    assert merge_segment(0, [None] * 4, 0, 8) == (8, [None] * 4, True)
    assert merge_segment(8, [(10, 12), None, (14, 20), None], 9, 14)[0:2] == \
        (8, [(9, 20), None, None, None])
    full = [(10, 11), (20, 21), (30, 31), (40, 41)]
    assert merge_segment(0, full, 50, 60)[2] is False
    assert merge_segment(0, full, 5, 10) == (0, [(5, 11), (20, 21), (30, 31), (40, 41)], True)
    assert merge_segment(0, full, 0, 20)[0:2] == (21, [None, None, (30, 31), (40, 41)])

    tracker = Tracker()
    out = tracker.event(NET, capsule_word(5, 0x1234, 1, 8))
    assert out == []
    assert tracker.event(NET, capsule_word(5, 0x1234, 1, 8))[0].word == \
        response_word(DUP_CAPSULE, 5, 0x1234)
    assert tracker.event(HOST, segment_word(5, 0x1234, 4, 8)) == []
    assert tracker.event(NET, completion_word(5, 0x1234, 7, 3, 0)) == []
    out = tracker.event(HOST, segment_word(5, 0x1234, 0, 4))
    assert [o.kind for o in out] == ["cpl"]
    assert tracker.event(NET, completion_word(5, 0x1234, 7, 3, 0))[0].word == \
        response_word(DUP_COMPLETION, 5, 0x1234)
    assert tracker.event(HOST, segment_word(5, 0x1234, 0, 4))[0].word == \
        response_word(UNKNOWN, 5, 0x1234)
    assert tracker.ring_read(2, REG_DUPLICATES) == 0x0001_0001
    tracker.ring_write(2, 1, 0)
    assert tracker.ring_read(2, REG_DUPLICATES) == 0x0001_0001
    tracker.ring_write(2, REG_DUPLICATES, 0x1234)
    assert tracker.ring_read(2, REG_DUPLICATES) == 0
    for _ in range(COUNT_LIMIT + 2):
        tracker.slices[1].count_response(DUP_COMPLETION)
    assert tracker.ring_read(2, REG_DUPLICATES) == COUNT_LIMIT << 16
    print("ctt_model self test passed")


if __name__ == "__main__":
    _self_test()
