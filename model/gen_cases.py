#!/usr/bin/env python3
# --------------------------------------------------------------------------
# gen_cases.py
# Generates the testbench cases and their expected outputs
# --------------------------------------------------------------------------
"""Writes the case folders of every testbench run."""

import argparse
import filecmp
import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ctt_model import (g0, g1, candidates, capsule_word, segment_word, completion_word,
                       reserved_word, merge_segment, SEGMENTS, NET, HOST, CONTEXTS,
                       REORDER_SLOTS, LOCAL_QUEUES, DUP_CAPSULE, DUP_COMPLETION, UNKNOWN,
                       INVALID, REG_DUPLICATES, COUNT_LIMIT)
from scenario import (Scenario, OrderError, effective_timer, READY_LOW, READY_HIGH,
                      READY_RANDOM, RESET_CORE, RESET_RING, RESET_BOTH, STATUS_DONE,
                      STATUS_NOT_READY, C_MEASURE, C_FIGURES, C_RATE, C_LATENCY, R_FRAME)

LONG_TIMEOUT = 63
LONG_PERIOD = 65535

# ==========================================================================
# Keys and segment plans
# ==========================================================================


class Keys:
    """Hands out (queue, cid) pairs that are not in use."""

    def __init__(self, rng):
        self.rng = rng
        self.used = set()

    def take(self, slice_number=None, queue=None):
        while True:
            if queue is not None:
                q = queue
            elif slice_number is None:
                q = self.rng.randrange(512)
            else:
                q = self.rng.randrange(128) * 4 + slice_number
            cid = self.rng.randrange(65536)
            if (q, cid) not in self.used:
                self.used.add((q, cid))
                return q, cid

    def release(self, key):
        self.used.discard(key)


_EQUAL_ROWS = {}


def equal_row_keys(rng, slice_number, count):
    """Keys of one slice whose two hash rows are all equal."""
    if not _EQUAL_ROWS:
        for c in range(65536):
            _EQUAL_ROWS.setdefault(g0(c) ^ g1(c), []).append(c)
    row = rng.randrange(128)
    difference = rng.choice(sorted(d for d, c in _EQUAL_ROWS.items() if len(c) >= count))
    cids = list(_EQUAL_ROWS[difference])
    rng.shuffle(cids)
    keys = [((row ^ g0(cid)) * 4 + slice_number, cid) for cid in cids[:count]]
    rows = {((q >> 2) ^ g0(c), (q >> 2) ^ g1(c)) for q, c in keys}
    assert len(rows) == 1
    return keys


def split(length, pieces, rng):
    """Cut [0, length) into consecutive pieces."""
    pieces = max(1, min(pieces, length))
    cuts = sorted(rng.sample(range(1, length), pieces - 1)) if pieces > 1 else []
    bounds = [0] + cuts + [length]
    return [(bounds[i], bounds[i + 1]) for i in range(len(bounds) - 1)]


def held_ok(segments):
    prefix = 0
    held = [None] * SEGMENTS
    for start, end in segments:
        prefix, held, recorded = merge_segment(prefix, held, start, end)
        if not recorded:
            return False
    return True


def shuffled_plan(segments, rng, tries=20):
    """A random order of the segments that never needs a fifth held slot."""
    for _ in range(tries):
        order = list(segments)
        rng.shuffle(order)
        if held_ok(order):
            return order
    return list(segments)


def cpl_fields(rng):
    return rng.randrange(1 << 32), rng.randrange(1 << 16), rng.randrange(1 << 15)


def completion_for(key, rng, junk=True):
    dw0, sqhd, status = cpl_fields(rng)
    return completion_word(key[0], key[1], dw0, sqhd, status,
                           rng.randrange(64) if junk else 0)


def no_timeouts(sc):
    sc.configure(LONG_TIMEOUT, LONG_PERIOD)


def start(sc):
    sc.cpl_ready(READY_HIGH)
    sc.abort_ready(READY_HIGH)
    sc.barrier()
    sc.wait_ready()
    sc.ring_wait_ready()
    sc.barrier()


def takes_entry(model, key):
    """The capsule of key would find a free tag entry and no live one."""
    slice_ = model.slices[key[0] & 3]
    local_queue = key[0] >> 2
    if slice_.live_context(local_queue, key[1]) is not None:
        return False
    return any(slice_.tags.get(p) is None or not slice_.tags[p].valid
               for p in candidates(local_queue, key[1]))


def storm_seeds(sc, keys, rng, at, stale):
    """Commands of every slice armed in one tick, interleaved over the slices.

    All but two finish at once and leave stale timeouts.  The two that stay
    open get the two highest contexts of their slice's batch; they are
    returned per slice, lower context first.
    """
    sc.apply()
    count = stale + 2
    lives = []
    for slice_number in range(4):
        upcoming = list(sc.model.slices[slice_number].free)[:count]
        assert len(upcoming) == count
        ranked = sorted(range(count), key=lambda n: upcoming[n])
        lives.append(ranked[-2:])
    keys_by_slice = [[keys.take(s) for _ in range(count)] for s in range(4)]
    first = True
    for number in range(count):
        for slice_number in range(4):
            key = keys_by_slice[slice_number][number]
            if number in lives[slice_number]:
                sc.net(capsule_word(key[0], key[1], 0, 4), at=at if first else None)
            else:
                sc.net(capsule_word(key[0], key[1], 0, 0), at=at if first else None)
                sc.net(completion_for(key, rng))
            first = False
    return [[keys_by_slice[s][n] for n in lives[s]] for s in range(4)]


def mark_latency(sc, net_index):
    for item in sc.cpl:
        if item["source"] == net_index:
            item["latency"] = True
            return
    raise AssertionError("no completion entry for network item %d" % net_index)


# ==========================================================================
# workload: both streams busy on every cycle
# ==========================================================================


def build_workload():
    sc = Scenario("workload", seed=11)
    rng = sc.rng
    keys = Keys(rng)
    start(sc)
    no_timeouts(sc)

    # Both streams are filled one event per cycle.  An event that needs an
    # event of the other stream first waits 64 places behind it, more than
    # the bench's dependency wait, so that neither stream stalls.
    length_total = 10900
    spacing = 64
    net_list = []
    host_list = []
    net_ready = []
    host_ready = []
    host_backlog = [0]

    def release(queue, event, earliest):
        queue.append((earliest, event))

    def new_command():
        key = keys.take()
        read = host_backlog[0] < 96
        length = rng.randint(6, 64)
        capsule = {"stream": NET, "word": capsule_word(key[0], key[1], int(read), length,
                                                       rng.randrange(1 << 52)),
                   "dep": None, "then": []}
        if read:
            pieces = shuffled_plan(split(length, rng.randint(2, 6), rng), rng)
            segments = [{"stream": HOST, "dep": capsule, "then": [],
                         "word": segment_word(key[0], key[1], s, e, rng.randrange(1 << 37))}
                        for s, e in pieces]
            for first, second in zip(segments, segments[1:]):
                first["then"].append((second, HOST, 0))
            completion = {"stream": NET, "word": completion_for(key, rng), "dep": None,
                          "then": []}
            capsule["then"].append((segments[0], HOST, spacing))
            # a network segment of a read goes before its completion
            if rng.random() < 0.4:
                s = rng.randrange(length)
                other = {"stream": NET, "word": segment_word(key[0], key[1], s,
                                                             rng.randint(s + 1, length)),
                         "dep": None, "then": []}
                capsule["then"].append((other, NET, rng.randint(1, 10)))
            if rng.random() < 0.8:
                segments[-1]["then"].append((completion, NET, spacing))
            else:
                capsule["then"].append((completion, NET, rng.randint(20, 60)))
            host_backlog[0] += len(segments)
        else:
            pieces = shuffled_plan(split(length, rng.randint(1, 4), rng), rng)
            events = [{"stream": NET, "dep": None, "then": [],
                       "word": segment_word(key[0], key[1], s, e, rng.randrange(1 << 37))}
                      for s, e in pieces]
            completion = {"stream": NET, "word": completion_for(key, rng), "dep": None,
                          "then": []}
            if rng.random() < 0.8:
                events.append(completion)
            else:
                events.insert(len(events) - 1, completion)
            for first, second in zip(events, events[1:]):
                first["then"].append((second, NET, 0))
            others = []
            for _ in range(rng.randint(0, 3)):
                s = rng.randrange(length)
                others.append({"stream": HOST, "dep": capsule, "then": [],
                               "word": segment_word(key[0], key[1], s,
                                                    rng.randint(s + 1, length))})
            if others:
                for first, second in zip(others, others[1:]):
                    first["then"].append((second, HOST, 0))
                capsule["then"].append((others[0], HOST, spacing))
                events[0]["dep"] = others[-1]
                others[-1]["then"].append((events[0], NET, spacing))
            else:
                capsule["then"].append((events[0], NET, 1))
            host_backlog[0] += len(others)
        return capsule

    def emit(stream_list, ready, stream, tail=False):
        position = len(stream_list)
        choice = None
        for number, (earliest, event) in enumerate(ready):
            if earliest <= position:
                choice = number
                break
        # a host stream running short of work gets a new read first
        if stream == NET and not tail and host_backlog[0] < 64 and rng.random() < 0.6:
            choice = None
        if choice is None and tail:
            if not ready:
                return
            earliest = min(e for e, _ in ready)
            while len(stream_list) < earliest:
                stream_list.append(None)
            return emit(stream_list, ready, stream, tail)
        if choice is None:
            if stream == NET:
                event = new_command()
            else:
                key = keys.take()
                event = {"stream": HOST, "word": segment_word(key[0], key[1], 0, 1),
                         "dep": None, "then": []}
        else:
            event = ready.pop(choice)[1]
        if stream == HOST:
            host_backlog[0] = max(0, host_backlog[0] - 1)
        event["index"] = position
        stream_list.append(event)
        for follower, follower_stream, distance in event["then"]:
            release(net_ready if follower_stream == NET else host_ready, follower,
                    position + distance if follower_stream == stream else
                    (len(net_list) if follower_stream == NET else len(host_list)) + distance)

    while len(net_list) < length_total or len(host_list) < length_total:
        emit(net_list, net_ready, NET)
        emit(host_list, host_ready, HOST)
    # what is left of open commands goes at the end
    while net_ready or host_ready:
        if net_ready:
            emit(net_list, net_ready, NET, tail=True)
        if host_ready:
            emit(host_list, host_ready, HOST, tail=True)

    merged = []
    for number, event in enumerate(net_list):
        if event is not None:
            merged.append((number, 0, event))
    for number, event in enumerate(host_list):
        if event is not None:
            merged.append((number, 1, event))
    merged.sort(key=lambda m: (m[0], m[1]))
    for _, stream, event in merged:
        dep = None if event["dep"] is None else event["dep"]["item"]
        if stream == NET:
            event["item"] = sc.net(event["word"], dep=dep)
        else:
            event["item"] = sc.host(event["word"], dep=dep)

    sc.wait(300)
    sc.ctrl(C_MEASURE, 1)
    sc.wait(10200)
    sc.ctrl(C_MEASURE, 10000 << 16)
    sc.barrier()
    sc.check_orders = 4
    sc.group_orders = 16
    sc.drain(limit=20000)
    sc.ring_read(0, 4)
    for node in range(1, 5):
        sc.ring_read(node, 1)
    sc.barrier()
    sc.finish()
    return sc


# ==========================================================================
# latency: one completion at a time, data complete
# ==========================================================================


def build_latency():
    sc = Scenario("latency", seed=12)
    rng = sc.rng
    keys = Keys(rng)
    start(sc)
    no_timeouts(sc)
    for round_number in range(3):
        for slice_number in range(4):
            key = keys.take(slice_number)
            if round_number == 0:
                sc.net(capsule_word(key[0], key[1], 0, 0))
                sc.drain()
            elif round_number == 1:
                sc.net(capsule_word(key[0], key[1], 1, 32))
                sc.sync()
                sc.host(segment_word(key[0], key[1], 0, 32))
                sc.drain()
            else:
                sc.net(capsule_word(key[0], key[1], 0, 16))
                sc.net(segment_word(key[0], key[1], 8, 16))
                sc.net(segment_word(key[0], key[1], 0, 8))
                sc.drain()
            index = sc.net(completion_for(key, rng))
            sc.drain()
            mark_latency(sc, index)
    sc.ctrl(C_FIGURES)
    sc.finish()
    return sc


# ==========================================================================
# tags: equal hash rows, forwarding, full buckets and full context lists
# ==========================================================================

ROUND_KINDS = 5


def free_bucket(sc, keys, rng, slice_number, count=9):
    """Keys of one slice with equal hash rows whose eight entries are free."""
    slice_ = sc.model.slices[slice_number]
    while True:
        bucket = equal_row_keys(rng, slice_number, count)
        local_queue, cid = bucket[0][0] >> 2, bucket[0][1]
        if any(key in keys.used for key in bucket):
            continue
        if all(slice_.tags.get(position) is None for position in candidates(local_queue, cid)):
            keys.used.update(bucket)
            return bucket


