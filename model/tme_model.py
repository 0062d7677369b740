#!/usr/bin/env python3
import argparse
import copy
import heapq
import json
import sys

# EVENT ORDER
# Operations are executed one at a time in acceptance order (posted receive
# before header in one cycle). A payload end is a derived event placed after
# the operations of cycle T, the later of its last beat and its decision
# (REQ-RS-13). A posted receive that hits a stored header takes it at its
# acceptance, so the way frees and the message is pulling for every later
# header. It then passes the two-entry skid buffer and enters the post lane
# (REQ-PI-01), at its acceptance unless the lane is held (one more cycle after
# the lookup of a receive that is inserted or queued, a repeated PULL) or the
# overflow queue lacks room. Its lookup ends POST_LOOKUP_DELAY moving cycles
# later, which is the cause of its PULL and the cycle of an insert or a queue
# entry. A receive held for room looks up the store only when it leaves the
# skid buffer. Outcomes that the specification leaves free are listed under
# "free" with the rule that allows them.

# TRACE FORMAT
# Usage: python3 model/tme_model.py TRACE.json
#
# A trace is {"pt_ways": 4, "hash_seed": 0, "events": [...]}, each event with
# "type" and "cycle" (the cycle its port accepted it):
#   hdr    tag, src, msg, gen, cls, psn, len, mlen, or data (256-bit word);
#          optional decided: the cycle of its decision when the header lane
#          was held (REQ-MT-09), else acceptance + 4
#   post   tag, src, addr, or data (128-bit word)
#   beat   data, keep (hex), last, err
#   reset  a core reset; events after it start afresh
#   seed   value: HASH_SEED, only while both tables are empty
# The k-th payload after a reset belongs to the k-th header after it.

# SIZES
BUCKETS = 256
MESSAGES = 128
UX_WAYS = 2
PT_WAYS_DEFAULT = 3
OVERFLOW_DEPTH = 8
SKID_DEPTH = 2
INFLIGHT_MAX = 16
HOLD_ENTRIES = 10
WINDOW_PACKETS = 32
PACKET_BYTES = 4096
BEAT_BYTES = 32
RING_BEATS = 128
CHUNK_BEATS = 8
MLEN_MAX = 1 << 20
GEN_MODULO = 16

# TIMING AT THE PORTS
DECISION_DELAY = 4
POST_LOOKUP_DELAY = 3
FREE_WINDOW = 8
QUEUE_LOOKUP_CYCLES = 4
ROOM_EARLY = 4
ROOM_LATE = 8

# HEADER CLASSES
CLS_FIRST = 0
CLS_EAGER = 1
CLS_PULLED = 2
CLS_RESERVED = 3

# RESPONSE KINDS
KIND_ACK = 1
KIND_RESTART_WAIT = 2
KIND_RESTART_RETRY = 3
KIND_PULL = 4

# MESSAGE STATES
IDLE = "idle"
PLACING = "placing"
RESTARTED = "restarted"
PULLING = "pulling"
DONE = "done"
RETRY = "retry"

COUNTERS = [
    "HDR_ACCEPTED",
    "HDR_FORWARDED",
    "HDR_DROPPED",
    "DUPLICATES",
    "OUTSIDE_WINDOW",
    "LATE_ORIGINALS",
    "OUT_OF_STATE",
    "PROTOCOL_ERRORS",
    "UX_STORED",
    "RETRY_REFUSED",
    "POSTS_ACCEPTED",
    "POSTS_QUEUED",
    "PULLS",
    "BAD_ENDS",
    "ACKS_SENT",
    "DMA_BEATS",
]

# CAUSES OF RESPONSES (REQ-RP-01)
CAUSE_KINDS = {
    "completion": "payload end",
    "decision": "decision",
    "post": "lookup",
    "queue": "lookup",
    "store": "store",
    "insert_cancel": "store",
    "way_freed": "store",
    "repeat": "decision of a first packet sent again",
}

# ORDER OF EVENTS IN ONE CYCLE
ORDER_RESET = 0
ORDER_CONFIG = 1
ORDER_POST = 2
ORDER_HEADER = 3
ORDER_BEAT = 4
ORDER_END = 5


# FIELD CODING

def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def decode_header(word):
    return {
        "tag": field(word, 0, 64),
        "src": field(word, 64, 16),
        "msg": field(word, 80, 7),
        "gen": field(word, 88, 4),
        "cls": field(word, 92, 2),
        "psn": field(word, 96, 8),
        "len": field(word, 112, 13),
        "mlen": field(word, 128, 21),
    }


def encode_header(tag, src, msg, gen, cls, psn, length, mlen):
    word = tag & ((1 << 64) - 1)
    word |= (src & 0xFFFF) << 64
    word |= (msg & 0x7F) << 80
    word |= (gen & 0xF) << 88
    word |= (cls & 0x3) << 92
    word |= (psn & 0xFF) << 96
    word |= (length & 0x1FFF) << 112
    word |= (mlen & 0x1FFFFF) << 128
    return word


def decode_post(word):
    return {
        "tag": field(word, 0, 64),
        "src": field(word, 64, 16),
        "addr": field(word, 80, 48),
    }


def encode_post(tag, src, addr):
    return (tag & ((1 << 64) - 1)) | ((src & 0xFFFF) << 64) | ((addr & ((1 << 48) - 1)) << 80)


def encode_response(kind, gen, msg, src, psn=0, count=0, tag=0):
    word = kind & 0xF
    word |= (gen & 0xF) << 4
    word |= (msg & 0x7F) << 8
    word |= (src & 0xFFFF) << 16
    word |= (psn & 0xFF) << 32
    word |= (count & 0x1FFFFF) << 40
    word |= (tag & ((1 << 64) - 1)) << 64
    return word


def message_length(mlen_field):
    return mlen_field if mlen_field else MLEN_MAX


def bucket_of(src, tag, seed):
    value = seed & 0xFF
    for index in range(8):
        value ^= (tag >> (8 * index)) & 0xFF
    value ^= src & 0xFF
    value ^= (src >> 8) & 0xFF
    return value


def popcount(value):
    return bin(value).count("1")


