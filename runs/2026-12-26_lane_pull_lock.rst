Header lane locked behind its PULL register
===========================================

Release 2.2 (RTL 7f61d7b) could stop its header lane for good on legal
input: no header was decided again, no response left, and ``hdr_ready``
and ``post_ready`` stayed low once the skid buffers were full. Only a core
reset brought it back. The review row is M-13 in ``doc/design_review.rst``.
The fault came with the mend of M-11 in release 2.1, which ordered the two
PULL producers by their causes.

Cause
-----

Message M is pulling, and responses are held. Six late first packets of M
fill the pull queue and the output register with PULLs sent again
(REQ-RS-04). A first packet H of a new key K of bucket B follows, then one
more first packet of M, then a header O of bucket B, and two cycles after
O a receive R of K.

* R reaches P4 while H still stands before C4, since the lane waits for the
  repeated-PULL register (``c3_go`` needs ``~pull_again_valid_q |
  again_go``). R's insert waits for H, the older first packet of its key
  (``insert_order``). When H is stored in C4, R meets it (``p4_convert``):
  ``p4_hit_q`` is set and ``p4_cause_q`` takes H's count.
* R's PULL then waits for O, a header of its bucket accepted before it and
  not yet decided (``p4_pull`` needs ``~(pull_hold_q &
  ~p4_op_q.probe)``). This is the hold of REQ-PI-01.
* The first packet of M after H loads the register. Its count is later
  than H's, so ``p4_first`` was high and ``again_first`` kept the
  register's PULL waiting for R's.
* O, in C3, waits for the register (``c3_go``).

So O waited for the register, the register for R's PULL, and R's PULL for
O's decision. The comment above ``p4_first`` said the register only ever
waits for headers older than its own, which is false for a receive whose
cause is the store of a header it met: that store comes after headers
accepted before the receive, which the receive must wait for. By REQ-RP-01
the cause of a receive that REQ-PI-01 holds is the end of its hold + 3, so
while it is held its cause is not earlier than the register's, and
REQ-MT-09 asks for no wait behind it.

Mend
----

``p4_first`` also requires ``~(pull_hold_q & ~p4_op_q.probe)``, the same
term that holds P4's own PULL, so the register does not wait for a receive
that an older header holds. The comment now states what is true.

We went through every wait between the register, P4 and the header lane
for the same cycle:

.. list-table::
   :header-rows: 1

   * - Wait
     - On what
     - Can it wait on the header lane?
   * - header in C3 (``c3_go``)
     - register free or leaving
     - the wait itself
   * - register (``again_first``)
     - ``p4_first``: a hit in P4 with a cause no later than its own
     - only through P4's waits below
   * - P4's PULL, hold of REQ-PI-01 (``pull_hold_q``)
     - older headers of its bucket before C4
     - yes; now left out of ``p4_first``
   * - P4's PULL, ``c4_first_hit``, ``c4_spull_q``
     - the header in C4
     - no: C4 holds a header for one cycle
   * - P4's PULL, ``p4_join``, ``p4_yield``
     - none: the receive appends to the queue in that cycle
     - no
   * - P4's PULL, ``pull_ready``
     - the response queue
     - no: the register does not wait while ``p4_first`` is low, and P4
       goes first while it is high
   * - rechecks (``p4_dead``)
     - none: resolved in the cycle
     - no

A receive that ``ux_wait`` makes the header in C3 wait for is accepted no
later than that header, so it is not held by it or by any younger header.
No other wait of the header lane reads P4.

Directed test
-------------

TC-RS-22 (``+test=responses +case=22``, also in ``+test=messages``, so in
sign-off's bench) builds the case at the ports in four forms: the header
after H is a first packet of M again (a), a first packet that a receive
waiting behind a full bucket pulls at its store (b), or two first packets
of M (c); in form (d) O is a first packet of another key of B, stored. Each
form runs after 6, 7 and 8 late first packets, but form (c) stops at 7,
since with 8 one of its headers finds ``hdr_ready`` low and comes later
than planned. The case fails when O is not decided within 100 cycles of
the responses' release, when a PULL is missing 200 cycles after it, or
when R's PULL leaves before O's decision.

Benches built with Verilator 5.046 (``-O0``), bench of the working tree
with the test, one case a run on the old RTL:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cases
     - Result
   * - 7f61d7b (release 2.2)
     - 11, one a run
     - 11 fail: ``REQ-HI-02: header ... was not decided within 100 cycles
       of the responses' release``
   * - mended
     - 11 in one run
     - ``REACHED 11 of 11 TC-RS-22 cases``, ``BENCH PASS``
   * - 7f61d7b at 6 ways (bench and dut set as ``make ways`` sets them)
     - 11, one a run
     - 11 fail, the same message
   * - mended at 6 ways
     - 11 in one run; ``tables``, ``overflow``, ``messages``,
       ``responses``
     - ``REACHED 11 of 11``; each ``BENCH PASS``
   * - mended, every run of ``make regress`` at seeds 1 to 6
     - 78
     - 78 of 78 pass

On 7f61d7b, case (a) after 6 late first packets::

    BENCH FAIL: cycle 253 (281000): TC-RS-22 (a) lates=6: REQ-HI-02: header #9
      (msg 2 gen 0 cls 1 psn 1 len 32 mlen 8192 ...), accepted at cycle 139,
      was not decided within 100 cycles of the responses' release at cycle 153

On the mended RTL the same case gives::

    CASE TC-RS-22 (a) lates=6: H, msg 1 accepted 137 decided 155, O, msg 2
      accepted 139 decided 157, responses from cycle 153, 7 PULLs of M,
      PULL of N at cycle 160

The model needs no change: it has no header-lane register, and it gives
the outcome that the specification asks for. Its test
``test_req_hi_02_lane_pull_beside_held_receive`` runs the case of form
(a) and checks every decision, O dropped, eight PULLs of M and R's PULL of
N. The bench's reference already gives a header that the lane holds a PULL
cause up to its decision, as REQ-RP-01 now states it.

What was not run: the 4-way bench, ``make refcheck``, ``make model``
(Murphi) and the ``queue_trace`` targets. The regression used
``scripts/regress.py`` on a bench built with the flags of ``make regress``
from the working tree of a7fdd5a, not the make target itself. The layout
and sign-off of the mended RTL are in ``runs/2026-12-26_release_2_3.rst``.