def forwarding_round(sc, rng, bucket, kind):
    """One bucket's events, all to one slice on the network stream.

    They enter and issue one per cycle, so that each event meets the tag
    writes of the one or two events ahead of it through forwarding.  Eight
    keys take the eight candidates in order and the ninth is refused.
    """
    def cap(key, length=4):
        sc.net(capsule_word(key[0], key[1], 0, length))

    def seg(key, start_word, end_word):
        sc.net(segment_word(key[0], key[1], start_word, end_word))

    def cpl(key):
        sc.net(completion_for(key, rng))

    live, extra = bucket[:8], bucket[8]
    if kind == 0:
        # capsule, segment one cycle later and completion two cycles later;
        # the segment that completes the data finishes the command, and a
        # second completion follows in the next cycle
        for key in live:
            cap(key)
            seg(key, 0, 2)
            cpl(key)
        cap(extra)
        for key in live:
            seg(key, 2, 4)
            cpl(key)
    elif kind == 1:
        # completion one cycle and segment two cycles after the capsule; the
        # second completion two cycles after the finish
        for key in live:
            cap(key)
            cpl(key)
            seg(key, 0, 2)
        cap(extra)
        seg(live[0], 2, 4)
        for number in range(1, 8):
            seg(live[number], 2, 4)
            cpl(live[number - 1])
        cpl(live[7])
    elif kind == 2:
        # capsules of different keys in consecutive cycles, then repeated
        # ones, then finishes with a second completion two cycles later
        for key in bucket:
            cap(key, 0)
        for key in live:
            cap(key, 0)
        cpl(live[0])
        for number in range(1, 8):
            cpl(live[number])
            cpl(live[number - 1])
        cpl(live[7])
    elif kind == 3:
        # capsules of different keys two cycles apart, each repeated two
        # cycles after itself; finishes with a second completion next cycle
        cap(live[0], 0)
        for number in range(1, 9):
            cap(bucket[number], 0)
            cap(bucket[number - 1], 0)
        for key in live:
            cpl(key)
            cpl(key)
    else:
        # every capsule repeated in the next cycle; then a finish frees the
        # first entry for the ninth key in the next cycle, which finishes at
        # once
        for key in bucket:
            cap(key, 0)
            cap(key, 0)
        cpl(live[0])
        cap(extra, 0)
        cpl(extra)
        for key in live[1:]:
            cpl(key)
    sc.drain()


def close_command(sc, rng, context):
    key = (context.queue, context.cid)
    if context.length:
        word = segment_word(key[0], key[1], 0, context.length)
        if context.read:
            sc.host(word)
        else:
            sc.net(word)
    if not context.completed:
        sc.net(completion_for(key, rng))


def pin_contexts(sc, keys, rng, slice_number, wanted):
    """Leave exactly the wanted contexts free in a slice whose others are all in use.

    Holders take what is free now, then the commands on the wanted contexts
    finish, in order.
    """
    for _ in range(len(sc.model.slices[slice_number].free)):
        while True:
            key = keys.take(slice_number)
            if takes_entry(sc.model, key):
                break
        sc.net(capsule_word(key[0], key[1], 1, 8))
        sc.apply()
    assert not sc.model.slices[slice_number].free
    for number in wanted:
        close_command(sc, rng, sc.model.slices[slice_number].contexts[number])
        sc.apply()
    assert list(sc.model.slices[slice_number].free) == list(wanted)
    sc.drain()


def forwarding_pass(sc, keys, rng, used, pinned=False):
    """Every round kind on every slice; the contexts of each are noted.

    Pinned, each round kind gets the eight contexts whose bits 3 to 7 are
    the complement of those it had on a fresh slice (8 x kind to 8 x kind + 7).
    """
    for slice_number in range(4):
        for kind in range(ROUND_KINDS):
            if pinned:
                base = ~(8 * kind) & 0xF8
                pin_contexts(sc, keys, rng, slice_number, [base + n for n in range(8)])
            bucket = free_bucket(sc, keys, rng, slice_number)
            contexts = list(sc.model.slices[slice_number].free)[:8]
            forwarding_round(sc, rng, bucket, kind)
            used.setdefault((slice_number, kind), set()).update(contexts)


def build_tags():
    sc = Scenario("tags", seed=13)
    rng = sc.rng
    keys = Keys(rng)
    start(sc)
    no_timeouts(sc)

    # forwarding rounds on the first contexts of every slice
    used = {}
    forwarding_pass(sc, keys, rng, used)

    for slice_number in range(4):
        # equal rows at distance one and two
        pair = equal_row_keys(rng, slice_number, 3)
        other = keys.take(slice_number)
        sc.net(capsule_word(pair[0][0], pair[0][1], 0, 0))
        sc.net(capsule_word(pair[1][0], pair[1][1], 0, 0))
        sc.net(capsule_word(other[0], other[1], 0, 0))
        sc.net(capsule_word(pair[2][0], pair[2][1], 0, 0))
        sc.drain()
        for key in pair + [other]:
            sc.net(capsule_word(key[0], key[1], 0, 0))
        for key in pair + [other]:
            sc.net(completion_for(key, rng))
        sc.drain()

        # eight equal candidates taken back to back, the ninth refused
        bucket = equal_row_keys(rng, slice_number, 10)
        for key in bucket[:9]:
            sc.net(capsule_word(key[0], key[1], 1, 4))
        sc.drain()
        # a finish frees one entry, and the next capsule takes it at once
        sc.host(segment_word(bucket[2][0], bucket[2][1], 0, 4))
        sc.sync()
        sc.net(completion_for(bucket[2], rng))
        sc.net(capsule_word(bucket[8][0], bucket[8][1], 1, 4))
        sc.net(capsule_word(bucket[9][0], bucket[9][1], 1, 4))
        sc.drain()
        sc.net(completion_for(bucket[2], rng))
        for key in bucket[:2] + bucket[3:9]:
            sc.net(completion_for(key, rng))
        sc.sync()
        for key in bucket[:2] + bucket[3:9]:
            sc.host(segment_word(key[0], key[1], 0, 4))
        sc.drain()

    # every slice filled to 256 commands with random identifiers
    filled = {s: [] for s in range(4)}
    for _ in range(CONTEXTS):
        for slice_number in range(4):
            while True:
                key = keys.take(slice_number)
                if takes_entry(sc.model, key):
                    break
            sc.net(capsule_word(key[0], key[1], 1, 8, rng.randrange(1 << 52)))
            filled[slice_number].append(key)
    sc.apply()
    for slice_number in range(4):
        assert sc.model.slices[slice_number].contexts_in_use() == CONTEXTS
    assert not [r for r in sc.rsp if r["phase"] == sc.phase]
    sc.drain()
    for node in range(1, 5):
        sc.ring_read(node, 1)
    sc.barrier()
    for slice_number in range(4):
        key = keys.take(slice_number)
        sc.net(capsule_word(key[0], key[1], 0, 0))
        sc.net(capsule_word(filled[slice_number][7][0], filled[slice_number][7][1], 0, 0))
    sc.drain()

    # with every context in use, a context freed by a finish goes to the
    # capsule right behind it
    for slice_number in range(4):
        victim = filled[slice_number][100]
        sc.host(segment_word(victim[0], victim[1], 0, 8))
    sc.sync()
    for slice_number in range(4):
        victim = filled[slice_number][100]
        fresh = keys.take(slice_number)
        late = keys.take(slice_number)
        sc.net(completion_for(victim, rng))
        sc.net(capsule_word(fresh[0], fresh[1], 0, 0))
        sc.net(capsule_word(late[0], late[1], 0, 0))
        sc.net(completion_for(fresh, rng))
        sc.net(capsule_word(late[0], late[1], 0, 0))
        sc.net(completion_for(late, rng))
    sc.drain()
    for node in range(1, 5):
        sc.ring_read(node, 1)
    sc.barrier()

    # forwarding rounds again on a full slice, with contexts chosen so that
    # every context bit is seen at 0 and at 1 in each round kind
    forwarding_pass(sc, keys, rng, used, pinned=True)

    # every round kind has met every context bit at 0 and at 1 in every slice
    for (slice_number, kind), contexts in sorted(used.items()):
        for bit in range(8):
            values = {(number >> bit) & 1 for number in contexts}
            assert values == {0, 1}, "tags: slice %d round %d never has context bit %d at %s" % (
                slice_number, kind, bit, sorted({0, 1} - values))
    for node in range(1, 5):
        sc.ring_read(node, 1)
    sc.barrier()
    sc.finish()
    return sc


# ==========================================================================
# segments: merge cases, held slots, ranges, directions
# ==========================================================================


def build_segments():
    sc = Scenario("segments", seed=14)
    rng = sc.rng
    keys = Keys(rng)
    start(sc)
    no_timeouts(sc)

    def counted(key, read, start_word, end_word):
        word = segment_word(key[0], key[1], start_word, end_word, rng.randrange(1 << 37))
        return sc.host(word) if read else sc.net(word)

    def other(key, read, start_word, end_word):
        word = segment_word(key[0], key[1], start_word, end_word)
        return sc.net(word) if read else sc.host(word)

    # each case: a command with its completion first, then its segments in
    # one phase, so that the completion entry leaves when the data is complete
    cases = [
        ("in order", 40, [(0, 10), (10, 20), (20, 40)]),
        ("already counted", 40, [(0, 20), (5, 15), (0, 20), (20, 40)]),
        ("prefix joins held", 64, [(10, 20), (30, 40), (50, 60), (0, 30), (40, 50), (60, 64)]),
        ("prefix joins all held", 64, [(60, 64), (40, 50), (20, 30), (5, 10), (0, 60)]),
        ("held joins held", 64, [(10, 12), (20, 22), (30, 32), (40, 42), (11, 41), (0, 10),
                                 (42, 64)]),
        ("touching ends", 32, [(8, 16), (16, 24), (24, 32), (0, 8)]),
        ("inside held", 32, [(8, 24), (10, 20), (8, 24), (0, 8), (24, 32)]),
        ("lowest slot", 64, [(10, 12), (20, 22), (30, 32), (40, 42), (31, 41), (50, 52),
                             (60, 62), (0, 10), (12, 64)]),
        ("full then retry", 64, [(10, 12), (20, 22), (30, 32), (40, 42), (50, 52), (0, 10),
                                 (50, 52), (12, 64)]),
        ("one word", 3, [(2, 3), (1, 2), (0, 1)]),
        ("whole length", 65535, [(1, 65535), (0, 1)]),
        ("largest end", 65535, [(65000, 65535), (0, 65000)]),
    ]
    for read in (1, 0):
        for _, length, plan in cases:
            key = keys.take()
            sc.net(capsule_word(key[0], key[1], read, length))
            sc.sync()
            sc.net(completion_for(key, rng))
            sc.sync()
            for start_word, end_word in plan:
                counted(key, read, start_word, end_word)
            sc.drain()

    # a segment beyond the held slots while others of the command are out:
    # refused with its offset, then resent once the prefix has moved on
    for read in (1, 0):
        key = keys.take()
        sc.net(capsule_word(key[0], key[1], read, 100))
        sc.sync()
        for start_word in (20, 40, 60, 80):
            counted(key, read, start_word, start_word + 5)
        counted(key, read, 90, 95)
        counted(key, read, 10, 15)
        sc.drain()
        sc.net(completion_for(key, rng))
        counted(key, read, 0, 20)
        counted(key, read, 90, 95)
        sc.sync()
        for start_word in (25, 45, 65, 85):
            counted(key, read, start_word - 5, start_word + 15)
        counted(key, read, 95, 100)
        counted(key, read, 10, 15)
        sc.drain()

    # segments of the other engine are checked and otherwise ignored
    for read in (1, 0):
        key = keys.take()
        sc.net(capsule_word(key[0], key[1], read, 50))
        sc.sync()
        sc.net(completion_for(key, rng))
        for start_word in range(0, 50, 10):
            other(key, read, start_word, start_word + 10)
        other(key, read, 0, 50)
        other(key, read, 10, 60)
        other(key, read, 30, 30)
        sc.drain()
        counted(key, read, 0, 50)
        sc.drain()

    # ranges: end not above offset, end beyond length, on both engines
    for read in (1, 0):
        key = keys.take()
        sc.net(capsule_word(key[0], key[1], read, 16))
        empty = keys.take()
        sc.net(capsule_word(empty[0], empty[1], read, 0))
        sc.sync()
        for s, e in ((5, 5), (6, 2), (0, 17), (16, 17), (15, 0xFFFF), (0xFFFF, 0xFFFF)):
            counted(key, read, s, e)
            other(key, read, s, e)
        counted(empty, read, 0, 1)
        other(empty, read, 0, 0)
        sc.sync()
        sc.net(completion_for(empty, rng))
        counted(key, read, 0, 16)
        sc.net(completion_for(key, rng))
        sc.drain()

    # segments of no command and of a finished one
    for read in (1, 0):
        key = keys.take()
        sc.net(segment_word(key[0], key[1], 0, 4))
        sc.host(segment_word(key[0], key[1], 4, 8))
        sc.sync()
        sc.net(capsule_word(key[0], key[1], read, 8))
        sc.net(completion_for(key, rng))
        sc.sync()
        counted(key, read, 0, 8)
        sc.drain()
        counted(key, read, 0, 8)
        other(key, read, 0, 8)
        sc.drain()

    # many commands at once, random segments on both engines
    live = []
    for _ in range(48):
        key = keys.take()
        read = rng.randrange(2)
        length = rng.randint(1, 200)
        live.append((key, read, length))
        sc.net(capsule_word(key[0], key[1], read, length))
    sc.sync()
    for round_number in range(3):
        net_plan = []
        host_plan = []
        for key, read, length in live:
            for _ in range(rng.randint(1, 4)):
                s = rng.randrange(length)
                e = rng.randint(s + 1, length)
                if rng.random() < 0.1:
                    e = rng.randint(0, s)
                (host_plan if read else net_plan).append(segment_word(key[0], key[1], s, e))
            if rng.random() < 0.3:
                s = rng.randrange(length)
                (net_plan if read else host_plan).append(
                    segment_word(key[0], key[1], s, rng.randint(s, length + 2)))
        if round_number == 1:
            for key, _, _ in live:
                net_plan.append(completion_for(key, rng))
        add_checked_phase(sc, net_plan, host_plan)
    for key, read, length in live:
        if sc.model.slices[key[0] & 3].live_context(key[0] >> 2, key[1]) is not None:
            counted(key, read, 0, length)
    sc.drain()

    # a segment with end <= offset and no live command: the outcome table
    # answers UNKNOWN for every segment without a live entry
    for slice_number in range(4):
        key = keys.take(slice_number)
        sc.net(segment_word(key[0], key[1], 9, 9))
        sc.host(segment_word(key[0], key[1], 0, 0))
        sc.host(segment_word(key[0], key[1], 20, 3))
    sc.drain()
    sc.finish()
    return sc


