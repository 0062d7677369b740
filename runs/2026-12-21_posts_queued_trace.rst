Trace of a receive behind a held older header (POSTS_QUEUED)
=============================================================

Release 1.0 listed one suspected fault as not traced: the mirror of the case
that commit 1e0eed2 fixed. A header accepted before a new receive frees a way
of the receive's full bucket, but a held header lane keeps that header in C1
to C3 while the receive reaches P4. In acceptance order the bucket has room,
so the receive must be inserted and not counted (REQ-RG-06, REQ-MT-06). We
traced it with directed tests, and it is a fault of the frozen RTL.

Cause
-----

P4 decides between insert and queue from the bucket's valid flops, with the
C4 clear of the current cycle taken out (``p4_pt_valid``). An insert waits for
a header-lane slot, but the queue decision does not wait at all:
``p4_append`` goes as soon as ``p4_pt_full`` is high. The receive therefore
enters the overflow queue and counts in ``POSTS_QUEUED`` while the older
header that will free the way still stands in C3, C2 or C1. When that header
reaches C4 its clear triggers a recheck, and the receive is inserted from the
queue some cycles later, so the table ends the same and only the counter is
one too high. The register ``pull_hold_q`` (an older header of the P4 bucket
before C4) already existed for the pull of such a receive, but the queue
decision did not read it.

The signals come from an RTL simulation outside the bench (``make
eco_trace``): the patched bench with a case selector and a dump of
``u_match``, built on the frozen and on the patched RTL, one case a run. In
case 12 (TC-MT-11, six misses ahead, responses held for 100 cycles, receive
one cycle after the header) the frozen RTL appends the receive in cycle 92
with only C3 valid and the lane held by the restart request, and inserts it
from the queue in cycle 188. The header is decided in cycle 182.

.. list-table::
   :header-rows: 1

   * - Cycle
     - RTL
     - ``c3_valid_q``
     - ``adv``
     - ``rst_valid``
     - ``rst_ready``
     - ``c4_pt_clear``
     - ``p4_valid_q``
     - ``p4_pt_full``
     - ``pull_hold_q``
     - ``p4_append``
     - ``insert_go``
   * - 92
     - frozen
     - 1
     - 0
     - 1
     - 0
     - 0
     - 1
     - 1
     - 1
     - 1
     - 0
   * - 188
     - frozen
     - 0
     - 1
     - 0
     - 1
     - 0
     - 1
     - 0
     - 0
     - 0
     - 1
   * - 92 to 181
     - patched
     - 1
     - 0 (1 in 181)
     - 1
     - 0 (1 in 181)
     - 0
     - 1
     - 1
     - 1
     - 0
     - 0
   * - 182
     - patched
     - 0
     - 1
     - 0
     - 1
     - 1
     - 1
     - 0
     - 1
     - 0
     - 1

The other traced cases decide the same way: case 6 (five misses, the header
in C3 for one cycle, append in cycle 91 as the lane moves), case 18 (seven
misses, the header in C2, cycle 93), case 24 (eight misses, the header in C1,
cycle 94), case 33 (TC-MT-12, the header behind pulled data waiting in C3 for
its pull, cycle 98) and case 44 (TC-OV-09, the receive out of the skid buffer
behind six pulls, cycle 162).

Fix
---

``queue_hold`` is ``pull_hold_q`` for a new receive, and ``p4_append`` of a
new receive that missed in a full bucket waits on it. The receive stays in P4
and holds the post lane until no header of its bucket accepted before it is
in C1 to C3, and none is in the header skid buffer. Then it sees the freed
way in C4 and is inserted, and ``post_res_queued`` stays low because the
freeing header is older. A receive that joins waiting receives of its bucket,
and a rechecking receive, are not held. The patch is ``eco/tme_eco.patch``
(one term in ``rtl/tme_match.sv``, the tests in ``tb/``). REQ-PI-01 and
REQ-RG-06 of the specification and the microarchitecture's "Fullness in
acceptance order" now give the hold.

Results
-------

