Trace of a receive that joins waiting receives (POSTS_QUEUED)
==============================================================

Release 1.1 listed one suspected fault as not traced. A full bucket has a
receive R1 waiting in the overflow queue. A first packet S of R1's key and
then a header H that frees a way of the bucket are accepted, and both are
still held in the header lane when a receive R2 of another key of the
bucket reaches P4. In acceptance order R1 pulls S, H frees a way, and R2
finds nothing waiting and room, so it must be inserted and not counted
(REQ-RG-06, REQ-MT-06). We traced it with directed tests, and it is a fault
of the 1.1 design. We also ran every case on the RTL of the 1.2 patch at
commit 1a39fef (the skid buffer hold, ``u_post_in.skid_hold_q``), and then
on its successor at commit 825b16e, which also passes every case.

Cause
-----

``p4_join`` appends a new receive as soon as ``post_query_waiting`` is high,
and neither ``queue_hold`` nor ``pull_hold_q`` applies to a join. R2 therefore
enters the overflow queue and counts in ``POSTS_QUEUED`` while S and H still
stand in C1 to C3 or in the header skid buffer. When S is stored its trigger
makes R1 recheck and pull S, and H's clear then admits R2 from the queue, so
the table ends as in acceptance order and only the counter is one too high.

The signals come from ``make eco_1_2_trace`` (an RTL simulation of the
trace bench with a dump of ``u_match`` and ``u_post_in``). In case 0
(TC-MT-14, six misses ahead, R2 accepted in cycle 137, one cycle after H)
the 1.1 design joins R2 in cycle 142 and counts it in cycle 144. S is stored
in cycle 231 and H clears its way in cycle 232. On the fix, R2 stays in the
skid buffer until R1's recheck has entered the post lane (cycle 234), leaves
it in cycle 236 and is inserted in cycle 240, after R1's pull.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Design
     - ``c4_store``
     - ``c4_pt_clear``
     - ``skid_hold_q``
     - ``probe_any``
     - ``post_query_waiting``
     - ``p4_join``
     - ``pull_go``
     - ``insert_go``
     - ``ev_posts_queued``
   * - 142
     - 1.1
     - 0
     - 0
     - n/a
     - 0
     - 1
     - 1
     - 0
     - 0
     - 0
   * - 144
     - 1.1
     - 0
     - 0
     - n/a
     - 0
     - 1
     - 0
     - 0
     - 0
     - 1
   * - 141 to 235
     - fix
     - 1 in 231 (S)
     - 1 in 232 (H)
     - 11
     - 1 in 234
     - 1
     - 0
     - 0
     - 0
     - 0
   * - 238
     - fix
     - 0
     - 0
     - 10
     - 0
     - 0
     - 0
     - 1
     - 0
     - 0
   * - 240
     - fix
     - 0
     - 0
     - 10
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0

Results
-------

Each case is one run of the trace bench on the 1.1 design and on the fix
(``build/eco_1_2/trace/runs/cases.md``, log in
``runs/2026-12-21_join_trace.log``). Every case was reached on the 1.1
design. On the fix, seven cases stop before they are reached, each on a
receive taken later than planned.

.. list-table::
   :header-rows: 1

   * - Test
     - Cases
     - 1.1 design
     - Fix
   * - TC-MT-14, restart queue, S in C3, C2 or C1
     - 9
     - 9 fail
     - 9 pass
   * - TC-MT-14, first packet of R2's key 30 to 70 cycles later
     - 3
     - 3 fail
     - 3 pass
   * - TC-MT-15, pulled data waiting for a pull
     - 3
     - 3 fail
     - 3 fail (``post_ready``, not reached)
   * - TC-MT-16, full ACK queue
     - 3
     - 3 fail
     - 3 pass
   * - TC-MT-17, repeated PULL into a full pull queue
     - 3
     - 3 fail
     - 3 pass
   * - TC-MT-18, H then S, both ahead of R2
     - 9
     - 9 fail
     - 9 pass
   * - TC-MT-18, S after R2 (R2 counted)
     - 9
     - 9 pass
     - 9 fail (``POSTS_QUEUED`` one too low)
   * - TC-MT-19, H a later packet (R2 counted)
     - 3
     - 3 pass
     - 3 pass
   * - TC-MT-20, H in the header skid buffer, nothing waiting
     - 3
     - 3 pass
     - 3 pass
   * - TC-OV-11, two waiting, both pull
     - 3
     - 3 fail
     - 3 pass
   * - TC-OV-11, two waiting, one pulls (R2 counted)
     - 3
     - 3 pass
     - 3 pass
   * - TC-OV-12, overflow queue at 8
     - 3
     - 3 pass
     - 3 pass
   * - TC-OV-13, pulled data behind the hold
     - 4
     - 4 fail
     - 4 pass
   * - TC-OV-14, recheck behind a full pull queue
     - 4
     - 4 fail
     - 1 pass, 3 fail (``post_ready``, not reached)
   * - TC-OV-15, receives back to back beside a waiting one
     - 2
     - 2 pass
     - 1 pass, 1 fail (``post_ready``)
   * - all
     - 64
     - 41 fail, 23 pass
     - 48 pass, 16 fail

Every failure on the 1.1 design is ``POSTS_QUEUED`` too high, by two in
TC-OV-13 with the receive behind R2, for example::

    BENCH FAIL: cycle 425 (473000): counter POSTS_QUEUED TC-MT-14 misses=6 d=1 after a receive that joins waiting receives: read 2, expected 1