# ==========================================================================
# completions: duplicates, unknown, order and reorder slots
# ==========================================================================


def build_completions():
    sc = Scenario("completions", seed=15)
    rng = sc.rng
    keys = Keys(rng)
    start(sc)
    no_timeouts(sc)

    # duplicate capsule, and duplicate completion while live and after close
    for slice_number in range(4):
        key = keys.take(slice_number)
        sc.net(capsule_word(key[0], key[1], 1, 8))
        sc.net(capsule_word(key[0], key[1], 0, 0))
        sc.net(completion_for(key, rng))
        sc.net(completion_for(key, rng))
        sc.sync()
        sc.host(segment_word(key[0], key[1], 0, 8))
        sc.drain()
        sc.net(completion_for(key, rng))
        sc.net(capsule_word(key[0], key[1], 0, 0))
        sc.net(completion_for(key, rng))
        sc.net(completion_for(key, rng))
        sc.drain()

    # completion of nothing, and kinds on the wrong stream
    for slice_number in range(4):
        key = keys.take(slice_number)
        sc.net(completion_for(key, rng))
        sc.host(completion_for(key, rng))
        sc.host(capsule_word(key[0], key[1], 1, 8))
        sc.net(reserved_word(key[0], key[1], rng.randrange(1 << 69)))
        sc.host(reserved_word(key[0], key[1], rng.randrange(1 << 69)))
        sc.sync()
        sc.net(segment_word(key[0], key[1], 0, 1))
        sc.drain()

    # after the context is reused the finished entry still answers
    # DUP_COMPLETION; after the tag entry is reused, UNKNOWN.  Slice 0 is
    # full, so that its one free context is the one just freed.
    for slice_number in range(4):
        bucket = equal_row_keys(rng, slice_number, 9)
        fillers = []
        if slice_number == 0:
            while len(fillers) < CONTEXTS - 8 - sc.model.slices[0].contexts_in_use():
                key = keys.take(0)
                if takes_entry(sc.model, key) and not set(candidates(key[0] >> 2, key[1])) & \
                        set(candidates(bucket[0][0] >> 2, bucket[0][1])):
                    fillers.append(key)
                    sc.net(capsule_word(key[0], key[1], 0, 0))
                    sc.apply()
        for key in bucket[:8]:
            sc.net(capsule_word(key[0], key[1], 0, 0))
        sc.net(completion_for(bucket[3], rng))
        sc.drain()
        reuse = keys.take(slice_number)
        sc.net(capsule_word(reuse[0], reuse[1], 0, 0))
        sc.net(completion_for(bucket[3], rng))
        if fillers:
            sc.net(completion_for(fillers[0], rng))
        sc.net(capsule_word(bucket[8][0], bucket[8][1], 0, 0))
        sc.net(completion_for(bucket[3], rng))
        sc.net(completion_for(bucket[8], rng))
        sc.net(completion_for(reuse, rng))
        sc.drain()
        for key in bucket[:3] + bucket[4:8] + fillers[1:]:
            sc.net(completion_for(key, rng))
        sc.drain()

    # per-queue order after data: completions in order, data in reverse
    for queue in (5, 6, 7, 8, 300):
        line = [keys.take(queue=queue) for _ in range(4)]
        for key in line:
            sc.net(capsule_word(key[0], key[1], 1, 16))
        sc.sync()
        for key in line:
            sc.net(completion_for(key, rng))
        sc.sync()
        for key in reversed(line):
            sc.host(segment_word(key[0], key[1], 0, 16))
            sc.host(segment_word(rng.randrange(512), 0xFFFF, 0, 1))
        sc.drain()

    # long lines of one to three queues: every completion waits for its
    # data, which comes in a random order, and unknown completions take
    # slots of the same queue in between; the entries leave in slot order
    for count in (1, 1, 2, 3):
        line_queues = [rng.randrange(512) for _ in range(count)]
        line = []
        for _ in range(40):
            key = keys.take(queue=rng.choice(line_queues))
            line.append(key)
            sc.net(capsule_word(key[0], key[1], 1, 8))
        sc.sync()
        for key in line:
            sc.net(completion_for(key, rng))
            if rng.random() < 0.3:
                unknown = keys.take(queue=key[0])
                sc.net(completion_for(unknown, rng))
                keys.release(unknown)
        sc.sync()
        rng.shuffle(line)
        for key in line:
            sc.host(segment_word(key[0], key[1], 0, 8))
        sc.drain()

    # no free reorder slot: 128 completions wait for data
    waiting = []

    def fill_slots():
        while sc.model.reorder.free_slots() > 0:
            key = keys.take(len(waiting) % 4)
            read = len(waiting) % 2
            waiting.append((key, read))
            sc.net(capsule_word(key[0], key[1], read, 12))
            sc.sync()
            sc.net(completion_for(key, rng))
            sc.apply()

    for number in range(REORDER_SLOTS):
        key = keys.take(number % 4)
        read = number % 2
        waiting.append((key, read))
        sc.net(capsule_word(key[0], key[1], read, 12))
    sc.sync()
    for key, _ in waiting:
        sc.net(completion_for(key, rng))
    sc.drain()
    sc.ring_read(0, 4)
    sc.barrier()
    for retried_read in (0, 1):
        fill_slots()
        sc.drain()
        late = keys.take(2)
        sc.net(capsule_word(late[0], late[1], 0, 0))
        sc.sync()
        assert sc.model.reorder.free_slots() == 0
        retry = sc.net(completion_for(late, rng))
        # segments behind it still enter, and the oldest slot's command finishes
        oldest = next(w for w in waiting if w[1] == retried_read)
        waiting.remove(oldest)
        key = oldest[0]
        if oldest[1]:
            sc.host(segment_word(key[0], key[1], 0, 12), dep=retry)
        else:
            sc.net(segment_word(key[0], key[1], 0, 6))
            sc.net(segment_word(key[0], key[1], 6, 12))
        sc.drain()
        assert any(r["word"] >> 41 == 6 and r["phase"] == sc.phase - 1 for r in sc.rsp)
        sc.ring_read(0, 4)
        sc.barrier()
        sc.net(completion_for(late, rng))
        sc.drain()
    sc.ring_read(0, 4)
    sc.barrier()
    for key, read in waiting:
        word = segment_word(key[0], key[1], 0, 12)
        if read:
            sc.host(word)
        else:
            sc.net(word)
    sc.drain()
    sc.ring_read(0, 4)
    sc.barrier()
    sc.finish()
    return sc


# ==========================================================================
# timeouts
# ==========================================================================


def build_timeouts():
    sc = Scenario("timeouts", seed=16)
    rng = sc.rng
    keys = Keys(rng)
    start(sc)

    # a completion in the cycle after the timeout that aborts its command,
    # or two cycles after: the completion waits in the slice's FIFO while a
    # burst of stale timeouts holds the slice, and the live commands have
    # the highest contexts of their slot, so that their timeouts come last.
    # This comes first, while the free lists still hold the contexts in the
    # order that is known without any timeout.
    sc.configure(2, 512)
    timeout, period = effective_timer(*sc.timer)
    sc.arm_relaxed = True
    marker = keys.take(0)
    sc.net(capsule_word(marker[0], marker[1], 0, 4))
    sc.expire([marker])
    sc.tick_sync(16)
    late = []
    for storm in range(2):
        lives = storm_seeds(sc, keys, rng, storm * period, 40)
        late.append(lives)
    sc.apply()
    for storm in range(2):
        first = True
        for slice_number in range(4):
            low, high = late[storm][slice_number]
            order = (low, high) if (slice_number + storm) % 2 == 0 else (high, low)
            for key in order:
                index = sc.net(completion_for(key, rng), at=(2 + storm) * period - 3 if first else None,
                               auto=False)
                first = False
                sc.race([[("expire", key[0], key[1]), ("net", index)],
                         [("net", index), ("expire", key[0], key[1])]])
    sc.drain(limit=2 * period + 2000)
    sc.arm_relaxed = False

    # TIMEOUT 1 and TICK_PERIOD 10 act as 2 and 32
    sc.configure(1, 10)
    timeout, period = effective_timer(*sc.timer)
    sc.arm_strict = True
    sc.arm_slack = 48
    for number in range(48):
        key = keys.take(number % 4)
        sc.net(capsule_word(key[0], key[1], number % 2, 4), at=number)
    sc.sync()
    sc.expire()
    sc.drain(limit=(timeout + 2) * period + 400)

    # TIMEOUT 0 and TICK_PERIOD 0 act as 2 and 32 too, and TIMEOUT 63 puts
    # the slot one behind the tick
    for settings in ((0, 0), (63, 32)):
        sc.configure(*settings)
        timeout, period = effective_timer(*sc.timer)
        for number in range(16):
            key = keys.take(number % 4)
            sc.net(capsule_word(key[0], key[1], 0, 4), at=number * 3)
        sc.sync()
        sc.expire()
        sc.drain(limit=(timeout + 2) * period + 400)

    sc.configure(3, 32)
    timeout, period = effective_timer(*sc.timer)

    # arming on every cycle across tick boundaries: the abort's slot and
    # time follow the tick of the arm
    for number in range(72):
        key = keys.take(number % 4)
        sc.net(capsule_word(key[0], key[1], 0, 8), at=number)
    sc.sync()
    sc.expire()
    sc.drain(limit=(timeout + 2) * period + 400)

    # a completion with data complete meets the timeout, in either order
    sc.arm_strict = False
    sweep = []
    schedule = []
    for number, delay in enumerate(list(range(40, 150, 3)) + [8, 220]):
        key = keys.take(number % 4)
        sweep.append((key, delay))
    for number, (key, delay) in enumerate(sweep):
        schedule.append((number * 3, "capsule", key))
        schedule.append((number * 3 + delay, "completion", key))
    schedule.sort(key=lambda s: s[0])
    indices = {}
    last_at = -1
    for when, kind, key in schedule:
        when = max(when, last_at + 1)
        last_at = when
        word = capsule_word(key[0], key[1], 0, 0) if kind == "capsule" else \
            completion_for(key, rng)
        indices[(kind, key)] = sc.net(word, at=when, auto=(kind == "capsule"))
    sc.apply()
    first_race = sc.race_id
    sweep.sort(key=lambda entry: indices[("completion", entry[0])])
    for key, delay in sweep:
        done = indices[("completion", key)]
        if delay < (timeout - 1) * period - 16:
            sc.race([[("net", done)]])
        elif delay > timeout * period + 60:
            sc.race([[("expire", key[0], key[1]), ("net", done)]])
        else:
            sc.race([[("net", done), ("expire", key[0], key[1])],
                     [("expire", key[0], key[1]), ("net", done)]])
    last_race = sc.race_id - 1
    sc.drain(limit=(timeout + 2) * period + 800)
    sc.expect_alternatives(first_race, last_race, 0x3)

    # the same with data missing, and with the last segment close by
    sweep = []
    for number, delay in enumerate(list(range(44, 140, 6)) + [10, 230]):
        sweep.append((keys.take(number % 4), delay, number % 2))
    schedule = []
    for number, (key, delay, with_data) in enumerate(sweep):
        schedule.append((number * 4, "capsule", key, with_data))
        schedule.append((number * 4 + delay, "completion", key, with_data))
    schedule.sort(key=lambda s: s[0])
    last_at = -1
    capsules = {}
    for when, kind, key, with_data in schedule:
        when = max(when, last_at + 1)
        last_at = when
        if kind == "capsule":
            capsules[key] = (sc.net(capsule_word(key[0], key[1], 1, 8), at=when), when)
        else:
            indices[("completion", key)] = sc.net(completion_for(key, rng), at=when, auto=False)
            if with_data:
                indices[("segment", key)] = sc.host(segment_word(key[0], key[1], 0, 8),
                                                    at=when + 1, dep=capsules[key][0],
                                                    auto=False)
    sc.apply()
    first_race = sc.race_id
    sweep.sort(key=lambda entry: indices[("completion", entry[0])])
    for key, delay, with_data in sweep:
        done = ("net", indices[("completion", key)])
        expire = ("expire", key[0], key[1])
        if with_data:
            data = ("host", indices[("segment", key)])
            orders = [list(p) for p in (
                (done, data, expire), (data, done, expire), (done, expire, data),
                (data, expire, done), (expire, done, data), (expire, data, done))]
            if delay < 20:
                orders = orders[:2]
            elif delay > 200:
                orders = orders[4:]
        else:
            orders = [[done, expire], [expire, done]]
            if delay < 20:
                orders = orders[:1]
            elif delay > 200:
                orders = orders[1:]
        sc.race(orders)
    last_race = sc.race_id - 1
    sc.drain(limit=(timeout + 2) * period + 800)
    sc.expect_alternatives(first_race, last_race, 0x3)

    # a change of TIMEOUT in mid-traffic
    sc.barrier()
    for number in range(8):
        key = keys.take(number % 4)
        sc.net(capsule_word(key[0], key[1], 0, 4), at=number)
    sc.arm_relaxed = True
    sc.arm_timer_unknown = True
    for number in range(8, 48):
        key = keys.take(number % 4)
        sc.net(capsule_word(key[0], key[1], 0, 4), at=number * 8)
    sc.ring_write(0, 1, 5)
    sc.apply()
    sc.barrier()
    sc.timer = (5, 32)
    sc.wait(3 * period + 16)
    sc.barrier()
    sc.arm_relaxed = False
    sc.arm_timer_unknown = False
    for number in range(24):
        key = keys.take(number % 4)
        sc.net(capsule_word(key[0], key[1], 0, 4), at=number * 5)
    sc.sync()
    sc.expire()
    sc.drain(limit=8 * period + 800)
    timeout, period = effective_timer(*sc.timer)

    # a backlog of aborts with abort_ready held low: delayed, never lost,
    # never early
    sc.abort_ready(READY_LOW)
    sc.arm_relaxed = True
    for number in range(160):
        key = keys.take(number % 4)
        sc.net(capsule_word(key[0], key[1], number % 2, 4), at=number)
    for number in range(8):
        key = keys.take(number % 4)
        sc.net(capsule_word(key[0], key[1], 0, 0), at=170 + number)
        sc.net(completion_for(key, rng), at=180 + number)
    sc.sync(cycles=(timeout + 2) * period)
    sc.abort_ready(READY_RANDOM, 30)
    sc.wait(200)
    for number in range(40):
        key = keys.take(number % 4)
        sc.net(capsule_word(key[0], key[1], 0, 4), at=number * 2)
    sc.sync(cycles=40)
    sc.abort_ready(READY_HIGH)
    sc.expire()
    sc.drain(limit=(timeout + 8) * period + 3000)
    sc.arm_relaxed = False

    # mass timeout of every context of every slice
    sc.configure(2, 256)
    timeout, period = effective_timer(*sc.timer)
    sc.arm_relaxed = True
    mass = []
    for number in range(4 * CONTEXTS):
        key = keys.take(number % 4)
        mass.append(key)
        sc.net(capsule_word(key[0], key[1], number % 2, 4))
    sc.sync()
    sc.expire()
    sc.drain(limit=(timeout + 2) * period + 6000)
    sc.arm_relaxed = False
    for node in range(1, 5):
        sc.ring_read(node, 1)
    sc.barrier()
    for key in mass[:8]:
        sc.net(completion_for(key, rng))
        sc.net(capsule_word(key[0], key[1], 0, 0))
        sc.net(completion_for(key, rng))
    sc.drain()

    # more than eight live commands of every slice expire in one tick while
    # abort_ready is low: the wheel sends no more timeouts than the abort
    # queue holds, and every abort leaves once when abort_ready rises
    sc.arm_relaxed = True
    sc.abort_ready(READY_LOW)
    sc.barrier()
    for slice_number in range(4):
        for _ in range(24):
            key = keys.take(slice_number)
            sc.net(capsule_word(key[0], key[1], 0, 4))
    sc.sync()
    sc.expire()
    sc.barrier()
    sc.wait((timeout + 2) * period)
    sc.barrier()
    sc.abort_ready(READY_HIGH)
    sc.drain(limit=(timeout + 4) * period + 2000)

    # a context freed by a timeout and taken again at once by a capsule
    # whose armed slot is the slot of that timeout (TIMEOUT 63, one tick
    # later): no bubble after the timeout may abort the new command.  Each
    # slice is full, so that the free list holds only the contexts of the
    # timeouts, and their last one goes to the last new capsule.
    sc.configure(63, period)
    fillers = []
    for number in range(4 * (CONTEXTS - 8)):
        key = keys.take(number % 4)
        fillers.append(key)
        sc.net(capsule_word(key[0], key[1], 0, 0))
    sc.configure(2, period)
    batch = []
    for number in range(32):
        key = keys.take(number % 4)
        batch.append(key)
        sc.net(capsule_word(key[0], key[1], 0, 4))
    sc.sync(cycles=8)
    for slice_number in range(4):
        assert sc.model.slices[slice_number].contexts_in_use() == CONTEXTS
    sc.ring_write(0, 1, 63)
    sc.timer = (63, period)
    sc.expire(batch)
    sc.drain(limit=(timeout + 2) * period + 1000)
    # the last abort leaves early in its tick, so that the new capsules
    # fall in the next one
    sc.wait(period - 20)
    sc.barrier()
    reused = []
    for number in range(32):
        key = keys.take(number % 4)
        reused.append(key)
        sc.net(capsule_word(key[0], key[1], 0, 0))
    sc.sync(cycles=200)
    for key in reused + fillers:
        sc.net(completion_for(key, rng))
    sc.drain()
    sc.finish()
    return sc


