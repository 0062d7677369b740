Store pull race and PULL order
==============================

Two faults were left in the 2.1 RTL (eb0f615), one of them by the store
pull of M-03. Both show at the ports. Neither loses data: the sender's retry or a later PULL recovers. The review rows
are M-10 and M-11 in ``doc/design_review.rst``.

Receive entering the queue beside its key's store
-------------------------------------------------

A receive R that misses in a bucket with receives waiting (or with every
posted way taken) joins the overflow queue. A first packet M of R's key
accepted 2 or 3 cycles after R reached C3 while R resolved in P4, or in
the cycle in which R was written into the queue. The store pull compares
M's key with the registered key vectors ``c3_key_q`` and ``c4_key_q``,
which are loaded as M moves and did not yet hold R, so M was stored, its
message restarted, and R pulled it only when a recheck reached P4, 15 to
22 cycles later. A first packet of another key of the bucket 1 to 10
cycles after M was refused, M's pulled data was dropped as out of state,
and M's PULL left behind a PULL caused 9 cycles after it.

The mend covers both timings at their cause:

* ``u_post_in`` counts a receive written into the queue now
  (``append`` with ``res_c3_eq``) for ``store_c3_waiting``, so a header in
  C3 in that cycle is pulled at its store by it or by an older receive of
  its key.
* A new receive that would leave P4 for the queue while a first packet of
  its key moves from C3 to C4 stands one cycle (``enter_wait``) and meets
  the header in C4 (``p4_convert``), as REQ-MT-08 gives.

The first build of the mend passed 40 of the 44 TC-OV-41 cases. The four
others (M 2 cycles after R, the later header 1 cycle after M) still showed
a refused first packet or dropped pulled data: R met M in C4, but the
header right behind M was already in C3, and the pull wait (``post_wait_q``)
is registered one cycle ahead from ``p4_pull_ahead``, which did not yet
count the meet to come. ``p4_pull_ahead`` now also counts a receive that
stands in ``enter_wait``, and all 44 pass.

PULL order between the two producers
------------------------------------

``pull_go = p4_pull & ~pull_again_valid_q & pull_ready`` let the header
lane's PULL register always go before a pull waiting in P4. That register
holds a PULL sent again (REQ-RS-04) and, since M-03, the PULL of a store
pulled by a waiting receive. With ``rsp_ready`` low and the pull queue
full, a receive R6 holding the post lane was overtaken by a store pull or
a PULL sent again whose cause was 11 to 31 cycles later (REQ-RP-01).

The register now keeps the count of its header (``pull_again_seq``), and
P4 keeps the order of its own PULL's cause (``p4_cause_q``: the receive's
``hseq``, or the count of the header that it met). When P4 holds a hit
whose cause is no later than the register's (``p4_first``), the register
and the header lane behind it wait. Such a receive only waits for headers
older than the register's, so the two cannot wait for each other.

Directed tests
--------------

TC-OV-41 (``+test=store_pull``, 44 cases) and TC-RS-21 (``+test=responses
+case=21``, forms (a) and (b) at gaps of 10, 20 and 30 cycles; also part of
the ``messages`` run of ``design.json``) check at the ports that the later
first packet is stored, the pulled data placed, and the PULLs leave in
cause order. Benches built as ``make regress`` builds them, one case a run.

.. list-table::
   :header-rows: 1

   * - Cases
     - eb0f615
     - first mend
     - mended RTL
   * - TC-OV-41 joined and alone, d = 2, 3 (24)
     - 24 fail
     - 4 fail (d = 2, k = 1)
     - pass
   * - TC-OV-41 controls, d = 0, 1, 4 to 6 (20)
     - pass
     - pass
     - pass
   * - TC-RS-21 (a) and (b), g = 10, 20, 30 (6)
     - 6 fail
     - pass
     - pass

Failures on eb0f615 read, for example::

    TC-OV-41 joined d=2 store k=1: REQ-MT-06: header #3 ... accepted cycle 321 refused (RESTART-RETRY at cycle 327)
    (a) g=10: REQ-RP-01: PULL of message 6 (store, cause cycle 172) left at cycle 187, before the PULL of R6
      (message 5, lookup, cause cycle 161) at cycle 188

The run stops at the first symptom, so the late PULL of TC-OV-41 is not
shown on eb0f615. In the "alone" cases the bench's reference would call
M a stimulus race, because REQ-RG-06 leaves ``POSTS_QUEUED`` free for a
header 1 to 7 cycles after a receive bound for the queue; the test takes
R as queued and accepts either count (the mended RTL gave +0 in 2 cases
and +1 in 4).

The references
--------------

The model already gave both outcomes; two model tests of the cases were
added (103 tests pass, vectors unchanged). The bench's reference now
checks PULLs in the order of their causes as it checks ACKs, with the
8-cycle allowance between sources and the free PULL of a receive that
joined after its own hit. On eb0f615 it fails ``overflow``, ``tables``
(TC-MT-17) and ``room`` on case 2 alone, for example::

    REQ-RP-01: PULL ... (store, cause 37922) before ... (lookup, cause 37913)

The cause of a lookup that a hold may have delayed has no latest cycle, so
a later PULL may pass it unchecked; 2,298 such PULLs were seen in 36 runs
(about 10 to 30% a run). ``make regress`` (seeds 1 to 6, with ``pull``,
``store_pull`` and ``room``) gives 78 of 78 on the mended RTL with the new
reference, and the 126 queue cases and 44 TC-OV-41 cases pass one a run.

What was not run
----------------

* At 4 and 6 posted ways, ``make ways WAYS_RUN=+test=store_pull`` passed
  (all 44 cases), and ``+test=responses +case=21``, ``+test=pull`` and
  ``+test=room`` passed on the same benches, which were built before the
  reference's PULL-order check was merged.
* ``make refcheck`` was not run in full; its two PULL-order mutations
  (``pull_order``, ``pull_cause_order``) were run alone on the mended RTL
  and each failed the bench as it must, with the unmutated copy passing.
* No test reaches the remaining narrow race of the store pull: a waiting
  receive that leaves its slot between the header's C3 and C4 cycles lets
  the header be stored and then pulled by a recheck.