def parse_int(value):
    if isinstance(value, int):
        return value
    text = str(value).strip().lower()
    if text.startswith("0x"):
        return int(text, 16)
    return int(text, 16) if any(ch in "abcdef" for ch in text) else int(text)


def protocol_error(header):
    if header["cls"] == CLS_RESERVED:
        return True
    if header["len"] == 0 or header["len"] > PACKET_BYTES:
        return True
    return header["psn"] * PACKET_BYTES >= message_length(header["mlen"])


# MESSAGE RULES

class Record:
    """Resume record of one message: buffer address and window."""

    __slots__ = ("addr", "placed", "base", "bitmap")

    def __init__(self, addr=0):
        self.addr = addr
        self.placed = 0
        self.base = 0
        self.bitmap = 0

    def copy(self):
        other = Record(self.addr)
        other.placed = self.placed
        other.base = self.base
        other.bitmap = self.bitmap
        return other

    def as_tuple(self):
        return (self.addr, self.placed, self.base, self.bitmap)


def window_check(record, psn, in_flight):
    offset = psn - record.base
    if psn < record.base:
        return "duplicate"
    if offset < WINDOW_PACKETS and (record.bitmap >> offset) & 1:
        return "duplicate"
    if psn in in_flight:
        return "in_flight"
    if offset >= WINDOW_PACKETS:
        return "outside"
    return "forward"


def newer(gen, than):
    """Serial order of 4-bit generations: 1 to 7 steps ahead is newer."""
    return 1 <= (gen - than) % GEN_MODULO <= GEN_MODULO // 2 - 1


def classify(header, state, gen, record, in_flight):
    """Packet rules REQ-RS-01..07 and REQ-RS-14; 'match' goes on to the tables."""
    cls = header["cls"]
    same = header["gen"] == gen
    if state == IDLE:
        return "match" if cls == CLS_FIRST else "out_of_state"
    if state in (DONE, RETRY) and newer(header["gen"], gen):
        return "match" if cls == CLS_FIRST else "out_of_state"
    if state in (DONE, RETRY) and not same:
        return "late"
    if state == DONE:
        return "done_duplicate"
    if state == RETRY:
        return "late"
    if not same:
        return "out_of_state"
    if state == PLACING:
        if cls == CLS_PULLED:
            return "out_of_state"
        return window_check(record, header["psn"], in_flight)
    if state == RESTARTED:
        return "out_of_state" if cls == CLS_PULLED else "late"
    if cls == CLS_PULLED:
        return window_check(record, header["psn"], in_flight)
    return "late"


def apply_end(state, record, packet, good):
    """Payload end of a forwarded packet (REQ-RS-08..10); returns new state."""
    if not good:
        return state, record, None
    offset = packet["psn"] - record.base
    if 0 <= offset < WINDOW_PACKETS:
        record.bitmap |= 1 << offset
    record.placed += packet["len"]
    while record.bitmap & 1:
        record.bitmap >>= 1
        record.base += 1
    if record.placed >= message_length(packet["mlen"]):
        state = DONE
    return state, record, record.placed


# ENGINE