# ==========================================================================
# ring: every register of every node
# ==========================================================================


def build_ring():
    sc = Scenario("ring", seed=17)
    rng = sc.rng
    keys = Keys(rng)
    start(sc)
    patterns = (0xA5A5_5A5A, 0x5A5A_A5A5, 0xFFFF_FFFF, 0x0000_0001, 0x8000_0000)

    for node in range(0, 8):
        for register in range(16):
            sc.ring_read(node, register)
    # every register of a node written, then every one read back, so that a
    # write that lands in another register shows
    for node in range(0, 8):
        for register in range(16):
            value = rng.randrange(1 << 32)
            if node == 0 and register == 2:
                value = (value & 0xFFFF0000) | 0x1234
            if node == 0 and register == 1:
                value = (value & ~0x3F) | 0x2A
            sc.ring_write(node, register, value)
        for register in range(16):
            sc.ring_read(node, register)
    for node in range(0, 5):
        for register in range(5):
            sc.ring_read(node, register)
    for value in patterns:
        for node in range(0, 5):
            sc.ring_write(node, 3, value ^ (node * 0x1111_1111))
        for node in range(0, 5):
            sc.ring_read(node, 3)
    sc.ring_write(0, 1, 8)
    sc.ring_write(0, 2, 256)
    sc.ring_read(0, 1)
    sc.ring_read(0, 2)
    sc.barrier()

    # counters seen by the ring: contexts in use and free reorder slots
    no_timeouts(sc)
    opened = []
    for slice_number in range(4):
        for _ in range(slice_number * 3 + 1):
            key = keys.take(slice_number)
            opened.append(key)
            sc.net(capsule_word(key[0], key[1], 1, 4))
    sc.sync()
    for key in opened[:5]:
        sc.net(completion_for(key, rng))
    sc.drain()
    for node in range(0, 5):
        sc.ring_read(node, 1)
    sc.ring_read(0, 4)
    sc.barrier()
    for key in opened:
        sc.host(segment_word(key[0], key[1], 0, 4))
    sc.drain()
    for node in range(0, 5):
        sc.ring_read(node, 1)
    sc.ring_read(0, 4)
    sc.barrier()

    # frames for other nodes and for no node, back to back with traffic
    for _ in range(40):
        key = keys.take()
        sc.net(capsule_word(key[0], key[1], 0, 0))
        sc.net(completion_for(key, rng))
    for node in (7, 5, 6, 4, 3, 2, 1, 0):
        sc.ring_read(node, 0)
        sc.ring_write(node, 3, rng.randrange(1 << 32))
    sc.drain()
    for node in range(0, 8):
        sc.ring_read(node, 3)
    sc.barrier()
    sc.finish()
    return sc


# ==========================================================================
# contention: simultaneous answers, full FIFOs and credits, held ports
# ==========================================================================