Every case of the five tests, one a run, on the RTL of commit 1e0eed2 (the
frozen RTL of release 1.0) and on the patched RTL, from ``make eco_trace``
(``build/eco/trace/runs/cases.md``). Every case was reached on both.

.. list-table::
   :header-rows: 1

   * - Test
     - Cases
     - Frozen RTL
     - Patched RTL
   * - TC-MT-11, 4 misses (header in C3, lane moving)
     - 6
     - 6 pass
     - 6 pass
   * - TC-MT-11, 5 misses (header in C3 for one cycle)
     - 6
     - 2 fail (receive one cycle after the header), 4 pass
     - 6 pass
   * - TC-MT-11, 6 misses (header held in C3)
     - 6
     - 4 fail, 2 pass (short hold, receive 2 or 3 cycles later)
     - 6 pass
   * - TC-MT-11, 7 misses (header in C2)
     - 6
     - 5 fail, 1 pass
     - 6 pass
   * - TC-MT-11, 8 misses (header in C1)
     - 6
     - 6 fail
     - 6 pass
   * - TC-MT-11, first packet of the receive's key 8 to 10 cycles later
     - 3
     - 3 fail
     - 3 pass
   * - TC-MT-12, behind pulled data waiting for a pull
     - 8
     - 2 fail (receive one cycle after the header), 6 pass
     - 8 pass
   * - TC-MT-13, a later packet ahead (receive queued and counted)
     - 3
     - 3 pass
     - 3 pass
   * - TC-OV-09, receive in the skid buffer behind a full pull queue
     - 3
     - 3 fail
     - 3 pass
   * - TC-OV-10, receive held for room behind eight waiting receives
     - 2
     - 2 pass
     - 2 pass
   * - all
     - 49
     - 25 fail, 24 pass
     - 49 pass

Every failure is ``POSTS_QUEUED`` one too high, for example::

    BENCH FAIL: cycle 376 (418000): counter POSTS_QUEUED TC-MT-11 misses=6 hold=100 d=1 after a receive behind a held header: read 1, expected 0

The decisions, DMA beats and responses matched the reference in every case,
also in the three cases whose first packet of the receive's key comes 8 to
10 cycles after the receive: on the frozen RTL that header passes C3 only
after the recheck has inserted the receive, or meets it in P4.

In the committed bench the tests run inside ``+test=tables`` (44 cases) and
``+test=overflow`` (5 cases). On the frozen RTL both runs fail at their first
failing case (``read 3, expected 2`` at cycle 38096 of ``tables``, ``read 37,
expected 36`` at cycle 7757 of ``overflow``), and the other ten runs pass. On
the patched RTL, with the reach counts printed:

.. list-table::
   :header-rows: 1

   * - Check (patched RTL)
     - Result
   * - sign-off ``bench`` (``--only design,bench,coverage,mutants``)
     - 16 of 16 items, the twelve runs in 94 s
   * - coverage
     - lines 99.54% (1,292 of 1,298), branches 99.66% (585 of 587)
   * - mutants
     - 30 of 30 and 20 of 20 caught
   * - ``make regress`` (every run at seeds 1 to 6)
     - 60 of 60 pass
   * - ``make ways`` (``+test=tables`` at 4 and 6 ways)
     - pass, pass
   * - ``REACHED`` lines
     - 44 in ``tables``, 5 in ``overflow``

The reach check was seen to fail: a case with no hold and the receive 12
cycles after the header gives ``bench: TC-MT-11 misses=0 hold=0 d=12: the
receive of cycle 92 found no undecided header of bucket 10 ahead of it``.

Not covered
-----------

* No case put the freeing header in the header skid buffer when the receive
  decides. Eight misses leave it in C1, and more would hold ``hdr_ready``
  low at the header's planned cycle. The hold covers that position by the
  same flag.
* A receive that joins waiting receives of its bucket is not held. When an
  older header frees a way while a receive of the bucket waits, and that
  waiting receive then pulls a stored header instead of taking the way, the
  joining receive is counted although the bucket had room in acceptance
  order. No test reaches that case, and the fix leaves it as it was.
* The regression and ``make ways`` ran on the patch before its last edit,
  which changed only comments and ``tb/README.rst``.