class Engine:
    def __init__(self, pt_ways=PT_WAYS_DEFAULT, hash_seed=0):
        if not 3 <= pt_ways <= 6:
            raise ValueError("PT_WAYS must be 3 to 6")
        self.pt_ways = pt_ways
        self.hash_seed = hash_seed
        self.decisions = []
        self.dma = []
        self.chunks = []
        self.responses = {"ack": [], "restart": [], "pull": []}
        self.free = []
        self.errors = []
        self.serial = 0
        self.clear()

    def clear(self):
        self.state = [IDLE] * MESSAGES
        self.gen = [0] * MESSAGES
        self.record = [Record() for _ in range(MESSAGES)]
        self.history = [[] for _ in range(MESSAGES)]
        self.posted = [[] for _ in range(BUCKETS)]
        self.stored = [[] for _ in range(BUCKETS)]
        self.queue = []
        self.in_flight = {}
        self.counters = [0] * len(COUNTERS)
        self.packets = []
        self.pending_ends = []
        self.pulled_at = set()
        self.held_takes = []
        self.seen_from = {}
        self.held_pulls = {}
        self.dma_free = 0
        self.tail_holds = []
        self.skid = []
        self.lane = []
        self.lane_held = set()
        self.last_entry = None
        self.holds = []
        self.last_header = None
        self.last_decided = None
        self.last_post = None

    def count(self, name, amount=1):
        index = COUNTERS.index(name)
        self.counters[index] = (self.counters[index] + amount) & 0xFFFFFFFF

    def next_serial(self):
        self.serial += 1
        return self.serial

    # RESPONSES

    def respond(self, queue, kind, cause, source, header=None, **fields):
        word = encode_response(kind, **fields)
        entry = {"kind": kind, "word": word, "cause": cause, "source": source}
        entry.update(fields)
        self.responses[queue].append(entry)
        if kind == KIND_ACK:
            self.count("ACKS_SENT")
        return entry

    def take(self, bucket, receive, cycle):
        """Posted receive takes the oldest stored header of its key (REQ-MT-05); its PULL follows."""
        ways = self.stored[bucket]
        for position, stored in enumerate(ways):
            if stored["key"] == receive["key"]:
                del ways[position]
                msg = stored["msg"]
                receive["pulled_msg"] = msg
                receive["taken"] = stored
                self.state[msg] = PULLING
                self.gen[msg] = stored["gen"]
                self.record[msg] = Record(receive["addr"])
                self.history[msg].append(("pull", cycle))
                self.count("PULLS")
                return True
        return False

    def send_pull(self, receive, cause, source):
        stored = receive.pop("taken")
        self.respond("pull", KIND_PULL, cause, source,
                     gen=stored["gen"], msg=stored["msg"], src=stored["src"],
                     count=message_length(stored["mlen"]), tag=stored["tag"])

    def pull(self, bucket, receive, cycle, cause, source):
        if not self.take(bucket, receive, cycle):
            return False
        self.send_pull(receive, cause, source)
        return True

    def insert(self, bucket, receive, cycle, reentry):
        entry = dict(receive)
        entry["inserted"] = cycle
        entry["reentry"] = reentry
        entry["seen_from"] = cycle + FREE_WINDOW
        if reentry:
            # receives admitted in one pass become visible one after another
            entry["seen_from"] = max(cycle, self.seen_from.get(bucket, cycle)) + FREE_WINDOW
            self.seen_from[bucket] = entry["seen_from"]
        self.posted[bucket].append(entry)

    def recheck(self, bucket, cycle, decide, source):
        """Waiting receives of a bucket repeat their lookup after the header accepted in cycle (REQ-MT-06).

        A receive admitted by a freed way counts from the admitting cycle, which a held header lane moves to the
        fourth cycle before the decision.
        """
        admitting = max(cycle, decide - DECISION_DELAY)
        before = len(self.queue)
        kept = []
        for receive in self.queue:
            if receive["bucket"] != bucket:
                kept.append(receive)
                continue
            if self.pull(bucket, receive, cycle, cycle + DECISION_DELAY, source):
                continue
            if len(self.posted[bucket]) < self.pt_ways and not any(
                    other["bucket"] == bucket for other in kept):
                self.insert(bucket, receive, admitting, True)
                continue
            kept.append(receive)
        self.queue = kept
        if len(kept) < before:
            # receives held for room leave the skid buffer 4 to 8 cycles after the trigger's decision
            for receive in self.skid:
                if receive.pop("blocked", False):
                    receive["room_at"] = max(receive.get("room_at", decide + ROOM_EARLY), decide + ROOM_EARLY)
                    receive["room_hold"] = True

    def waiting(self, bucket):
        return any(receive["bucket"] == bucket for receive in self.queue)

    # POSTED RECEIVE

    def post(self, cycle, fields):
        """Port acceptance: the receive waits in the skid buffer (REQ-PI-01)."""
        self.count("POSTS_ACCEPTED")
        if self.last_post == cycle:
            self.errors.append({"cycle": cycle, "error": "two posts accepted in one cycle (posted receive interface)"})
            return
        self.last_post = cycle
        # post_ready is registered: the receives still waiting at the start of this cycle
        waiting = len(self.skid) + sum(1 for record in self.lane
                                       if record["entry"] >= cycle and record["accepted"] < cycle)
        if waiting >= SKID_DEPTH:
            self.errors.append({"cycle": cycle, "error": "post accepted with the posted skid buffer full (REQ-PI-01)"})
            return
        receive = {
            "key": (fields["src"], fields["tag"]),
            "addr": fields["addr"],
            "bucket": bucket_of(fields["src"], fields["tag"], self.hash_seed),
            "accepted": cycle,
        }
        ahead = list(self.skid)
        self.skid.append(receive)

        # hit at acceptance
        bucket = receive["bucket"]
        receive["waiting"] = self.waiting(bucket)
        if self.held_for_room(receive, ahead, cycle):
            return
        # an older receive of the key still on its way meets a header stored before it enters the lane
        if any(other["key"] == receive["key"] and "taken" not in other for other in ahead):
            return
        if self.take(bucket, receive, cycle):
            self.pulled_at.add((bucket, cycle))

    def needs_room(self, receive, ahead):
        """The receive may enter the overflow queue: receives of its bucket wait, or no way is left for it."""
        bucket = receive["bucket"]
        if self.waiting(bucket):
            return True
        inserts = sum(1 for other in ahead if other["bucket"] == bucket and "taken" not in other)
        return len(self.posted[bucket]) + inserts >= self.pt_ways

    def held_for_room(self, receive, ahead, cycle):
        """A receive that waits for room in the overflow queue, or behind one that does (REQ-PI-01)."""
        if any(other.get("room_held") or other.get("blocked") for other in ahead):
            receive["room_held"] = True
        elif self.needs_room(receive, ahead):
            places = sum(1 for other in ahead if self.needs_room(other, []))
            if len(self.queue) + len(self.lane_new(cycle)) + places + 1 > OVERFLOW_DEPTH:
                receive["room_held"] = True
        return receive.get("room_held", False)

    def wait_for_room(self, receive):
        receive["room_held"] = True
        if "taken" in receive and not receive.get("room_error"):
            receive["room_error"] = True
            self.errors.append({"cycle": receive["accepted"], "error": "receive took a stored header at its acceptance "
                                "and then waited for room in the overflow queue, which the model does not order"})

    def lane_new(self, cycle):
        """New receives in the post lane whose lookup has not ended and that are not queued."""
        return [record for record in self.lane
                if record["entry"] < cycle <= record["end"] and not record["queued"]]

    def post_entry(self):
        """Cycle in which the oldest receive of the skid buffer enters the post lane, or None."""
        if not self.skid:
            return None
        receive = self.skid[0]
        # only a waiting receive that leaves the queue ends a hold for room
        if receive.get("blocked"):
            return None
        entry = max(receive["accepted"], receive.get("room_at", receive["accepted"]))
        if self.last_entry is not None:
            entry = max(entry, self.last_entry + 1)
        while True:
            while entry in self.lane_held:
                entry += 1
            # a receive with a free way in its bucket and none waiting never needs the queue
            if not self.needs_room(receive, []):
                return entry
            lane = self.lane_new(entry)
            if len(self.queue) + len(lane) + 1 <= OVERFLOW_DEPTH:
                return entry
            self.wait_for_room(receive)
            if not lane or len(self.queue) + 1 > OVERFLOW_DEPTH:
                receive["blocked"] = True
                return None
            entry = min(record["end"] for record in lane) + 1

    def enter_post(self, entry):
        """The oldest receive of the skid buffer enters the post lane."""
        receive = self.skid.pop(0)
        receive.pop("room_at", None)
        self.last_entry = entry
        end = entry
        moved = 0
        while moved < POST_LOOKUP_DELAY:
            end += 1
            if end not in self.lane_held:
                moved += 1
        outcome = self.lookup(entry, end, receive)
        self.lane = [record for record in self.lane if record["end"] >= entry - FREE_WINDOW]
        self.lane.append({"entry": entry, "end": end, "accepted": receive["accepted"], "queued": outcome == "queue"})
        if outcome in ("insert", "queue", "rejoin"):
            # an inserted or queued receive holds the lane one more cycle
            held = end + 1
            while held in self.lane_held:
                held += 1
            self.lane_held.add(held)
        if receive.get("room_hold"):
            self.holds.append({"bucket": receive["bucket"], "entry": entry,
                               "latest": entry + ROOM_LATE - ROOM_EARLY})
        self.holds = [hold for hold in self.holds if hold["latest"] + FREE_WINDOW > entry]

    def lookup(self, cycle, end, receive):
        """Lookup of a receive in the post lane (REQ-MT-05, REQ-MT-06)."""
        bucket = receive["bucket"]
        early = "taken" in receive
        # an older receive of the bucket that entered the queue after this one's acceptance waited before it
        waiting = self.waiting(bucket) or (early and receive["waiting"])
        source = "queue" if waiting else "post"
        if early:
            self.send_pull(receive, end, source)
        elif self.pull(bucket, receive, cycle, end, source):
            if receive.get("room_hold"):
                self.held_pulls[receive["pulled_msg"]] = cycle
                self.held_takes.append({"bucket": bucket, "entry": cycle, "latest": cycle + ROOM_LATE - ROOM_EARLY})
            else:
                self.pulled_at.add((bucket, cycle))
        if "pulled_msg" in receive:
            if waiting:
                # joins the waiting receives of its bucket and is looked up from there
                self.count("POSTS_QUEUED")
                return "rejoin"
            return "pull"
        if waiting or len(self.posted[bucket]) >= self.pt_ways:
            if len(self.queue) >= OVERFLOW_DEPTH:
                self.errors.append({"cycle": cycle, "error": "receive entered the post lane without room in the overflow queue (REQ-PI-01)"})
                return "lost"
            receive["queued_at"] = cycle
            receive["own_lookup"] = not waiting
            self.queue.append(receive)
            self.count("POSTS_QUEUED")
            return "queue"
        self.insert(bucket, receive, cycle, False)
        return "insert"

    def note_held_receives(self, packet, bucket):
        """A first packet of a bucket whose receive was held for room in the overflow queue (REQ-MT-08).

        Such a receive leaves the skid buffer 4 to 8 cycles after the decision that made room; the model takes
        4, so headers up to 7 cycles after the latest leaving cycle are free as well.
        """
        cycle = packet["accepted"]
        held = [hold["entry"] for hold in self.holds
                if hold["bucket"] == bucket and hold["entry"] + FREE_WINDOW <= cycle < hold["latest"] + FREE_WINDOW]
        if held:
            self.free.append({"rule": "REQ-MT-08", "header": packet["header"]["index"], "cycle": cycle,
                              "note": "a receive of the bucket held for room left the skid buffer at %d to %d" % (
                                  min(held), min(held) + ROOM_LATE - ROOM_EARLY)})

    # HEADER

    def header(self, cycle, fields, index, payload, decided=None):
        self.count("HDR_ACCEPTED")
        header = dict(fields)
        header["accepted"] = cycle
        header["index"] = index
        decide = cycle + DECISION_DELAY if decided is None else decided
        if self.last_header == cycle:
            self.errors.append({"cycle": cycle, "error": "two headers accepted in one cycle (REQ-HI-01)"})
        elif decide < cycle + DECISION_DELAY:
            self.errors.append({"cycle": cycle, "error": "decision before the fourth cycle after acceptance (REQ-HI-03)"})
        elif self.last_decided is not None and decide <= self.last_decided:
            self.errors.append({"cycle": cycle, "error": "decisions not one a cycle in acceptance order (REQ-HI-02)"})
        self.last_header = cycle
        self.last_decided = decide
        packet = {"header": header, "drop": True, "reason": None, "addr": None,
                  "psn": header["psn"], "len": header["len"], "mlen": header["mlen"],
                  "msg": header["msg"], "accepted": cycle, "decided": decide, "payload": payload}
        unresolved = self.unresolved(cycle)
        if unresolved >= HOLD_ENTRIES:
            self.errors.append({"cycle": cycle, "error": "header accepted with %d decided packets unresolved, while "
                                "hdr_ready is low (REQ-HI-01)" % unresolved})
        packet["resolved"] = self.resolve_cycle(packet)
        self.packets.append(packet)

        if protocol_error(header):
            self.finish_decision(packet, cycle, "protocol_error")
            self.count("PROTOCOL_ERRORS")
            return packet

        msg = header["msg"]
        in_flight = self.flight_of(msg)
        outcome = classify(header, self.state[msg], self.gen[msg], self.record[msg], in_flight)
        self.check_end_race(packet, outcome)
        self.check_held_pull(packet, outcome, in_flight)

        if outcome == "match":
            self.match(packet, cycle)
        elif outcome == "forward":
            packet["addr"] = self.record[msg].addr + header["psn"] * PACKET_BYTES
            self.forward(packet, cycle)
        elif outcome in ("duplicate", "done_duplicate"):
            self.finish_decision(packet, cycle, outcome)
            self.count("DUPLICATES")
            self.respond("ack", KIND_ACK, cycle + DECISION_DELAY, "decision", gen=self.gen[msg], msg=msg,
                         src=header["src"], psn=header["psn"], count=self.record[msg].placed)
        elif outcome == "in_flight":
            self.finish_decision(packet, cycle, outcome)
        elif outcome == "outside":
            self.finish_decision(packet, cycle, outcome)
            self.count("OUTSIDE_WINDOW")
        elif outcome == "late":
            self.finish_decision(packet, cycle, outcome)
            self.count("LATE_ORIGINALS")
            if header["cls"] == CLS_FIRST and header["gen"] == self.gen[msg]:
                self.repeat_response(packet, decide)
        else:
            self.finish_decision(packet, cycle, "out_of_state")
            self.count("OUT_OF_STATE")
        return packet

    def resolve_cycle(self, packet):
        """Earliest cycle in which a decided packet leaves the decision queue (REQ-HI-01).

        One leaves a cycle, in decision order, no earlier than the cycle after its decision and the second cycle
        after its last beat. A forwarded packet that ends well leaves no earlier than the commit of its last chunk,
        one chunk a cycle from the cycle after its decision (finish_decision), and may wait longer for room in the
        command queue.
        """
        end = packet["payload"][1] if packet["payload"] else None
        if end is None:
            return None
        cycle = max(packet["decided"] + 1, end + 2)
        if self.packets:
            previous = self.packets[-1]["resolved"]
            if previous is None:
                return None
            cycle = max(cycle, previous + 1)
        return cycle

    def unresolved(self, cycle):
        """Packets decided before this cycle and not yet resolved in it (REQ-HI-01)."""
        count = 0
        for other in reversed(self.packets):
            if other["resolved"] is not None and other["resolved"] < cycle:
                break
            if other["decided"] < cycle:
                count += 1
        return count

    def repeat_response(self, packet, decide):
        """A repeated first packet repeats its restart or pull (REQ-RS-04, REQ-RS-06)."""
        header = packet["header"]
        msg = header["msg"]
        state = self.state[msg]
        cause = packet["accepted"] + DECISION_DELAY
        packet["reason"] = "late_repeat"
        if state == RESTARTED:
            self.respond("restart", KIND_RESTART_WAIT, cause, "decision", gen=header["gen"], msg=msg,
                         src=header["src"])
        elif state == RETRY:
            self.respond("restart", KIND_RESTART_RETRY, cause, "decision", gen=header["gen"], msg=msg,
                         src=header["src"])
        elif state == PULLING:
            self.respond("pull", KIND_PULL, cause, "repeat", gen=header["gen"], msg=msg, src=header["src"],
                         count=message_length(header["mlen"]), tag=header["tag"])
            # the repeated PULL holds the post lane in its decision cycle (REQ-PI-01)
            self.lane_held.add(decide)

    def flight_of(self, msg):
        return {psn for (other, psn) in self.in_flight if other == msg}

    def finish_decision(self, packet, cycle, reason, forward=False):
        packet["drop"] = not forward
        packet["reason"] = reason
        self.decisions.append(packet)
        self.count("HDR_DROPPED" if packet["drop"] else "HDR_FORWARDED")
        if forward and packet["resolved"] is not None:
            beats = packet["payload"][0]
            good = not beats[-1]["err"] and sum(popcount(beat["keep"]) for beat in beats) == packet["len"]
            if good:
                chunks = (len(beats) + CHUNK_BEATS - 1) // CHUNK_BEATS
                packet["resolved"] = max(packet["resolved"], packet["decided"] + chunks)

    def forward(self, packet, cycle):
        msg = packet["msg"]
        if len(self.in_flight) >= INFLIGHT_MAX:
            self.errors.append({"cycle": cycle, "error": "more than 16 packets in flight (REQ-RS-12)"})
        self.in_flight[(msg, packet["psn"])] = packet
        self.history[msg].append(("forward", cycle))
        self.finish_decision(packet, cycle, packet["reason"] or "forward", forward=True)

    def match(self, packet, cycle):
        """First packet against the posted table (REQ-MT-02..04, REQ-MT-08)."""
        header = packet["header"]
        msg = header["msg"]
        key = (header["src"], header["tag"])
        bucket = bucket_of(header["src"], header["tag"], self.hash_seed)
        decide = packet["decided"]
        cause = cycle + DECISION_DELAY
        self.note_held_receives(packet, bucket)
        ways = self.posted[bucket]
        racing = None
        for position, entry in enumerate(ways):
            if entry["key"] != key:
                continue
            if not entry["reentry"] and entry["inserted"] == cycle:
                racing = entry
                continue
            self.note_insert_race(packet, entry, cycle)
            del ways[position]
            self.state[msg] = PLACING
            self.gen[msg] = header["gen"]
            self.record[msg] = Record(entry["addr"])
            self.history[msg].append(("match", cycle))
            packet["addr"] = entry["addr"] + header["psn"] * PACKET_BYTES
            packet["reason"] = "match"
            self.forward(packet, cycle)
            if self.waiting(bucket):
                self.recheck(bucket, cycle, decide, "way_freed")
            return

        if len(self.stored[bucket]) + 1 >= UX_WAYS:
            self.note_bucket_pulls(packet, bucket)
        if len(self.stored[bucket]) >= UX_WAYS:
            self.state[msg] = RETRY
            self.gen[msg] = header["gen"]
            self.history[msg].append(("retry", cycle))
            self.finish_decision(packet, cycle, "retry")
            self.count("RETRY_REFUSED")
            self.respond("restart", KIND_RESTART_RETRY, cause, "decision",
                         gen=header["gen"], msg=msg, src=header["src"])
            return

        self.stored[bucket].append({"key": key, "tag": header["tag"], "src": header["src"],
                                    "msg": msg, "gen": header["gen"], "mlen": header["mlen"]})
        self.state[msg] = RESTARTED
        self.gen[msg] = header["gen"]
        self.record[msg] = Record()
        self.history[msg].append(("store", cycle))
        self.finish_decision(packet, cycle, "stored")
        self.count("UX_STORED")
        self.respond("restart", KIND_RESTART_WAIT, cause, "decision",
                     gen=header["gen"], msg=msg, src=header["src"])
        if racing is not None:
            # Insert cancelled, the receive repeats its lookup (REQ-MT-08)
            ways.remove(racing)
            if not self.pull(bucket, racing, cycle, cause, "insert_cancel"):
                self.insert(bucket, racing, cycle, False)
            packet["reason"] = "stored_insert_cancelled"
        self.note_queue_meeting(packet, bucket, key, cycle)
        if self.waiting(bucket):
            self.recheck(bucket, cycle, decide, "store")

    def note_bucket_pulls(self, packet, bucket):
        """A first packet let into its full unexpected bucket by a pull, stored or refused (REQ-MT-04, REQ-PI-01)."""
        cycle = packet["accepted"]
        if (bucket, cycle) in self.pulled_at:
            self.free.append({"rule": "REQ-MT-04", "header": packet["header"]["index"], "cycle": cycle,
                              "note": "a receive accepted in the same cycle pulled from the bucket; stored or refused"})
        self.held_takes = [hold for hold in self.held_takes if hold["latest"] >= cycle]
        for hold in self.held_takes:
            if hold["bucket"] == bucket and hold["entry"] <= cycle:
                self.free.append({"rule": "REQ-PI-01", "header": packet["header"]["index"], "cycle": cycle,
                                  "note": "a receive held for room pulled from the bucket on leaving the skid buffer "
                                  "at %d to %d; stored or refused" % (hold["entry"], hold["latest"])})
                return

    def note_queue_meeting(self, packet, bucket, key, cycle):
        """A receive on its way into the overflow queue meets the header stored now (REQ-MT-08, REQ-RG-06).

        It pulls the header from the queue's recheck either way; one that meets it never entered the queue, so it
        leaves POSTS_QUEUED.
        """
        for receive in self.queue:
            if receive["bucket"] != bucket:
                continue
            if receive.get("own_lookup") and receive["key"] == key:
                distance = cycle - receive["queued_at"]
                if distance == 0:
                    self.count("POSTS_QUEUED", -1)
                    receive["own_lookup"] = False
                    packet["reason"] = "stored_queue_entry_cancelled"
                elif 0 < distance < FREE_WINDOW:
                    self.free.append({"rule": "REQ-MT-08", "header": packet["header"]["index"], "cycle": cycle,
                                      "note": "a receive queued %d cycles before may instead meet it (POSTS_QUEUED)" %
                                      distance})
            return

    # FREE ORDER

    def note_insert_race(self, packet, entry, cycle):
        if entry["inserted"] < cycle < entry["seen_from"]:
            rule = "REQ-MT-06" if entry["reentry"] else "REQ-MT-08"
            self.free.append({"rule": rule, "header": packet["header"]["index"], "cycle": cycle,
                              "note": "hit a receive inserted at %d and seen from %d; it may instead be stored and "
                              "pulled" % (entry["inserted"], entry["seen_from"])})

    def check_held_pull(self, packet, outcome, in_flight):
        """A header of a message that a receive held for room pulled, before it surely left the skid buffer (REQ-MT-08).

        The model lets the receive leave at the earliest cycle; until the latest one the message may still be restarted.
        """
        header = packet["header"]
        msg = header["msg"]
        entry = self.held_pulls.get(msg)
        if entry is None or self.state[msg] != PULLING or header["accepted"] > entry + ROOM_LATE - ROOM_EARLY:
            return
        other = classify(header, RESTARTED, self.gen[msg], Record(), in_flight)
        if other != outcome:
            self.free.append({"rule": "REQ-MT-08", "header": header["index"], "cycle": header["accepted"],
                              "note": "%s here, %s if the held receive leaves the skid buffer after %d" %
                              (outcome, other, entry)})

    def check_end_race(self, packet, outcome):
        """A payload end of the same message near this header (REQ-RS-13)."""
        header = packet["header"]
        msg = header["msg"]
        cycle = header["accepted"]
        history = self.history[msg]
        applied = [position for position, item in enumerate(history)
                   if item[0] == "end" and cycle - item[1] <= FREE_WINDOW]
        # within the window on either side of T, or accepted before T and decided after it
        pending = [end for end in self.pending_ends if end["msg"] == msg
                   and (end["time"] - cycle <= FREE_WINDOW or packet["decided"] > end["time"])]
        if not applied and not pending:
            return
        state = self.state[msg]
        record = self.record[msg].copy()
        in_flight = self.flight_of(msg)
        if applied:
            later = history[applied[0]:]
            if any(item[0] not in ("end", "forward") for item in later):
                self.free.append({"rule": "REQ-RS-13", "header": header["index"], "cycle": cycle,
                                  "note": "payload end and a state change of the message within the window"})
                return
            state, record = later[0][2], later[0][3].copy()
            for item in later:
                if item[0] == "end":
                    in_flight.add(item[4]["psn"])
        for end in pending:
            state, record, _ = apply_end(state, record, end["packet"], end["good"])
            in_flight.discard(end["packet"]["psn"])
        other = classify(header, state, self.gen[msg], record, in_flight)
        duplicate = outcome in ("duplicate", "done_duplicate")
        if other != outcome or (duplicate and record.placed != self.record[msg].placed):
            self.free.append({"rule": "REQ-RS-13", "header": header["index"], "cycle": cycle,
                              "note": "%s here, %s with the payload end on the other side" % (outcome, other)})

    # PAYLOAD

    def commit(self, packet):
        """Chunks of a decided packet (REQ-ST-01..05); returns its end event."""
        beats, end_cycle = packet["payload"][:2] if packet["payload"] else ([], None)
        cut = packet["payload"][2] if packet["payload"] and len(packet["payload"]) > 2 else None
        ended = end_cycle is not None
        good = False
        if ended:
            byte_count = sum(popcount(beat["keep"]) for beat in beats)
            good = (not beats[-1]["err"]) and byte_count == packet["len"]
        self.note_tail_holds(packet, beats)
        if packet["drop"]:
            return None
        for start in range(0, len(beats), CHUNK_BEATS):
            chunk = beats[start:start + CHUNK_BEATS]
            complete = len(chunk) == CHUNK_BEATS and (start + CHUNK_BEATS < len(beats) or not ended)
            tail = start + len(chunk) >= len(beats)
            if not complete and not (tail and ended):
                break
            if tail and ended and not good:
                break
            self.chunks.append({"addr": packet["addr"] + BEAT_BYTES * start, "beats": len(chunk),
                                "header": packet["header"]["index"]})
            if cut is not None and chunk[-1]["cycle"] >= cut - 2 * FREE_WINDOW:
                self.free.append({"rule": "REQ-CK-03", "header": packet["header"]["index"], "cycle": cut,
                                  "note": "chunk at %d committed next to a core reset may be lost" % len(self.dma)})
            self.dma_free = max(self.dma_free, max(chunk[-1]["cycle"], packet["decided"]) + 2) + len(chunk)
            for offset, beat in enumerate(chunk):
                self.dma.append({"data": beat["data"], "keep": beat["keep"],
                                 "last": 1 if offset == len(chunk) - 1 else 0,
                                 "addr": packet["addr"] + BEAT_BYTES * (start + offset)})
                self.count("DMA_BEATS")
        if not ended:
            return None
        time = max(end_cycle, packet["decided"])
        if not good:
            # REQ-ST-04: pl_ready stays low until no DMA command is pending; the DMA side is taken as always ready
            self.tail_holds.append({"from": end_cycle, "to": max(time, self.dma_free) + FREE_WINDOW,
                                    "header": packet["header"]["index"]})
        event = {"time": time, "packet": packet, "good": good, "msg": packet["msg"]}
        self.pending_ends.append(event)
        return event

    def note_tail_holds(self, packet, beats):
        """Beats offered while a bad end's discarded tail may hold the payload port (REQ-ST-04, REQ-PL-03)."""
        for hold in self.tail_holds:
            held = [beat["cycle"] for beat in beats if hold["from"] < beat["cycle"] <= hold["to"]]
            if held:
                self.free.append({"rule": "REQ-ST-04", "header": packet["header"]["index"], "cycle": held[0],
                                  "note": "payload offered while the tail of header %d may hold pl_ready up to %d" %
                                  (hold["header"], hold["to"])})
        self.tail_holds = [hold for hold in self.tail_holds if not beats or hold["to"] >= beats[-1]["cycle"]]

    def end(self, event):
        packet = event["packet"]
        msg = packet["msg"]
        self.pending_ends.remove(event)
        self.in_flight.pop((msg, packet["psn"]), None)
        before_state = self.state[msg]
        before_record = self.record[msg].copy()
        if not event["good"]:
            self.count("BAD_ENDS")
        state, record, placed = apply_end(self.state[msg], self.record[msg], packet, event["good"])
        self.state[msg] = state
        self.history[msg].append(("end", event["time"], before_state, before_record, packet))
        if placed is not None:
            header = packet["header"]
            self.respond("ack", KIND_ACK, event["time"] + 1, "completion", gen=header["gen"], msg=msg,
                         src=header["src"], psn=packet["psn"], count=placed)

    # RUN

    def run(self, events):
        ordered = []
        for position, event in enumerate(events):
            order = {"reset": ORDER_RESET, "seed": ORDER_CONFIG, "post": ORDER_POST,
                     "hdr": ORDER_HEADER, "beat": ORDER_BEAT}[event["type"]]
            ordered.append((int(event["cycle"]), order, position, event))
        ordered.sort(key=lambda item: item[:3])

        # payloads of each reset epoch, in order
        epochs = [[]]
        beats = []
        for cycle, _, _, event in ordered:
            if event["type"] == "reset":
                if beats:
                    epochs[-1].append((beats, None, cycle))
                epochs.append([])
                beats = []
            elif event["type"] == "beat":
                beats.append({"data": parse_int(event.get("data", 0)),
                              "keep": parse_int(event.get("keep", "ffffffff")),
                              "last": int(event.get("last", 0)), "err": int(event.get("err", 0)),
                              "cycle": cycle})
                if beats[-1]["last"]:
                    epochs[-1].append((beats, cycle))
                    beats = []
        if beats:
            epochs[-1].append((beats, None))

        derived = []
        epoch = 0
        epoch_headers = 0
        resets = []
        sequence = 0
        for cycle, order, _, event in ordered:
            self.settle(derived, (cycle, order))
            kind = event["type"]
            if kind == "reset":
                resets.append(cycle)
                for item in derived:
                    self.free.append({"rule": "REQ-CK-03", "header": item[3]["packet"]["header"]["index"],
                                      "cycle": cycle, "note": "payload end lost at core reset"})
                derived = []
                self.clear()
                epoch += 1
                epoch_headers = 0
            elif kind == "seed":
                if any(self.posted[b] or self.stored[b] for b in range(BUCKETS)):
                    self.errors.append({"cycle": cycle, "error": "HASH_SEED changed with tables not empty (REQ-RG-05)"})
                self.hash_seed = parse_int(event["value"]) & 0xFF
            elif kind == "post":
                self.post(cycle, post_fields(event))
            elif kind == "hdr":
                index = len(self.decisions)
                payloads = epochs[epoch]
                payload = payloads[epoch_headers] if epoch_headers < len(payloads) else None
                epoch_headers += 1
                decided = int(event["decided"]) if event.get("decided") is not None else None
                packet = self.header(cycle, header_fields(event), index, payload, decided)
                end_event = self.commit(packet)
                if end_event is not None:
                    sequence += 1
                    heapq.heappush(derived, (end_event["time"], ORDER_END, sequence, end_event))
        self.settle(derived, None)
        self.flag_response_order(resets)
        return self.result()

    def settle(self, derived, limit):
        """Payload ends and post-lane entries before the operation at limit, in order."""
        while True:
            entry = self.post_entry()
            post_key = None if entry is None else (entry, ORDER_POST)
            end_key = derived[0][:2] if derived else None
            # a receive of the skid buffer is older than a posted receive accepted in its entry cycle
            post_due = post_key is not None and (limit is None or post_key <= limit)
            end_due = end_key is not None and (limit is None or end_key < limit)
            if post_due and (not end_due or post_key < end_key):
                self.enter_post(entry)
            elif end_due:
                self.end(heapq.heappop(derived)[3])
            else:
                return

    def flag_response_order(self, resets):
        reach = QUEUE_LOOKUP_CYCLES * OVERFLOW_DEPTH
        for queue in ("ack", "pull"):
            entries = sorted(enumerate(self.responses[queue]), key=lambda item: item[1]["cause"])
            for position, (first, a) in enumerate(entries):
                for second, b in entries[position + 1:]:
                    distance = b["cause"] - a["cause"]
                    if distance > reach:
                        break
                    if a["word"] == b["word"]:
                        continue
                    # the queue looks up a receive that joined it after its own hit later, and its PULL with it
                    if "queue" in (a["source"], b["source"]):
                        rule = "REQ-MT-06"
                    elif distance <= FREE_WINDOW and CAUSE_KINDS[a["source"]] != CAUSE_KINDS[b["source"]]:
                        rule = "REQ-RP-01"
                    else:
                        continue
                    self.free.append({"rule": rule, "response": queue, "index": sorted([first, second]),
                                      "cycle": a["cause"],
                                      "note": "%s and %s causes %d cycles apart" % (
                                          a["source"], b["source"], distance)})
        for reset in resets:
            for queue, entries in self.responses.items():
                for position, entry in enumerate(entries):
                    if reset - FREE_WINDOW <= entry["cause"] < reset + FREE_WINDOW:
                        self.free.append({"rule": "REQ-CK-03", "response": queue, "index": [position],
                                          "cycle": entry["cause"], "note": "response caused next to a core reset"})

    def result(self):
        return {
            "decisions": [{"header": packet["header"]["index"], "cycle": packet["accepted"],
                           "msg": packet["msg"], "psn": packet["psn"], "drop": 1 if packet["drop"] else 0,
                           "reason": packet["reason"],
                           "addr": None if packet["addr"] is None else "%016x" % packet["addr"]}
                          for packet in self.decisions],
            "dma": [{"data": "%064x" % beat["data"], "keep": "%08x" % beat["keep"], "last": beat["last"],
                     "addr": "%016x" % beat["addr"]} for beat in self.dma],
            "chunks": [{"addr": "%016x" % chunk["addr"], "beats": chunk["beats"], "header": chunk["header"]}
                       for chunk in self.chunks],
            "responses": {queue: [response_json(entry) for entry in entries]
                          for queue, entries in self.responses.items()},
            "counters": dict(zip(COUNTERS, self.counters)),
            "free": self.free,
            "errors": self.errors,
        }


