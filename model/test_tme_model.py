import json
import os
import subprocess
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tme_model import (  # noqa: E402
    CLS_EAGER, CLS_FIRST, CLS_PULLED, CLS_RESERVED, PACKET_BYTES, POST_LOOKUP_DELAY, PT_WAYS_DEFAULT, ROOM_EARLY,
    Trace, bucket_of, decode_header, encode_header, key_in_bucket)

SRC = 0x0A0B
GAP = 20
ADDR = 0x1000_0000
WAYS = PT_WAYS_DEFAULT


def tag_in(bucket, index, src=SRC):
    return key_in_bucket(bucket, src, 0x100 + index)


class Scenario:
    """Trace with a cycle cursor; every call moves the cursor GAP cycles on."""

    def __init__(self, pt_ways=WAYS):
        self.trace = Trace(pt_ways=pt_ways)
        self.cycle = 0

    def at(self, cycle):
        if cycle is None:
            cycle = self.cycle
        self.cycle = max(self.cycle, cycle) + GAP
        return cycle

    def wait(self, cycles):
        self.cycle += cycles

    def post(self, tag, addr, cycle=None, src=SRC):
        self.trace.post(self.at(cycle), src, tag, addr)

    def header(self, tag, msg, gen=1, cls=CLS_FIRST, psn=0, length=64, mlen=None, cycle=None, src=SRC, **extra):
        if mlen is None:
            mlen = (psn + 1) * PACKET_BYTES
        cycle = self.at(cycle)
        end = self.trace.header(cycle, src, tag, msg, gen, cls, psn, length, mlen, **extra)
        self.cycle = max(self.cycle, end + GAP)
        return end

    def reset(self, cycle=None):
        self.trace.reset(self.at(cycle))

    def run(self):
        result = self.trace.run()
        self.result = result
        return result


def reasons(result):
    return [decision["reason"] for decision in result["decisions"]]


def drops(result):
    return [decision["drop"] for decision in result["decisions"]]


def kinds(result, queue):
    return [response["kind"] for response in result["responses"][queue]]


def addresses(result):
    return [decision["addr"] for decision in result["decisions"]]


def hexaddr(value):
    return "%016x" % value


class ModelCase(unittest.TestCase):
    def assertClean(self, result):
        self.assertEqual(result["errors"], [])
        self.assertEqual(result["free"], [])

    def counter(self, result, name):
        return result["counters"][name]


# HEADER INTERFACE

class HeaderRules(ModelCase):
    def test_req_hi_04_protocol_errors(self):
        scenario = Scenario()
        tag = tag_in(3, 0)
        scenario.post(tag, ADDR)
        scenario.header(tag, msg=1, cls=CLS_RESERVED)
        scenario.header(tag, msg=1, length=0, mlen=64)
        scenario.header(tag, msg=1, length=4097, mlen=8192)
        scenario.header(tag, msg=1, psn=1, length=64, mlen=PACKET_BYTES)
        scenario.header(tag, msg=1, length=64, mlen=64)
        result = scenario.run()
        self.assertClean(result)
        self.assertEqual(reasons(result), ["protocol_error"] * 4 + ["match"])
        self.assertEqual(self.counter(result, "PROTOCOL_ERRORS"), 4)
        self.assertEqual(self.counter(result, "HDR_DROPPED"), 4)
        self.assertEqual(self.counter(result, "OUT_OF_STATE"), 0)
        # payloads of the errors are taken and discarded: the stream holds only the last packet
        self.assertEqual(len(result["dma"]), 2)
        self.assertEqual(result["dma"][0]["addr"], hexaddr(ADDR))

    def test_req_hi_04_mlen_zero_is_one_mebibyte(self):
        scenario = Scenario()
        tag = tag_in(3, 0)
        scenario.post(tag, ADDR)
        scenario.header(tag, msg=1, length=64, mlen=0)
        scenario.header(tag, msg=1, cls=CLS_EAGER, psn=255, length=64, mlen=0)
        result = scenario.run()
        self.assertClean(result)
        self.assertEqual(reasons(result), ["match", "outside"])
        self.assertEqual(self.counter(result, "PROTOCOL_ERRORS"), 0)

    def test_req_hi_05_bucket_hash(self):
        tag = 0x0807060504030201
        self.assertEqual(bucket_of(0x0102, tag, 0), 0x0B)
        self.assertEqual(bucket_of(0x0102, tag, 0x5A), 0x0B ^ 0x5A)
        self.assertEqual(bucket_of(0x0102, tag, 0x15A), 0x0B ^ 0x5A)
        for bucket in (0, 17, 255):
            self.assertEqual(bucket_of(SRC, tag_in(bucket, 7), 0), bucket)
        # one receive more than the ways of a bucket waits; one of another bucket does not
        scenario = Scenario()
        for index in range(WAYS + 1):
            scenario.post(tag_in(40, index), ADDR + index * 0x100000)
        scenario.post(tag_in(41, 0), ADDR)
        result = scenario.run()
        self.assertEqual(self.counter(result, "POSTS_QUEUED"), 1)

    def test_req_hi_01_hold_at_ten_decided_packets(self):
        # a header a cycle with no payload ending: the tenth decision (cycle 113) holds the port from 114 on
        for count, errors in ((14, 0), (15, 1)):
            trace = Trace()
            for index in range(count):
                trace.header(100 + index, SRC, tag_in(index, 0), index, 1, CLS_FIRST, 0, 32, 32, payload_cycle=1000)
            result = trace.run()
            self.assertEqual(len(result["errors"]), errors, count)
        self.assertIn("while hdr_ready is low (REQ-HI-01)", result["errors"][0]["error"])
        self.assertEqual(result["errors"][0]["cycle"], 114)

    def test_req_hi_01_release_two_cycles_after_last_beat(self):
        # ten decided packets; the oldest one's last beat at cycle 200 resolves it in 202, so 203 may accept
        for cycle, errors in ((202, 1), (203, 0)):
            trace = Trace()
            for index in range(10):
                trace.header(100 + index, SRC, tag_in(index, 0), index, 1, CLS_FIRST, 0, 32, 32, payload_cycle=200)
            trace.header(cycle, SRC, tag_in(20, 0), 20, 1, CLS_FIRST, 0, 32, 32)
            result = trace.run()
            self.assertEqual(len(result["errors"]), errors, cycle)

    def test_req_hi_01_one_header_a_cycle(self):
        trace = Trace()
        trace.header(10, SRC, tag_in(1, 0), 1, 1, CLS_FIRST, 0, 32, 32)
        trace.header(10, SRC, tag_in(2, 0), 2, 1, CLS_FIRST, 0, 32, 32)
        result = trace.run()
        self.assertEqual([error["error"] for error in result["errors"]], ["two headers accepted in one cycle (REQ-HI-01)"])

    def test_header_field_coding(self):
        word = encode_header(0x1122334455667788, 0xBEEF, 0x55, 0xA, 2, 0x12, 4096, 0x100000)
        fields = decode_header(word)
        self.assertEqual(fields, {"tag": 0x1122334455667788, "src": 0xBEEF, "msg": 0x55, "gen": 0xA, "cls": 2,
                                  "psn": 0x12, "len": 4096, "mlen": 0x100000})


# POSTED RECEIVE INTERFACE

class PostedRules(ModelCase):
    def fill_queue(self, trace):
        """Receives fill buckets 61 and 60, eight more of bucket 60 wait in the overflow queue; returns the next cycle.

        A receive of bucket 61 then needs a ninth place in the queue and is held for room.
        """
        for index in range(WAYS):
            trace.post(20 * index, SRC, tag_in(61, 1 + index), ADDR + 0x1000000 + index * 0x100000)
        start = 20 * WAYS
        for index in range(WAYS + 8):
            trace.post(start + 20 * index, SRC, tag_in(60, index), ADDR + index * 0x100000)
        return start + 20 * (WAYS + 8)

    def free_way(self, trace, cycle):
        """A first packet that hits a posted receive of bucket 61 and leaves a way free there."""
        trace.header(cycle, SRC, tag_in(61, 1), 30, 1, CLS_FIRST, 0, 32, 32)

    def test_req_pi_01_full_queue_holds_receives_in_skid_buffer(self):
        # a receive that needs a ninth place and the one behind it wait in the skid buffer; the next is refused
        for extra, errors in ((2, 0), (3, 1)):
            scenario = Scenario()
            for index in range(WAYS + 8 + extra):
                scenario.post(tag_in(60, index), ADDR + index * 0x100000)
            result = scenario.run()
            self.assertEqual(len(result["errors"]), errors, extra)
            self.assertEqual(self.counter(result, "POSTS_QUEUED"), 8)
            self.assertEqual(self.counter(result, "POSTS_ACCEPTED"), WAYS + 8 + extra)
        self.assertIn("skid buffer full (REQ-PI-01)", result["errors"][0]["error"])

    def test_req_mt_08_receive_held_for_room_counts_from_leaving(self):
        # the held receive leaves the skid buffer 4 to 8 cycles after the decision of the header whose store
        # lets a waiting receive leave the queue (cycle 4 in the model): a header with its key in that cycle
        # meets it, one up to 7 cycles after the latest leaving cycle is free, later ones hit the entry
        waiting = tag_in(60, WAYS)
        for distance, reason, free in ((4, "stored_insert_cancelled", []), (5, "match", ["REQ-MT-08"]),
                                       (11, "match", ["REQ-MT-08"]), (12, "match", ["REQ-MT-08"]),
                                       (15, "match", ["REQ-MT-08"]), (16, "match", [])):
            trace = Trace()
            held = self.fill_queue(trace)
            tag = tag_in(61, 0)
            trace.post(held, SRC, tag, ADDR + 0xF00000)
            self.free_way(trace, held + 2)
            freeing = held + 30
            trace.header(freeing, SRC, waiting, 1, 1, CLS_FIRST, 0, 32, 32)
            trace.header(freeing + 4 + distance, SRC, tag, 2, 1, CLS_FIRST, 0, 32, 32)
            result = trace.run()
            self.assertEqual(result["errors"], [])
            self.assertEqual(reasons(result), ["match", "stored", reason], distance)
            self.assertEqual(self.counter(result, "POSTS_QUEUED"), 8)
            self.assertEqual([item["rule"] for item in result["free"] if item["rule"] != "REQ-RP-01"], free, distance)

    def test_req_mt_08_header_during_skid_hold_meets_receive(self):
        # a header with the key of a receive held in the skid buffer does not see it; it is stored, and the
        # receive pulls it when it leaves the skid buffer
        for distance in (0, 5, 20, 29):
            trace = Trace()
            held = self.fill_queue(trace)
            tag = tag_in(61, 0)
            trace.post(held, SRC, tag, ADDR + 0xF00000)
            self.free_way(trace, held + 3)
            trace.header(held + distance, SRC, tag, 9, 1, CLS_FIRST, 0, 32, 32)
            freeing = held + 30
            trace.header(freeing, SRC, tag_in(60, WAYS), 1, 1, CLS_FIRST, 0, 32, 32)
            result = trace.run()
            self.assertEqual(result["errors"], [])
            self.assertEqual([item["rule"] for item in result["free"] if item["rule"] != "REQ-RP-01"], [])
            self.assertEqual([item["reason"] for item in result["decisions"] if item["msg"] != 30],
                             ["stored", "stored"])
            self.assertEqual(sorted(pull["msg"] for pull in result["responses"]["pull"]), [1, 9])
            self.assertEqual(self.counter(result, "PULLS"), 2)

    def test_req_mt_08_held_receive_pulls_when_it_leaves(self):
        # a receive held for room whose key hits a stored header pulls it when it leaves the skid buffer: pulled
        # data accepted during the hold is out of state, within the leaving window free, later placed
        tag = tag_in(61, 0)
        for distance, reason, free in ((-10, "out_of_state", []), (0, "forward", ["REQ-MT-08"]),
                                       (4, "forward", ["REQ-MT-08"]), (5, "forward", [])):
            trace = Trace()
            held = self.fill_queue(trace)
            trace.header(held, SRC, tag, 2, 1, CLS_FIRST, 0, 32, 32)
            trace.post(held + 20, SRC, tag, ADDR + 0xF00000)
            freeing = held + 60
            trace.header(freeing, SRC, tag_in(60, WAYS), 1, 1, CLS_FIRST, 0, 32, 32)
            trace.header(freeing + 8 + distance, SRC, tag, 2, 1, CLS_PULLED, 0, 32, 32)
            result = trace.run()
            self.assertEqual(result["errors"], [])
            self.assertEqual([item["reason"] for item in result["decisions"] if item["msg"] == 2], ["stored", reason],
                             distance)
            self.assertEqual([item["rule"] for item in result["free"] if item["rule"] != "REQ-RP-01"], free, distance)
            self.assertEqual(self.counter(result, "PULLS"), 2)

    def test_req_pi_01_inserted_receives_hold_the_post_lane(self):
        for step, refused in ((1, True), (2, False)):
            trace = Trace()
            for index in range(30):
                trace.post(step * index, SRC, tag_in(index, 0), ADDR + index * 0x1000)
            result = trace.run()
            errors = [error["error"] for error in result["errors"]]
            self.assertEqual(bool(errors), refused, step)
            self.assertTrue(all("skid buffer full (REQ-PI-01)" in error for error in errors))
        # receives that pull leave the lane at once: one a cycle is taken
        trace = Trace()
        for index in range(12):
            trace.header(index, SRC, tag_in(100 + index, 0), index, 1, CLS_FIRST, 0, 32, 32)
        for index in range(12):
            trace.post(100 + index, SRC, tag_in(100 + index, 0), ADDR + index * 0x1000)
        result = trace.run()
        self.assertClean(result)
        self.assertEqual([pull["cause"] for pull in result["responses"]["pull"]], list(range(103, 115)))

    def test_req_pi_01_repeated_pull_holds_the_post_lane(self):
        for repeat, cause in ((False, 67), (True, 68)):
            trace = Trace()
            pulled, other = tag_in(30, 0), tag_in(31, 0)
            trace.header(0, SRC, pulled, 1, 1, CLS_FIRST, 0, 32, 32)
            trace.post(20, SRC, pulled, ADDR)
            trace.header(40, SRC, other, 2, 1, CLS_FIRST, 0, 32, 32)
            if repeat:
                trace.header(60, SRC, pulled, 1, 1, CLS_FIRST, 0, 32, 32)
            trace.post(64, SRC, other, ADDR + 0x100000)
            result = trace.run()
            self.assertEqual(result["errors"], [])
            self.assertEqual(result["responses"]["pull"][-1]["msg"], 2)
            self.assertEqual(result["responses"]["pull"][-1]["cause"], cause)

    def test_req_pi_01_one_post_a_cycle(self):
        trace = Trace()
        trace.post(10, SRC, tag_in(1, 0), ADDR)
        trace.post(10, SRC, tag_in(2, 0), ADDR)
        result = trace.run()
        self.assertEqual([error["error"] for error in result["errors"]],
                         ["two posts accepted in one cycle (posted receive interface)"])