The reach check was seen to fail. A trial build of TC-MT-16 with six to
eight duplicates ahead instead of ten stops with ``the first packet of the
waiting key was decided within 4 cycles of the receive of cycle 176`` (six
duplicates), so the cases use ten.

Up to each case's counter check, decisions, DMA beats and responses matched
the reference on both designs. The two deadlock shapes of TC-OV-13 and TC-OV-14 completed
with the reference's outcome on the fix wherever they were reached.

Weaknesses of the first fix
---------------------------

* The hold waits only for headers older than R2, but R1's recheck, which
  runs ahead of R2, sees every header decided by then. In TC-MT-18 with S
  one cycle after R2, H frees a way in cycle 231 and S is stored in cycle
  232. In acceptance order R1 takes the way, R2 finds the bucket full and
  counts, and S then meets R1 or hits its entry. On the fix R1's recheck enters in
  cycle 234 and pulls the younger S in cycle 238, and R2 is inserted in
  cycle 240 without a count::

    BENCH FAIL: cycle 425 (473000): counter POSTS_QUEUED TC-MT-18 misses=6 d=1 first packet after the receive after a receive that joins waiting receives: read 1, expected 2

  The 1.1 design counts this case rightly.
* A receive written into the skid buffer while any receive waits is held
  for one cycle, because its bucket is not known before it is stored. Four
  receives of other buckets offered back to back then fill the skid buffer
  and ``post_ready`` falls (TC-OV-15, ``posted receive planned for cycle 124
  accepted at 125``). REQ-PI-01 does not list this hold. The same cycle
  delays R2 in TC-OV-14 and the pulling receive of TC-MT-15, so those
  cases are not reached on the fix.

Second fix
----------

Commit 825b16e keeps the skid buffer hold and adds, for each stage from the
skid buffer to P4, the unexpected ways of the bucket stored by headers
accepted after the receive and a flag for a waiting receive that pulled
from one of them. A receive whose waiting receives left by such a pull is
counted. The one-cycle hold of a new skid entry now applies only while a
header stands before C4 or a recheck is due. On ``make eco_1_2_trace``
(``runs/2026-12-21_join_trace_second_fix.log``) every case is reached on
both designs, the 1.1 design fails the same 41 cases, and the fix passes all
64, including the nine TC-MT-18 cases with S after R2 (``POSTS_QUEUED`` 2,
expected 2) and TC-OV-15 with four receives.

Released patches
----------------

The released RTL is the second fix with the skid-buffer hold extended to
new receives ahead in the post lane, a one-cycle hold of a fresh entry
while the lane can still change its bucket's fullness, the late flag by a
waiting receive's insert (review row R-05, ``eco/tme_eco_1_2b.patch``), and
TC-MT-21. On ``make eco_1_2_trace`` with both released patches
(``runs/2026-12-21_join_trace_release.log``) every case is reached on both
designs, the 1.1 design fails the same 41 cases, and 1.2 passes all 64.
``make regress`` passes 60 of 60 and ``make ways`` passes at 4 and 6 ways
on the released RTL.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Check
     - 1.1 design (RTL 9587f94)
     - Fix of 1a39fef
     - Fix of 825b16e
   * - ``make regress``, seeds 1 to 6
     - 48 of 60 pass; ``tables`` fails at TC-MT-14 and ``overflow`` at
       TC-OV-11 at every seed
     - not run
     - not run
   * - the twelve runs of ``design.json``
     - as the seed-1 column above
     - 10 of 12 pass; ``tables`` fails at TC-MT-15 d=1 and ``overflow`` at
       TC-OV-14 pulls=6 d=1, both on ``post_ready``
     - 12 of 12 pass
   * - ``make ways`` (``tables`` at 4 and 6 ways)
     - both fail at TC-MT-14 (``read 9, expected 8``)
     - not run
     - not run
   * - ``REACHED`` lines of the new tests
     - not printed, because both runs stop at their first new case
     - not printed, for the same reason
     - 42 and 3 in ``tables``, 17 in ``overflow``

The ``tables`` run on the second fix first stopped on a leftover receive in
a reused bucket (``2 receives wait, not 1`` in TC-MT-18), so the join cases
now take the next bucket with nothing posted, stored or waiting. The
numbers above are from the tests after that change, except the trace tables
and ``make regress`` on the 1.1 design, which ran before it.

Not covered
-----------

* No case holds the lane by the in-flight limit. ``hdr_ready`` falls at 10
  decided packets whose payload has not ended, so S and H cannot be taken
  at their planned cycles behind 16 packets in flight.
* No case holds S by a full write buffer. It holds the lane for about one
  cycle per two stores, which is less than the reach rule needs.
* A first packet of R2's key 8 to 10 cycles after R2 is a stimulus race in
  this setup, because R1's pull frees an unexpected way of the same bucket
  within 24 cycles. The cases use 30, 50 and 70 cycles, where the held post
  lane lets the reference accept a hit or a meet. The first packet sent
  after each case settles is checked exactly.
* The reference's narrower race rule for stores, the PULL part of the reach
  rule and the ``REACHED`` counts of the new tests were not seen to fire on
  a bad input.
* A failing counter check ends the run, so on the 1.1 design the first
  packet of R2's key sent after the case is checked only in the cases that
  pass.
* Coverage and mutants were not run on any design, and ``make regress``
  and ``make ways`` not on either fix.
* ``make eco_trace`` was not rerun end to end, because it needs the patched
  copy that the 1.0 layout rebuild writes. Its script path was run instead
  with a trace bench of the 1.1 tests on the 1.1 design on both sides: 49
  of 49 cases pass, and the signal table of case 12 is written.
