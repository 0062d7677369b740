#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tme_model import (  # noqa: E402
    CLS_EAGER, CLS_FIRST, CLS_PULLED, CLS_RESERVED, COUNTERS, FREE_WINDOW, OVERFLOW_DEPTH, PACKET_BYTES,
    QUEUE_LOOKUP_CYCLES, Engine, Trace, encode_header, encode_post, key_in_bucket, parse_int)

# VECTOR SETS
# Writes two sets into tb/vectors/: "directed" (the rule cases in sequence,
# headers 1 to 32 cycles after pulls from full unexpected buckets, a core
# reset, the first header after it) and "random" (senders and a host with
# losses, retries, duplicates, bad ends; seeded). Outputs are taken to be
# always ready, and the model takes every decision 4 cycles after its header
# (no hold of REQ-MT-09). No operation is placed where the specification
# leaves the outcome free, and none that the model refuses (two transfers of
# one port in a cycle, a posted receive offered while the skid buffer is full,
# REQ-PI-01), so every expected value is exact.

# VECTOR FILES
# File layout, one $readmemh word per line, first line a comment:
#   SET_count.hex    entries of hdr, post, pl, ctrl, dec, dma, ack, restart, pull
#   SET_hdr.hex      {cycle[31:0], header[255:0]}
#   SET_post.hex     {cycle[31:0], descriptor[127:0]}
#   SET_pl.hex       {cycle[31:0], 2'b0, err, last, keep[31:0], data[255:0]}
#   SET_ctrl.hex     {cycle[31:0], length[31:0]}: core_rst_n low from cycle for length
#   SET_dec.hex      {3'b0, drop}, in header order
#   SET_dma.hex      {3'b0, tlast, tuser[63:0], tkeep[31:0], tdata[255:0]}
#   SET_ack.hex, SET_restart.hex, SET_pull.hex    response words, in order
#   SET_counters.hex the 16 counters at the end, index order
#   SET_setup.hex    posted ways, then the hash seed
# A cycle is the first cycle of the offer; the bench holds an offer until its
# port accepts it and offers one transfer a cycle per port.

RESET_CYCLES = 8
PULL_WINDOW = QUEUE_LOOKUP_CYCLES * OVERFLOW_DEPTH
QUIET_CYCLES = 40
SIZE_LIMIT = 512 * 1024


# COMMON

def run(trace):
    engine = Engine(pt_ways=trace.pt_ways, hash_seed=trace.hash_seed)
    result = engine.run(trace.events)
    return engine, result


def tag_in(bucket, index, src):
    return key_in_bucket(bucket, src, 0x200 + index)


# DIRECTED