def response_json(entry):
    names = {KIND_ACK: "ACK", KIND_RESTART_WAIT: "RESTART-WAIT", KIND_RESTART_RETRY: "RESTART-RETRY", KIND_PULL: "PULL"}
    out = {"kind": names[entry["kind"]], "word": "%032x" % entry["word"], "cause": entry["cause"]}
    for name in ("gen", "msg", "src", "psn", "count", "tag"):
        if name in entry:
            out[name] = entry[name]
    return out


def header_fields(event):
    if "data" in event:
        return decode_header(parse_int(event["data"]))
    fields = {"tag": 0, "src": 0, "msg": 0, "gen": 0, "cls": 0, "psn": 0, "len": 1, "mlen": 1}
    for name in fields:
        if name in event:
            fields[name] = parse_int(event[name])
    return fields


def post_fields(event):
    if "data" in event:
        return decode_post(parse_int(event["data"]))
    return {"tag": parse_int(event.get("tag", 0)), "src": parse_int(event.get("src", 0)),
            "addr": parse_int(event.get("addr", 0)) & ((1 << 48) - 1)}


def run_trace(trace):
    engine = Engine(pt_ways=int(trace.get("pt_ways", PT_WAYS_DEFAULT)),
                    hash_seed=parse_int(trace.get("hash_seed", 0)))
    return engine.run(trace["events"])