# MATCH RULES

class MatchRules(ModelCase):
    def test_req_mt_04_same_cycle_pull_is_free(self):
        scenario = Scenario()
        key_a, key_b, key_c = tag_in(9, 0), tag_in(9, 1), tag_in(9, 2)
        scenario.header(key_a, msg=1)
        scenario.header(key_b, msg=2)
        cycle = scenario.cycle
        scenario.trace.post(cycle, SRC, key_a, ADDR)
        scenario.trace.header(cycle, SRC, key_c, 3, 1, CLS_FIRST, 0, 64, 64)
        result = scenario.run()
        self.assertEqual(result["errors"], [])
        # the receive is first in acceptance order, but a refusal is allowed too
        self.assertEqual(kinds(result, "restart"), ["RESTART-WAIT"] * 3)
        self.assertEqual(result["responses"]["pull"][0]["msg"], 1)
        self.assertEqual([item["rule"] for item in result["free"]], ["REQ-MT-04"])
        post = [event for event in scenario.trace.events if event["type"] == "post"][-1]
        post["cycle"] -= 1
        result = scenario.run()
        self.assertClean(result)
        self.assertEqual(kinds(result, "restart"), ["RESTART-WAIT"] * 3)

    def test_req_mt_01_receive_before_header(self):
        trace = Trace()
        tag = tag_in(9, 0)
        trace.post(100, SRC, tag, ADDR)
        trace.header(108, SRC, tag, 1, 1, CLS_FIRST, 0, 64, 64)
        result = trace.run()
        self.assertClean(result)
        self.assertEqual(reasons(result), ["match"])

    def test_req_mt_01_header_before_receive(self):
        scenario = Scenario()
        tag = tag_in(9, 0)
        scenario.header(tag, msg=1)
        scenario.post(tag, ADDR)
        scenario.header(tag, msg=1, cls=CLS_PULLED, length=64, mlen=64)
        result = scenario.run()
        self.assertClean(result)
        self.assertEqual(reasons(result), ["stored", "forward"])
        self.assertEqual(kinds(result, "pull"), ["PULL"])

    def test_req_mt_02_oldest_entry_hits(self):
        scenario = Scenario()
        tag = tag_in(12, 0)
        scenario.post(tag, ADDR)
        scenario.post(tag, ADDR + 0x200000)
        scenario.header(tag, msg=5, gen=3, length=100, mlen=8192)
        scenario.header(tag, msg=5, gen=3, cls=CLS_EAGER, psn=1, length=100, mlen=8192)
        scenario.header(tag, msg=6, gen=1, length=64, mlen=64)
        result = scenario.run()
        self.assertClean(result)
        self.assertEqual(reasons(result), ["match", "forward", "match"])
        self.assertEqual(addresses(result), [hexaddr(ADDR), hexaddr(ADDR + PACKET_BYTES), hexaddr(ADDR + 0x200000)])
        self.assertEqual(self.counter(result, "HDR_FORWARDED"), 3)

    def test_req_mt_03_miss_is_stored(self):
        scenario = Scenario()
        scenario.header(tag_in(12, 0), msg=7, gen=2, length=300, mlen=300, src=0x3344)
        result = scenario.run()
        self.assertClean(result)
        self.assertEqual(drops(result), [1])
        restart = result["responses"]["restart"][0]
        self.assertEqual((restart["kind"], restart["gen"], restart["msg"], restart["src"]), ("RESTART-WAIT", 2, 7, 0x3344))
        self.assertEqual(restart["word"], "%032x" % (2 | 2 << 4 | 7 << 8 | 0x3344 << 16))
        self.assertEqual(result["dma"], [])
        self.assertEqual(self.counter(result, "UX_STORED"), 1)

    def test_req_mt_04_retry_on_full_unexpected_bucket(self):
        scenario = Scenario()
        scenario.header(tag_in(20, 0), msg=1)
        scenario.header(tag_in(20, 1), msg=2)
        scenario.header(tag_in(20, 2), msg=3, gen=4)
        scenario.header(tag_in(20, 2), msg=3, gen=4, cls=CLS_EAGER, psn=1, mlen=8192)
        scenario.header(tag_in(20, 2), msg=3, gen=4)
        result = scenario.run()
        self.assertClean(result)
        self.assertEqual(reasons(result), ["stored", "stored", "retry", "late", "late_repeat"])
        self.assertEqual(kinds(result, "restart"), ["RESTART-WAIT", "RESTART-WAIT", "RESTART-RETRY", "RESTART-RETRY"])
        self.assertEqual(result["responses"]["restart"][2]["gen"], 4)
        self.assertEqual(self.counter(result, "RETRY_REFUSED"), 1)
        self.assertEqual(self.counter(result, "LATE_ORIGINALS"), 2)

    def test_req_mt_05_receive_pulls_oldest_stored_header(self):
        scenario = Scenario()
        tag = tag_in(30, 0)
        scenario.header(tag, msg=10, gen=1, length=64, mlen=5000, src=SRC)
        scenario.header(tag, msg=11, gen=1, length=64, mlen=64, src=SRC)
        scenario.post(tag, ADDR)
        scenario.header(tag, msg=10, gen=1, cls=CLS_PULLED, psn=0, length=4096, mlen=5000)
        scenario.header(tag, msg=10, gen=1, cls=CLS_PULLED, psn=1, length=904, mlen=5000)
        result = scenario.run()
        self.assertClean(result)
        pull = result["responses"]["pull"][0]
        self.assertEqual((pull["msg"], pull["count"], pull["tag"]), (10, 5000, tag))
        self.assertEqual(pull["word"], "%032x" % (4 | 1 << 4 | 10 << 8 | SRC << 16 | 5000 << 40 | tag << 64))
        self.assertEqual(reasons(result)[2:], ["forward", "forward"])
        self.assertEqual(addresses(result)[2:], [hexaddr(ADDR), hexaddr(ADDR + PACKET_BYTES)])
        self.assertEqual([ack["count"] for ack in result["responses"]["ack"]], [4096, 5000])
        self.assertEqual(self.counter(result, "PULLS"), 1)

    def test_req_mt_05_pull_count_of_largest_message(self):
        scenario = Scenario()
        tag = tag_in(30, 0)
        scenario.header(tag, msg=10, length=64, mlen=0)
        scenario.post(tag, ADDR)
        result = scenario.run()
        self.assertEqual(result["responses"]["pull"][0]["count"], 1 << 20)

    def test_req_mt_05_miss_inserted_youngest(self):
        scenario = Scenario()
        tag = tag_in(31, 0)
        scenario.post(tag, ADDR)
        scenario.post(tag_in(31, 1), ADDR + 0x100000)
        scenario.post(tag, ADDR + 0x200000)
        scenario.header(tag, msg=1, mlen=64)
        scenario.header(tag, msg=2, mlen=64)
        result = scenario.run()
        self.assertClean(result)
        self.assertEqual(addresses(result), [hexaddr(ADDR), hexaddr(ADDR + 0x200000)])

    def test_req_mt_06_waiting_receive_rechecked_on_store(self):
        scenario = Scenario()
        for index in range(WAYS):
            scenario.post(tag_in(50, index), ADDR + index * 0x100000)
        waiting = tag_in(50, 9)
        scenario.post(waiting, ADDR + 0x900000)
        scenario.header(waiting, msg=20, length=64, mlen=64)
        scenario.header(waiting, msg=20, cls=CLS_PULLED, length=64, mlen=64)
        result = scenario.run()
        self.assertClean(result)
        self.assertEqual(self.counter(result, "POSTS_QUEUED"), 1)
        self.assertEqual(reasons(result), ["stored", "forward"])
        self.assertEqual(kinds(result, "pull"), ["PULL"])
        self.assertEqual(addresses(result)[1], hexaddr(ADDR + 0x900000))

    def test_req_mt_06_stored_header_goes_to_oldest_waiting_receive(self):
        scenario = Scenario()
        for index in range(WAYS):
            scenario.post(tag_in(50, index), ADDR + index * 0x100000)
        waiting = tag_in(50, 9)
        scenario.post(waiting, ADDR + 0x900000)
        scenario.post(waiting, ADDR + 0xA00000)
        scenario.header(waiting, msg=20, length=64, mlen=64)
        scenario.header(waiting, msg=20, cls=CLS_PULLED, length=64, mlen=64)
        scenario.header(waiting, msg=21, length=64, mlen=64)
        scenario.header(waiting, msg=21, cls=CLS_PULLED, length=64, mlen=64)
        result = scenario.run()
        self.assertClean(result)
        self.assertEqual(addresses(result), [None, hexaddr(ADDR + 0x900000), None, hexaddr(ADDR + 0xA00000)])
        self.assertEqual([pull["msg"] for pull in result["responses"]["pull"]], [20, 21])

    def test_req_mt_06_freed_way_admits_oldest(self):
        scenario = Scenario()
        for index in range(WAYS):
            scenario.post(tag_in(50, index), ADDR + index * 0x100000)
        waiting = tag_in(50, 9)
        scenario.post(waiting, ADDR + 0x900000)
        scenario.post(tag_in(50, 10), ADDR + 0xA00000)
        scenario.header(tag_in(50, 0), msg=1, mlen=64)
        scenario.header(waiting, msg=2, mlen=64)
        scenario.header(tag_in(50, 10), msg=3, mlen=64)
        result = scenario.run()
        self.assertClean(result)
        self.assertEqual(reasons(result), ["match", "match", "match"])
        self.assertEqual(addresses(result), [hexaddr(ADDR), hexaddr(ADDR + 0x900000), hexaddr(ADDR + 0xA00000)])
        self.assertEqual(self.counter(result, "POSTS_QUEUED"), 2)

    def test_req_mt_06_readmitted_receive_window(self):
        for distance, free in ((1, True), (7, True), (8, False)):
            trace = Trace()
            for index in range(WAYS):
                trace.post(index * 2, SRC, tag_in(50, index), ADDR + index * 0x100000)
            waiting = tag_in(50, 9)
            trace.post(10, SRC, waiting, ADDR + 0x900000)
            trace.header(40, SRC, tag_in(50, 0), 1, 1, CLS_FIRST, 0, 64, 64)
            trace.header(40 + distance, SRC, waiting, 2, 1, CLS_FIRST, 0, 64, 64)
            result = trace.run()
            self.assertEqual(reasons(result), ["match", "match"])
            self.assertEqual([item["rule"] for item in result["free"]], ["REQ-MT-06"] if free else [])

    def queue_pull_trace(self, bucket, ahead, probe, distance):
        """A store at cycle 40 that a waiting receive pulls, with receives of other keys waiting ahead of it.

        One unexpected way of the bucket is taken before; probe(trace, cycle) adds the header under test.
        """
        trace = Trace()
        for index in range(WAYS):
            trace.post(index * 2, SRC, tag_in(bucket, index), ADDR + index * 0x100000)
        for index in range(ahead):
            trace.post(10 + 2 * index, SRC, tag_in(bucket, 20 + index), ADDR + 0x800000 + index * 0x10000)
        waiting = tag_in(bucket, 9)
        trace.post(16, SRC, waiting, ADDR + 0x900000)
        trace.header(24, SRC, tag_in(bucket, 10), 21, 1, CLS_FIRST, 0, 32, 32)
        trace.header(40, SRC, waiting, 20, 1, CLS_FIRST, 0, 64, 64)
        probe(trace, 40 + distance)
        return trace.run()

    def test_req_mt_06_waiting_receive_pulls_at_the_store(self):
        # the way that the pull frees is free for every header accepted after the store
        for ahead in (0, 1, 2):
            for distance in range(1, 34):
                result = self.queue_pull_trace(52, ahead, lambda trace, cycle: trace.header(
                    cycle, SRC, tag_in(52, 11), 22, 1, CLS_FIRST, 0, 32, 32), distance)
                self.assertClean(result)
                self.assertEqual(reasons(result), ["stored", "stored", "stored"], (ahead, distance))
                self.assertEqual(kinds(result, "restart"), ["RESTART-WAIT"] * 3)
                self.assertEqual([pull["msg"] for pull in result["responses"]["pull"]], [20])
                self.assertEqual(self.counter(result, "POSTS_QUEUED"), ahead + 1)
        # without the pull the same packet is refused
        trace = Trace()
        trace.header(24, SRC, tag_in(52, 10), 21, 1, CLS_FIRST, 0, 32, 32)
        trace.header(40, SRC, tag_in(52, 9), 20, 1, CLS_FIRST, 0, 64, 64)
        trace.header(41, SRC, tag_in(52, 11), 22, 1, CLS_FIRST, 0, 32, 32)
        self.assertEqual(reasons(trace.run()), ["stored", "stored", "retry"])

    def test_req_mt_06_pulled_message_after_the_store(self):
        # pulled data is placed and a first packet sent again gets its PULL again (REQ-RS-04)
        waiting = tag_in(53, 9)
        for ahead in (0, 1, 2):
            for distance in range(1, 34):
                result = self.queue_pull_trace(
                    53, ahead, lambda trace, cycle: trace.header(cycle, SRC, waiting, 20, 1, CLS_PULLED, 0, 64, 64),
                    distance)
                self.assertClean(result)
                self.assertEqual(reasons(result), ["stored", "stored", "forward"], (ahead, distance))
                self.assertEqual(addresses(result)[2], hexaddr(ADDR + 0x900000))
                result = self.queue_pull_trace(
                    53, ahead, lambda trace, cycle: trace.header(cycle, SRC, waiting, 20, 1, CLS_FIRST, 0, 64, 64),
                    distance)
                self.assertClean(result)
                self.assertEqual(reasons(result), ["stored", "stored", "late_repeat"], (ahead, distance))
                self.assertEqual(kinds(result, "pull"), ["PULL", "PULL"])
                self.assertEqual(kinds(result, "restart"), ["RESTART-WAIT"] * 2)

    def test_req_mt_06_queue_keeps_posting_order(self):
        # pipeline model, earlier REQ-MT-06: with receives waiting, a header stored while the
        # oldest one's lookup ran was pulled by a younger receive (its own lookup, or a
        # second queue lookup running beside the first)
        trace = Trace()
        tag = tag_in(51, 0)
        for index in range(6):
            trace.post(10 + index, SRC, tag, ADDR + index * 0x100000)
        for index in range(7):
            trace.header(40 + index, SRC, tag, 60 + index, 1, CLS_FIRST, 0, 32, 32)
        for index in range(7):
            trace.header(100 + 20 * index, SRC, tag, 60 + index, 1, CLS_PULLED, 0, 32, 32)
        result = trace.run()
        self.assertEqual(result["errors"], [])
        self.assertEqual(result["counters"]["POSTS_QUEUED"], 6 - WAYS)
        placed = [decision["addr"] for decision in result["decisions"] if decision["addr"] is not None]
        self.assertEqual(placed, [hexaddr(ADDR + index * 0x100000) for index in range(6)])
        self.assertEqual({item["rule"] for item in result["free"]}, {"REQ-MT-06"})

    def test_req_mt_06_hit_while_receives_wait_joins_the_queue(self):
        scenario = Scenario()
        for index in range(WAYS):
            scenario.post(tag_in(50, index), ADDR + index * 0x100000)
        scenario.post(tag_in(50, 9), ADDR + 0x900000)
        stored = tag_in(50, 8)
        scenario.header(stored, msg=20, length=64, mlen=64)
        scenario.post(stored, ADDR + 0x800000)
        scenario.header(stored, msg=20, cls=CLS_PULLED, length=64, mlen=64)
        result = scenario.run()
        self.assertClean(result)
        self.assertEqual(reasons(result), ["stored", "forward"])
        self.assertEqual(addresses(result)[1], hexaddr(ADDR + 0x800000))
        # the receive that hit while a receive of its bucket waited entered the queue too
        self.assertEqual(self.counter(result, "POSTS_QUEUED"), 2)
        self.assertEqual(self.counter(result, "PULLS"), 1)

    def test_req_mt_07_refused_packet_not_seen_by_receive(self):
        scenario = Scenario()
        scenario.header(tag_in(20, 0), msg=1)
        scenario.header(tag_in(20, 1), msg=2)
        refused = tag_in(20, 2)
        scenario.header(refused, msg=3, gen=4, mlen=64)
        scenario.post(refused, ADDR)
        scenario.header(refused, msg=3, gen=5, mlen=64)
        result = scenario.run()
        self.assertClean(result)
        self.assertEqual(reasons(result), ["stored", "stored", "retry", "match"])
        self.assertEqual(kinds(result, "pull"), [])
        self.assertEqual(addresses(result)[3], hexaddr(ADDR))

    def test_req_mt_08_lookup_store_race(self):
        trace = Trace()
        tag = tag_in(70, 0)
        trace.post(100, SRC, tag, ADDR)
        trace.header(100, SRC, tag, 4, 1, CLS_FIRST, 0, 64, 64)
        trace.header(140, SRC, tag, 4, 1, CLS_PULLED, 0, 64, 64)
        trace.header(180, SRC, tag, 5, 1, CLS_FIRST, 0, 64, 64)
        result = trace.run()
        self.assertClean(result)
        self.assertEqual(reasons(result), ["stored_insert_cancelled", "forward", "stored"])
        self.assertEqual(kinds(result, "restart"), ["RESTART-WAIT", "RESTART-WAIT"])
        self.assertEqual([pull["msg"] for pull in result["responses"]["pull"]], [4])
        self.assertEqual(addresses(result)[1], hexaddr(ADDR))

    def test_req_mt_08_window(self):
        for distance, free in ((1, True), (3, True), (7, True), (8, False), (20, False)):
            trace = Trace()
            tag = tag_in(70, 0)
            trace.post(100, SRC, tag, ADDR)
            trace.header(100 + distance, SRC, tag, 4, 1, CLS_FIRST, 0, 64, 64)
            result = trace.run()
            self.assertEqual(reasons(result), ["match"])
            self.assertEqual([item["rule"] for item in result["free"]], ["REQ-MT-08"] if free else [])

    def test_req_mt_08_meeting_receive_keeps_its_turn(self):
        # pipeline model, earlier REQ-MT-08: the cancelled insert of R0 went back through the
        # post lane, and R1, posted two cycles later, pulled the header first
        trace = Trace()
        tag = tag_in(71, 0)
        trace.post(100, SRC, tag, ADDR)
        trace.header(100, SRC, tag, 4, 1, CLS_FIRST, 0, 32, 32)
        trace.post(102, SRC, tag, ADDR + 0x100000)
        trace.header(140, SRC, tag, 4, 1, CLS_PULLED, 0, 32, 32)
        trace.header(180, SRC, tag, 5, 1, CLS_FIRST, 0, 32, 32)
        result = trace.run()
        self.assertClean(result)
        self.assertEqual(reasons(result), ["stored_insert_cancelled", "forward", "match"])
        self.assertEqual(addresses(result)[1:], [hexaddr(ADDR), hexaddr(ADDR + 0x100000)])

    def test_req_mt_08_refused_header_leaves_insert(self):
        scenario = Scenario()
        scenario.header(tag_in(70, 1), msg=1)
        scenario.header(tag_in(70, 2), msg=2)
        tag = tag_in(70, 0)
        cycle = scenario.cycle
        scenario.trace.post(cycle, SRC, tag, ADDR)
        scenario.trace.header(cycle, SRC, tag, 4, 1, CLS_FIRST, 0, 64, 64)
        scenario.trace.header(cycle + 40, SRC, tag, 4, 2, CLS_FIRST, 0, 64, 64)
        result = scenario.run()
        self.assertClean(result)
        self.assertEqual(reasons(result), ["stored", "stored", "retry", "match"])
        self.assertEqual(kinds(result, "pull"), [])

    def test_req_mt_08_older_entry_hit_leaves_insert(self):
        trace = Trace()
        tag = tag_in(70, 0)
        trace.post(10, SRC, tag, ADDR)
        trace.post(100, SRC, tag, ADDR + 0x100000)
        trace.header(100, SRC, tag, 4, 1, CLS_FIRST, 0, 64, 64)
        trace.header(140, SRC, tag, 5, 1, CLS_FIRST, 0, 64, 64)
        result = trace.run()
        self.assertClean(result)
        self.assertEqual(addresses(result), [hexaddr(ADDR), hexaddr(ADDR + 0x100000)])

    def test_req_mt_08_oldest_insert_on_its_way_takes_the_header(self):
        trace = Trace()
        tag = tag_in(72, 0)
        trace.post(100, SRC, tag, ADDR)
        trace.post(101, SRC, tag, ADDR + 0x100000)
        trace.header(101, SRC, tag, 4, 1, CLS_FIRST, 0, 64, 64)
        trace.header(140, SRC, tag, 5, 1, CLS_FIRST, 0, 64, 64)
        result = trace.run()
        self.assertEqual(result["errors"], [])
        self.assertEqual(reasons(result), ["match", "match"])
        self.assertEqual(addresses(result), [hexaddr(ADDR), hexaddr(ADDR + 0x100000)])
        self.assertEqual([item["rule"] for item in result["free"]], ["REQ-MT-08"])

    def test_req_rg_06_receive_meeting_a_header_counts_as_pull(self):
        # a receive on its way into the overflow queue (its bucket full, none waiting) meets a header with its
        # key accepted in its cycle: it pulls the header and never enters the queue
        tag = tag_in(90, 9)
        for distance, queued, free in ((0, 0, []), (1, 1, ["REQ-MT-08"]), (7, 1, ["REQ-MT-08"]), (8, 1, [])):
            trace = Trace()
            for index in range(WAYS):
                trace.post(2 * index, SRC, tag_in(90, index), ADDR + index * 0x100000)
            trace.post(40, SRC, tag, ADDR + 0x900000)
            trace.header(40 + distance, SRC, tag, 5, 1, CLS_FIRST, 0, 32, 32)
            trace.header(100, SRC, tag, 5, 1, CLS_PULLED, 0, 32, 32)
            result = trace.run()
            self.assertEqual(result["errors"], [])
            self.assertEqual([item["rule"] for item in result["free"]], free, distance)
            self.assertEqual(addresses(result)[1], hexaddr(ADDR + 0x900000))
            self.assertEqual([self.counter(result, name) for name in ("POSTS_QUEUED", "PULLS", "UX_STORED")],
                             [queued, 1, 1], distance)
        # a receive on its way to a free way: the insert is cancelled, the same counts
        trace = Trace()
        for index in range(WAYS - 1):
            trace.post(2 * index, SRC, tag_in(90, index), ADDR + index * 0x100000)
        trace.post(40, SRC, tag, ADDR + 0x900000)
        trace.header(40, SRC, tag, 5, 1, CLS_FIRST, 0, 32, 32)
        result = trace.run()
        self.assertClean(result)
        self.assertEqual(reasons(result), ["stored_insert_cancelled"])
        self.assertEqual([self.counter(result, name) for name in ("POSTS_QUEUED", "PULLS", "UX_STORED")], [0, 1, 1])

    def held_lane_trace(self, delay):
        trace = Trace()
        first, second = tag_in(73, 0), tag_in(74, 0)
        mlen = 2 * PACKET_BYTES
        held = (lambda cycle: None) if delay == 0 else (lambda cycle: cycle + 4 + delay)
        trace.post(0, SRC, first, ADDR)
        trace.header(20, SRC, first, 1, 1, CLS_FIRST, 0, 64, mlen, decided=held(20))
        trace.header(60, SRC, first, 1, 1, CLS_EAGER, 1, 64, mlen, decided=held(60))
        trace.header(100, SRC, second, 2, 1, CLS_FIRST, 0, 32, 32, decided=held(100))
        trace.header(140, SRC, first, 1, 1, CLS_EAGER, 1, 64, mlen, decided=held(140))
        trace.post(180, SRC, second, ADDR + 0x100000)
        trace.header(220, SRC, second, 2, 1, CLS_PULLED, 0, 32, 32, decided=held(220))
        return trace.run()

    def test_req_mt_09_held_header_lane_keeps_outcomes(self):
        plain = self.held_lane_trace(0)
        held = self.held_lane_trace(12)
        self.assertClean(plain)
        self.assertClean(held)
        self.assertEqual(reasons(plain), ["match", "forward", "stored", "duplicate", "forward"])
        for name in ("decisions", "dma", "counters"):
            self.assertEqual(plain[name], held[name], name)
        for queue in ("ack", "restart", "pull"):
            self.assertEqual([item["word"] for item in plain["responses"][queue]],
                             [item["word"] for item in held["responses"][queue]], queue)
        # a decision causes its responses at acceptance + 4 even when held; a payload end moves with the decision
        self.assertEqual(held["responses"]["restart"][0]["cause"], 100 + 4)
        self.assertEqual([ack["cause"] for ack in plain["responses"]["ack"]], [25, 65, 144, 225])
        self.assertEqual([ack["cause"] for ack in held["responses"]["ack"]], [37, 77, 144, 237])

    def test_req_mt_09_nothing_lost_behind_full_queues(self):
        trace = Trace()
        for index in range(8):
            trace.header(10 + index, SRC, tag_in(80 + index, 0), index, 1, CLS_FIRST, 0, 32, 32)
        result = trace.run()
        self.assertClean(result)
        self.assertEqual([restart["msg"] for restart in result["responses"]["restart"]], list(range(8)))

    def test_req_hi_02_lane_pull_beside_held_receive(self):
        # TC-RS-22: a receive held by a header of its bucket does not keep the header lane's PULL waiting
        trace = Trace()
        pulling, key, other = tag_in(40, 0), tag_in(41, 0), tag_in(41, 1)
        trace.header(0, SRC, pulling, 1, 1, CLS_FIRST, 0, 32, 32)
        trace.post(20, SRC, pulling, ADDR)
        for cycle in range(60, 66):
            trace.header(cycle, SRC, pulling, 1, 1, CLS_FIRST, 0, 32, 32)
        trace.header(66, SRC, key, 2, 1, CLS_FIRST, 0, 32, 32)
        trace.header(67, SRC, pulling, 1, 1, CLS_FIRST, 0, 32, 32)
        trace.header(68, SRC, other, 3, 1, CLS_EAGER, 1, 32, 2 * PACKET_BYTES)
        trace.post(70, SRC, key, ADDR + 0x100000)
        result = trace.run()
        self.assertEqual(result["errors"], [])
        self.assertEqual(reasons(result), ["stored"] + ["late_repeat"] * 6 + ["stored", "late_repeat", "out_of_state"])
        self.assertEqual(drops(result)[-1], 1)
        self.assertEqual([pull["msg"] for pull in result["responses"]["pull"]], [1] * 8 + [2])
        self.assertEqual(self.counter(result, "PULLS"), 2)

    def test_req_mt_10_receive_hits_do_not_change_headers(self):
        def workload(with_posts):
            trace = Trace()
            for index in range(8):
                trace.header(index * 2, SRC, tag_in(100 + index, 0), 100 + index, 1, CLS_FIRST, 0, 32, 32)
            for index in range(16):
                trace.post(40 + 2 * index, SRC, tag_in(120 + index, 0), ADDR + index * PACKET_BYTES)
            for cycle in range(80, 200):
                trace.header(cycle, SRC, tag_in(120 + cycle % 16, 0), cycle % 16, 1, CLS_EAGER if cycle >= 96 else CLS_FIRST,
                             (cycle - 80) // 16, 32, 8 * PACKET_BYTES)
            if with_posts:
                for index in range(8):
                    trace.post(80 + 4 * index, SRC, tag_in(100 + index, 0), ADDR + 0x800000)
            return trace.run()

        plain = workload(False)
        mixed = workload(True)
        self.assertEqual(plain["errors"], [])
        self.assertEqual(reasons(plain)[8:], reasons(mixed)[8:])
        self.assertEqual(mixed["counters"]["PULLS"], 8)
        self.assertEqual(mixed["counters"]["HDR_FORWARDED"], 120)


# ACCEPTANCE ORDER AT THE EDGES

class AcceptanceOrder(ModelCase):
    def full_unexpected_bucket(self, trace, bucket):
        """Two first packets without receives fill both unexpected ways of the bucket."""
        trace.header(0, SRC, tag_in(bucket, 1), 1, 1, CLS_FIRST, 0, 32, 32)
        trace.header(20, SRC, tag_in(bucket, 2), 2, 1, CLS_FIRST, 0, 32, 32)

    def test_req_mt_04_first_packet_after_a_pull_is_stored(self):
        for distance in (1, 2, 4, 10):
            trace = Trace()
            self.full_unexpected_bucket(trace, 54)
            trace.post(100, SRC, tag_in(54, 2), ADDR)
            trace.header(100 + distance, SRC, tag_in(54, 3), 3, 1, CLS_FIRST, 0, 32, 32)
            result = trace.run()
            self.assertClean(result)
            self.assertEqual(reasons(result), ["stored", "stored", "stored"], distance)
            self.assertEqual([pull["msg"] for pull in result["responses"]["pull"]], [2])
        # an older refused first packet of the bucket is still undecided as the receive comes
        trace = Trace()
        self.full_unexpected_bucket(trace, 54)
        trace.header(98, SRC, tag_in(54, 4), 4, 1, CLS_FIRST, 0, 32, 32)
        trace.post(100, SRC, tag_in(54, 2), ADDR)
        trace.header(101, SRC, tag_in(54, 3), 3, 1, CLS_FIRST, 0, 32, 32)
        result = trace.run()
        self.assertClean(result)
        self.assertEqual(reasons(result), ["stored", "stored", "retry", "stored"])

    def test_req_mt_04_receive_held_in_the_skid_buffer_pulls_at_acceptance(self):
        # an insert and a repeated PULL hold the post lane, so the receive of cycle 100 enters it at 102
        trace = Trace()
        self.full_unexpected_bucket(trace, 54)
        pulled = tag_in(55, 0)
        trace.header(40, SRC, pulled, 9, 1, CLS_FIRST, 0, 32, 32)
        trace.post(60, SRC, pulled, ADDR + 0x900000)
        trace.post(96, SRC, tag_in(56, 0), ADDR + 0xA00000)
        trace.header(97, SRC, pulled, 9, 1, CLS_FIRST, 0, 32, 32)
        trace.post(100, SRC, tag_in(54, 2), ADDR)
        trace.header(101, SRC, tag_in(54, 3), 3, 1, CLS_FIRST, 0, 32, 32)
        result = trace.run()
        self.assertEqual(result["errors"], [])
        self.assertEqual(reasons(result), ["stored", "stored", "stored", "late_repeat", "stored"])
        self.assertEqual([(pull["msg"], pull["cause"]) for pull in result["responses"]["pull"]],
                         [(9, 63), (9, 101), (2, 105)])
        self.assertEqual([item["rule"] for item in result["free"]], ["REQ-RP-01"])

    def test_req_mt_06_pulled_message_after_a_receive_pull(self):
        # a receive pulls by its own lookup; the next header sees the message pulling
        for cls, reason in ((CLS_PULLED, "forward"), (CLS_FIRST, "late_repeat")):
            for distance in (1, 2, 3):
                trace = Trace()
                tag = tag_in(57, 0)
                trace.header(0, SRC, tag, 5, 1, CLS_FIRST, 0, 32, 32)
                trace.post(100, SRC, tag, ADDR)
                trace.header(100 + distance, SRC, tag, 5, 1, cls, 0, 32, 32)
                result = trace.run()
                self.assertClean(result)
                self.assertEqual(reasons(result), ["stored", reason], (cls, distance))

    def test_req_rp_01_acks_in_the_order_of_their_causes(self):
        # outputs are ready in the model, so only the order shows: the ACK sent again at the decision of a done
        # message leaves before the completion ACK of an earlier packet whose payload ends 12 to 80 cycles later
        mlen = 10 * PACKET_BYTES
        for late in (12, 40, 80):
            trace = Trace()
            done, placed = tag_in(58, 0), tag_in(58, 1)
            trace.post(0, SRC, done, ADDR)
            trace.header(10, SRC, done, 2, 1, CLS_FIRST, 0, 32, 32)
            trace.post(30, SRC, placed, ADDR + 0x100000)
            for psn in range(8):
                trace.header(40 + psn, SRC, placed, 1, 1, CLS_FIRST if psn == 0 else CLS_EAGER, psn, 32, mlen)
            cycle = 100
            trace.header(cycle, SRC, placed, 1, 1, CLS_EAGER, 8, 32, mlen, payload_cycle=cycle + 5 + late)
            trace.header(cycle + 1, SRC, done, 2, 1, CLS_FIRST, 0, 32, 32)
            result = trace.run()
            self.assertClean(result)
            acks = [(ack["msg"], ack["psn"]) for ack in result["responses"]["ack"]]
            self.assertEqual(acks[-2:], [(2, 0), (1, 8)], late)
        # a held header lane: a payload end with T at 1267 and a duplicate accepted at 1273, decided at 1278
        trace = Trace()
        trace.post(1000, SRC, tag_in(59, 9), ADDR)
        trace.header(1100, SRC, tag_in(59, 9), 9, 1, CLS_FIRST, 0, 32, 32)
        trace.post(1200, SRC, tag_in(59, 74), ADDR + 0x100000)
        trace.header(1250, SRC, tag_in(59, 74), 74, 1, CLS_FIRST, 0, 32, 32, payload_cycle=1267)
        trace.header(1273, SRC, tag_in(59, 9), 9, 1, CLS_FIRST, 0, 32, 32, decided=1278)
        result = trace.run()
        self.assertClean(result)
        self.assertEqual([(ack["msg"], ack["cause"]) for ack in result["responses"]["ack"]][-2:],
                         [(74, 1268), (9, 1277)])

    def test_req_mt_08_pulled_data_after_a_meet(self):
        # a header of the receive's cycle meets it; the pulled data and the first packet sent again after it see
        # the message pulling
        for cls, reason in ((CLS_PULLED, "forward"), (CLS_FIRST, "late_repeat")):
            for distance in (1, 2, 3):
                trace = Trace()
                tag = tag_in(70, 0)
                trace.post(100, SRC, tag, ADDR)
                trace.header(100, SRC, tag, 4, 1, CLS_FIRST, 0, 32, 32)
                trace.header(100 + distance, SRC, tag, 4, 1, cls, 0, 32, 32)
                result = trace.run()
                self.assertClean(result)
                self.assertEqual(reasons(result), ["stored_insert_cancelled", reason], (cls, distance))
        # one cycle after the receive the first packet may hit the entry instead; the model takes the hit
        trace = Trace()
        trace.post(100, SRC, tag_in(70, 0), ADDR)
        trace.header(101, SRC, tag_in(70, 0), 4, 1, CLS_FIRST, 0, 32, 32)
        result = trace.run()
        self.assertEqual(reasons(result), ["match"])
        self.assertEqual([item["rule"] for item in result["free"]], ["REQ-MT-08"])

    def test_req_rs_09_window_base_never_wraps(self):
        trace = Trace()
        tag = tag_in(71, 0)
        trace.post(0, SRC, tag, ADDR)
        for psn in range(256):
            trace.header(10 + 3 * psn, SRC, tag, 6, 1, CLS_FIRST if psn == 0 else CLS_EAGER, psn, 64, 0)
        again = (0, 1, 5, 31, 32, 33, 100, 200, 224, 225, 254, 255)
        for index, psn in enumerate(again):
            trace.header(1000 + 20 * index, SRC, tag, 6, 1, CLS_FIRST if psn == 0 else CLS_EAGER, psn, 64, 0)
        result = trace.run()
        self.assertClean(result)
        self.assertEqual(reasons(result)[256:], ["duplicate"] * len(again))
        acks = result["responses"]["ack"]
        self.assertEqual([(ack["psn"], ack["count"]) for ack in acks[256:]], [(psn, 256 * 64) for psn in again])
        self.assertEqual(self.counter(result, "DUPLICATES"), len(again))
        self.assertEqual(self.counter(result, "OUTSIDE_WINDOW"), 0)
        self.assertEqual(self.counter(result, "DMA_BEATS"), 2 * 256)

    def test_req_pi_01_receive_with_a_free_way_is_not_held(self):
        trace = Trace()
        crowded = tag_in(62, 0)
        for index in range(WAYS + 8):
            trace.post(2 * index, SRC, crowded, ADDR + index * 0x100000)
        start = 2 * (WAYS + 8) + 10
        trace.post(start, SRC, tag_in(63, 0), ADDR + 0xC00000)
        trace.header(start + 20, SRC, tag_in(63, 0), 7, 1, CLS_FIRST, 0, 32, 32)
        result = trace.run()
        self.assertClean(result)
        self.assertEqual(reasons(result), ["match"])
        self.assertEqual(addresses(result), [hexaddr(ADDR + 0xC00000)])
        self.assertEqual(self.counter(result, "POSTS_QUEUED"), 8)
        # a receive that needs a ninth place is held, and a later one of an empty bucket waits behind it
        trace.post(start + 40, SRC, crowded, ADDR + 0xD00000)
        trace.post(start + 42, SRC, tag_in(64, 0), ADDR + 0xE00000)
        trace.header(start + 60, SRC, tag_in(64, 0), 8, 1, CLS_FIRST, 0, 32, 32)
        trace.header(start + 100, SRC, crowded, 9, 1, CLS_FIRST, 0, 32, 32)
        trace.header(start + 140, SRC, tag_in(64, 0), 8, 1, CLS_PULLED, 0, 32, 32)
        result = trace.run()
        self.assertClean(result)
        self.assertEqual(reasons(result), ["match", "stored", "match", "forward"])
        self.assertEqual(addresses(result)[2:], [hexaddr(ADDR), hexaddr(ADDR + 0xE00000)])
        # the held receive leaves after the one ahead of it, which leaves 4 cycles after the freeing decision
        self.assertEqual([pull["msg"] for pull in result["responses"]["pull"]], [8])
        self.assertGreater(result["responses"]["pull"][0]["cause"], start + 104 + ROOM_EARLY + POST_LOOKUP_DELAY)
        self.assertEqual(self.counter(result, "POSTS_QUEUED"), 9)

    def test_req_mt_06_oldest_waiting_receive_takes_the_first_freed_way(self):
        trace = Trace()
        for index in range(WAYS):
            trace.post(2 * index, SRC, tag_in(65, index), ADDR + index * 0x100000)
        trace.post(10, SRC, tag_in(65, 9), ADDR + 0x900000)
        trace.post(100, SRC, tag_in(65, 10), ADDR + 0xA00000)
        trace.header(105, SRC, tag_in(65, 0), 1, 1, CLS_FIRST, 0, 32, 32)
        trace.header(109, SRC, tag_in(65, 1), 2, 1, CLS_FIRST, 0, 32, 32)
        trace.header(309, SRC, tag_in(65, 10), 3, 1, CLS_FIRST, 0, 32, 32)
        trace.header(329, SRC, tag_in(65, 9), 4, 1, CLS_FIRST, 0, 32, 32)
        result = trace.run()
        self.assertClean(result)
        self.assertEqual(reasons(result), ["match"] * 4)
        self.assertEqual(addresses(result)[2:], [hexaddr(ADDR + 0xA00000), hexaddr(ADDR + 0x900000)])

    def test_req_mt_06_way_left_by_a_pulling_receive_goes_to_the_next(self):
        bucket = 66
        trace = Trace()
        for index in range(WAYS):
            trace.post(2 * index, SRC, tag_in(bucket, index), ADDR + index * 0x100000)
        trace.post(10, SRC, tag_in(bucket, 8), ADDR + 0x800000)
        cycle = 100
        trace.post(cycle, SRC, tag_in(bucket, 9), ADDR + 0x900000)
        trace.header(cycle, SRC, tag_in(bucket, 0), 1, 1, CLS_FIRST, 0, 32, 32)
        for offset in (1, 2, 3):
            trace.header(cycle + offset, SRC, tag_in(bucket, 20 + offset), 120, 1, CLS_EAGER, 1, 32, 8192)
        trace.post(cycle + 3, SRC, tag_in(bucket, 10), ADDR + 0xA00000)
        trace.header(cycle + 5, SRC, tag_in(bucket, 1), 2, 1, CLS_FIRST, 0, 32, 32)
        trace.header(cycle + 6, SRC, tag_in(bucket, 9), 3, 1, CLS_FIRST, 0, 32, 32)
        trace.header(cycle + 206, SRC, tag_in(bucket, 10), 4, 1, CLS_FIRST, 0, 32, 32)
        result = trace.run()
        self.assertEqual(result["errors"], [])
        self.assertEqual([item["rule"] for item in result["free"]], ["REQ-MT-06"])
        self.assertEqual(reasons(result)[-1], "match")
        self.assertEqual(addresses(result)[-1], hexaddr(ADDR + 0xA00000))

    def test_req_mt_06_receives_admitted_in_one_pass(self):
        # each receive admitted in the pass is seen 8 cycles after the later of its admitting cycle and the
        # cycle from which the one before it is seen
        bucket = 67
        for count in (1, 2, 3, 4):
            seen = 8 * count - (count - 1)
            for distance in (1, seen - 1, seen):
                trace = Trace(pt_ways=6)
                for index in range(6):
                    trace.post(2 * index, SRC, tag_in(bucket, index), ADDR + index * 0x100000)
                for index in range(count):
                    trace.post(20 + 2 * index, SRC, tag_in(bucket, 10 + index), ADDR + 0x900000 + index * 0x10000)
                for index in range(count):
                    trace.header(100 + index, SRC, tag_in(bucket, index), 1 + index, 1, CLS_FIRST, 0, 32, 32)
                freeing = 100 + count - 1
                trace.header(freeing + distance, SRC, tag_in(bucket, 10 + count - 1), 20, 1, CLS_FIRST, 0, 32, 32)
                result = trace.run()
                self.assertEqual(result["errors"], [])
                self.assertEqual(reasons(result), ["match"] * (count + 1), (count, distance))
                self.assertEqual(addresses(result)[-1], hexaddr(ADDR + 0x900000 + (count - 1) * 0x10000))
                free = [item["rule"] for item in result["free"]]
                self.assertEqual(free, [] if distance == seen else ["REQ-MT-06"], (count, distance))

    def store_about_queue_entry(self, lag, probe=None, step=0, waiting=True):
        """A receive of cycle 100 misses in the full bucket 62 and enters the overflow queue, and the first packet of
        its key (message 20) comes lag cycles later.

        One unexpected way of the bucket holds a header that no receive wants, and with waiting set a receive of
        another key waits in the queue. probe is the header at 102 + step: "other" a first packet of another key,
        "pulled" the pulled data of message 20. A receive of cycle 112 hits a header stored in bucket 61.
        """
        trace = Trace()
        for index in range(WAYS):
            trace.post(2 * index, SRC, tag_in(62, index), ADDR + index * 0x100000)
        if waiting:
            trace.post(10, SRC, tag_in(62, 8), ADDR + 0x800000)
        trace.header(20, SRC, tag_in(62, 7), 30, 1, CLS_FIRST, 0, 32, 32)
        trace.header(40, SRC, tag_in(61, 0), 31, 1, CLS_FIRST, 0, 32, 32)
        trace.post(100, SRC, tag_in(62, 9), ADDR + 0x900000)
        trace.header(100 + lag, SRC, tag_in(62, 9), 20, 1, CLS_FIRST, 0, 64, 64)
        if probe == "other":
            trace.header(102 + step, SRC, tag_in(62, 10), 21, 1, CLS_FIRST, 0, 32, 32)
        elif probe == "pulled":
            trace.header(102 + step, SRC, tag_in(62, 9), 20, 1, CLS_PULLED, 0, 64, 64)
        trace.post(112, SRC, tag_in(61, 0), ADDR + 0xA00000)
        return trace.run()

    def test_req_mt_06_next_first_packet_after_an_older_receive_pulls(self):
        # Q and O wait in a full bucket; R of Q's key follows a dropped header, Q pulls M0 and R pulls M1
        bucket = 60
        trace = Trace()
        for index in range(WAYS):
            trace.post(10 + 4 * index, SRC, tag_in(bucket, index), ADDR + index * 0x100000)
        trace.header(40, SRC, tag_in(bucket, 10), 1, 1, CLS_FIRST, 0, 32, 32)
        key = tag_in(bucket, 11)
        trace.post(60, SRC, key, ADDR + 0x500000)
        trace.post(70, SRC, tag_in(bucket, 12), ADDR + 0x600000)
        trace.header(99, SRC, tag_in(bucket, 13), 2, 1, 3, 0, 32, 64)
        trace.post(100, SRC, key, ADDR + 0x700000)
        trace.header(103, SRC, key, 3, 1, CLS_FIRST, 0, 32, 32)
        trace.header(104, SRC, key, 4, 1, CLS_FIRST, 0, 32, 32)
        trace.header(105, SRC, tag_in(bucket, 14), 5, 1, CLS_FIRST, 0, 32, 32)
        result = trace.run()
        self.assertClean(result)
        self.assertEqual(reasons(result)[-3:], ["stored", "stored", "stored"])
        self.assertEqual([(pull["msg"], pull["cause"]) for pull in result["responses"]["pull"]], [(3, 107), (4, 108)])
        self.assertEqual(self.counter(result, "RETRY_REFUSED"), 0)

    def test_req_mt_06_receive_entering_the_queue_about_the_store_pulls_there(self):
        # the receive waits when the first packet of its key comes, so it pulls it at its store: the way is free
        # at once and the message is pulling for every later header
        for lag in (2, 3):
            for step in range(lag - 1, lag + 9):
                for probe, reason in (("other", "stored"), ("pulled", "forward")):
                    result = self.store_about_queue_entry(lag, probe, step)
                    self.assertEqual(result["errors"], [])
                    self.assertEqual(reasons(result), ["stored", "stored", "stored", reason], (lag, step, probe))
                    self.assertEqual(self.counter(result, "RETRY_REFUSED"), 0)
                    self.assertEqual(self.counter(result, "OUT_OF_STATE"), 0)
                    self.assertEqual(self.counter(result, "POSTS_QUEUED"), 2)
                    if probe == "pulled":
                        self.assertEqual(addresses(result)[3], hexaddr(ADDR + 0x900000))
        # the store's PULL, caused 9 cycles before the other receive's lookup, leaves first; 8 cycles apart the
        # two may leave in either order
        for lag, free in ((2, []), (3, ["REQ-RP-01"])):
            result = self.store_about_queue_entry(lag)
            self.assertEqual([item["rule"] for item in result["free"]], free, lag)
            self.assertEqual([(pull["msg"], pull["cause"]) for pull in result["responses"]["pull"]],
                             [(20, 104 + lag), (31, 115)])
        # with no receive waiting the receive enters the queue by its own lookup; it may instead meet the
        # header, which leaves only POSTS_QUEUED open, and either way it pulls at the store
        for lag in (2, 3):
            for probe, reason in (("other", "stored"), ("pulled", "forward")):
                result = self.store_about_queue_entry(lag, probe, lag, waiting=False)
                self.assertEqual({item["rule"] for item in result["free"]} - {"REQ-RP-01"}, {"REQ-MT-08"})
                self.assertEqual(reasons(result), ["stored", "stored", "stored", reason], (lag, probe))
                self.assertEqual(self.counter(result, "RETRY_REFUSED"), 0)
        # the receive accepted 0, 1 or 4 to 6 cycles before the first packet
        for lag in (0, 1, 4, 5, 6):
            result = self.store_about_queue_entry(lag, "other", lag + 1)
            self.assertEqual(reasons(result), ["stored", "stored", "stored", "stored"], lag)
            self.assertEqual(result["responses"]["pull"][0]["msg"], 20)

    def test_req_rp_01_pulls_of_the_header_lane_after_earlier_lookups(self):
        # six receives of cycles 95 to 100 pull stored headers (causes 98 to 103); a first packet that a waiting
        # receive pulls at its store, or a first packet sent again of a pulling message, comes 10 to 30 cycles
        # later, and its PULL (acceptance + 4) follows the six
        stored = [tag_in(71 + index // 2, index % 2) for index in range(6)]
        waiting, pulled = tag_in(74, 9), tag_in(75, 0)
        for form in ("store", "again"):
            for gap in (10, 20, 30):
                trace = Trace()
                for index, tag in enumerate(stored):
                    trace.header(2 * index, SRC, tag, 40 + index, 1, CLS_FIRST, 0, 32, 32)
                for index in range(WAYS):
                    trace.post(20 + 2 * index, SRC, tag_in(74, index), ADDR + index * 0x100000)
                trace.post(30, SRC, waiting, ADDR + 0x900000)
                trace.header(40, SRC, pulled, 50, 1, CLS_FIRST, 0, 32, 32)
                trace.post(60, SRC, pulled, ADDR + 0xA00000)
                for index, tag in enumerate(stored):
                    trace.post(95 + index, SRC, tag, ADDR + 0xB00000 + index * 0x10000)
                if form == "store":
                    trace.header(100 + gap, SRC, waiting, 51, 1, CLS_FIRST, 0, 32, 32)
                else:
                    trace.header(100 + gap, SRC, pulled, 50, 1, CLS_FIRST, 0, 32, 32)
                result = trace.run()
                self.assertClean(result)
                pulls = [(pull["msg"], pull["cause"]) for pull in result["responses"]["pull"]]
                self.assertEqual(pulls, [(50, 63)] + [(40 + index, 98 + index) for index in range(6)] +
                                 [(51 if form == "store" else 50, 104 + gap)], (form, gap))
                self.assertEqual(reasons(result)[-1], "stored" if form == "store" else "late_repeat")


# MESSAGE STATES

class MessageRules(ModelCase):
    def complete_message(self, scenario, tag, msg, gen, mlen=64, addr=ADDR):
        scenario.post(tag, addr)
        scenario.header(tag, msg=msg, gen=gen, length=mlen, mlen=mlen)

    def test_req_rs_01_first_packet_matched(self):
        scenario = Scenario()
        tag = tag_in(5, 0)
        self.complete_message(scenario, tag, 1, 1)
        self.complete_message(scenario, tag, 1, 2, addr=ADDR + 0x100000)
        scenario.header(tag_in(6, 1), msg=2)
        scenario.header(tag_in(6, 2), msg=3)
        scenario.header(tag_in(6, 3), msg=4, gen=7)
        scenario.post(tag_in(6, 3), ADDR + 0x300000)
        scenario.header(tag_in(6, 3), msg=4, gen=8, mlen=64)
        result = scenario.run()
        self.assertClean(result)
        self.assertEqual(reasons(result), ["match", "match", "stored", "stored", "retry", "match"])

    def test_req_rs_01_newer_is_one_to_seven_ahead(self):
        scenario = Scenario()
        tag = tag_in(5, 0)
        self.complete_message(scenario, tag, 1, 3)
        scenario.post(tag, ADDR + 0x100000)
        scenario.header(tag, msg=1, gen=11, length=64, mlen=64)
        scenario.header(tag, msg=1, gen=11, cls=CLS_EAGER, psn=0, length=64, mlen=64)
        scenario.header(tag, msg=1, gen=10, cls=CLS_EAGER, psn=0, length=64, mlen=64)
        scenario.header(tag, msg=1, gen=10, length=64, mlen=64)
        result = scenario.run()
        self.assertClean(result)
        # 8 ahead is older (REQ-RS-14), 7 ahead is newer (REQ-RS-07, REQ-RS-01)
        self.assertEqual(reasons(result), ["match", "late", "late", "out_of_state", "match"])
        self.assertEqual(self.counter(result, "LATE_ORIGINALS"), 2)
        self.assertEqual(self.counter(result, "OUT_OF_STATE"), 1)
        self.assertEqual(addresses(result)[4], hexaddr(ADDR + 0x100000))

    def test_req_rs_02_idle_not_first(self):
        scenario = Scenario()
        scenario.header(tag_in(5, 0), msg=9, cls=CLS_EAGER, psn=1, mlen=8192)
        scenario.header(tag_in(5, 0), msg=9, cls=CLS_PULLED)
        result = scenario.run()
        self.assertEqual(reasons(result), ["out_of_state", "out_of_state"])
        self.assertEqual(self.counter(result, "OUT_OF_STATE"), 2)

    def test_req_rs_03_window(self):
        scenario = Scenario()
        tag = tag_in(7, 0)
        mlen = 64 * PACKET_BYTES
        scenario.post(tag, ADDR)
        scenario.header(tag, msg=1, length=4096, mlen=mlen)
        scenario.header(tag, msg=1, cls=CLS_EAGER, psn=0, length=4096, mlen=mlen)
        scenario.header(tag, msg=1, cls=CLS_EAGER, psn=2, length=100, mlen=mlen)
        scenario.header(tag, msg=1, cls=CLS_EAGER, psn=2, length=100, mlen=mlen)
        scenario.header(tag, msg=1, cls=CLS_EAGER, psn=33, length=100, mlen=mlen)
        scenario.header(tag, msg=1, cls=CLS_EAGER, psn=32, length=100, mlen=mlen)
        cycle = scenario.cycle
        scenario.trace.header(cycle, SRC, tag, 1, 1, CLS_EAGER, 5, 4096, mlen)
        scenario.trace.header(cycle + 20, SRC, tag, 1, 1, CLS_EAGER, 5, 4096, mlen)
        result = scenario.run()
        self.assertClean(result)
        self.assertEqual(reasons(result), ["match", "duplicate", "forward", "duplicate", "outside", "forward",
                                           "forward", "in_flight"])
        acks = result["responses"]["ack"]
        self.assertEqual([(ack["psn"], ack["count"]) for ack in acks],
                         [(0, 4096), (0, 4096), (2, 4196), (2, 4196), (32, 4296), (5, 8392)])
        self.assertEqual(self.counter(result, "DUPLICATES"), 2)
        self.assertEqual(self.counter(result, "OUTSIDE_WINDOW"), 1)

    def test_req_rs_04_late_eager_while_restarted_and_pulling(self):
        scenario = Scenario()
        tag = tag_in(8, 0)
        mlen = 3 * PACKET_BYTES
        scenario.header(tag, msg=2, gen=5, length=4096, mlen=mlen)
        scenario.header(tag, msg=2, gen=5, cls=CLS_EAGER, psn=1, length=4096, mlen=mlen)
        scenario.post(tag, ADDR)
        scenario.header(tag, msg=2, gen=5, cls=CLS_EAGER, psn=2, length=4096, mlen=mlen)
        scenario.header(tag, msg=2, gen=5, cls=CLS_FIRST, psn=0, length=4096, mlen=mlen)
        for psn in range(3):
            scenario.header(tag, msg=2, gen=5, cls=CLS_PULLED, psn=psn, length=4096, mlen=mlen)
        scenario.header(tag, msg=2, gen=5, cls=CLS_EAGER, psn=1, length=4096, mlen=mlen)
        result = scenario.run()
        self.assertClean(result)
        self.assertEqual(reasons(result), ["stored", "late", "late", "late_repeat", "forward", "forward", "forward",
                                           "done_duplicate"])
        self.assertEqual(self.counter(result, "LATE_ORIGINALS"), 3)
        self.assertEqual([(pull["msg"], pull["gen"], pull["count"]) for pull in result["responses"]["pull"]],
                         [(2, 5, mlen), (2, 5, mlen)])
        self.assertEqual(len(result["dma"]), 3 * 128)
        self.assertEqual(result["dma"][128]["addr"], hexaddr(ADDR + PACKET_BYTES))

    def test_req_rs_05_done_state_and_lost_ack(self):
        scenario = Scenario()
        tag = tag_in(9, 0)
        mlen = PACKET_BYTES + 100
        scenario.post(tag, ADDR)
        scenario.header(tag, msg=3, gen=2, length=4096, mlen=mlen)
        scenario.header(tag, msg=3, gen=2, cls=CLS_EAGER, psn=1, length=100, mlen=mlen)
        scenario.header(tag, msg=3, gen=2, cls=CLS_EAGER, psn=1, length=100, mlen=mlen)
        scenario.header(tag, msg=3, gen=2, cls=CLS_FIRST, psn=0, length=4096, mlen=mlen)
        scenario.header(tag, msg=3, gen=2, cls=CLS_PULLED, psn=0, length=4096, mlen=mlen)
        result = scenario.run()
        self.assertClean(result)
        self.assertEqual(reasons(result), ["match", "forward"] + ["done_duplicate"] * 3)
        self.assertEqual([(ack["psn"], ack["count"]) for ack in result["responses"]["ack"]],
                         [(0, 4096), (1, mlen), (1, mlen), (0, mlen), (0, mlen)])
        self.assertEqual(self.counter(result, "DUPLICATES"), 3)
        self.assertEqual(self.counter(result, "ACKS_SENT"), 5)

    def test_req_rs_06_retry_same_gen_is_late(self):
        scenario = Scenario()
        scenario.header(tag_in(20, 0), msg=1)
        scenario.header(tag_in(20, 1), msg=2)
        tag = tag_in(20, 2)
        scenario.header(tag, msg=3, gen=4, mlen=8192)
        scenario.header(tag, msg=3, gen=4, mlen=8192)
        scenario.header(tag, msg=3, gen=4, cls=CLS_EAGER, psn=1, mlen=8192)
        scenario.header(tag, msg=3, gen=4, cls=CLS_PULLED, psn=1, mlen=8192)
        result = scenario.run()
        self.assertEqual(reasons(result)[2:], ["retry", "late_repeat", "late", "late"])
        self.assertEqual(self.counter(result, "LATE_ORIGINALS"), 3)
        self.assertEqual(kinds(result, "restart")[2:], ["RESTART-RETRY", "RESTART-RETRY"])

    def test_req_rs_01_generations_in_serial_order(self):
        scenario = Scenario()
        tag = tag_in(5, 0)
        self.complete_message(scenario, tag, 1, 15)
        scenario.post(tag, ADDR + 0x100000)
        scenario.header(tag, msg=1, gen=14, length=64, mlen=64)
        scenario.header(tag, msg=1, gen=7, length=64, mlen=64)
        scenario.header(tag, msg=1, gen=0, length=64, mlen=64)
        result = scenario.run()
        self.assertClean(result)
        self.assertEqual(reasons(result), ["match", "late", "late", "match"])
        self.assertEqual(addresses(result)[3], hexaddr(ADDR + 0x100000))

    def test_req_rs_14_stale_first_packet_after_retry(self):
        # messages model, earlier REQ-RS-01: a first packet of message A (gen 0) repeated before
        # its last ACK came back arrives after message B (gen 1) of the slot was refused; it
        # matched B's receive and A's bytes went into B's buffer
        scenario = Scenario()
        tag = tag_in(22, 0)
        scenario.post(tag, ADDR)
        scenario.header(tag, msg=9, gen=0, length=64, mlen=64)
        scenario.header(tag_in(22, 1), msg=30, gen=1)
        scenario.header(tag_in(22, 2), msg=31, gen=1)
        scenario.header(tag, msg=9, gen=1, length=64, mlen=64)
        scenario.post(tag, ADDR + 0x100000)
        scenario.header(tag, msg=9, gen=0, length=64, mlen=64)
        scenario.header(tag, msg=9, gen=2, length=64, mlen=64)
        result = scenario.run()
        self.assertClean(result)
        self.assertEqual(reasons(result), ["match", "stored", "stored", "retry", "late", "match"])
        self.assertEqual(addresses(result)[5], hexaddr(ADDR + 0x100000))

    def test_req_rs_06_lost_restart_retry_is_repeated(self):
        # messages model, earlier REQ-RS-06: the RESTART-RETRY of message B was lost; every
        # packet the sender repeated with the refused gen was dropped without a response
        scenario = Scenario()
        scenario.header(tag_in(23, 1), msg=30, gen=1)
        scenario.header(tag_in(23, 2), msg=31, gen=1)
        tag = tag_in(23, 0, src=0x4455)
        scenario.header(tag, msg=9, gen=1, length=64, mlen=64, src=0x4455)
        scenario.header(tag, msg=9, gen=1, cls=CLS_EAGER, psn=0, length=64, mlen=64, src=0x4455)
        scenario.header(tag, msg=9, gen=1, length=64, mlen=64, src=0x4455)
        result = scenario.run()
        self.assertClean(result)
        restarts = result["responses"]["restart"]
        self.assertEqual([(item["kind"], item["gen"], item["msg"], item["src"]) for item in restarts[2:]],
                         [("RESTART-RETRY", 1, 9, 0x4455)] * 2)

    def test_req_rs_04_lost_wait_and_pull_are_repeated(self):
        scenario = Scenario()
        tag = tag_in(24, 0)
        scenario.header(tag, msg=9, gen=3, length=64, mlen=64)
        scenario.header(tag, msg=9, gen=3, length=64, mlen=64)
        scenario.post(tag, ADDR)
        scenario.header(tag, msg=9, gen=3, length=64, mlen=64)
        result = scenario.run()
        self.assertClean(result)
        self.assertEqual(kinds(result, "restart"), ["RESTART-WAIT", "RESTART-WAIT"])
        self.assertEqual(kinds(result, "pull"), ["PULL", "PULL"])
        self.assertEqual(result["responses"]["pull"][0]["word"], result["responses"]["pull"][1]["word"])

    def test_req_rs_07_out_of_state(self):
        scenario = Scenario()
        placing, restarted, pulling, done, retry = (tag_in(11, index) for index in range(5))
        mlen = 4 * PACKET_BYTES
        scenario.post(placing, ADDR)
        scenario.header(placing, msg=1, gen=1, mlen=mlen)
        scenario.header(placing, msg=1, gen=2, mlen=mlen)
        scenario.header(placing, msg=1, gen=1, cls=CLS_PULLED, psn=1, mlen=mlen)
        scenario.header(restarted, msg=2, gen=1, mlen=mlen)
        scenario.header(restarted, msg=2, gen=2, mlen=mlen)
        scenario.header(restarted, msg=2, gen=1, cls=CLS_PULLED, mlen=mlen)
        scenario.header(pulling, msg=3, gen=1, mlen=mlen)
        scenario.post(pulling, ADDR + 0x100000)
        scenario.header(pulling, msg=3, gen=2, cls=CLS_PULLED, mlen=mlen)
        scenario.post(done, ADDR + 0x200000)
        scenario.header(done, msg=4, gen=1, length=64, mlen=64)
        scenario.header(done, msg=4, gen=2, cls=CLS_EAGER, psn=0, length=64, mlen=64)
        scenario.header(tag_in(12, 1), msg=6, gen=1)
        scenario.header(tag_in(12, 2), msg=7, gen=1)
        retry = tag_in(12, 3)
        scenario.header(retry, msg=5, gen=1)
        scenario.header(retry, msg=5, gen=2, cls=CLS_PULLED)
        result = scenario.run()
        self.assertClean(result)
        self.assertEqual(reasons(result), ["match", "out_of_state", "out_of_state",
                                           "stored", "out_of_state", "out_of_state",
                                           "stored", "out_of_state",
                                           "match", "out_of_state",
                                           "stored", "stored", "retry", "out_of_state"])
        self.assertEqual(self.counter(result, "OUT_OF_STATE"), 7)

    def test_req_rs_08_ack_at_good_end_only(self):
        scenario = Scenario()
        tag = tag_in(13, 0)
        mlen = 2 * PACKET_BYTES
        scenario.post(tag, ADDR)
        scenario.header(tag, msg=1, length=4096, mlen=mlen)
        scenario.header(tag, msg=1, cls=CLS_EAGER, psn=1, length=4096, mlen=mlen, err=True)
        scenario.header(tag, msg=1, cls=CLS_EAGER, psn=1, length=4096, mlen=mlen, beats=64)
        scenario.header(tag, msg=1, cls=CLS_EAGER, psn=1, length=4096, mlen=mlen)
        result = scenario.run()
        self.assertClean(result)
        self.assertEqual(reasons(result), ["match", "forward", "forward", "forward"])
        self.assertEqual([(ack["psn"], ack["count"]) for ack in result["responses"]["ack"]], [(0, 4096), (1, 8192)])
        self.assertEqual(self.counter(result, "BAD_ENDS"), 2)

    def test_req_rs_08_ack_sent_again_carries_duplicate_psn_and_count_at_decision(self):
        scenario = Scenario()
        tag = tag_in(13, 0)
        mlen = 2 * PACKET_BYTES + 100
        scenario.post(tag, ADDR)
        scenario.header(tag, msg=1, length=4096, mlen=mlen)
        scenario.header(tag, msg=1, cls=CLS_EAGER, psn=1, length=4096, mlen=mlen)
        scenario.header(tag, msg=1, cls=CLS_EAGER, psn=0, length=4096, mlen=mlen)
        scenario.header(tag, msg=1, cls=CLS_EAGER, psn=2, length=100, mlen=mlen)
        scenario.header(tag, msg=1, cls=CLS_EAGER, psn=1, length=4096, mlen=mlen)
        result = scenario.run()
        self.assertClean(result)
        self.assertEqual(reasons(result), ["match", "forward", "duplicate", "forward", "done_duplicate"])
        self.assertEqual([(ack["psn"], ack["count"]) for ack in result["responses"]["ack"]],
                         [(0, 4096), (1, 8192), (0, 8192), (2, 8292), (1, 8292)])

    def test_req_rs_09_base_advances_over_set_bits(self):
        trace = Trace()
        tag = tag_in(14, 0)
        mlen = 64 * PACKET_BYTES
        trace.post(0, SRC, tag, ADDR)
        trace.header(10, SRC, tag, 1, 1, CLS_FIRST, 0, 4096, mlen, payload_cycle=200)
        trace.header(11, SRC, tag, 1, 1, CLS_EAGER, 1, 32, mlen)
        trace.header(100, SRC, tag, 1, 1, CLS_EAGER, 32, 32, mlen)
        trace.header(400, SRC, tag, 1, 1, CLS_EAGER, 33, 32, mlen)
        result = trace.run()
        self.assertClean(result)
        self.assertEqual(reasons(result), ["match", "forward", "outside", "forward"])

    def test_req_rs_10_done_when_placed_reaches_mlen(self):
        scenario = Scenario()
        tag = tag_in(15, 0)
        scenario.post(tag, ADDR)
        scenario.header(tag, msg=1, length=4096, mlen=4096 + 32)
        scenario.header(tag, msg=1, cls=CLS_EAGER, psn=1, length=32, mlen=4096 + 32)
        scenario.header(tag, msg=1, cls=CLS_EAGER, psn=1, length=32, mlen=4096 + 32)
        scenario.header(tag, msg=1, gen=2, length=32, mlen=32)
        result = scenario.run()
        self.assertClean(result)
        self.assertEqual(reasons(result), ["match", "forward", "done_duplicate", "stored"])

    def test_req_rs_10_done_at_mlen_of_the_ending_packet(self):
        scenario = Scenario()
        tag = tag_in(15, 0)
        scenario.post(tag, ADDR)
        scenario.header(tag, msg=1, length=4096, mlen=3 * PACKET_BYTES)
        scenario.header(tag, msg=1, cls=CLS_EAGER, psn=1, length=32, mlen=PACKET_BYTES + 32)
        scenario.header(tag, msg=1, cls=CLS_EAGER, psn=2, length=32, mlen=3 * PACKET_BYTES)
        result = scenario.run()
        self.assertClean(result)
        self.assertEqual(reasons(result), ["match", "forward", "done_duplicate"])
        self.assertEqual([(ack["psn"], ack["count"]) for ack in result["responses"]["ack"]],
                         [(0, 4096), (1, 4128), (2, 4128)])

    def test_req_rs_11_bad_first_packet_stays_placing(self):
        scenario = Scenario()
        tag = tag_in(16, 0)
        scenario.post(tag, ADDR)
        scenario.post(tag, ADDR + 0x100000)
        scenario.header(tag, msg=1, length=4096, mlen=4096, err=True)
        scenario.header(tag, msg=1, length=4096, mlen=4096)
        scenario.header(tag, msg=2, length=64, mlen=64)
        result = scenario.run()
        self.assertClean(result)
        self.assertEqual(reasons(result), ["match", "forward", "match"])
        self.assertEqual(addresses(result), [hexaddr(ADDR), hexaddr(ADDR), hexaddr(ADDR + 0x100000)])

    def test_req_rs_12_in_flight_limit_is_a_trace_error(self):
        trace = Trace()
        for index in range(17):
            tag = tag_in(index, 0)
            trace.post(2 * index, SRC, tag, ADDR + index * 0x100000)
            trace.header(100 + index, SRC, tag, index, 1, CLS_FIRST, 0, 64, 64, payload_cycle=1000)
        result = trace.run()
        messages = " ".join(error["error"] for error in result["errors"])
        self.assertIn("REQ-RS-12", messages)
        self.assertIn("REQ-HI-01", messages)

    def test_req_rs_13_duplicate_racing_completion(self):
        for offset, reason, free in ((-20, "in_flight", False), (-3, "in_flight", True), (0, "in_flight", True),
                                     (3, "duplicate", True), (8, "duplicate", True), (9, "duplicate", False)):
            trace = Trace()
            tag = tag_in(17, 0)
            mlen = 4 * PACKET_BYTES
            trace.post(0, SRC, tag, ADDR)
            trace.header(10, SRC, tag, 1, 1, CLS_FIRST, 0, 4096, mlen)
            end = trace.header(20, SRC, tag, 1, 1, CLS_EAGER, 1, 4096, mlen, payload_cycle=200)
            trace.header(end + offset, SRC, tag, 1, 1, CLS_EAGER, 1, 4096, mlen)
            result = trace.run()
            self.assertEqual(reasons(result)[2], reason, offset)
            rules = [item["rule"] for item in result["free"]]
            self.assertEqual("REQ-RS-13" in rules, free, offset)
            self.assertEqual(set(rules) - {"REQ-RS-13", "REQ-RP-01"}, set(), offset)

    def test_req_rs_13_end_before_decision_takes_effect_at_decision(self):
        # the last beat comes 50 cycles before the header: T is the decision, not the beat
        for offset, reason, free in ((0, "in_flight", True), (1, "duplicate", True), (8, "duplicate", True),
                                     (9, "duplicate", False)):
            trace = Trace()
            tag = tag_in(17, 0)
            mlen = 4 * PACKET_BYTES
            trace.post(0, SRC, tag, ADDR)
            trace.header(10, SRC, tag, 1, 1, CLS_FIRST, 0, 4096, mlen)
            trace.header(200, SRC, tag, 1, 1, CLS_EAGER, 1, 32, mlen, payload_cycle=150)
            end = 200 + 4
            trace.header(end + offset, SRC, tag, 1, 1, CLS_EAGER, 1, 32, mlen)
            result = trace.run()
            self.assertEqual(result["responses"]["ack"][1]["cause"], end + 1, offset)
            self.assertEqual(reasons(result)[2], reason, offset)
            self.assertEqual("REQ-RS-13" in [item["rule"] for item in result["free"]], free, offset)

    def test_req_rs_13_accepted_before_t_decided_after_it(self):
        # the packet's decision is held to 240, so T is 240; a header of its message accepted
        # at 220 or 230 is decided after T and may see the end applied or not
        for accepted, packet_decided, free in ((220, 240, True), (230, 240, True), (220, None, False),
                                               (250, 240, False)):
            trace = Trace()
            tag = tag_in(17, 0)
            mlen = 4 * PACKET_BYTES
            trace.post(0, SRC, tag, ADDR)
            trace.header(10, SRC, tag, 1, 1, CLS_FIRST, 0, 4096, mlen)
            trace.header(200, SRC, tag, 1, 1, CLS_EAGER, 1, 32, mlen, payload_cycle=150, decided=packet_decided)
            decided = None if packet_decided is None else max(packet_decided + 1, accepted + 4)
            trace.header(accepted, SRC, tag, 1, 1, CLS_EAGER, 1, 32, mlen, decided=decided)
            result = trace.run()
            self.assertEqual(result["errors"], [], accepted)
            self.assertEqual("REQ-RS-13" in [item["rule"] for item in result["free"]], free, (accepted, packet_decided))
            applied = packet_decided is None or accepted > packet_decided
            self.assertEqual(reasons(result)[2], "duplicate" if applied else "in_flight", accepted)

    def test_req_rs_13_window_edge_changes_outside_decision(self):
        trace = Trace()
        tag = tag_in(17, 0)
        mlen = 64 * PACKET_BYTES
        trace.post(0, SRC, tag, ADDR)
        end = trace.header(10, SRC, tag, 1, 1, CLS_FIRST, 0, 4096, mlen, payload_cycle=100)
        trace.header(end + 5, SRC, tag, 1, 1, CLS_EAGER, 32, 32, mlen)
        result = trace.run()
        self.assertEqual(reasons(result), ["match", "forward"])
        self.assertEqual([item["rule"] for item in result["free"]], ["REQ-RS-13"])

    def test_req_rp_01_ack_order_and_window(self):
        trace = Trace()
        tag_a, tag_b = tag_in(18, 0), tag_in(19, 0)
        trace.post(0, SRC, tag_a, ADDR)
        trace.post(1, SRC, tag_b, ADDR + 0x100000)
        trace.header(10, SRC, tag_a, 1, 1, CLS_FIRST, 0, 64, 64)
        trace.header(12, SRC, tag_b, 2, 1, CLS_FIRST, 0, 64, 64)
        trace.header(100, SRC, tag_a, 1, 1, CLS_FIRST, 0, 64, 64)
        end = trace.header(101, SRC, tag_b, 2, 1, CLS_FIRST, 0, 64, 64)
        result = trace.run()
        self.assertEqual([ack["msg"] for ack in result["responses"]["ack"]], [1, 2, 1, 2])
        self.assertEqual(result["free"], [])
        trace.post(end - 30, SRC, tag_in(21, 0), ADDR)
        trace.header(end + 5, SRC, tag_in(21, 0), 3, 1, CLS_FIRST, 0, 64, 64)
        trace.header(end + 10, SRC, tag_a, 1, 1, CLS_FIRST, 0, 64, 64)
        result = trace.run()
        self.assertEqual({item["rule"] for item in result["free"]}, {"REQ-RP-01"})
        self.assertEqual([ack["msg"] for ack in result["responses"]["ack"]], [1, 2, 1, 2, 3, 1])


    def test_req_rp_01_causes_of_acks_and_pulls(self):
        trace = Trace()
        placed, pulled, met = tag_in(18, 0), tag_in(19, 0), tag_in(20, 0)
        trace.post(0, SRC, placed, ADDR)
        trace.header(10, SRC, placed, 1, 1, CLS_FIRST, 0, 64, 64)
        trace.header(40, SRC, placed, 1, 1, CLS_FIRST, 0, 64, 64)
        trace.header(60, SRC, pulled, 2, 1, CLS_FIRST, 0, 32, 32)
        trace.post(80, SRC, pulled, ADDR + 0x100000)
        trace.post(100, SRC, met, ADDR + 0x200000)
        trace.header(100, SRC, met, 3, 1, CLS_FIRST, 0, 32, 32)
        result = trace.run()
        self.assertClean(result)
        # ACK: payload end T + 1 (T the decision at 14), then the decision of the duplicate
        self.assertEqual([(ack["psn"], ack["cause"]) for ack in result["responses"]["ack"]], [(0, 15), (0, 44)])
        # PULL: the receive's lookup (acceptance + 3), the store of the header it meets (acceptance + 4)
        self.assertEqual([(pull["msg"], pull["cause"]) for pull in result["responses"]["pull"]], [(2, 83), (3, 104)])

    def test_req_rp_02_held_producer_delays_later_decisions(self):
        # the restart queue of 4 is full: the fifth header waits in C3 and every later decision moves, while
        # the causes stay at acceptance + 4
        decided = [14, 15, 16, 17, 18, 30, 31, 32]
        trace = Trace()
        for index in range(8):
            trace.header(10 + index, SRC, tag_in(80 + index, 0), index, 1, CLS_FIRST, 0, 32, 32,
                         decided=decided[index])
        result = trace.run()
        self.assertClean(result)
        self.assertEqual([(restart["msg"], restart["cause"]) for restart in result["responses"]["restart"]],
                         [(index, 14 + index) for index in range(8)])
        # a decision before acceptance + 4, and one that does not follow the previous decision
        for header, wrong, error in ((0, 13, "REQ-HI-03"), (6, 29, "REQ-HI-02")):
            bad = Trace()
            bad.events = [dict(event) for event in trace.events]
            [event for event in bad.events if event["type"] == "hdr"][header]["decided"] = wrong
            errors = [item["error"] for item in bad.run()["errors"]]
            self.assertEqual(len(errors), 1, wrong)
            self.assertIn(error, errors[0])


# STAGING AND DMA

class StagingRules(ModelCase):
    def test_req_st_01_and_st_05_only_forwarded_bytes(self):
        scenario = Scenario()
        scenario.post(tag_in(1, 0), ADDR)
        scenario.post(tag_in(3, 0), ADDR + 0x100000)
        scenario.header(tag_in(1, 0), msg=1, length=40, mlen=40)
        scenario.header(tag_in(2, 0), msg=2, length=40, mlen=40)
        scenario.header(tag_in(3, 0), msg=3, length=40, mlen=40)
        result = scenario.run()
        self.assertClean(result)
        self.assertEqual([beat["addr"] for beat in result["dma"]],
                         [hexaddr(ADDR), hexaddr(ADDR + 32), hexaddr(ADDR + 0x100000), hexaddr(ADDR + 0x100020)])
        self.assertEqual([beat["keep"] for beat in result["dma"]], ["ffffffff", "000000ff"] * 2)
        self.assertEqual(self.counter(result, "DMA_BEATS"), 4)

    def test_req_st_02_chunks(self):
        scenario = Scenario()
        tag = tag_in(1, 0)
        scenario.post(tag, ADDR)
        scenario.header(tag, msg=1, length=20 * 32, mlen=20 * 32 + 1)
        scenario.header(tag, msg=1, cls=CLS_EAGER, psn=0, length=20 * 32, mlen=20 * 32 + 1)
        result = scenario.run()
        self.assertEqual([chunk["beats"] for chunk in result["chunks"]], [8, 8, 4])
        self.assertEqual([index for index, beat in enumerate(result["dma"]) if beat["last"]], [7, 15, 19])
        self.assertEqual([chunk["addr"] for chunk in result["chunks"]],
                         [hexaddr(ADDR), hexaddr(ADDR + 256), hexaddr(ADDR + 512)])

    def test_req_st_03_back_to_back_single_beats(self):
        trace = Trace()
        for index in range(6):
            trace.post(index, SRC, tag_in(index, 0), ADDR + index * 0x1000)
        for index in range(6):
            trace.header(20 + index, SRC, tag_in(index, 0), index, 1, CLS_FIRST, 0, 32, 32)
        result = trace.run()
        self.assertClean(result)
        self.assertEqual([beat["addr"] for beat in result["dma"]], [hexaddr(ADDR + index * 0x1000) for index in range(6)])
        self.assertEqual([beat["last"] for beat in result["dma"]], [1] * 6)

    def test_req_st_04_bad_end_discards_tail(self):
        cases = ((20, True, None, [8, 8]), (16, True, None, [8]), (8, True, None, []), (64, False, 4096, [8] * 7))
        for beats, err, length, chunks in cases:
            scenario = Scenario()
            tag = tag_in(1, 0)
            scenario.post(tag, ADDR)
            scenario.header(tag, msg=1, length=length or beats * 32, mlen=8192, beats=beats, err=err)
            result = scenario.run()
            self.assertEqual([chunk["beats"] for chunk in result["chunks"]], chunks, beats)
            self.assertEqual(self.counter(result, "BAD_ENDS"), 1)
            self.assertEqual(result["responses"]["ack"], [])

    def test_req_st_04_chunk_holding_bad_last_beat_not_committed(self):
        for beats, chunks in ((8, []), (16, [8]), (24, [8, 8]), (17, [8, 8])):
            scenario = Scenario()
            tag = tag_in(1, 0)
            scenario.post(tag, ADDR)
            scenario.header(tag, msg=1, length=beats * 32, mlen=8192, err=True)
            result = scenario.run()
            self.assertEqual([chunk["beats"] for chunk in result["chunks"]], chunks, beats)
            self.assertEqual(result["counters"]["DMA_BEATS"], 8 * len(chunks), beats)

    def test_req_st_04_payload_after_a_bad_end_may_wait(self):
        # pl_ready is low while the discarded tail waits for the DMA commands ahead of it
        for gap, free in ((0, True), (60, False)):
            trace = Trace()
            trace.post(10, SRC, tag_in(1, 0), ADDR)
            trace.post(12, SRC, tag_in(2, 0), ADDR + 0x100000)
            trace.header(40, SRC, tag_in(1, 0), 1, 1, CLS_FIRST, 0, 20 * 32, 8192, err=True)
            trace.header(41 + gap, SRC, tag_in(2, 0), 2, 1, CLS_FIRST, 0, 64, 64)
            result = trace.run()
            self.assertEqual(result["errors"], [])
            self.assertEqual([item["rule"] for item in result["free"]], ["REQ-ST-04"] if free else [], gap)

    def test_req_dm_01_beat_addresses(self):
        scenario = Scenario()
        tag = tag_in(2, 0)
        base = 0xABCD_0000_0000
        scenario.post(tag, base)
        scenario.header(tag, msg=1, length=4096, mlen=3 * 4096)
        scenario.header(tag, msg=1, cls=CLS_EAGER, psn=2, length=64, mlen=3 * 4096)
        result = scenario.run()
        self.assertEqual(result["dma"][127]["addr"], hexaddr(base + 127 * 32))
        self.assertEqual(result["dma"][128]["addr"], hexaddr(base + 2 * 4096))
        self.assertEqual(result["dma"][129]["last"], 1)


# RESETS

class ResetRules(ModelCase):
    def test_dr_08_reset_during_placement(self):
        trace = Trace()
        tag = tag_in(4, 0)
        mlen = 4 * PACKET_BYTES
        trace.post(0, SRC, tag, ADDR)
        trace.header(10, SRC, tag, 1, 1, CLS_FIRST, 0, 4096, mlen)
        trace.header(200, SRC, tag, 1, 1, CLS_EAGER, 1, 4096, mlen)
        trace.reset(230)
        trace.payload_free = 240
        trace.header(240, SRC, tag, 1, 1, CLS_EAGER, 2, 4096, mlen)
        result = trace.run()
        self.assertEqual(reasons(result), ["match", "forward", "out_of_state"])
        self.assertEqual(result["counters"]["OUT_OF_STATE"], 1)
        self.assertEqual(result["counters"]["HDR_ACCEPTED"], 1)
        self.assertEqual({item["rule"] for item in result["free"]}, {"REQ-CK-03"})
        self.assertEqual(len(result["responses"]["ack"]), 1)
        self.assertEqual(len(result["dma"]), 128 + 24)

    def test_dr_07_core_reset_clears_tables_and_counters(self):
        trace = Trace()
        tag = tag_in(4, 0)
        trace.post(0, SRC, tag, ADDR)
        trace.header(10, SRC, tag_in(4, 1), 2, 1, CLS_FIRST, 0, 32, 32)
        trace.reset(100)
        trace.header(110, SRC, tag, 1, 1, CLS_FIRST, 0, 32, 32)
        trace.post(130, SRC, tag_in(4, 1), ADDR)
        result = trace.run()
        self.assertEqual(reasons(result), ["stored", "stored"])
        self.assertEqual(result["responses"]["pull"], [])
        self.assertEqual(result["counters"]["POSTS_ACCEPTED"], 1)
        self.assertEqual(result["counters"]["UX_STORED"], 1)


# DESIGN REVIEW CASES

class ReviewCases(ModelCase):
    def pair(self, first, second, distance):
        trace = Trace()
        tag = tag_in(33, 0)
        cycle = 100
        ops = {"post": lambda at, n: trace.post(at, SRC, tag, ADDR + n * 0x100000),
               "header": lambda at, n: trace.header(at, SRC, tag, 10 + n, 1, CLS_FIRST, 0, 32, 32)}
        ops[first](cycle, 0)
        ops[second](cycle + distance, 1)
        return trace

    def test_dr_01_post_then_header(self):
        for distance in (1, 2, 3):
            result = self.pair("post", "header", distance).run()
            self.assertEqual(reasons(result), ["match"])
            self.assertEqual([item["rule"] for item in result["free"]], ["REQ-MT-08"])

    def test_dr_01_header_then_post(self):
        for distance in (1, 2, 3):
            result = self.pair("header", "post", distance).run()
            self.assertClean(result)
            self.assertEqual(reasons(result), ["stored"])
            self.assertEqual([pull["msg"] for pull in result["responses"]["pull"]], [10])

    def test_dr_01_post_then_post(self):
        for distance in (1, 2, 3):
            trace = self.pair("post", "post", distance)
            tag = tag_in(33, 0)
            trace.header(200, SRC, tag, 1, 1, CLS_FIRST, 0, 32, 32)
            trace.header(230, SRC, tag, 2, 1, CLS_FIRST, 0, 32, 32)
            result = trace.run()
            self.assertClean(result)
            self.assertEqual(addresses(result), [hexaddr(ADDR), hexaddr(ADDR + 0x100000)])

    def test_dr_01_miss_then_miss(self):
        for distance in (1, 2, 3):
            trace = self.pair("header", "header", distance)
            trace.header(150, SRC, tag_in(33, 0), 3, 1, CLS_FIRST, 0, 32, 32)
            trace.post(200, SRC, tag_in(33, 0), ADDR)
            trace.post(220, SRC, tag_in(33, 0), ADDR)
            result = trace.run()
            self.assertClean(result)
            self.assertEqual(reasons(result), ["stored", "stored", "retry"])
            self.assertEqual([pull["msg"] for pull in result["responses"]["pull"]], [10, 11])

    def test_dr_01_hit_then_hit(self):
        for distance in (1, 2, 3):
            trace = Trace()
            tag = tag_in(33, 0)
            trace.post(10, SRC, tag, ADDR)
            trace.post(11, SRC, tag, ADDR + 0x100000)
            trace.header(100, SRC, tag, 1, 1, CLS_FIRST, 0, 32, 32)
            trace.header(100 + distance, SRC, tag, 2, 1, CLS_FIRST, 0, 32, 32)
            result = trace.run()
            self.assertClean(result)
            self.assertEqual(addresses(result), [hexaddr(ADDR), hexaddr(ADDR + 0x100000)])

    def test_dr_02_drop_between_forwards(self):
        for beats in (1, 2, 32, 8):
            trace = Trace()
            trace.post(0, SRC, tag_in(1, 0), ADDR)
            trace.post(1, SRC, tag_in(3, 0), ADDR + 0x100000)
            trace.header(10, SRC, tag_in(1, 0), 1, 1, CLS_FIRST, 0, beats * 32, beats * 32)
            trace.header(11, SRC, tag_in(2, 0), 2, 1, CLS_FIRST, 0, beats * 32, beats * 32)
            trace.header(12, SRC, tag_in(3, 0), 3, 1, CLS_FIRST, 0, beats * 32, beats * 32)
            result = trace.run()
            self.assertEqual(result["errors"], [])
            expected = [hexaddr(ADDR + 32 * index) for index in range(beats)]
            expected += [hexaddr(ADDR + 0x100000 + 32 * index) for index in range(beats)]
            self.assertEqual([beat["addr"] for beat in result["dma"]], expected)

    def test_dr_02_one_beat_packets_every_third_dropped(self):
        trace = Trace()
        for index in range(30):
            if index % 3 != 2:
                trace.post(2 * index, SRC, tag_in(index, 0), ADDR + index * 0x1000)
        for index in range(30):
            trace.header(70 + index, SRC, tag_in(index, 0), index, 1, CLS_FIRST, 0, 32, 32)
        result = trace.run()
        self.assertEqual(drops(result), [1 if index % 3 == 2 else 0 for index in range(30)])
        self.assertEqual([beat["addr"] for beat in result["dma"]],
                         [hexaddr(ADDR + index * 0x1000) for index in range(30) if index % 3 != 2])

    def test_dr_03_miss_then_post(self):
        for distance in (0, 1, 2, 3):
            trace = Trace()
            tag = tag_in(44, 0)
            trace.header(100, SRC, tag, 1, 1, CLS_FIRST, 0, 32, 32)
            trace.post(101 + distance, SRC, tag, ADDR)
            trace.post(101 + distance + 1, SRC, tag_in(45, 0), ADDR + 0x100000)
            trace.header(150, SRC, tag_in(45, 0), 2, 1, CLS_FIRST, 0, 32, 32)
            result = trace.run()
            self.assertClean(result)
            self.assertEqual(reasons(result), ["stored", "match"])
            self.assertEqual([pull["msg"] for pull in result["responses"]["pull"]], [1])

    def test_dr_04_posts_hitting_stored_headers_at_full_header_rate(self):
        MatchRules.test_req_mt_10_receive_hits_do_not_change_headers(self)

    def test_dr_05_full_bucket_does_not_block_other_buckets(self):
        scenario = Scenario()
        for index in range(WAYS):
            scenario.post(tag_in(17, index), ADDR + index * 0x100000)
        scenario.post(tag_in(17, 9), ADDR + 0x900000)
        scenario.header(tag_in(18, 0), msg=40, length=32, mlen=32)
        scenario.post(tag_in(18, 0), ADDR + 0xA00000)
        scenario.header(tag_in(18, 0), msg=40, cls=CLS_PULLED, length=32, mlen=32)
        result = scenario.run()
        self.assertClean(result)
        self.assertEqual(reasons(result), ["stored", "forward"])
        self.assertEqual(addresses(result)[1], hexaddr(ADDR + 0xA00000))

    def test_dr_05_posting_order_through_the_queue(self):
        scenario = Scenario()
        tag = tag_in(17, 0)
        for index in range(WAYS + 1):
            scenario.post(tag, ADDR + index * 0x100000)
        scenario.header(tag, msg=1, length=32, mlen=32)
        scenario.post(tag, ADDR + (WAYS + 1) * 0x100000)
        for index in range(WAYS + 1):
            scenario.header(tag, msg=2 + index, length=32, mlen=32)
        result = scenario.run()
        self.assertClean(result)
        self.assertEqual(addresses(result), [hexaddr(ADDR + index * 0x100000) for index in range(WAYS + 2)])
        self.assertEqual(result["counters"]["POSTS_QUEUED"], 2)

    def test_dr_06_errored_and_early_end_at_beat_64(self):
        for cls, psn in ((CLS_FIRST, 0), (CLS_EAGER, 1)):
            for err, beats in ((True, 64), (False, 64)):
                scenario = Scenario()
                tag = tag_in(6, 0)
                mlen = 2 * PACKET_BYTES
                scenario.post(tag, ADDR)
                if psn:
                    scenario.header(tag, msg=1, length=4096, mlen=mlen)
                scenario.header(tag, msg=1, cls=cls, psn=psn, length=4096, mlen=mlen, err=err, beats=beats)
                scenario.header(tag, msg=1, cls=cls if psn else CLS_FIRST, psn=psn, length=4096, mlen=mlen)
                result = scenario.run()
                self.assertClean(result)
                self.assertEqual(reasons(result)[-2:], ["match" if psn == 0 else "forward", "forward"])
                self.assertEqual(result["responses"]["ack"][-1]["count"], 4096 * (psn + 1))
                self.assertEqual(result["counters"]["BAD_ENDS"], 1)
                self.assertEqual(result["counters"]["DMA_BEATS"], 128 * (psn + 1) + 56)


class Vectors(ModelCase):
    def test_directed_set_holds_the_acceptance_order_cases(self):
        import gen_vectors
        trace = gen_vectors.directed()
        result = trace.run()
        self.assertClean(result)
        headers = sorted((event for event in trace.events if event["type"] == "hdr"), key=lambda event: event["cycle"])
        outcomes = {}
        for event, decision in zip(headers, result["decisions"]):
            bucket = bucket_of(event["src"], event["tag"], 0)
            if 40 <= bucket <= 45:
                outcomes[bucket, decision["reason"]] = outcomes.get((bucket, decision["reason"]), 0) + 1
        for bucket in (40, 41, 42):
            self.assertEqual(outcomes[bucket, "stored"], 1 + 3 * 32, bucket)
            self.assertEqual(outcomes[bucket, "late_repeat"], 32, bucket)
            self.assertEqual(outcomes[bucket, "forward"], 3 * 32, bucket)
        self.assertNotIn((43, "retry"), outcomes)
        self.assertNotIn((44, "retry"), outcomes)
        self.assertNotIn((45, "retry"), outcomes)


class CommandLine(unittest.TestCase):
    def test_command_prints_json(self):
        trace = Trace()
        trace.post(0, SRC, tag_in(1, 0), ADDR)
        trace.header(10, SRC, tag_in(1, 0), 1, 1, CLS_FIRST, 0, 32, 32)
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "trace.json")
            with open(path, "w") as handle:
                json.dump(trace.as_dict(), handle)
            script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "tme_model.py")
            output = subprocess.run([sys.executable, script, path], check=True, capture_output=True, text=True).stdout
        result = json.loads(output)
        self.assertEqual(result["counters"]["HDR_FORWARDED"], 1)
        self.assertEqual(len(result["counters"]), 16)


if __name__ == "__main__":
    unittest.main()