def directed():
    trace = Trace()
    src = 0x0D0E
    base = 0x0000_2000_0000
    cycle = 10

    def later(step=30):
        nonlocal cycle
        cycle = max(cycle, trace.payload_free) + step
        return cycle

    def header(tag, msg, gen, cls, psn, length, mlen, step=30, **extra):
        return trace.header(later(step), src, tag, msg, gen, cls, psn, length, mlen, **extra)

    def post(tag, addr):
        trace.post(later(), src, tag, addr)

    # eager hit, continuation, chunks (REQ-MT-02, REQ-ST-02, REQ-DM-01)
    tag = tag_in(1, 0, src)
    post(tag, base)
    header(tag, 1, 1, CLS_FIRST, 0, 300, 4096 + 300)
    header(tag, 1, 1, CLS_EAGER, 1, 300, 4096 + 300)

    # miss, restart, late originals, pull (REQ-MT-03, REQ-MT-05, REQ-RS-04)
    tag = tag_in(2, 0, src)
    header(tag, 2, 3, CLS_FIRST, 0, 200, 200)
    header(tag, 2, 3, CLS_EAGER, 0, 200, 200)
    post(tag, base + 0x100000)
    header(tag, 2, 3, CLS_FIRST, 0, 200, 200)
    header(tag, 2, 3, CLS_PULLED, 0, 200, 200)

    # lookup and store in one cycle (REQ-MT-08)
    tag = tag_in(3, 0, src)
    at = later()
    trace.post(at, src, tag, base + 0x200000)
    trace.header(at, src, tag, 3, 1, CLS_FIRST, 0, 64, 64)
    header(tag, 3, 1, CLS_PULLED, 0, 64, 64)

    # full unexpected bucket (REQ-MT-04, REQ-MT-07, REQ-RS-06)
    header(tag_in(4, 0, src), 4, 1, CLS_FIRST, 0, 32, 32)
    header(tag_in(4, 1, src), 5, 1, CLS_FIRST, 0, 32, 32)
    tag = tag_in(4, 2, src)
    header(tag, 6, 1, CLS_FIRST, 0, 32, 32)
    header(tag, 6, 1, CLS_FIRST, 0, 32, 32)
    post(tag, base + 0x300000)
    header(tag, 6, 2, CLS_FIRST, 0, 32, 32)

    # waiting receive, store recheck, posting order (REQ-MT-06, DR-05); every way of the bucket is filled
    for index in range(trace.pt_ways):
        post(tag_in(5, index, src), base + 0x400000 + index * 0x10000)
    tag = tag_in(5, 9, src)
    post(tag, base + 0x480000)
    post(tag, base + 0x490000)
    header(tag, 7, 1, CLS_FIRST, 0, 96, 96)
    header(tag, 7, 1, CLS_PULLED, 0, 96, 96)
    header(tag_in(5, 0, src), 8, 1, CLS_FIRST, 0, 96, 96)
    header(tag, 9, 1, CLS_FIRST, 0, 96, 96)

    # window, duplicates, done and a lost ACK (REQ-RS-03, REQ-RS-05, REQ-RS-09)
    tag = tag_in(6, 0, src)
    mlen = 40 * PACKET_BYTES
    post(tag, base + 0x500000)
    header(tag, 10, 1, CLS_FIRST, 0, 32, mlen)
    header(tag, 10, 1, CLS_EAGER, 2, 32, mlen)
    header(tag, 10, 1, CLS_EAGER, 2, 32, mlen)
    header(tag, 10, 1, CLS_EAGER, 33, 32, mlen)
    header(tag, 10, 1, CLS_EAGER, 1, 32, mlen)
    header(tag, 10, 1, CLS_EAGER, 34, 32, mlen)
    header(tag, 10, 1, CLS_EAGER, 0, 32, mlen)
    tag = tag_in(6, 1, src)
    post(tag, base + 0x600000)
    header(tag, 11, 1, CLS_FIRST, 0, 50, 50)
    header(tag, 11, 1, CLS_FIRST, 0, 50, 50)
    header(tag, 11, 2, CLS_EAGER, 0, 50, 50)

    # bad ends and the retransmission (REQ-RS-08, REQ-RS-11, REQ-ST-04, DR-06)
    tag = tag_in(7, 0, src)
    post(tag, base + 0x700000)
    header(tag, 12, 1, CLS_FIRST, 0, 4096, 4096, beats=64, err=True)
    header(tag, 12, 1, CLS_FIRST, 0, 4096, 4096)
    tag = tag_in(7, 1, src)
    post(tag, base + 0x800000)
    header(tag, 13, 1, CLS_FIRST, 0, 16 * 32, 16 * 32, err=True)
    header(tag, 13, 1, CLS_FIRST, 0, 16 * 32, 16 * 32, beats=12)
    header(tag, 13, 1, CLS_FIRST, 0, 16 * 32, 16 * 32)

    # forward, drop, forward back to back (DR-02, REQ-ST-01, REQ-ST-05)
    for index in range(12):
        if index % 3 != 2:
            trace.post(later(2), src, tag_in(100 + index, 0, src), base + 0x900000 + index * 0x1000)
    at = later()
    for index in range(12):
        trace.header(at + index, src, tag_in(100 + index, 0, src), 20 + index, 1, CLS_FIRST, 0, 32, 32)
    for beats in (2, 8):
        at = later()
        trace.post(at, src, tag_in(9, beats, src), base + 0xA00000 + beats * 0x1000)
        trace.post(at + 1, src, tag_in(9, beats + 1, src), base + 0xB00000 + beats * 0x1000)
        for offset, key in enumerate((beats, beats + 16, beats + 1)):
            trace.header(at + 20 + offset, src, tag_in(9, key, src), 40 + key, 1, CLS_FIRST, 0, beats * 32, beats * 32)

    # protocol errors and out-of-state (REQ-HI-04, REQ-RS-02, REQ-RS-07)
    header(tag_in(10, 0, src), 70, 1, CLS_RESERVED, 0, 32, 32)
    header(tag_in(10, 0, src), 70, 1, CLS_FIRST, 0, 0, 32)
    header(tag_in(10, 0, src), 70, 1, CLS_FIRST, 1, 32, 4096)
    header(tag_in(10, 0, src), 71, 1, CLS_EAGER, 1, 32, 8192)
    header(tag_in(1, 0, src), 1, 2, CLS_EAGER, 1, 32, 8192)

    # pulls in acceptance order (REQ-MT-01, REQ-MT-04, REQ-MT-06, REQ-MT-09, REQ-RS-04)
    cycle = acceptance_order_pulls(trace, src, later(), base + 0x1000000)

    # core reset during placement, then the first header after it (DR-08)
    tag = tag_in(11, 0, src)
    post(tag, base + 0xC00000)
    header(tag, 80, 1, CLS_FIRST, 0, 1000, 3 * 4096)
    at = later(QUIET_CYCLES)
    trace.reset(at)
    trace.events[-1]["length"] = RESET_CYCLES
    cycle = at + RESET_CYCLES
    trace.payload_free = cycle
    trace.header(cycle, src, tag, 80, 1, CLS_EAGER, 1, 64, 3 * 4096)
    post(tag, base + 0xD00000)
    header(tag, 81, 1, CLS_FIRST, 0, 64, 64)
    return trace