# TRACE BUILDER

class Trace:
    """Builds port traces; payload beats follow their header on a free cycle."""

    def __init__(self, pt_ways=PT_WAYS_DEFAULT, hash_seed=0):
        self.pt_ways = pt_ways
        self.hash_seed = hash_seed
        self.events = []
        self.payload_free = 0
        self.packet_serial = 0

    def post(self, cycle, src, tag, addr):
        self.events.append({"type": "post", "cycle": cycle, "src": src, "tag": tag, "addr": addr})

    def header(self, cycle, src, tag, msg, gen, cls, psn, length, mlen,
               beats=None, err=False, payload_cycle=None, gap=0, decided=None):
        """A header and its payload; beats overrides the count of beats sent."""
        self.events.append({"type": "hdr", "cycle": cycle, "src": src, "tag": tag, "msg": msg, "gen": gen,
                            "cls": cls, "psn": psn, "len": length, "mlen": mlen})
        if decided is not None:
            self.events[-1]["decided"] = decided
        start = cycle if payload_cycle is None else payload_cycle
        return self.payload(max(start, self.payload_free), length, beats=beats, err=err, gap=gap)

    def payload(self, cycle, length, beats=None, err=False, gap=0):
        self.packet_serial += 1
        length = max(length, 1)
        full = (min(length, RING_BEATS * BEAT_BYTES) + BEAT_BYTES - 1) // BEAT_BYTES
        count = full if beats is None else beats
        remaining = length
        for beat in range(count):
            take = min(remaining, BEAT_BYTES) if remaining > 0 else BEAT_BYTES
            if beat == count - 1 and beats is None:
                take = remaining
            keep = (1 << take) - 1 if beat == count - 1 else 0xFFFFFFFF
            remaining -= BEAT_BYTES
            data = payload_data(self.packet_serial, beat, keep)
            self.events.append({"type": "beat", "cycle": cycle + beat * (1 + gap), "data": "%064x" % data,
                                "keep": "%08x" % keep, "last": 1 if beat == count - 1 else 0,
                                "err": 1 if err and beat == count - 1 else 0})
        end = cycle + (count - 1) * (1 + gap)
        self.payload_free = end + 1
        return end

    def reset(self, cycle):
        """Core reset; beats not yet taken at that cycle are never sent."""
        self.events = [event for event in self.events if event["type"] != "beat" or event["cycle"] < cycle]
        self.events.append({"type": "reset", "cycle": cycle})
        self.payload_free = max(self.payload_free, cycle + 1)

    def as_dict(self):
        return {"pt_ways": self.pt_ways, "hash_seed": self.hash_seed, "events": self.events}

    def run(self):
        return run_trace(self.as_dict())


def payload_data(serial, beat, keep):
    data = 0
    for lane in range(BEAT_BYTES):
        if (keep >> lane) & 1:
            data |= ((serial * 37 + beat * 11 + lane * 5 + 1) & 0xFF) << (8 * lane)
    return data


def key_in_bucket(bucket, src, tag_high, seed=0):
    """A tag whose key (src, tag) falls into the given bucket."""
    tag = tag_high << 8
    low = bucket_of(src, tag, seed) ^ bucket
    return tag | low


def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of the tagged-send match engine")
    parser.add_argument("trace", help="trace JSON: {pt_ways, hash_seed, events: [...]}")
    args = parser.parse_args(argv)
    with open(args.trace) as handle:
        trace = json.load(handle)
    json.dump(run_trace(trace), sys.stdout, indent=1)
    sys.stdout.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