def build_contention():
    sc = Scenario("contention", seed=18)
    rng = sc.rng
    keys = Keys(rng)
    start(sc)

    # both streams offer an event to one slice in every cycle: the slice
    # alternates between its FIFOs, so each stream gets half of one event
    # per cycle, and neither waits more than two cycles in a row.  No command
    # is open yet, so no timeout takes a cycle from them.
    for slice_number in range(4):
        sc.barrier()
        for _ in range(700):
            for stream in (sc.net, sc.host):
                key = keys.take(slice_number)
                stream(segment_word(key[0], key[1], 0, 1))
                keys.release(key)
        sc.wait(100)
        sc.share(slice_number, 1000, 990, 45, refusal=2)
        sc.drain()

    # the same with a stale timeout in every tick: a timeout comes first and
    # leaves the alternation where it was, so the two streams' counts stay
    # within what lies between a port and the arbiter (a FIFO of 8, the
    # capture, bus and skid registers: 12 events each)
    sc.configure(2, 32)
    sc.arm_relaxed = True
    for slice_number in range(4):
        sc.barrier()
        for number in range(1150):
            key = keys.take(slice_number)
            if number % 16 == 0:
                sc.net(capsule_word(key[0], key[1], 0, 0))
                sc.net(completion_for(key, rng))
            else:
                sc.net(segment_word(key[0], key[1], 0, 1))
                keys.release(key)
            key = keys.take(slice_number)
            sc.host(segment_word(key[0], key[1], 0, 1))
            keys.release(key)
        sc.wait(150)
        sc.share(slice_number, 2000, 0, 45, difference=25)
        sc.drain()
    sc.arm_relaxed = False
    sc.configure(2, 1024)
    period = effective_timer(*sc.timer)[1]

    # everything to one slice: both FIFOs fill and the ingress runs out of
    # credits
    for slice_number in (0, 3):
        live = []
        for _ in range(60):
            key = keys.take(slice_number)
            live.append(key)
            sc.net(capsule_word(key[0], key[1], 1, 8))
        sc.sync()
        for key in live:
            sc.net(segment_word(key[0], key[1], 0, 8))
            sc.net(completion_for(key, rng))
            sc.host(segment_word(key[0], key[1], 0, 4))
            sc.host(segment_word(key[0], key[1] ^ 1, 0, 4))
            sc.host(segment_word(key[0], key[1], 4, 8))
            sc.net(segment_word(key[0], key[1] ^ 1, 0, 4))
        sc.drain()

    # failing events to every slice in turn on both streams
    for number in range(400):
        key = keys.take(number % 4)
        sc.net(segment_word(key[0], key[1], number, number + 1))
        sc.host(segment_word(key[0], key[1], number, number + 2))
    sc.drain()

    # cpl_ready held low while many commands finish, then released
    sc.cpl_ready(READY_LOW)
    for number in range(100):
        key = keys.take(queue=(number * 37) % 512 if number % 5 else 64)
        sc.net(capsule_word(key[0], key[1], 0, 0))
        sc.net(completion_for(key, rng))
    sc.sync(cycles=600)
    sc.cpl_ready(READY_HIGH)
    sc.drain()

    # cpl_ready toggling during traffic
    sc.cpl_ready(READY_RANDOM, 25)
    for _ in range(120):
        key = keys.take()
        sc.net(capsule_word(key[0], key[1], 1, 8))
        sc.net(completion_for(key, rng))
    sc.sync()
    for item in list(sc.model.live_commands()):
        sc.host(segment_word(item.queue, item.cid, 0, 8))
    sc.sync(cycles=400)
    sc.cpl_ready(READY_HIGH)
    sc.drain()

    # no reorder slot free: every completion is answered by the ingress,
    # between the slices' answers to failing segments
    waiting = []
    for number in range(REORDER_SLOTS):
        key = keys.take(number % 4)
        waiting.append(key)
        sc.net(capsule_word(key[0], key[1], 1, 4))
    sc.sync()
    for key in waiting:
        sc.net(completion_for(key, rng))
    sc.drain()
    for number in range(240):
        key = keys.take(number % 4)
        sc.net(completion_for(key, rng))
        sc.net(segment_word(key[0], key[1], 0, 1))
        sc.host(segment_word(key[0], key[1], 1, 2))
        keys.release(key)
    sc.drain()
    sc.ring_read(0, 4)
    sc.barrier()
    for key in waiting:
        sc.host(segment_word(key[0], key[1], 0, 4))
    sc.drain()

    # a wheel burst of stale timeouts holds every slice at once, while
    # failing events queue up behind it; they then issue in all slices
    # together, so all four answer one port in one cycle.  A few commands
    # of the burst are left open and time out while abort_ready is low.
    sc.arm_relaxed = True
    for number in range(256):
        key = keys.take(number % 4)
        if number % 8 == 7:
            sc.net(capsule_word(key[0], key[1], 1, 4))
            continue
        sc.net(capsule_word(key[0], key[1], 0, 0))
        sc.net(completion_for(key, rng))
    sc.arm_relaxed = False
    sc.abort_ready(READY_LOW)
    sc.sync(cycles=period - 700)
    # commands that finish inside the window use the network stream alone,
    # because a slice held by the wheel may issue a host event ahead of an
    # older network event
    opened = []
    for number in range(2 * period - 100):
        key = keys.take(number % 4)
        if number % 24 == 0:
            live = keys.take(number % 4)
            opened.append((number, live))
            sc.net(capsule_word(live[0], live[1], 0, 4))
        if opened and number - opened[0][0] >= 60:
            _, done = opened.pop(0)
            sc.net(completion_for(done, rng))
            sc.net(segment_word(done[0], done[1], 0, 4))
        sc.net(segment_word(key[0], key[1], 0, 1))
        sc.host(segment_word(key[0], key[1], 1, 2))
        keys.release(key)
        if number == period + 400:
            sc.apply()
            sc.barrier()
            sc.abort_ready(READY_RANDOM, 30)
            sc.barrier()
    for _, done in opened:
        sc.net(completion_for(done, rng))
        sc.net(segment_word(done[0], done[1], 0, 4))
    sc.apply()
    sc.barrier()
    sc.abort_ready(READY_HIGH)
    sc.expire()
    sc.drain(limit=4 * period + 4000)

    # a burst of stale timeouts holds every slice while its network FIFO
    # fills; then the four slices answer the network response port at once,
    # and one of them goes on with every other event.  Its response queue
    # fills while the others still drain, so only the response credits keep
    # a queue of 8 words from overflowing.  Two bursts follow one marked
    # tick, each from commands armed in a tick of their own.
    sc.configure(2, 620)
    period = effective_timer(*sc.timer)[1]
    sc.arm_relaxed = True
    for targets in ((0, 1), (2, 3)):
        marker = keys.take(0)
        sc.net(capsule_word(marker[0], marker[1], 0, 4))
        sc.expire([marker])
        sc.tick_sync(16)
        for storm in range(2):
            first = True
            for _ in range(69):
                for slice_number in range(4):
                    key = keys.take(slice_number)
                    sc.net(capsule_word(key[0], key[1], 0, 0), at=storm * period if first else None)
                    sc.net(completion_for(key, rng))
                    first = False
        for storm, target in enumerate(targets):
            others = [n for n in range(4) if n != target]
            first = True
            for number in range(32 + 96):
                if number < 32:
                    slice_number = number % 4
                elif number % 2 == 0:
                    slice_number = target
                else:
                    slice_number = others[(number // 2) % 3]
                key = keys.take(slice_number)
                sc.net(segment_word(key[0], key[1], 0, 1),
                       at=(2 + storm) * period - 3 if first else None)
                keys.release(key)
                first = False
        sc.drain(limit=2 * period + 2000)
    sc.arm_relaxed = False

    for node in range(0, 5):
        sc.ring_read(node, 1)
    sc.ring_read(0, 4)
    sc.barrier()
    sc.finish()
    return sc


# ==========================================================================
# resets
# ==========================================================================


def reset_traffic(sc, keys, rng, count, lossy=True):
    """Commands that open and close at once, and failing host segments."""
    sc.lossy = lossy
    for _ in range(count):
        key = keys.take()
        sc.net(capsule_word(key[0], key[1], 0, 0))
        sc.net(completion_for(key, rng))
        other = keys.take()
        sc.host(segment_word(other[0], other[1], 0, 1))
        keys.release(key)
        keys.release(other)


CORE_REGISTERS = ((0, 1), (0, 2), (0, 3), (1, 3), (2, 3), (3, 3), (4, 3))


def register_value(rng, register):
    """A value unlike the reset value that keeps every timeout far off."""
    if register == 1:
        return rng.randint(24, 62)
    if register == 2:
        return rng.randint(0x2000, 0xFFFF)
    return rng.randrange(1, 1 << 32)


def registers_before_reset(sc, rng, extra_read):
    """Each core register gets a value of its own.

    The last access to every node is a write, so that an access repeated
    after the reset shows in the register, and the extra read changes the
    number of handshakes each node has made.
    """
    for node, register in CORE_REGISTERS:
        if extra_read and register == 3:
            sc.ring_read(node, 3)
        sc.ring_write(node, register, register_value(rng, register))


def registers_after_reset(sc, rng):
    """Exact values first, then a write and a read-back of each register."""
    sc.ring_wait(4)
    for node, register in CORE_REGISTERS:
        sc.ring_read(node, register)
    for node, register in CORE_REGISTERS:
        sc.ring_write(node, register, register_value(rng, register))
    for node, register in CORE_REGISTERS:
        sc.ring_read(node, register)


def build_resets():
    sc = Scenario("resets", seed=19)
    rng = sc.rng
    keys = Keys(rng)
    start(sc)

    # registers with values of their own, and a TIMEOUT long enough for the
    # commands held until the first reset
    registers_before_reset(sc, rng, False)
    sc.barrier()
    sc.wait(2 * 256 + 64)
    sc.barrier()

    # state that a core reset must clear
    held = []
    for slice_number in range(4):
        key = keys.take(slice_number)
        held.append(key)
        sc.net(capsule_word(key[0], key[1], 1, 8))
    sc.sync()
    sc.net(completion_for(held[0], rng))
    sc.drain()

    def after_core_reset():
        # the first events wait for ready; the old commands are gone, and the
        # ring checks the registers during the clearing time
        sc.lossy = False
        registers_after_reset(sc, rng)
        sc.net(capsule_word(held[1][0], held[1][1], 0, 0))
        sc.net(completion_for(held[1], rng))
        for key in held[:1] + held[2:]:
            sc.host(segment_word(key[0], key[1], 0, 8))
        sc.sync()
        sc.host(segment_word(held[1][0], held[1][1], 0, 8))
        sc.drain()
        sc.ring_read(0, 4)
        for node in range(1, 5):
            sc.ring_read(node, 1)
        sc.ring_read(0, 0)
        sc.barrier()
        reset_traffic(sc, keys, rng, 20, lossy=False)
        sc.drain()

    # core reset alone in mid-traffic, at the minimum length
    sc.barrier()
    reset_traffic(sc, keys, rng, 150)
    sc.apply()
    sc.wait(120)
    sc.reset(RESET_CORE)
    sc.barrier()
    after_core_reset()

    # ring reset alone in mid-traffic: core traffic and the core registers
    # are unharmed, the frame on the ring is lost, and a frame 4 cycles after
    # the reset works
    registers_before_reset(sc, rng, True)
    sc.barrier()
    reset_traffic(sc, keys, rng, 150, lossy=False)
    sc.ring_wait(10)
    sc.ring_read(0, 3, may_lose=True, reset=RESET_RING, reset_tenths=60)
    registers_after_reset(sc, rng)
    sc.ring_read(3, 0)
    sc.drain()

    # a longer ring reset while a frame is on the ring: ring_out_frame stays
    # low through it
    registers_before_reset(sc, rng, False)
    for wait_cycles in (12, 30, 48, 66):
        sc.barrier()
        sc.ring_read(4, 3, may_lose=True)
        sc.wait(wait_cycles)
        sc.reset(RESET_RING, length_ps=60_000)
        sc.barrier()
        sc.ring_wait(4)
        sc.ring_read(4, 0)
        sc.barrier()
    registers_after_reset(sc, rng)
    sc.barrier()

    # both resets together in mid-traffic, then an access in the first
    # cycle after the reset ends on each side
    registers_before_reset(sc, rng, True)
    sc.barrier()
    reset_traffic(sc, keys, rng, 150)
    sc.apply()
    sc.wait(100)
    sc.reset(RESET_BOTH)
    sc.barrier()
    sc.lossy = False
    sc.ring_read(2, 3, may_lose=True, allowed=(STATUS_DONE, STATUS_NOT_READY))
    sc.ring_wait(4)
    sc.ring_read(0, 0)
    after_core_reset()

    # a core register while the core is in reset answers not ready
    sc.ring_write(0, 1, 9)
    sc.barrier()
    sc.barrier()
    sc.reset(RESET_CORE, length_ps=400_000, offset_ps=0)
    sc.ring_wait(8)
    sc.ring_frame(0, 0, 1, allowed=(STATUS_NOT_READY,))
    # the node may hold a frame until the reset ends, so the write may start
    # after it: then it is done and sticks, else it is refused
    written = sc.ring_frame(0, 1, 1, data=20, expect=20,
                            allowed=(STATUS_DONE, STATUS_NOT_READY))
    sc.ring_read(0, 0)
    sc.barrier()
    sc.wait_ready()
    sc.ring_wait_ready()
    sc.barrier()
    sc.ring_read(0, 1, expect=20, other=8, cond=written)
    sc.ring_write(0, 1, 8)
    for node, register in CORE_REGISTERS:
        sc.ring_read(node, register)
    sc.barrier()

    # a core reset in every cycle of a ring write to a core register: the
    # frame comes back done or not ready, and TIMEOUT is back at 8
    for offset in range(0, 26):
        value = 16 + offset
        tenths = offset * 40 + (offset % 3) * 13
        sc.ring_frame(0, 1, 1, data=value, expect=value,
                      allowed=(STATUS_DONE, STATUS_NOT_READY), reset=RESET_CORE,
                      reset_tenths=tenths)
        sc.core_reset_model()
        sc.ring_wait_ready()
        sc.ring_read(0, 1)
    sc.barrier()

    # a ring reset in every cycle of a ring write to a core register: a
    # frame that comes back done has landed, a lost one may have, and the
    # next write works
    previous = 8
    for offset in range(0, 26):
        value = 32 + offset
        tenths = offset * 40 + (offset % 3) * 13
        written = sc.ring_frame(0, 1, 1, data=value, expect=value, allowed=(STATUS_DONE,),
                                may_lose=True, reset=RESET_RING, reset_tenths=tenths)
        sc.ring_wait(4)
        sc.ring_read(0, 1, expect=value, other=previous, either=True, cond=written)
        sc.ring_write(0, 1, value + 1)
        sc.ring_read(0, 1, expect=value + 1)
        previous = value + 1
    sc.barrier()

    # core reset, then a ring access to a core register in the first cycle:
    # it falls in the clearing time, so it is done and sticks
    registers_before_reset(sc, rng, False)
    sc.barrier()
    reset_traffic(sc, keys, rng, 30)
    sc.apply()
    sc.wait(20)
    sc.reset(RESET_CORE)
    sc.barrier()
    sc.ring_write(0, 1, 7)
    sc.ring_read(0, 1)
    sc.ring_wait_ready()
    sc.ring_write(0, 1, 8)
    after_core_reset()

    # both resets once more, with the other number of handshakes
    registers_before_reset(sc, rng, True)
    sc.barrier()
    reset_traffic(sc, keys, rng, 40)
    sc.apply()
    sc.wait(60)
    sc.reset(RESET_BOTH)
    sc.barrier()
    after_core_reset()
    sc.finish()
    return sc


# ==========================================================================
# duplicates: the DUPLICATES register of every slice
# ==========================================================================

# Clear sweep: window of the frames' falling ring edge after a rising core
# edge, and the first and last offset of the duplicate capsule after the
# barrier. The sweep fails if the cycle of the clear moves outside it.
SWEEP_WINDOW_PS = (500, 540)
SWEEP_FIRST = 15
SWEEP_LAST = 24

# Write forms of release 1.3 as write-data bits 0 and 16
CLEAR_FORMS = ((1, 0), (0, 1), (1, 1), (0, 0))

# Reset sweeps across a write to slice 0, in tenths of a nanosecond after
# the falling ring edge that sends the frame's first byte. The last byte
# goes out 5 ring cycles after it.
LAST_BYTE_TENTHS = 200
RING_CUT_TENTHS = range(120, 400, 7)
CORE_CUT_TENTHS = range(160, 400, 8)


class Duplicates:
    """Per slice, one live command with its completion in and its data still
    out, and one finished command whose tag entry remains: the first answers
    every capsule with DUP_CAPSULE, the second every completion with
    DUP_COMPLETION."""

    def __init__(self, sc, keys):
        self.sc = sc
        self.rng = sc.rng
        self.live = []
        self.done = []
        for slice_number in range(4):
            live = keys.take(slice_number)
            done = keys.take(slice_number)
            # the reorder entries of duplicate completions must not queue
            # behind the live command's own entry
            while done[0] == live[0]:
                done = keys.take(slice_number)
            self.live.append(live)
            self.done.append(done)
        self.open()

    def open(self):
        sc = self.sc
        for slice_number in range(4):
            live = self.live[slice_number]
            done = self.done[slice_number]
            sc.net(capsule_word(live[0], live[1], 1, 8))
            sc.net(capsule_word(done[0], done[1], 0, 0))
        sc.sync()
        for slice_number in range(4):
            sc.net(completion_for(self.live[slice_number], self.rng))
            sc.net(completion_for(self.done[slice_number], self.rng))
        sc.drain()

    def capsule_word(self, slice_number):
        live = self.live[slice_number]
        return capsule_word(live[0], live[1], 1, 8, self.rng.randrange(1 << 52))

    def completion_word(self, slice_number):
        return completion_for(self.done[slice_number], self.rng)

    def capsule(self, slice_number, **options):
        return self.sc.net(self.capsule_word(slice_number), **options)

    def completion(self, slice_number, **options):
        return self.sc.net(self.completion_word(slice_number), **options)

    def counts(self):
        return [self.sc.model.slices[s].duplicates() for s in range(4)]

    def read_all(self):
        for node in range(1, 5):
            self.sc.ring_read(node, REG_DUPLICATES)


def duplicate_statuses(sc, first):
    return [e["word"] >> 41 for e in sc.rsp[first:]]


def with_bits(value, bit_0, bit_16):
    return value & ~0x0001_0001 | bit_0 | bit_16 << 16


def clear_value(value, capsules, completions):
    """value with write-data bits 0 and 16 set to clear the given halves.

    A clear of both keeps bit 0 as drawn and copies it into bit 16.
    """
    if capsules and completions:
        return with_bits(value, value & 1, value & 1)
    return with_bits(value, int(capsules), int(completions))


def clear_sweep(sc, dup, value, halves=0):
    """Ten offsets of a capsule duplicate, with a completion duplicate one
    cycle later, across the cycle of an aligned access to slice 0; each
    offset once with a read and once with a clear (of value()) and a read."""
    pairs = []
    for offset in range(SWEEP_FIRST, SWEEP_LAST + 1):
        pair = []
        for clear in (False, True):
            start_item = len(sc.ring_items)
            sc.barrier()
            sc.ring_align(*SWEEP_WINDOW_PS)
            sc.barrier()
            dup.capsule(0, at=offset)
            dup.completion(0, at=offset + 1)
            if clear:
                data = value()
                sc.ring_frame(1, 1, REG_DUPLICATES, data=data, expect=data)
                sc.ring_wait(20)
            pair.append(len(sc.ring_items) - start_item)
            sc.ring_frame(1, 0, REG_DUPLICATES, expect=0x0001_0001, other=0, bounded=True)
            sc.drain()
            if not clear:
                sc.ring_read(1, REG_DUPLICATES)
            sc.ring_write(1, REG_DUPLICATES, 0)
            sc.barrier()
            pair.append(start_item)
        pairs.append(pair)
    first = pairs[0][1] + pairs[0][0]
    stride = pairs[1][1] - pairs[0][1]
    offset = pairs[0][3] + pairs[0][2] - first
    for number, pair in enumerate(pairs):
        assert pair[1] + pair[0] == first + number * stride
        assert pair[3] + pair[2] == first + number * stride + offset
        assert sc.ring_items[pair[1] + pair[0]]["op"] == R_FRAME
    sc.ring_sweep(first, stride, len(pairs), offset, halves)
    sc.barrier()


def build_duplicates():
    sc = Scenario("duplicates", seed=23)
    rng = sc.rng
    keys = Keys(rng)
    start(sc)
    no_timeouts(sc)

    # reset value
    for node in range(1, 5):
        sc.ring_read(node, REG_DUPLICATES)
    sc.barrier()
    dup = Duplicates(sc, keys)

    # reads in traffic
    for slices, rounds, reads in (((0, 1, 2, 3), 700, 4), ((1,), 1400, 10)):
        first = len(sc.rsp)
        low = dup.counts()
        sc.barrier()
        for number in range(rounds):
            for slice_number in slices:
                if number % 2 == 0:
                    dup.capsule(slice_number)
                else:
                    dup.completion(slice_number)
                if len(slices) > 1 and number % 8 == 3:
                    stranger = keys.take(slice_number)
                    live = dup.live[slice_number]
                    sc.net(completion_for(stranger, rng))
                    sc.host(segment_word(stranger[0], stranger[1], 0, 4))
                    sc.host(segment_word(live[0], live[1], 6, 2))
                    sc.net(segment_word(live[0], live[1], 0, 8))
                    keys.release(stranger)
        sc.apply()
        statuses = set(duplicate_statuses(sc, first))
        assert {DUP_CAPSULE, DUP_COMPLETION} <= statuses
        assert statuses <= {DUP_CAPSULE, DUP_COMPLETION, UNKNOWN, INVALID}
        high = dup.counts()
        sc.ring_wait(3)
        for _ in range(reads):
            for slice_number in slices:
                sc.ring_frame(slice_number + 1, 0, REG_DUPLICATES, expect=high[slice_number],
                              other=low[slice_number], bounded=True, pattern=(1, 1))
        sc.drain()
        dup.read_all()
        sc.barrier()

    # writes to the other registers
    for slice_number in range(4):
        for _ in range(slice_number + 1):
            dup.capsule(slice_number)
        for _ in range(2 * slice_number + 3):
            dup.completion(slice_number)
    sc.drain()
    for node in range(0, 5):
        for register in range(16):
            if node and register == REG_DUPLICATES:
                continue
            value = rng.randrange(1 << 32)
            if node == 0 and register == 1:
                value = LONG_TIMEOUT
            if node == 0 and register == 2:
                value = LONG_PERIOD
            sc.ring_write(node, register, value)
        dup.read_all()
    for node in (3, 1):
        sc.ring_write(node, REG_DUPLICATES, rng.randrange(1 << 32))
        dup.read_all()
    sc.barrier()

    # counting after a clear
    for slice_number in range(4):
        dup.completion(slice_number)
        dup.capsule(slice_number)
    sc.drain()
    dup.read_all()
    sc.barrier()

    # saturation of slice 3
    # The reorder buffer frees the slots of refused completions at one in
    # two cycles, so duplicate completions alternate with capsules.
    sc.ring_write(4, REG_DUPLICATES, 0)
    sc.barrier()
    sc.net_group([dup.capsule_word(3), dup.completion_word(3)], COUNT_LIMIT - 1)
    sc.apply()
    sc.ring_wait(20)
    for _ in range(8):
        sc.ring_frame(4, 0, REG_DUPLICATES, expect=dup.counts()[3], other=0, bounded=True,
                      pattern=(1, 1))
    sc.drain(limit=4 * COUNT_LIMIT)
    sc.ring_read(4, REG_DUPLICATES)
    sc.barrier()
    for kind in (dup.capsule, dup.completion):
        for extra in (1, 3):
            kind(3, repeat=extra)
            sc.drain()
            sc.ring_read(4, REG_DUPLICATES)
            sc.barrier()
    assert dup.counts()[3] == 0xFFFF_FFFF
    sc.net_group([dup.capsule_word(3), dup.completion_word(3)], 20)
    sc.drain()
    dup.read_all()
    sc.ring_write(4, REG_DUPLICATES, rng.randrange(1 << 32))
    sc.ring_read(4, REG_DUPLICATES)
    sc.barrier()
    dup.completion(3)
    sc.drain()
    sc.ring_read(4, REG_DUPLICATES)
    sc.barrier()

    # clear against count
    sc.ring_write(1, REG_DUPLICATES, 0)
    sc.barrier()
    clear_sweep(sc, dup, lambda: clear_value(rng.randrange(1 << 32), True, True))

    # ring reset in traffic
    sc.barrier()
    for number in range(600):
        slice_number = number % 4
        if number % 8 < 4:
            dup.capsule(slice_number)
        else:
            dup.completion(slice_number)
    sc.apply()
    sc.wait(200)
    sc.reset(RESET_RING, length_ps=60_000)
    sc.barrier()
    sc.ring_wait(4)
    sc.drain()
    dup.read_all()
    sc.barrier()

    # core reset with counts held
    assert all(dup.counts())
    sc.reset(RESET_CORE)
    sc.barrier()
    sc.wait_ready()
    sc.ring_wait_ready()
    sc.barrier()
    dup.read_all()
    sc.barrier()
    no_timeouts(sc)
    dup.open()
    dup.capsule(2)
    dup.completion(2)
    sc.drain()
    dup.read_all()
    sc.barrier()

    # write forms of release 1.3 on each slice, both counts non-zero
    for round_number in range(4):
        for slice_number in range(4):
            dup.capsule(slice_number, repeat=rng.randint(2, 5))
            dup.completion(slice_number, repeat=rng.randint(2, 5))
        sc.drain()
        dup.read_all()
        assert all(count & 0xFFFF and count >> 16 for count in dup.counts())
        for slice_number in range(4):
            form = CLEAR_FORMS[(slice_number + round_number) % 4]
            sc.ring_write(slice_number + 1, REG_DUPLICATES, with_bits(rng.randrange(1 << 32), *form))
            dup.read_all()
        sc.barrier()

    # clear of one half against a count of each half
    for halves in (1, 2):
        sc.ring_write(1, REG_DUPLICATES, 0)
        sc.barrier()
        clear_sweep(sc, dup, lambda: clear_value(rng.randrange(1 << 32), halves == 1,
                                                 halves == 2), halves)

    # ring reset across a clear of the capsule count of slice 0
    cut_reset_sweep(sc, dup, RESET_RING, RING_CUT_TENTHS)

    # ring reset after a clear
    # The handshake of each node holds one write, which the reset must not
    # repeat.
    sc.reset(RESET_RING)
    sc.barrier()
    sc.ring_wait(4)
    for round_number in range(2):
        for slice_number in range(4):
            form = CLEAR_FORMS[(slice_number + round_number) % 4]
            sc.ring_write(slice_number + 1, REG_DUPLICATES, with_bits(rng.randrange(1 << 32), *form))
        sc.barrier()
        for slice_number in range(4):
            dup.capsule(slice_number, repeat=rng.randint(2, 4))
            dup.completion(slice_number, repeat=rng.randint(2, 4))
        sc.drain()
        sc.reset(RESET_RING)
        sc.barrier()
        sc.ring_wait(4)
        dup.read_all()
        sc.barrier()
        sc.reset(RESET_RING)
        sc.barrier()
        sc.ring_wait(4)

    # core reset across a clear of the capsule count of slice 0
    cut_reset_sweep(sc, dup, RESET_CORE, CORE_CUT_TENTHS)
    sc.finish()
    return sc


def cut_reset_sweep(sc, dup, kind, offsets):
    """A clear of the capsule count of slice 0 with a reset at each offset
    after the start of its frame, and a read of every slice after it.

    A ring reset loses the frame. Before its last byte is sent the write
    has no effect, later it may take effect, so the read is either. A core
    reset clears every count, and the frame is answered done or not ready.
    """
    rng = sc.rng
    reads = []
    writes = []
    for tenths in offsets:
        for slice_number in range(4):
            dup.capsule(slice_number, repeat=rng.randint(2, 4))
            dup.completion(slice_number, repeat=rng.randint(2, 4))
        sc.drain()
        before = dup.counts()[0]
        assert before & 0xFFFF
        value = clear_value(rng.randrange(1 << 32), True, False)
        if kind == RESET_RING:
            write = sc.ring_frame(1, 1, REG_DUPLICATES, data=value, expect=value,
                                  may_lose=True, reset=RESET_RING, reset_tenths=tenths)
            writes.append(write)
            sc.ring_wait(4)
            if tenths < LAST_BYTE_TENTHS:
                reads.append(sc.ring_read(1, REG_DUPLICATES, expect=before, other=before))
            else:
                reads.append(sc.ring_read(1, REG_DUPLICATES, expect=before & 0xFFFF_0000,
                                          other=before, either=True, cond=write))
            for node in range(2, 5):
                sc.ring_read(node, REG_DUPLICATES)
            sc.ring_write(1, REG_DUPLICATES, 0)
            sc.barrier()
        else:
            writes.append(sc.ring_frame(1, 1, REG_DUPLICATES, data=value, expect=value,
                                        allowed=(STATUS_DONE, STATUS_NOT_READY), reset=RESET_CORE,
                                        reset_tenths=tenths))
            sc.core_reset_model()
            sc.ring_wait_ready()
            dup.read_all()
            sc.barrier()
            sc.wait_ready()
            sc.barrier()
            no_timeouts(sc)
            dup.open()
    if kind == RESET_RING:
        sc.ring_outcomes(reads[0], reads[1] - reads[0], len(reads))
        assert all(b - a == reads[1] - reads[0] for a, b in zip(reads, reads[1:]))
    else:
        sc.ring_outcomes(writes[0], writes[1] - writes[0], len(writes), by_status=True)
        assert all(b - a == writes[1] - writes[0] for a, b in zip(writes, writes[1:]))
    sc.barrier()


# ==========================================================================
# saturation: both DUPLICATES counts of two slices to their limit
# ==========================================================================


def build_saturation(name, seed, slices):
    sc = Scenario(name, seed=seed)
    rng = sc.rng
    keys = Keys(rng)
    start(sc)
    no_timeouts(sc)
    sc.barrier()
    dup = Duplicates(sc, keys)

    for slice_number in slices:
        node = slice_number + 1

        # counts to the limit, read during and after the traffic
        sc.ring_write(node, REG_DUPLICATES, 0)
        sc.barrier()
        sc.net_group([dup.capsule_word(slice_number), dup.completion_word(slice_number)],
                     COUNT_LIMIT - 1)
        sc.apply()
        sc.ring_wait(20)
        for _ in range(8):
            sc.ring_frame(node, 0, REG_DUPLICATES, expect=dup.counts()[slice_number], other=0,
                          bounded=True, pattern=(1, 1))
        sc.drain(limit=4 * COUNT_LIMIT)
        dup.read_all()
        sc.barrier()

        # past the limit
        for kind in (dup.capsule, dup.completion):
            for extra in (1, 3):
                kind(slice_number, repeat=extra)
                sc.drain()
                sc.ring_read(node, REG_DUPLICATES)
                sc.barrier()
        assert dup.counts()[slice_number] == 0xFFFF_FFFF
        sc.net_group([dup.capsule_word(slice_number), dup.completion_word(slice_number)], 20)
        sc.drain()
        dup.read_all()
        sc.barrier()

        # one half at a time from the limit
        for bit_0, bit_16 in ((1, 0), (0, 1)):
            sc.ring_write(node, REG_DUPLICATES, with_bits(rng.randrange(1 << 32), bit_0, bit_16))
            sc.ring_read(node, REG_DUPLICATES)
            sc.barrier()
            dup.capsule(slice_number)
            dup.completion(slice_number)
            sc.drain()
            dup.read_all()
            sc.barrier()
    sc.finish()
    return sc


# ==========================================================================
# random: a mix of every event kind
# ==========================================================================


def build_random(seed):
    sc = Scenario("random_%d" % seed, seed=100 + seed)
    rng = sc.rng
    keys = Keys(rng)
    start(sc)
    sc.configure(16, 64)
    timeout, period = effective_timer(*sc.timer)
    sc.arm_relaxed = True
    buckets = [equal_row_keys(rng, s, 10) for s in range(4)]

    def random_key(pool):
        roll = rng.random()
        if roll < 0.12:
            return rng.choice(rng.choice(buckets))
        if roll < 0.2 or not pool:
            return (rng.randrange(512), rng.randrange(65536))
        return rng.choice(pool)

    def segment_for(key, lengths):
        length = lengths.get(key, rng.randint(1, 100))
        roll = rng.random()
        if roll < 0.08:
            s = rng.randrange(length + 1)
            return segment_word(key[0], key[1], s, rng.randint(0, s))
        if roll < 0.14:
            s = rng.randrange(length + 1)
            return segment_word(key[0], key[1], s, rng.randint(length + 1, length + 9))
        s = rng.randrange(max(1, length))
        e = rng.randint(min(s + 1, length), length) if length else 0
        return segment_word(key[0], key[1], s, max(e, s + 1) if length else 1,
                            rng.randrange(1 << 37))

    rounds = 9
    for round_number in range(rounds):
        pool = []
        lengths = {}
        if round_number % 3 == 1:
            sc.cpl_ready(READY_RANDOM, rng.choice((20, 50, 80)))
        elif round_number % 3 == 2:
            sc.abort_ready(READY_RANDOM, rng.choice((20, 60)))
        else:
            sc.cpl_ready(READY_HIGH)
            sc.abort_ready(READY_HIGH)
        for phase_number in range(4):
            net_plan = []
            host_plan = []
            for _ in range(rng.randint(20, 45)):
                roll = rng.random()
                if roll < 0.32 or len(pool) < 4:
                    key = random_key(pool) if rng.random() < 0.25 else keys.take()
                    length = rng.choice((0, rng.randint(1, 8), rng.randint(1, 300)))
                    lengths[key] = length
                    if key not in pool:
                        pool.append(key)
                    net_plan.append(capsule_word(key[0], key[1], rng.randrange(2), length,
                                                 rng.randrange(1 << 52)))
                elif roll < 0.62:
                    key = random_key(pool)
                    net_plan.append(segment_for(key, lengths))
                elif roll < 0.9:
                    key = random_key(pool)
                    dw0, sqhd, status = cpl_fields(rng)
                    net_plan.append(completion_word(key[0], key[1], dw0, sqhd, status,
                                                    rng.randrange(64)))
                else:
                    key = random_key(pool)
                    net_plan.append(reserved_word(key[0], key[1], rng.randrange(1 << 69)))
            for _ in range(rng.randint(20, 45)):
                key = random_key(pool)
                roll = rng.random()
                if roll < 0.9:
                    host_plan.append(segment_for(key, lengths))
                elif roll < 0.95:
                    host_plan.append(capsule_word(key[0], key[1], 1, 4))
                else:
                    host_plan.append(reserved_word(key[0], key[1], rng.randrange(1 << 69)))
            # close what is open at the end of a round, except in the rounds
            # that end with timeouts
            if phase_number == 3 and round_number % 3 != 2:
                net_plan = []
                host_plan = []
                for context in sc.model.live_commands():
                    key = (context.queue, context.cid)
                    word = segment_word(key[0], key[1], 0, context.length)
                    if context.length:
                        (host_plan if context.read else net_plan).append(word)
                    if not context.completed:
                        net_plan.append(completion_for(key, rng))
            if phase_number != 3:
                rng.shuffle(net_plan)
            add_checked_phase(sc, net_plan, host_plan)
        if round_number % 3 == 2:
            sc.expire()
            sc.drain(limit=(timeout + 3) * period + 2000)
        assert not sc.model.live_commands()
        sc.ring_read(rng.randint(1, 4), 1)
        sc.ring_read(0, 4)
        sc.barrier()
    sc.finish()
    return sc


def add_checked_phase(sc, net_plan, host_plan):
    """Add one phase, leaving out events whose outcome depends on the order."""
    net_plan = list(net_plan)
    host_plan = list(host_plan)
    sc.apply()
    while True:
        probe_net = len(sc.net_items)
        probe_host = len(sc.host_items)
        saved = (list(sc.net_items), list(sc.host_items), list(sc.rsp), list(sc.cpl),
                 list(sc.aborts), sc.model.clone(), list(sc.pending))
        for word in net_plan:
            sc.net(word)
        for word in host_plan:
            sc.host(word)
        # interleave the pending list so that the recorded order mixes both
        sc.pending.sort(key=lambda e: (e[1] - (probe_net if e[0] == NET else probe_host))
                        / max(1, len(net_plan) if e[0] == NET else len(host_plan)))
        try:
            sc.apply()
        except OrderError as error:
            (sc.net_items, sc.host_items, sc.rsp, sc.cpl, sc.aborts, sc.model,
             sc.pending) = saved
            if error.event is None:
                if host_plan:
                    host_plan.pop()
                else:
                    net_plan.pop()
            elif error.event[0] == HOST:
                del host_plan[error.event[1] - probe_host]
            else:
                del net_plan[error.event[1] - probe_net]
            continue
        break
    sc.drain(limit=4000)


# ==========================================================================
# stale_latency: lone completions while finished commands' rows come round
# ==========================================================================

LATENCY_CYCLES = 11
STALE_COMMANDS = 200
LONE_COMMANDS = 64


def build_stale_latency():
    sc = Scenario("stale_latency", seed=37)
    rng = sc.rng
    keys = Keys(rng)
    for slice_number in range(4):
        if slice_number:
            sc.reset(RESET_CORE)
        start(sc)

        # finished commands in the rows of the first two or three ticks
        for _ in range(STALE_COMMANDS):
            key = keys.take(slice_number)
            sc.net(capsule_word(key[0], key[1], 0, 0))
            sc.net(completion_for(key, rng))

        # The lone commands run on past the eighth tick after the burst, when
        # its rows are read again.  The first waits until the burst's entries
        # have left.
        lone = []
        gap = 50
        for local_queue in rng.sample(range(LOCAL_QUEUES), LONE_COMMANDS):
            key = keys.take(queue=local_queue * 4 + slice_number)
            delay = rng.randint(0, 30)
            sc.net(capsule_word(key[0], key[1], 0, 0), gap=gap)
            lone.append(sc.net(completion_for(key, rng), gap=delay))
            gap = rng.randint(44, 52) - delay
        sc.drain()
        for index in lone:
            mark_latency(sc, index)
    sc.ctrl(C_LATENCY, LATENCY_CYCLES)
    sc.finish()
    return sc


# ==========================================================================
# stale_rate: both streams full over the slices at two timer settings
# ==========================================================================

RATE_SETTINGS = ((2, 4000), (8, 2000))
RATE_WARMUP = 1000
RATE_WINDOW = 40000
RATE_MARGIN = 600
RATE_BOUND = 990
RATE_LEAD = 128
RATE_BACKLOG = 24
RATE_DRIFT = 512


def rate_lane(keys, rng, slice_number, slots):
    """Network and host events of one slice for slots positions of its lane.

    The lane takes every fourth position of each stream.  A write sends its
    capsule, two segments and its completion on the network, a read its
    capsule and completion there and eight segments on the host, so that
    three writes to two reads fill both lanes.  A host segment goes at least
    RATE_LEAD lane positions after its capsule, and a read's completion two
    positions after its last segment.  None stands for an empty position,
    which only the tail may hold.
    """
    net = []
    host = []
    follow = deque()
    completions = deque()
    segments = deque()
    supplied = 0
    position = 0
    while position < slots or follow or completions or segments:
        # network position
        event = None
        if completions and completions[0][0] <= position:
            event = completions.popleft()[1]
        elif follow:
            event = follow.popleft()
        elif position < slots:
            key = keys.take(slice_number)
            if supplied < position + RATE_BACKLOG:
                length = rng.randint(8, 64)
                event = {"word": capsule_word(key[0], key[1], 1, length), "dep": None}
                completion = {"word": completion_for(key, rng, junk=False), "dep": None}
                plan = shuffled_plan(split(length, 8, rng), rng)
                for number, (first, end) in enumerate(plan):
                    segments.append((position + RATE_LEAD, {
                        "word": segment_word(key[0], key[1], first, end),
                        "dep": event, "then": completion if number == 7 else None}))
                supplied += 8
            else:
                length = rng.randint(2, 64)
                cut = rng.randint(1, length - 1)
                event = {"word": capsule_word(key[0], key[1], 0, length), "dep": None}
                pieces = [(0, cut), (cut, length)]
                rng.shuffle(pieces)
                for first, end in pieces:
                    follow.append({"word": segment_word(key[0], key[1], first, end),
                                   "dep": None})
                follow.append({"word": completion_for(key, rng, junk=False), "dep": None})
        net.append(event)

        # host position
        event = None
        if position >= RATE_LEAD and segments and segments[0][0] <= position:
            event = segments.popleft()[1]
            if event["then"] is not None:
                completions.append((position + 2, event["then"]))
        assert event is not None or position < RATE_LEAD or position >= slots, \
            "stale_rate: the host lane of slice %d runs dry" % slice_number
        host.append(event)
        position += 1
    return net, host


def rate_traffic(sc, keys, rng, positions):
    """Both streams full for positions cycles, each event to the next slice."""
    slots = (positions + 3) // 4
    lanes = [rate_lane(keys, rng, slice_number, slots) for slice_number in range(4)]
    merged = []
    for slice_number, (net, host) in enumerate(lanes):
        for stream, lane in ((NET, net), (HOST, host)):
            for position, event in enumerate(lane):
                if event is not None:
                    merged.append((4 * position + slice_number, stream, event))
    merged.sort(key=lambda m: (m[0], m[1]))
    last = {NET: -1, HOST: -1}
    for position, stream, event in merged:
        gap = position - last[stream] - 1
        last[stream] = position
        dep = None if event["dep"] is None else event["dep"]["item"]
        if stream == NET:
            event["item"] = sc.net(event["word"], gap=gap)
        else:
            event["item"] = sc.host(event["word"], gap=gap, dep=dep)


def build_stale_rate():
    sc = Scenario("stale_rate", seed=41)
    rng = sc.rng
    keys = Keys(rng)
    sc.check_orders = 3
    sc.drift = RATE_DRIFT
    start(sc)
    for timeout, period in RATE_SETTINGS:
        sc.configure(timeout, period)
        rate_traffic(sc, keys, rng, RATE_WARMUP + RATE_WINDOW + RATE_MARGIN)
        sc.wait(RATE_WARMUP)
        sc.ctrl(C_RATE, 1)
        sc.wait(RATE_WINDOW)
        sc.ctrl(C_RATE, (period << 34) | (timeout << 28) | (RATE_BOUND << 18)
                | (RATE_WINDOW << 2))
        sc.drain(limit=8000)
        assert not sc.rsp and not sc.aborts and not sc.model.live_commands()
    sc.finish()
    return sc


# ==========================================================================
# abort_bound: aborts of commands armed at the edges of a tick
# ==========================================================================

BOUND_SETTINGS = ((2, 32), (63, 32), (2, 256), (63, 256))
BOUND_SYNC = 4
BOUND_LEAD = 30
BOUND_MARKER = 239
BOUND_FIRST = 240
BOUND_WINDOW = range(-8, 0)
BOUND_AT_LIMIT = 2048


def rotate_free(sc, keys, rng, heads):
    """Open and finish commands until each slice hands out heads[s] next."""
    sc.apply()
    counts = [list(sc.model.slices[s].free).index(heads[s]) for s in range(4)]
    for number in range(max(counts)):
        for slice_number in range(4):
            if number < counts[slice_number]:
                key = keys.take(slice_number)
                sc.net(capsule_word(key[0], key[1], 0, 0))
                sc.net(completion_for(key, rng))
    sc.apply()
    for slice_number in range(4):
        assert sc.model.slices[slice_number].free[0] == heads[slice_number]


def build_abort_bound():
    sc = Scenario("abort_bound", seed=43)
    rng = sc.rng
    keys = Keys(rng)
    start(sc)
    for index, (timeout, period) in enumerate(BOUND_SETTINGS):
        sc.configure(timeout, period)

        # Every command below takes a context of 240 and up, in the last
        # group that the scanner reads. The marker's abort gives the tick.
        lone_slice = index % 4
        heads = [BOUND_FIRST] * 4
        heads[lone_slice] = BOUND_MARKER
        rotate_free(sc, keys, rng, heads)
        marker = keys.take(lone_slice)
        sc.net(capsule_word(marker[0], marker[1], 0, 4))
        sc.expire([marker])
        sc.tick_sync(BOUND_SYNC, limit=(timeout + 2) * period + 2000)

        def tick_start(k):
            return k * period - BOUND_LEAD

        # A helper finishes ten cycles before the tick in which the row of
        # its slice is read for an abort. Its release then clears its own
        # row in the first cycles of that tick, and the scanner waits one
        # cycle for the memory. It is left out where the list cannot reach.
        def helper(slice_number, tick):
            if tick_start(tick) - 10 >= BOUND_AT_LIMIT:
                return
            key = keys.take(slice_number)
            schedule.append((tick_start(tick - 2) + period // 2,
                             capsule_word(key[0], key[1], 0, 0)))
            schedule.append((tick_start(tick) - 10, completion_for(key, rng)))

        # one command armed five cycles before the start of tick 2, with
        # no other abort until its own
        schedule = []
        helper(lone_slice, 2 + timeout)
        key = keys.take(lone_slice)
        schedule.append((tick_start(2) - 5, capsule_word(key[0], key[1], 0, 4)))

        # slice s arms eight commands across the start of tick 4 + s
        for slice_number in range(4):
            tick = 4 + slice_number
            helper(slice_number, tick + timeout)
            for offset in BOUND_WINDOW:
                key = keys.take(slice_number)
                schedule.append((tick_start(tick) + offset, capsule_word(key[0], key[1], 0, 4)))

        # all four slices across the start of tick 8
        for offset in range(-7, 1):
            key = keys.take(offset % 4)
            schedule.append((tick_start(8) + offset, capsule_word(key[0], key[1], 0, 4)))

        schedule.sort(key=lambda entry: entry[0])
        times = [when for when, _ in schedule]
        assert times[0] >= 0 and times[-1] < BOUND_AT_LIMIT and len(set(times)) == len(times)
        for when, word in schedule:
            sc.net(word, at=when)
        sc.sync()
        sc.expire()
        sc.drain(limit=(timeout + 2) * period + 2000)
    sc.finish()
    return sc

# ==========================================================================
# stale_abort: finished commands in the row of a late abort
# ==========================================================================

STALE_ABORT_SETTINGS = ((63, 32, 2, 4, 0), (63, 256, 4, 8, 24))
STALE_ABORT_LONE = 255


def build_stale_abort():
    sc = Scenario("stale_abort", seed=47)
    rng = sc.rng
    keys = Keys(rng)
    start(sc)
    for index, (timeout, period, buffered, queued, dropped) in enumerate(STALE_ABORT_SETTINGS):
        sc.configure(timeout, period)

        # The lone command takes context 255 of its slice, so that every
        # other bit of its row is read before its own. The marker is in the
        # next slice.
        lone_slice = index % 4
        marker_slice = (lone_slice + 1) % 4
        heads = [BOUND_FIRST] * 4
        heads[lone_slice] = STALE_ABORT_LONE
        heads[marker_slice] = BOUND_MARKER
        rotate_free(sc, keys, rng, heads)
        marker = keys.take(marker_slice)
        sc.net(capsule_word(marker[0], marker[1], 0, 4))
        sc.expire([marker])
        sc.tick_sync(BOUND_SYNC, limit=(timeout + 2) * period + 2000)

        def tick_start(k):
            return k * period - BOUND_LEAD

        # Lone command five cycles before the start of tick 2, then commands
        # of the same row and slice. Some finish while their arm is still
        # buffered, the others after the merge of tick 3, first two cycles
        # apart and then one per cycle, so that the release queue fills and
        # drops the last releases.
        schedule = []
        lone = keys.take(lone_slice)
        schedule.append((tick_start(2) - 5, capsule_word(lone[0], lone[1], 0, 4)))
        when = tick_start(2) - 4
        early = [keys.take(lone_slice) for _ in range(buffered)]
        late = [keys.take(lone_slice) for _ in range(queued + dropped)]
        for key in early:
            schedule.append((when, capsule_word(key[0], key[1], 0, 0)))
            schedule.append((when + 1, completion_for(key, rng)))
            when += 2
        for key in late:
            schedule.append((when, capsule_word(key[0], key[1], 0, 0)))
            when += 1
        assert when < tick_start(3) - 8
        when = tick_start(3) + 8
        for number, key in enumerate(late):
            schedule.append((when, completion_for(key, rng)))
            when += 2 if number < queued else 1
        for time, word in schedule:
            sc.net(word, at=time)

        # The contexts of the early and queued commands are armed again
        # before the row comes round, those of the dropped releases are not
        sc.apply()
        free = list(sc.model.slices[lone_slice].free)
        heads = [sc.model.slices[s].free[0] for s in range(4)]
        heads[lone_slice] = free[-len(early + late)]
        rotate_free(sc, keys, rng, heads)
        for _ in range(buffered + queued):
            key = keys.take(lone_slice)
            sc.net(capsule_word(key[0], key[1], 0, 4))

        # helper whose release holds the memory when the lone row is read
        if tick_start(2 + timeout) - 10 < BOUND_AT_LIMIT:
            key = keys.take(lone_slice)
            sc.net(capsule_word(key[0], key[1], 0, 0), at=tick_start(timeout) + period // 2)
            sc.net(completion_for(key, rng), at=tick_start(2 + timeout) - 10)
        sc.sync()
        sc.expire()
        sc.drain(limit=(timeout + 2) * period + 2000)
    sc.finish()
    return sc

# ==========================================================================
# stale_burst: a burst of releases, its contexts armed again before the rows
# ==========================================================================

BURST_COMMANDS = 200
BURST_FILL = 56
BURST_LONE = 48
BURST_SPACING = 20
BURST_SHORT = ((63, 32), 160, 24, 25)


def build_stale_burst():
    sc = Scenario("stale_burst", seed=53)
    rng = sc.rng
    keys = Keys(rng)
    lone = []
    for slice_number in range(4):
        if slice_number:
            sc.reset(RESET_CORE)
        start(sc)

        # Contexts 0 to 199 armed in one or two ticks at TIMEOUT 8 and
        # TICK_PERIOD 256, and finished one per cycle once the next tick has
        # merged their arms into the rows
        burst = [keys.take(slice_number) for _ in range(BURST_COMMANDS)]
        for key in burst:
            sc.net(capsule_word(key[0], key[1], 0, 0))
        gap = 330
        for key in burst:
            sc.net(completion_for(key, rng), gap=gap)
            gap = 0

        # Contexts 200 to 255 open and finish, so that the free list hands
        # out 0 to 199 next, and those are armed again with no completion
        for _ in range(BURST_FILL):
            key = keys.take(slice_number)
            sc.net(capsule_word(key[0], key[1], 0, 0))
            sc.net(completion_for(key, rng))
        for _ in range(BURST_COMMANDS):
            key = keys.take(slice_number)
            sc.net(capsule_word(key[0], key[1], 0, 0))

        # Lone completions, about 20 cycles apart, over the ticks in which
        # the burst's rows are read again
        local_queues = rng.sample(range(LOCAL_QUEUES), BURST_LONE)
        commands = [keys.take(queue=local_queue * 4 + slice_number) for local_queue in local_queues]
        for key in commands:
            sc.net(capsule_word(key[0], key[1], 0, 0))
        gap = 560
        for key in commands:
            lone.append(sc.net(completion_for(key, rng), gap=gap))
            gap = BURST_SPACING - 1
        sc.expire()
        sc.drain(limit=4000)

    # Commands that finish within the tick of their arm at TIMEOUT 63 and
    # TICK_PERIOD 32, whose contexts stay free until their rows come round
    # 2,016 cycles later, with lone completions over those ticks
    (timeout, period), count, lone_count, spacing = BURST_SHORT
    sc.reset(RESET_CORE)
    start(sc)
    sc.configure(timeout, period)
    slice_number = 0
    for _ in range(count):
        key = keys.take(slice_number)
        sc.net(capsule_word(key[0], key[1], 0, 0))
        sc.net(completion_for(key, rng))
    sc.drain()
    sc.barrier()
    sc.wait(timeout * period - 2 * count - 100)
    sc.barrier()
    local_queues = rng.sample(range(LOCAL_QUEUES), lone_count)
    for local_queue in local_queues:
        key = keys.take(queue=local_queue * 4 + slice_number)
        sc.net(capsule_word(key[0], key[1], 0, 0))
        lone.append(sc.net(completion_for(key, rng), gap=spacing - 1))
    sc.drain()

    for index in lone:
        mark_latency(sc, index)
    sc.ctrl(C_LATENCY, LATENCY_CYCLES)
    sc.finish()
    return sc

# ==========================================================================
# stale_edges: releases at the edges of a tick
# ==========================================================================

EDGE_TIMER = (2, 256)
EDGE_BURST = 8
EDGE_RUN = 24


def build_stale_edges():
    sc = Scenario("stale_edges", seed=59)
    rng = sc.rng
    keys = Keys(rng)
    start(sc)
    timeout, period = EDGE_TIMER
    sc.configure(timeout, period)
    lone = []
    for lone_slice in range(4):
        # The burst takes contexts 240 to 255 of the lone slice, in the last
        # group that the scanner reads. The marker's abort gives the tick.
        marker_slice = (lone_slice + 1) % 4
        heads = [BOUND_FIRST] * 4
        heads[marker_slice] = BOUND_MARKER
        rotate_free(sc, keys, rng, heads)
        marker = keys.take(marker_slice)
        sc.net(capsule_word(marker[0], marker[1], 0, 4))
        sc.expire([marker])
        sc.tick_sync(BOUND_SYNC, limit=(timeout + 2) * period + 2000)

        def tick_start(k):
            return k * period - BOUND_LEAD

        # Eight commands armed in tick 1 finish in tick 2 after the merge,
        # so that their row is the one after the scanned row; eight armed
        # in tick 2 finish in tick 4, the tick of their own row, before the
        # scanner reaches their group
        schedule = []
        for number in range(EDGE_BURST):
            key = keys.take(lone_slice)
            schedule.append((tick_start(1) + 20 + number, capsule_word(key[0], key[1], 0, 0)))
            schedule.append((tick_start(2) + 40 + number, completion_for(key, rng)))
        for number in range(EDGE_BURST):
            key = keys.take(lone_slice)
            schedule.append((tick_start(2) + 100 + number, capsule_word(key[0], key[1], 0, 0)))
            schedule.append((tick_start(4) - 6 + number, completion_for(key, rng)))

        # A run of completions, one per cycle, over the scan of ticks 3 and 4
        for tick in (3, 4):
            local_queues = rng.sample(range(LOCAL_QUEUES), EDGE_RUN)
            for number, local_queue in enumerate(local_queues):
                key = keys.take(queue=local_queue * 4 + lone_slice)
                schedule.append((tick_start(tick - 1) + 140 + number,
                                 capsule_word(key[0], key[1], 0, 0)))
                schedule.append((tick_start(tick) + 8 + number, completion_for(key, rng)))
                lone.append(len(schedule) - 1)

        schedule_order = sorted(range(len(schedule)), key=lambda index: schedule[index][0])
        times = [schedule[index][0] for index in schedule_order]
        assert times[0] >= 0 and times[-1] < BOUND_AT_LIMIT and len(set(times)) == len(times)
        items = {}
        for index in schedule_order:
            items[index] = sc.net(schedule[index][1], at=schedule[index][0])
        lone[-2 * EDGE_RUN:] = [items[index] for index in lone[-2 * EDGE_RUN:]]
        sc.sync()
        sc.drain(limit=(timeout + 2) * period + 2000)
    for index in lone:
        mark_latency(sc, index)
    sc.ctrl(C_LATENCY, LATENCY_CYCLES)
    sc.finish()
    return sc

# ==========================================================================
# Driver
# ==========================================================================

BUILDERS = [
    ("workload", build_workload),
    ("latency", build_latency),
    ("resets", build_resets),
    ("tags", build_tags),
    ("segments", build_segments),
    ("completions", build_completions),
    ("timeouts", build_timeouts),
    ("ring", build_ring),
    ("contention", build_contention),
    ("random_1", lambda: build_random(1)),
    ("random_2", lambda: build_random(2)),
    ("duplicates", build_duplicates),
    ("saturation_1", lambda: build_saturation("saturation_1", 29, (0, 1))),
    ("saturation_2", lambda: build_saturation("saturation_2", 31, (2, 3))),
    ("stale_latency", build_stale_latency),
    ("stale_rate", build_stale_rate),
    ("abort_bound", build_abort_bound),
    ("stale_abort", build_stale_abort),
    ("stale_burst", build_stale_burst),
    ("stale_edges", build_stale_edges),
]


def generate(out_dir, only=None):
    for name, builder in BUILDERS:
        if only and name not in only:
            continue
        scenario = builder()
        scenario.finish() if scenario.ctrl_items[-1][0] != 0 else None
        scenario.write(os.path.join(out_dir, name))
        print(scenario.summary())


def compare(generated, committed):
    different = []
    for name, _ in BUILDERS:
        for file_name in ("net.hex", "host.hex", "ctrl.hex", "ring.hex", "rsp.hex", "cpl.hex",
                          "abort.hex"):
            new = os.path.join(generated, name, file_name)
            old = os.path.join(committed, name, file_name)
            if not (os.path.exists(new) and os.path.exists(old)
                    and filecmp.cmp(new, old, shallow=False)):
                different.append(os.path.join(name, file_name))
    return different


def report(generated, committed):
    different = compare(generated, committed)
    for path in different:
        print("differs from %s: %s" % (committed, path))
    print("cases-check: %d case folders, %d files differ" % (len(BUILDERS), len(different)))
    return 1 if different else 0


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("--check", metavar="DIR",
                        help="write into DIR and compare with the committed cases")
    parser.add_argument("--compare", metavar="DIR",
                        help="compare the cases already written into DIR")
    parser.add_argument("--against", metavar="DIR", default=os.path.join(root, "tests", "cases"),
                        help="committed cases to compare with")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--names", action="store_true", help="list the case folders")
    args = parser.parse_args()
    if args.names:
        print(" ".join(name for name, _ in BUILDERS))
        return 0
    if args.compare:
        return report(args.compare, args.against)
    if args.check:
        generate(args.check, args.only)
        return report(args.check, args.against)
    generate(args.out, args.only)
    return 0


if __name__ == "__main__":
    sys.exit(main())