# PULLS IN ACCEPTANCE ORDER

def acceptance_order_pulls(trace, src, cycle, base):
    """Headers 1 to 32 cycles after a pull from a full unexpected bucket; returns the next free cycle.

    A waiting receive pulls a stored first packet of its key at its store, and a posted receive pulls at its own
    acceptance, so the way and the message are free for every later header. One unexpected way of each bucket
    stays taken throughout, so a first packet of another key is refused whenever the pull is missed.
    """
    generations = {}
    addr = base

    def at(step):
        nonlocal cycle
        cycle = max(cycle, trace.payload_free) + step
        return cycle

    def post(tag, when=None):
        nonlocal addr
        addr += 0x10000
        trace.post(at(QUIET_CYCLES) if when is None else when, src, tag, addr)

    def header(when, tag, msg, cls, new=False):
        if new:
            generations[msg] = (generations.get(msg, 0) + 1) & 0xF
        trace.header(when, src, tag, msg, generations[msg], cls, 0, 32, 32)

    def burst(start, items):
        nonlocal cycle
        for offset, tag, msg, cls, new in sorted(items, key=lambda item: item[0]):
            header(start + offset, tag, msg, cls, new)
        cycle = max(cycle, start + max(item[0] for item in items))

    def deliver(tag, msg):
        post(tag)
        header(at(QUIET_CYCLES), tag, msg, CLS_PULLED)

    def probe(start, kind, step, pulled, other, msgs):
        """The header under test after a pull at start, then both messages completed."""
        pulled_msg, other_msg = msgs
        if kind == "other":
            burst(start, [(step, other, other_msg, CLS_FIRST, True)])
            deliver(other, other_msg)
        elif kind == "again":
            burst(start, [(step, pulled, pulled_msg, CLS_FIRST, False)])
        if kind == "pulled":
            burst(start, [(step, pulled, pulled_msg, CLS_PULLED, False)])
        else:
            header(at(QUIET_CYCLES), pulled, pulled_msg, CLS_PULLED)

    # a store that a waiting receive pulls, with 0, 1 and 2 receives of other keys waiting ahead
    for ahead in range(3):
        bucket = 40 + ahead
        held_msg, pulled_msg, other_msg = 84 + 4 * ahead, 85 + 4 * ahead, 86 + 4 * ahead
        for index in range(trace.pt_ways):
            post(tag_in(bucket, index, src))
        for index in range(ahead):
            post(tag_in(bucket, 10 + index, src))
        header(at(QUIET_CYCLES), tag_in(bucket, 20, src), held_msg, CLS_FIRST, new=True)

        # another key's first packet at k, the pulled message's first packet again at a second offset
        for step in range(1, PULL_WINDOW + 1):
            again = (step + 10) % PULL_WINDOW + 1
            pulled, other = tag_in(bucket, 100 + step, src), tag_in(bucket, 200 + step, src)
            post(pulled)
            burst(at(QUIET_CYCLES), [(0, pulled, pulled_msg, CLS_FIRST, True),
                                     (step, other, other_msg, CLS_FIRST, True),
                                     (again, pulled, pulled_msg, CLS_FIRST, False)])
            header(at(QUIET_CYCLES), pulled, pulled_msg, CLS_PULLED)
            deliver(other, other_msg)

        # the pulled message's data at k
        for step in range(1, PULL_WINDOW + 1):
            pulled = tag_in(bucket, 300 + step, src)
            post(pulled)
            burst(at(QUIET_CYCLES), [(0, pulled, pulled_msg, CLS_FIRST, True),
                                     (step, pulled, pulled_msg, CLS_PULLED, False)])

    # one cycle after a receive's own pull, with the pulled message in the second way
    bucket = 43
    held_msg, msgs = 96, (97, 98)
    header(at(QUIET_CYCLES), tag_in(bucket, 20, src), held_msg, CLS_FIRST, new=True)
    for variant, kind in enumerate(("other", "again", "pulled")):
        pulled, other = tag_in(bucket, 30 + variant, src), tag_in(bucket, 40 + variant, src)
        header(at(QUIET_CYCLES), pulled, msgs[0], CLS_FIRST, new=True)
        start = at(QUIET_CYCLES)
        post(pulled, start)
        probe(start, kind, 1, pulled, other, msgs)

    # the same with the receive held in the skid buffer behind an older header of its bucket, while a receive
    # of the bucket waits (REQ-PI-01)
    bucket = 44
    held_msg, msgs = 99, (100, 101)
    for index in range(trace.pt_ways + 1):
        post(tag_in(bucket, index, src))
    header(at(QUIET_CYCLES), tag_in(bucket, 20, src), held_msg, CLS_FIRST, new=True)
    for variant, (kind, step) in enumerate((("other", 1), ("other", 4), ("other", 10), ("again", 1), ("pulled", 1))):
        pulled, other = tag_in(bucket, 30 + variant, src), tag_in(bucket, 40 + variant, src)
        header(at(QUIET_CYCLES), pulled, msgs[0], CLS_FIRST, new=True)
        start = at(QUIET_CYCLES)
        header(start - 1, tag_in(bucket, 20, src), held_msg, CLS_EAGER)
        post(pulled, start)
        probe(start, kind, step, pulled, other, msgs)

    # held behind a new receive of its bucket that is inserted, with no receive waiting
    bucket = 45
    held_msg, msgs, inserted_msg = 102, (103, 104), 105
    header(at(QUIET_CYCLES), tag_in(bucket, 20, src), held_msg, CLS_FIRST, new=True)
    for variant, (kind, step) in enumerate((("other", 1), ("other", 4), ("other", 10), ("again", 1), ("pulled", 1))):
        pulled, other, inserted = (tag_in(bucket, 30 + variant, src), tag_in(bucket, 40 + variant, src),
                                   tag_in(bucket, 50 + variant, src))
        header(at(QUIET_CYCLES), pulled, msgs[0], CLS_FIRST, new=True)
        start = at(QUIET_CYCLES)
        header(start - 2, tag_in(bucket, 20, src), held_msg, CLS_EAGER)
        post(inserted, start - 1)
        post(pulled, start)
        probe(start, kind, step, pulled, other, msgs)
        header(at(QUIET_CYCLES), inserted, inserted_msg, CLS_FIRST, new=True)
    return at(QUIET_CYCLES)


