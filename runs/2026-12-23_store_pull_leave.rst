Store pull after an older receive leaves
========================================

One case of the store pull's race was left in release 2.1 (30994f1). It
shows at the ports and loses no data: the sender's retry recovers. The
review row is M-12 in ``doc/design_review.rst``.

Cause
-----

Bucket B is full, one first packet X is stored, a receive Q of key K waits
in the overflow queue and a receive O of another key of B waits behind it.
A receive R of K is accepted at c, and the first packets of two new
messages M0 and M1 of K follow, M1 one or two cycles after M0. Q pulls M0
at its store. R then stands in P4: for one cycle while M1 moves from C3 to
C4 (``enter_wait``), and it meets M1 there (``p4_convert``).

``u_post_in`` had computed ``post_next_key_older`` as R moved from P3 to P4
and held it while R stood in P4, on the grounds that only P4 appends. Q
left the queue in that time, by pulling M0 at its store, so the flag still
said that an older waiting receive had K. R therefore joined the queue
behind O (``p4_join``) as a receive that owes a header, and M1 had no store
pull, because Q had gone and R was not yet in a slot. M1 was written to the
unexpected store, and R's recheck pulled it about 15 cycles later. A first
packet of a new key of B behind M1 was refused, M1's pulled data was
dropped as out of state, and M1's PULL left behind a PULL caused 9 cycles
after it.

The same cause sat in the store pull's own registered view.
``store_c3_waiting`` set ``c4_spull_q`` from the slots as they stood in the
header's C3 cycle, so a waiting receive that left its slot as the header
moved to C4, or in the C4 cycle by its recheck's resolution from P4, still
counted. In C4 the live compare (``store_c4_hit``) then found no receive,
and the header was stored, but ``c4_store_view``, the convert in P4 and the
C3 header's view of the ways all read ``c4_spull_q`` and took the header as
pulled. This is the narrow race that the 2.1 release notes listed as a
known weakness; no test reaches it.

Mend
----

Commit 7f61d7b:

* ``u_post_in`` keeps the P3 compare as a vector of slots
  (``key_older_q``) and a bit for the older receive still on its way into a
  slot from P4 (``key_older_res_q``). A slot's bit clears in the cycle in
  which its receive leaves (a pull at a store, ``take_now``, or its
  recheck's resolution, ``leaving``), and the bit on its way becomes its
  slot's bit when it is written. ``post_next_key_older`` is the registered
  OR of both, so it stays a flop output into P4's decision.
* ``store_c3_waiting`` leaves out a slot that leaves at this edge, and the
  slot of a waiting receive whose recheck resolves from P4 now
  (``post_query_leave``, new from ``u_match``), which would leave in the
  header's C4 cycle. ``c4_spull_q`` is then set only when a receive still
  waits in C4.

Directed test
-------------

TC-OV-43 (``+test=store_pull``, cases 44 to 75) builds the case at the
ports: M0 three cycles after R with a header of B dropped as a protocol
error one cycle before R, or M0 in R's cycle with no dropped header; M1 one
or two cycles after M0; then a first packet of a new key of B or M1's
pulled data 1 or 6 cycles after M1, and a receive of another bucket that
hits a stored header 10 cycles after M1. The cases without O are controls.
One case also runs in ``+test=overflow``. Benches built as ``make regress``
builds them, one case a run.

.. list-table::
   :header-rows: 1

   * - Cases
     - 30994f1
     - 7f61d7b
   * - TC-OV-43 with O, M0 3 cycles after R (8)
     - 8 fail
     - pass
   * - TC-OV-43 with O, M0 in R's cycle (8)
     - 8 fail
     - pass
   * - TC-OV-43 controls, no O (16)
     - pass
     - pass
   * - TC-OV-41 (44)
     - pass
     - pass

Failures on 30994f1 read, for example::

    TC-OV-43 behind drop=1 lead=3 gap=1 store k=1: REQ-MT-06: header #5 (msg 5 ... accepted cycle 348)
      refused (RESTART-RETRY at cycle 356); R pulled message 4 at its store, which freed its way, so Y must be stored
    TC-OV-43 behind drop=1 lead=3 gap=1 pulled data k=1: REQ-MT-06: header #5 (msg 4 ... cls 2 ...
      accepted cycle 348) dropped at cycle 354

On the mended RTL the same cases give, for example::

    CASE TC-OV-43 behind drop=1 lead=3 gap=1 store k=1: ... msg 3 accepted 346 decided 350,
      msg 4 accepted 347 decided 352, msg 5 accepted 348 decided 355, PULLs at cycles 353, 355 and 365

A first build of the test placed the dropped header one cycle before R in
every case. With M0 in R's cycle that timing passed on 30994f1; a run over
the dropped header's distance showed the failure with no dropped header or
one 4 to 7 cycles before R, and passes at 1 to 3. The test now uses no
dropped header with M0 in R's cycle.

The run stops at the first symptom, so the late PULL is not shown on
30994f1. The bench's reference already gave the outcome of acceptance
order (R pulls M1 at its store); its PULL-order check lets the late PULL
pass, since the other receive's lookup falls within the window in which a
recheck may delay lookups, so the case checks the order itself.

What was run and what was not
-----------------------------

* ``make regress`` (seeds 1 to 6, with ``pull``, ``store_pull`` and
  ``room``) on 7f61d7b with the reference of fbac9b5, before TC-OV-43 took
  its final form: 78 of 78.
* ``+test=store_pull`` on the final bench, all 76 cases in one run, and
  ``+test=overflow`` with its TC-OV-43 case: see the release record.
* The model needs no change: it executes operations one at a time, so R
  pulls M1 at its store there. ``test_req_mt_06_next_first_packet_after_an_older_receive_pulls``
  records the case (Q's PULL of M0 with cause 107, R's of M1 with cause
  108, the first packet behind stored); the model's 104 tests pass.
* The store pull's flag mend has no test that reaches its case; it was
  reasoned from the code and rests on the regressions above.
