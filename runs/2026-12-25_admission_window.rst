Admission window and the PULL cause of a held receive
=====================================================

Two rules of the specification were false for release 2.2, whose RTL is
unchanged since: the window of a receive admitted by a freed way
(REQ-MT-06) and the cause of the PULL of a receive that REQ-PI-01 holds
(REQ-RP-01). In both the data are right and every message reaches the
oldest receive of its key; only the choice between an eager placement and
a pull, or the order of two PULLs, differs from the text. We corrected
``doc/spec.rst`` and ``doc/microarchitecture.rst``; ``rtl/``, the bench
and the layout are unchanged.

Admission window (REQ-MT-06)
----------------------------

A header that frees a way or is stored in a bucket triggers the bucket in
C4 (``post_trig_valid``). The waiting receive admitted by a freed way is
chosen for its lookup in the next cycle and enters P0 one cycle later
(``u_post_in``, OLDEST RECHECK). Headers with its key accepted from 7
cycles after the admitting cycle then hit its entry, one cycle inside the
8 of the rule. The choice waits, and the receive is seen later, when:

* a trigger of the bucket comes in the cycle of the choice, which cancels
  it; events on consecutive cycles move the lookup to the cycle after the
  last of them;
* a lookup of another receive of the bucket is on its way, since the queue
  keeps the receives of a bucket one at a time. One chosen the cycle before
  the trigger frees the bucket 5 cycles after the choice would have come;
* an older waiting receive of another bucket is ready in the same cycle,
  since the queue chooses one lookup a cycle, the oldest first, and its
  lookup then stands in P4 for a cycle ahead of the admitted one;
* by reading alone: an older receive of the bucket is looked up first
  (7 cycles each), or the post lane stands when the lookup is offered to
  P0.

The text counted only the first event's admitting cycle. REQ-MT-06 now
says that consecutive events move it to the last one, that other waiting
receives of the bucket make it up to 5 cycles later, and that lookups of
older receives and a standing post lane make it later again.

Runs
~~~~

A debug copy of the bench (not committed) took ``+test=dbgwin`` cases and
widened its reference's admission window by ``+admit_slack=14``, so that
both outcomes pass and the port shows which one the RTL chose. Benches
were built as ``make regress`` builds them (Verilator, ``-O0``), RTL of
``rtl/`` at 1678938, PT_WAYS 3. Runs that the bench stopped for a header offered in a busy cycle (22 of
the 490 runs with a free d cycles after the store) are left out of the
counts. The distance is from the admitting cycle
of the rule (acceptance of the freeing header, or its decision less 4 when
the header lane held it) to the first header of the key that hit the
admitted receive's entry; every earlier one was stored and pulled or
refused.

.. list-table::
   :header-rows: 1

   * - Case
     - Runs
     - First hit
     - Rule of 2.2
     - Rule now
   * - one free, nothing else waiting
     - 8
     - +7
     - +8
     - +8
   * - two frees on consecutive cycles
     - 8
     - +8
     - +8
     - +9
   * - three frees on consecutive cycles (first case of the report)
     - 8
     - +9
     - +8
     - +10
   * - W and a younger X waiting, a store starts their lookups, free d
       cycles after the store, d = 1 to 18
     - 234
     - +12 at d = 9, +11 to +8 at d = 10 to 13, at most +7 elsewhere
     - +8
     - up to +13
   * - bucket of receives of one key, three waiting (second case of the
       report, frees at c, c+3 and c+5)
     - 10
     - +12 (c+9 to c+11 refused)
     - +8
     - up to +13
   * - as d = 9 to 11 above, with a second free g cycles after the first,
       g = 1 to 9
     - 234
     - +13 at d = 9, g = 6, otherwise at most +12
     - +8
     - +14 at g = 6, otherwise up to +13
   * - one to three older receives of other buckets ready with W, d = 3
       to 14
     - 324
     - +9 (one), +10 (two), +10 (three)
     - +8
     - later by the cycles taken first, no figure

The report's first case (three frees at c, c+1, c+2) reproduced: c+8 is
stored and pulled, c+9 hits. In its second case our run decided the first
freeing header without a hold, so R1's admitting cycle is c, and c+9, c+10
and c+11 were refused; c+12 hit. With a free 9 cycles after the store, X's
lookup is chosen in the cycle before the trigger, and the choice for W
comes 5 cycles late; at d = 2 to 6 W's own lookup was on its way and saw
the freed way in P4, so it was seen earlier. The largest distance with
other receives of the bucket waiting was +12, four beyond the rule's 8.
We wrote 5: with 5, a trigger that cancels the late choice is the header
of the next cycle, so "the cycles that follow" count from there as in the
plain case (g = 6 gave +13, and its free's admitting cycle is 6).

Older receives of other buckets delayed the lookup by one cycle each in
the choice and by a cycle each behind them in P4, as the new text's last
sentence gives; we give no figure for it, since it depends on how many
older receives come due together.

PULL cause of a held receive (REQ-RP-01)
----------------------------------------

A receive held in the skid buffer for older headers or for room (REQ-PI-01)
is not in the post lane, so nothing takes a header of its key at the
header's store: the header is written to the unexpected store, and the
receive's own lookup hits it when the hold ends. Its PULL then leaves from
P4 like any lookup's, and ``p4_first`` orders it only against a repeated
PULL waiting in the header lane while it stands in P4. REQ-RP-01 now gives
the cause of such a PULL as the lookup, the end of the hold + 3, also when
it meets a header accepted during the hold. We read the RTL for this and
did not run the report's case.

Not changed, not checked
------------------------

* The bench's reference (``admit_cycle`` in ``tb/tme_ref_pkg.sv``) and the
  model (``recheck`` in ``model/tme_model.py``) still give the window of
  2.2, so either would fail the RTL in the cases above. No committed run
  reaches them; every committed run passes as before.
* The 7 cycles for an older receive of the bucket looked up first, and the
  standing post lane, rest on reading the RTL; no run reached them.
* No sign-off, layout or regression ran for this change of documents.