# RANDOM

class Message:
    def __init__(self, slot, gen, key, lengths, start, post_at, addr, kind):
        self.slot = slot
        self.gen = gen
        self.key = key
        self.lengths = lengths
        self.mlen = sum(lengths) if kind != "window" else (len(lengths) - 1) * PACKET_BYTES + 64
        self.count = len(lengths)
        self.kind = kind
        self.time = start
        self.start = start
        self.post_at = post_at
        self.addr = addr
        self.phase = "eager"
        self.sent = {}
        self.acked = set()
        self.next_psn = 0
        self.handled = set()
        self.closed = False


class Generator:
    def __init__(self, seed, operations):
        self.rng = random.Random(seed)
        self.operations = operations
        self.trace = Trace()
        self.sources = [0x0100 + self.rng.randrange(0x100) for _ in range(4)]
        self.hot = self.rng.sample(range(256), 3)
        self.messages = []
        self.free_slots = list(range(128))
        self.slot_gen = {}
        self.counter = 0
        self.ops = 0
        self.engine = None
        self.result = None
        self.abandoned = 0

    def key(self):
        src = self.rng.choice(self.sources)
        bucket = self.rng.choice(self.hot) if self.rng.random() < 0.7 else self.rng.randrange(256)
        return src, tag_in(bucket, self.rng.randrange(6), src)

    def try_add(self, build):
        """Adds events; keeps them only if the outcome stays exact."""
        saved_events = list(self.trace.events)
        saved_free = self.trace.payload_free
        build()
        engine, result = run(self.trace)
        if result["free"] or result["errors"] or len(engine.queue) > 6:
            self.trace.events = saved_events
            self.trace.payload_free = saved_free
            return False
        self.engine, self.result = engine, result
        self.ops += 1
        return True

    def outstanding(self, now):
        ends = [event["cycle"] for event in self.trace.events if event["type"] == "beat" and event["last"]]
        headers = [event for event in self.trace.events if event["type"] == "hdr"]
        return sum(1 for index, _ in enumerate(headers) if index >= len(ends) or ends[index] >= now)

    def new_message(self, now, bucket=None, post_first=False):
        if not self.free_slots:
            return
        slot = self.free_slots.pop(self.rng.randrange(len(self.free_slots)))
        gen = (self.slot_gen.get(slot, 0) + 1) & 0xF
        self.slot_gen[slot] = gen
        draw = self.rng.random()
        if draw < 0.01:
            kind = "long"
            lengths = [PACKET_BYTES, self.rng.randrange(1, 200)]
        elif draw < 0.3:
            kind = "window"
            lengths = [self.rng.randrange(1, 40) for _ in range(self.rng.randrange(2, 5))]
        else:
            kind = "single"
            lengths = [self.rng.randrange(1, 70)]
        active = {message.key for message in self.messages}
        src, tag = self.key()
        if bucket is not None:
            tag = tag_in(bucket, 8 + self.rng.randrange(1 << 12), src)
        if (src, tag) in active:
            self.free_slots.append(slot)
            return
        addr = (self.rng.randrange(1 << 16) << 24)
        post_at = now + self.rng.randrange(-400, 300)
        if post_first:
            post_at = now
        message = Message(slot, gen, (src, tag), lengths, now, post_at, addr, kind)
        if post_at <= now:
            if not self.try_add(lambda: self.trace.post(now, src, tag, addr)):
                self.free_slots.append(slot)
                return
            message.post_at = None
            message.time = now + self.rng.randrange(10, 80)
        self.messages.append(message)

    def responses(self, now, message):
        found = []
        if self.result is None:
            return found
        for queue in ("ack", "restart", "pull"):
            for response in self.result["responses"][queue]:
                if response["msg"] == message.slot and response["gen"] == message.gen and response["cause"] <= now - 10:
                    found.append(response)
        return found

    def send(self, now, message, psn, cls, err=False, beats=None):
        src, tag = message.key
        length = message.lengths[psn]

        def build():
            self.trace.header(now, src, tag, message.slot, message.gen, cls, psn, length, message.mlen,
                              err=err, beats=beats)
        return self.try_add(build)

    def step_message(self, now, message):
        rng = self.rng
        if message.post_at is not None and now >= message.post_at:
            src, tag = message.key
            if self.try_add(lambda: self.trace.post(now, src, tag, message.addr)):
                message.post_at = None
            else:
                message.post_at = now + rng.randrange(9, 20)
            return
        if now < message.time:
            return
        if now - message.start > 6000:
            self.messages.remove(message)
            self.abandoned += 1
            return
        for response in self.responses(now, message):
            identity = (response["kind"], response.get("psn"), response.get("count"), response["cause"])
            if identity in message.handled:
                continue
            message.handled.add(identity)
            if response["kind"] == "ACK" and rng.random() > 0.05:
                message.acked.add(response["psn"])
            elif response["kind"] == "RESTART-WAIT":
                message.phase = "wait"
            elif response["kind"] == "RESTART-RETRY":
                message.phase = "retry"
                message.time = now + rng.randrange(40, 120)
                return
            elif response["kind"] == "PULL":
                message.phase = "pulled"
                message.next_psn = 0
                message.sent = {}
                message.acked = set()
        if message.phase == "retry":
            message.gen = (message.gen + 1) & 0xF
            self.slot_gen[message.slot] = message.gen
            message.phase = "eager"
            message.next_psn = 0
            message.sent = {}
            message.acked = set()
        if len(message.acked) == message.count:
            if rng.random() < 0.15 and not message.closed:
                message.closed = True
                psn = rng.randrange(message.count)
                cls = CLS_PULLED if message.phase == "pulled" else (CLS_FIRST if psn == 0 else CLS_EAGER)
                self.send(now, message, psn, cls)
                message.time = now + rng.randrange(20, 60)
                return
            self.messages.remove(message)
            if message.kind != "window" and message.post_at is None:
                self.free_slots.append(message.slot)
            return
        if message.phase == "wait":
            if rng.random() < 0.05:
                self.send(now, message, min(1, message.count - 1), CLS_EAGER if message.count > 1 else CLS_FIRST)
            message.time = now + rng.randrange(10, 40)
            return
        if self.outstanding(now) >= 6:
            message.time = now + rng.randrange(2, 10)
            return
        cls_of = (lambda psn: CLS_PULLED) if message.phase == "pulled" else \
            (lambda psn: CLS_FIRST if psn == 0 else CLS_EAGER)
        if message.next_psn < message.count:
            psn = message.next_psn
            lost = rng.random() < 0.05
            err = rng.random() < 0.05
            beats = None
            if not err and rng.random() < 0.03:
                beats = max(1, (message.lengths[psn] + 31) // 32 - 1) if message.lengths[psn] > 32 else 2
            if lost or self.send(now, message, psn, cls_of(psn), err=err, beats=beats):
                message.sent[psn] = now
                message.next_psn += 1
                message.time = now + rng.randrange(1, 12)
            else:
                message.time = now + rng.randrange(FREE_WINDOW + 1, 20)
            return
        for psn in range(message.count):
            if psn not in message.acked and now - message.sent.get(psn, -1000) > 200:
                if self.send(now, message, psn, cls_of(psn)):
                    message.sent[psn] = now
                message.time = now + rng.randrange(5, 20)
                return
        message.time = now + rng.randrange(10, 40)

    def noise(self, now):
        draw = self.rng.random()
        src, tag = self.key()
        if draw < 0.4:
            self.try_add(lambda: self.trace.header(now, src, tag, 127, 1, CLS_RESERVED, 0, 32, 32))
        elif draw < 0.7:
            self.try_add(lambda: self.trace.header(now, src, tag, 126, 1, CLS_EAGER, 1, 32, 8192))
        else:
            self.try_add(lambda: self.trace.post(now, src, tag, 0xFFFF_0000_0000))

    def build(self):
        if 127 in self.free_slots:
            self.free_slots.remove(127)
            self.free_slots.remove(126)
        now = 10
        while self.ops < self.operations or self.messages:
            if self.ops < self.operations and len(self.messages) < 16 and self.rng.random() < 0.08:
                self.new_message(now)
            if self.ops < self.operations and self.rng.random() < 0.01:
                self.noise(now)
            if self.ops < self.operations and len(self.messages) < 10 and self.rng.random() < 0.002:
                bucket = self.rng.choice(self.hot)
                for _ in range(6):
                    self.new_message(now, bucket=bucket, post_first=True)
                    now += 1
            for message in list(self.messages):
                self.step_message(now, message)
            now += 1
            if now > 200000:
                raise RuntimeError("random set did not settle")
        return self.trace


# OUTPUT

def words(trace, result):
    events = sorted(trace.events, key=lambda event: (event["cycle"], {"reset": 0, "post": 2, "hdr": 3, "beat": 4}[event["type"]]))
    files = {name: [] for name in ("hdr", "post", "pl", "ctrl", "dec", "dma", "ack", "restart", "pull")}
    for event in events:
        cycle = event["cycle"]
        if event["type"] == "hdr":
            word = encode_header(event["tag"], event["src"], event["msg"], event["gen"], event["cls"], event["psn"],
                                 event["len"], event["mlen"])
            files["hdr"].append("%08x%064x" % (cycle, word))
        elif event["type"] == "post":
            files["post"].append("%08x%032x" % (cycle, encode_post(event["tag"], event["src"], event["addr"])))
        elif event["type"] == "beat":
            flags = (event["err"] << 1) | event["last"]
            files["pl"].append("%08x%01x%08x%064x" % (cycle, flags, parse_int(event["keep"]), parse_int(event["data"])))
        elif event["type"] == "reset":
            files["ctrl"].append("%08x%08x" % (cycle, event.get("length", RESET_CYCLES)))
    files["dec"] = ["%01x" % decision["drop"] for decision in result["decisions"]]
    files["dma"] = ["%01x%s%s%s" % (beat["last"], beat["addr"], beat["keep"], beat["data"]) for beat in result["dma"]]
    for queue in ("ack", "restart", "pull"):
        files[queue] = [response["word"] for response in result["responses"][queue]]
    files["counters"] = ["%08x" % result["counters"][name] for name in COUNTERS]
    files["setup"] = ["%08x" % trace.pt_ways, "%08x" % trace.hash_seed]
    files["count"] = ["%08x" % len(files[name]) for name in ("hdr", "post", "pl", "ctrl", "dec", "dma", "ack",
                                                             "restart", "pull")]
    return files


LAYOUT = {
    "count": "entries of hdr post pl ctrl dec dma ack restart pull",
    "hdr": "{cycle[31:0], header[255:0]}",
    "post": "{cycle[31:0], descriptor[127:0]}",
    "pl": "{cycle[31:0], 2'b0, err, last, keep[31:0], data[255:0]}",
    "ctrl": "{cycle[31:0], core reset length[31:0]}",
    "dec": "{3'b0, drop} in header order",
    "dma": "{3'b0, tlast, tuser[63:0], tkeep[31:0], tdata[255:0]}",
    "ack": "ACK response words in order",
    "restart": "RESTART-WAIT and RESTART-RETRY response words in order",
    "pull": "PULL response words in order",
    "counters": "counters 0 to 15 at the end",
    "setup": "posted ways, then the hash seed",
}


def write_set(folder, name, trace, command):
    engine, result = run(trace)
    if result["free"] or result["errors"]:
        raise RuntimeError("%s set is not exact: %s %s" % (name, result["free"][:3], result["errors"][:3]))
    files = words(trace, result)
    total = 0
    for kind, lines in files.items():
        path = os.path.join(folder, "%s_%s.hex" % (name, kind))
        text = "// generated by %s\n// %s\n" % (command, LAYOUT[kind]) + "".join(line + "\n" for line in lines)
        with open(path, "w") as handle:
            handle.write(text)
        total += len(text)
    return total, result


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write testbench cross-check vectors from the reference model")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--operations", type=int, default=300, help="operations of the random set")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "vectors"))
    args = parser.parse_args(argv)
    command = "python3 model/gen_vectors.py --seed %d --operations %d" % (args.seed, args.operations)
    os.makedirs(args.out, exist_ok=True)
    total = 0
    for name, trace in (("directed", directed()), ("random", Generator(args.seed, args.operations).build())):
        size, result = write_set(args.out, name, trace, command)
        total += size
        headers = sum(1 for event in trace.events if event["type"] == "hdr")
        posts = sum(1 for event in trace.events if event["type"] == "post")
        print("%-8s %5d headers %4d posts %5d DMA beats %4d ACK %3d restart %3d pull %7d bytes" % (
            name, headers, posts, len(result["dma"]),
            len(result["responses"]["ack"]), len(result["responses"]["restart"]), len(result["responses"]["pull"]),
            size))
    print("total %d bytes" % total)
    if total > SIZE_LIMIT:
        print("vectors exceed %d bytes" % SIZE_LIMIT)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
