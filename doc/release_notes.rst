Release notes
=============

Release 2.3 of ``tme``
----------------------

Release 2.3 mends a lock of the header lane (review row M-13,
``runs/2026-12-26_lane_pull_lock.rst``). The mend is one term of
``u_match``, and the block was laid out again from synthesis in the 2.2
outline (die 236.52 x 142.56 um = 33,718.3 um2) at 51.81% starting
utilization, within the locked goal of at most 33,790 um2. Its layout
``layout_2_3`` (final DEF abbca85714f3) gave SIGNOFF PASS with 30 checks in
its whole sign-off ``signoff_2_3``, with ``signoff/pending`` empty. The
release tag is ``v2.3`` (commit in ``runs/releases.csv``).

Function fixed
~~~~~~~~~~~~~~

* The header lane's PULL register no longer waits for a receive in P4 that
  an older header of its bucket holds (REQ-PI-01). Such a receive, after
  meeting a header at its store, had a cause earlier than the register's
  PULL, and the older header waited in C3 for the register, so the lane
  stopped for good: no header was decided, no response left, and the
  header and post ports stayed not ready (M-13, TC-RS-22). By REQ-RP-01
  the held receive's cause is the end of its hold, so its PULL may follow
  the register's.

Tests
~~~~~

* TC-RS-22 in ``+test=responses`` and ``+test=messages`` (so in sign-off's
  bench): 11 cases in four forms. All 11 fail on the 2.2 RTL, one a run, at
  3 and at 6 ways, and all pass on the 2.3 RTL.
* Added since 2.2, one for each mutant that survived the 2.2 sign-off
  (``runs/2026-12-24_mutant_tests.rst``): TC-OV-46 (a first packet in C3
  while a held pull frees way 0 as the first packet ahead of it is
  stored), TC-OV-47 (a store pull from each of the eight places of the
  overflow queue), TC-OV-44 and TC-OV-45 (the room hold beside a full
  overflow queue), all in ``+test=overflow``.
* TC-RG-10 in ``+test=resets``: the ACK hold of C3 after a core reset. A
  fault that left the reset of ``c3_next_stamp_q`` out of ``tme_resume``
  passed every CI run before it (``runs/2026-12-25_ack_stamp_reset.rst``).
* The model's test ``test_req_hi_02_lane_pull_beside_held_receive`` runs
  the case of TC-RS-22 form (a).

Specification
~~~~~~~~~~~~~

Rules corrected to what the RTL does, documents only:

* REQ-MT-06: the window of a receive admitted by a freed way also moves
  with the bucket's header events on the cycles that follow, with other
  waiting receives of the bucket (up to 5 cycles), with lookups of older
  waiting receives and with a standing post lane
  (``runs/2026-12-25_admission_window.rst``).
* REQ-RP-01: the PULL of a receive that REQ-PI-01 holds has its lookup at
  the end of the hold as its cause, also when it meets a header accepted
  during the hold. The store or decision that causes a PULL is taken in
  the cycle in which it is made, which is later than the header's
  acceptance + 4 while the header lane holds the header.
* REQ-RG-06: a receive accepted before a receive of its bucket admitted by
  a freed way is seen may join it in the queue and count in
  ``POSTS_QUEUED``; it is then inserted from the queue.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_2_2e`` (2.2)
     - ``signoff_2_3``
   * - Setup, func SS
     - +42.6 ps
     - +56.4 ps (``dma_tready`` to ``u_ps_2`` read enable)
   * - Hold, FF
     - +13.0 ps
     - +14.3 ps (``u_uxs.entry_rec_q`` into ``u_ux_way1`` write data)
   * - IR drop VDD, VSS
     - 1.09%, 1.19%
     - 1.13% (7.93 mV), 1.19% (8.33 mV)
   * - Power (TT, workload)
     - 84.15 mW
     - 84.17 mW
   * - Cells after synthesis, placed
     - 66,780, 79,137
     - 66,792, 78,927
   * - Coverage, lines and branches
     - 99.29%, 99.40%
     - 99.29%, 99.40%
   * - Mutants, all and control
     - 100%, 100%
     - 100% (30 of 30), 100% (20 of 20)
   * - Throughput, decision latency
     - 230.42 Gb/s, 4 (at most 5)
     - 230.42 Gb/s, 4 (at most 5)

Known weaknesses of 2.3
~~~~~~~~~~~~~~~~~~~~~~~

* The bench's reference and the model keep the admission window of 2.2
  (REQ-MT-06), so they would fail the RTL where a receive is seen later,
  as in the cases of ``runs/2026-12-25_admission_window.rst``. No
  committed run reaches them. The 7 cycles for an older receive of the
  bucket looked up first and the standing post lane rest on reading the
  RTL only, and lookups of older receives of other buckets have no figure.
* The bench's reference gives a receive that a hold for room keeps out of
  the queue, and that a header meets on its way back in, a fixed store
  cause for its PULL. No committed run reaches the case.
* The model takes a decision's acceptance + 4 as the cause of its PULL also
  while the header lane holds the header; it has no header lane and no
  ``rsp_ready``. The bench's reference gives such a PULL a cause range up
  to the decision, as REQ-RP-01 states.
* The case of REQ-RG-06 added in 2.3 (a receive that joins an admitted
  receive not yet seen) and the PULL order of REQ-RP-01 for a header held
  in the lane are stated from reading the RTL; no directed test here
  reaches them.
* The reasoning that no other wait between the repeated-PULL register, P4
  and the header lane closes a cycle (the run record's table) is not
  backed by a formal proof; TC-RS-22 covers the forms found.
* TC-RS-22 form (c) runs after 6 and 7 late first packets only, since with
  8 a header of its run finds ``hdr_ready`` low.
* The hold margin at FF is 14.3 ps against the 10 ps bar.
* ``+test=pull``, ``+test=store_pull`` and ``+test=room`` run in ``make
  regress`` and ``make ways`` only, not in sign-off's bench.
* ``make eco_cases`` and the ``make queue_trace`` targets run at ``v2.0``
  and were not run on the 2.2 or 2.3 RTL. ``make model`` (Murphi) last
  passed 45 of 45 on 8523a69, and ``make refcheck`` in full on 11c1472;
  neither was run on the 2.3 RTL, whose change they do not model.

Release 2.2 of ``tme``
----------------------

Release 2.2 mends the last case of the store pull's race (review row M-12,
``runs/2026-12-23_store_pull_leave.rst``) and states the order of the
PULLs of receives that pull at once (REQ-RP-01). The mend grew the logic
slightly, and the block was laid out again from synthesis in the 2.1
outline (die 236.52 x 142.56 um = 33,718.3 um2) at 51.78% starting
utilization, within the locked goal of at most 33,790 um2. Horizontal
signal pins are now held to M4, as the integration notes give them. Its
layout ``layout_2_2b`` (final DEF 4b6ef3446197) gave SIGNOFF PASS with 30 checks
in its whole sign-off ``signoff_2_2b``, with ``signoff/pending`` empty. The
release tag is ``v2.2`` (commit in ``runs/releases.csv``).

Function fixed
~~~~~~~~~~~~~~

* A new receive that stands in P4 while an older waiting receive of its
  key leaves the queue, by a pull at a store or by its recheck, no longer
  joins the queue on the older receive's account: it pulls the key's next
  first packet at its store or meets it, so that header's way is free at
  once (M-12, TC-OV-43).
* A waiting receive that leaves its slot as a first packet of its key moves
  from C3 to C4, or in that packet's C4 cycle, no longer counts for the
  packet's store pull, so the packet is stored and seen as stored by the
  post lane (M-12).

Specification
~~~~~~~~~~~~~

* REQ-RP-01: PULLs of receives that pull at once (REQ-MT-05, REQ-MT-06,
  REQ-MT-08) leave in posting order. The bench's reference compares such
  PULLs by posting order and fails a run out of it.

Known weaknesses of 2.2
~~~~~~~~~~~~~~~~~~~~~~~

* Mutants: 86.7% of all and 100% of control pass the bars in the
  release's sign-off, with four survivors: ``skid_waiting`` stuck at 0 in
  ``need_now``, an inverted bucket compare in ``skid_waiting`` and one
  inverted key bit of ``c2_key_eq`` (all ``tme_post_in``), and bit 0 of
  ``c3_uxv_next`` stuck at 1 after a pull's clear (``tme_match``). TC-OV-42
  fails a hand-made copy of the last, but sign-off's own mutant 31
  survives; the difference was not traced. None has a better test yet.
* No run of ``make regress`` reached two PULLs of receives that pull at
  once out of cause order, so the reference's posting-order rule is
  checked only in its failing form (refcheck mutation
  ``pull_posting_order``). The store pull's flag mend for a receive leaving
  as the header moves to C4 has no test that reaches its case.
* The bench's PULL-order check gives a lookup that a hold may have delayed
  no latest cause, so a later PULL may pass it unchecked. The model frees
  the PULL of every receive that hits beside waiting receives within 32
  cycles, wider than REQ-MT-06, and has no ``rsp_ready``.
* Under a short supply of in-flight entries (13 or more in use) payload
  ends still pass every undecided header, so the ACK of a much later end
  could leave ahead of a held repeated ACK. Two directed attempts did not
  reach it.
* ``+test=pull``, ``+test=store_pull``, ``+test=room`` and most of
  ``+test=responses`` run in ``make regress`` and ``make ways`` only, not
  in sign-off's bench; one TC-OV-43 case runs in ``overflow``.
* The case ECOs of ``make eco_cases`` and the ``make queue_trace`` targets
  run at ``v2.0`` (70ef69f) and were not run on the 2.2 RTL. ``make
  refcheck`` was not run in full; its PULL-order mutations were run alone.
  ``make model`` (the Murphi models) last ran on b2c7937 (45 of 45).

Release 2.1 of ``tme``
----------------------

Release 2.1 mends nine faults of the match pipeline, the posted ingress
and the resume unit against the specification, and a variant of the
first (review rows M-01 to M-11, ``runs/2026-12-23_release_2_1.rst``,
``runs/2026-12-23_store_pull_order.rst``). The mends grew the scan-mapped
cells from 11,519 to 12,068 um2, so the block was laid out again from
synthesis at the required 52% starting utilization in a wider outline
(core 233.064 x 138.24 um, die 236.52 x 142.56 um = 33,718.3 um2), within
the locked goal of at most 33,790 um2. Its layout ``layout_2_1b`` (final
DEF b124adcbdd0b) gave SIGNOFF PASS with 30 checks in its whole sign-off
``signoff_2_1b``, with ``signoff/pending`` empty. The release tag is
``v2.1`` (commit in ``runs/releases.csv``).

Function fixed
~~~~~~~~~~~~~~

* A first packet that a full unexpected bucket would refuse waits in C3
  while a receive of its bucket accepted no later than it may still pull,
  so it sees that pull (M-01, TC-OV-35).
* A new receive that hits or meets a stored header while receives of its
  bucket wait pulls at once, unless an older waiting receive has its key
  (M-02, TC-OV-35 and TC-OV-40 ``join``).
* The oldest waiting receive with the key of a stored first packet pulls it
  at its store, so its way is free and its message pulling for every later
  header (M-03, TC-OV-36). That holds also for a receive that enters the
  overflow queue while the header passes C3 and C4 (M-10, TC-OV-41).
* ACKs leave in the order of their causes: a repeated ACK before a
  completion ACK of its cycle, ends waiting only for headers accepted more
  than 10 cycles before them, and a header held in C3 until the ACKs of
  older ends are taken (M-04, TC-RS-18, TC-RS-19).
* PULLs leave in the order of their causes: a PULL waiting in P4 goes
  before a PULL sent again or a store's PULL with a later cause (M-11,
  TC-RS-21).
* The pull wait counts a meet in P4 and rechecks (M-05, TC-MT-22).
* The window base has 9 bits and never wraps within a message (M-06,
  TC-RS-20).
* A receive that never needs the overflow queue is never held for its room
  (M-07, TC-OV-37), and no receive waits beside a free way of its bucket
  (M-08, TC-OV-38).
* REQ-MT-06 gives the window of receives admitted back to back (M-09,
  TC-OV-39).

Both references follow the specification without the race windows that
had excused the first two faults, and the model's directed vectors hold
301 cases of those windows. The bench's reference checks PULLs in the
order of their causes, as it checks ACKs.

Known weaknesses of 2.1
~~~~~~~~~~~~~~~~~~~~~~~

* Mutants: 86.7% of all and 95% of control pass the bars in the release's
  sign-off, with five survivors: ``skid_waiting`` stuck at 0 in
  ``need_now``, an inverted bucket compare in ``skid_waiting`` and one
  inverted key bit of ``c2_key_eq`` (all ``tme_post_in``), bit 0 of
  ``c3_uxv_next`` stuck at 1 after a pull's clear, and the inverted load
  condition of ``pull_again_seq`` (``tme_match``, control). After the
  release, TC-RS-21 form (c) (``messages``) kills the last one, and control
  is at 100% in CI on 510bb32. TC-OV-42 (``overflow``) fails a hand-made
  copy of the ``c3_uxv_next`` mutant, but sign-off's own mutant 31 still
  survives in that CI run; the difference was not traced. The three of
  ``tme_post_in`` have no better test yet. TC-RS-21 (c) catches its mutant
  by the case's own check that the header behind the waiting PULL stays
  undecided, not by the PULL-order check.
* The bench's PULL-order check gives a lookup that a hold may have delayed
  no latest cause, so a later PULL may pass it unchecked (10 to 30% of the
  lookup PULLs of a run). The model frees the PULL of every receive that
  hits beside waiting receives within 32 cycles, wider than REQ-MT-06, and
  has no ``rsp_ready``.
* Under a short supply of in-flight entries (13 or more in use) payload
  ends still pass every undecided header, so the ACK of a much later end
  could leave ahead of a held repeated ACK. Two directed attempts did not
  reach it.
* ``+test=pull``, ``+test=store_pull``, ``+test=room`` and most of
  ``+test=responses`` run in ``make regress`` and ``make ways`` only, not
  in sign-off's bench; TC-RS-18 to TC-RS-21 also run in ``messages``.
* The case ECOs of ``make eco_cases`` and the ``make queue_trace`` targets
  run at ``v2.0`` (70ef69f) and were not run on the 2.1 RTL. ``make
  refcheck`` was not run in full on 2.1; its two PULL-order mutations were
  run alone and fail the bench as they must. ``make model`` (the Murphi
  models) last ran on b2c7937, before the RTL mends (45 of 45).

Release 2.0 of ``tme``
----------------------

Release 2.0 is the new base: the fixes of 1.1 and 1.2 in the sources, the
last open ``POSTS_QUEUED`` cases traced and closed in the RTL, spare cells
for a metal-only fix, and the block laid out again from the RTL in a fixed
outline. Its layout ``layout_2_0d`` (RTL freeze 78566c4, final DEF
d35e93a7f260) gave SIGNOFF PASS with 30 checks in its whole sign-off
``signoff_2_0d``, with ``signoff/pending`` empty. The release commit is
70ef69f (tag ``v2.0``), and ``make release`` on a clean clone of it gave
the same final DEF and SIGNOFF PASS in 38 minutes
(``runs/2026-12-22_release_2_0.rst``).

Function fixed
~~~~~~~~~~~~~~

* ``POSTS_QUEUED`` counts a new receive from its bucket's occupancy (ways
  taken plus receives waiting) at its acceptance. Each stage from the skid
  buffer to P4 counts the events by which later headers lowered it (a
  freed way, a pull in P4 of a way that a later header stored, a take in
  P4), and P4 adds them back. An insert or a take counts at an occupancy
  of at least ``PT_WAYS``, a pull above it (review row R-10,
  ``runs/2026-12-22_occupancy_count.rst``). This replaces the 1.2 late
  flags. TC-OV-17 to TC-OV-28 pass, 79 directed cases in all, of which 28
  fail on the folded 1.2 RTL.
* Every exit of a waiting receive is judged against each new receive of its
  bucket (R-07). 3 of 22 cases of TC-OV-17 to TC-OV-21 fail on 1.2.
* A header that takes a recheck in P4 triggers the bucket's waiting
  receives as a freed way does (R-08, TC-OV-22). In 1.2 a receive that
  joined after the last trigger waited beside the free way, so a first
  packet of its key was stored instead of hitting it.
* A recheck with an older waiting receive in its bucket leaves a header
  stored in the bucket since its P0 cycle to the restart from the oldest
  (R-09, TC-OV-23). In 1.2 a younger receive of a key could take the
  header, and the pulled data went to its buffer (REQ-MT-06).
* REQ-RG-06, REQ-MT-06 and the microarchitecture say so. The holds of 1.1
  and 1.2 stay.
* REQ-MT-06 counts the window of a receive admitted by a freed way from an
  admitting cycle, which allows for a held header lane and a full pull
  queue (RV-04). The RTL already kept it. TC-OV-29 to TC-OV-34 add 47
  directed cases (``make queue_trace_review``), of which 11 fail on the
  folded 1.2 RTL, and a bench run gives one verdict (RV-06).

Build and layout
~~~~~~~~~~~~~~~~

* The three ECO patches are folded into ``rtl/`` and ``tb/`` (commit
  2884936, ``runs/2026-12-22_fold.rst``). 1.0, 1.1 and 1.2 are built from
  their tags, which ``make tags`` creates in a clone.
* 696 spare cells and 24 tie cells in 24 islands on a 6 x 4 grid, with 72
  spare scan flops on the core chains (``doc/integration.rst``, "Spare
  cells").
* The outline is fixed at 227.99 x 142.56 um (32,502.0 um2), 52% of the
  frozen RTL's scan-mapped cells with the spares counted, against 224.48 x
  142.56 um (32,001.6 um2) in 1.2. The locked die goal is now at most
  32,570 um2. Pin order, edges and layers are those of 1.0, and the pins of
  the north and east edges move with the outline.
* A ground strap at each pin edge of every register-file channel (RV-01).
  The supply landings are unchanged in kind and pitch, and ``make checks``
  holds them under the top's straps.
* The clock tree is built by the tree stage alone, so no flop takes its
  clock through the hand-placed ``BUFx2`` chains of 1.2.
* The Liberty models' own timing leaves out clock reconvergence credit
  (RV-03).
* The ECO stage reads a committed fix list, and ``make release`` checks the
  final DEF against the recorded hash. The ECO flow works on the 2.0
  database (``make eco_cases`` 20 of 20 on ``layout_2_0d``).

Figures
~~~~~~~

Release 1.2 from the whole sign-off ``eco12b_signoff_2`` (layout
``eco12b_closed``), release 2.0 from ``signoff_2_0d`` (layout
``layout_2_0d``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 2.0
   * - Setup, worst (func, SS)
     - +16.7 ps
     - +50.4 ps
   * - Hold, worst (FF)
     - +13.7 ps
     - +14.5 ps
   * - Setup, shift (SS)
     - +709 ps
     - +774 ps
   * - Static IR drop, VDD and VSS
     - 1.23% on the worse rail
     - 0.95%, 1.37%
   * - Power on the workload (TT)
     - 83.78 mW
     - 83.91 mW
   * - Placed cells
     - 73,865
     - 73,461 (720 spare and tie cells among them)
   * - Registers after synthesis
     - 19,298
     - 19,317 (and 72 spare flops)
   * - Die
     - 32,001.6 um2
     - 32,502.0 um2
   * - Wire length
     - 684,680 um
     - 653,428 um
   * - Throughput on the workload
     - 230.42 Gb/s, 1.000 headers a cycle
     - 230.42 Gb/s, 1.000 headers a cycle
   * - Post rate with one receive waiting
     - 0.681 a cycle
     - 0.681 a cycle
   * - ``POSTS_QUEUED`` directed cases TC-OV-17 to TC-OV-28
     - 28 of 79 fail
     - 79 of 79 pass
   * - Coverage, lines and branches
     - 99.6%, 99.7%
     - 99.6%, 99.7%
   * - Mutants, all and control
     - 100%, 100%
     - 100%, 100%
   * - Planted faults
     - 19 of 19
     - 20 of 20
   * - Whole sign-off
     - SIGNOFF PASS, 32 checks (``tme-eco-1-2``)
     - SIGNOFF PASS, 30 checks (``tme``, no ``[frozen]`` table)

Power by kind
~~~~~~~~~~~~~

Workload power at TT from the instance table of each sign-off (``make
power_kinds``), in mW. The 16.0 mW between the table and sign-off's total is
the lock's macro power for IR analysis, which sign-off adds to its macro
group.

.. list-table::
   :header-rows: 1

   * - Kind
     - 1.2 (``eco12b_signoff_2``)
     - 2.0 (``signoff_2_0d``)
   * - macros
     - 42.808
     - 42.813
   * - registers
     - 11.761
     - 11.739
   * - clock tree
     - 8.842
     - 9.134
   * - hold buffers
     - 0.149
     - 0.117
   * - repair buffers
     - 2.191
     - 2.187
   * - combinational logic
     - 2.031
     - 1.839
   * - spare cells
     - none
     - 0.079
   * - sign-off's total
     - 83.780
     - 83.907

Known weaknesses of 2.0
~~~~~~~~~~~~~~~~~~~~~~~

* The model leaves out three posted ways, a queue deeper than two, other
  buckets, P0 and P1, the meet's extra cycle and the register timing of
  the stage counts and of their pull and take events
  (``model/murphi/README.rst``).
* The spare gates' tie nets drive 29 pins each and are left unbuffered by
  repair (RSZ-9918). The kit has no mux cell, so a mux is an ``ao22`` with
  an island inverter.
* The south band of congestion is the payload write path to the staging
  register files (RV-02). It routes clean, and was left as the floorplan
  gives it.
* The late clock-to-output of ``ahb_hrdata`` at SS stays 1.4 to 1.5 ps above
  our own timing on every 2.0 layout (on the safe side), untraced.
* The worst setup path at SS is an input port path through two hold delay
  cells, so setup and hold of ``dma_tready`` trade between the corners.
* TC-OV-29 to TC-OV-34 are not in sign-off's bench, so coverage and
  mutants do not run them. No stimulus reaches a stage count of 7; the
  bench assertion that stops a run there does not run in sign-off or on
  the netlists.
* The reference knows a full pull queue only from the PULLs that it owes,
  so its view can start up to 8 cycles after the design's. A first packet
  one cycle after the admitting cycle cannot be planned by the stimulus.
* TC-OV-33 reaches the R-09 yield at two of its ten offsets, seen in the
  signal dump rather than by the reach check.
* The case ECOs of ``make eco_cases`` were not signed off, and the next
  ECO's own flow has not run, since it has no patch yet.

Release 1.2 of ``tme``
----------------------

Release 1.2 mends the suspected fault that release 1.1 listed, and a
second fault of the same counter that the pipeline model found while the
first fix was checked. Both are laid as ECOs into the signed-off database
of 1.1.

* A receive R2 whose bucket had a receive R1 waiting in the overflow queue
  joined it at once and was counted in ``POSTS_QUEUED``, while a first
  packet of R1's key and a header that frees a way, both accepted before
  R2, were still held in the header lane. In acceptance order R1 pulls the
  packet, the header frees a way, and R2 finds nothing waiting and is
  inserted without being counted (REQ-RG-06, REQ-MT-06). 41 of 64 directed
  cases fail on the 1.1 design, all with ``POSTS_QUEUED`` too high, and all
  64 pass on 1.2 (``runs/2026-12-21_join_trace.rst``, review row R-04).
* With the first fix alone, a receive R2 that found a stored first packet of
  its key while R1 waited was not counted when R1's queue lookup took a way
  freed by a header accepted after R2, although in acceptance order R2
  joined R1 (review row R-05, TC-OV-16: ``POSTS_QUEUED`` 102, expected 103).

The release commit is e614a87 (tag ``v1.2``). ``make release`` on a clean
clone of it gave SIGNOFF PASS ``tme-eco-1-2`` with 32 checks, the committed
views and the recorded figures among them, in 43 minutes
(``runs/2026-12-21_release_1_2.rst``).

Changes
~~~~~~~

* A new receive stays in the post skid buffer (``u_post_in.skid_hold_q``)
  while a receive of its bucket waits or is being appended, or a new
  receive of its bucket is ahead in the post lane, until every older header
  of its bucket has decided. A fresh entry is held one cycle when the queue
  is busy and the lane may still change its bucket's fullness. Queue
  rechecks take the lane first, so the hold cannot lock the queue (review
  row ER-06).
* Each new receive carries the ways of its bucket that headers accepted
  after it stored and freed (``skid_stored_q``, ``p1_stored_q`` to
  ``p3_stored_q``, with the existing freed masks), and a late flag
  (``skid_late_q``, ``p1_late_q`` to ``p4_late_q``). The flag is set when a
  waiting receive pulls such a header, or is inserted while every free way
  of the bucket was freed by such a header (from a registered insert event,
  ``u_match.insert_probe_q`` and ``insert_free_q``, one cycle later). A
  receive with the flag is counted when it is inserted or pulls at once.
* REQ-PI-01, REQ-RG-06 and REQ-MT-09 and the microarchitecture's "Fullness
  in acceptance order" say so.
* The sources of 1.0 and the 1.1 patch are unchanged. make still rebuilds
  the 1.0 database (sha256 82893730dc8e) and the 1.1 database
  (c7d5c7d8b007) byte for byte, then lays the first 1.2 step and checks its
  final DEF (8ca9a73640a7) before the second. The fixes and the new tests
  TC-MT-14 to TC-MT-21, TC-OV-11 to TC-OV-16 are the patches
  ``eco/tme_eco_1_2.patch`` and ``eco/tme_eco_1_2b.patch``, applied after
  ``eco/tme_eco.patch`` to a copy in ``build/eco_1_2b/src``.
* 22 registers are added, each a scan flop stitched into a core chain
  beside a neighbour on its leaf clock net. The 23 core chains stay within
  one flop of each other (814 or 815 flops).
* 75 flops of the two steps, new and kept, take their clock through short
  chains of ``BUFx2`` cells (useful skew), and their short paths carry
  delay cells (``runs/2026-12-21_eco_1_2_flow.rst``).
* The sign-off configuration of the shipped design is
  ``signoff/tme_eco_1_2.toml`` (``tme-eco-1-2``), with the locked limits,
  the patched copy as its design, a ``[frozen]`` table from the 1.1 routed
  database and targets of its own. ``make signoff`` runs it. ``make
  signoff_1_1`` runs the 1.1 configuration on the 1.1 layout.
* The Liberty models in ``views/`` are written again from the 1.2 database.
  The LEF abstract is unchanged.

Figures
~~~~~~~

Release 1.1 from the whole sign-off ``eco_signoff`` (layout
``eco_queue_hold``), release 1.2 from the whole sign-off
``eco12b_signoff_2`` (layout ``eco12b_closed``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Setup, worst (func, SS)
     - +23.6 ps
     - +16.7 ps
   * - Hold, worst (FF)
     - +15.1 ps
     - +13.7 ps
   * - Setup, shift (SS)
     - +709 ps
     - +709 ps
   * - Static IR drop, worse rail
     - 1.23%
     - 1.23%
   * - Power on the workload (TT)
     - 83.30 mW
     - 83.78 mW
   * - Placed cells
     - 72,016
     - 73,865
   * - Registers
     - 19,276
     - 19,298
   * - Die
     - 32,001.6 um2
     - 32,001.6 um2
   * - Wire length
     - 651,260 um
     - 684,680 um
   * - Throughput on the workload
     - 230.42 Gb/s, 1.000 headers a cycle
     - 230.42 Gb/s, 1.000 headers a cycle
   * - Coverage, lines and branches
     - 99.5%, 99.7%
     - 99.6%, 99.7%
   * - Mutants, all and control
     - 100%, 100%
     - 100%, 100%
   * - Planted faults
     - 19 of 19
     - 19 of 19 (release run)

Known weaknesses of 1.2
~~~~~~~~~~~~~~~~~~~~~~~

The weaknesses of 1.0 and 1.1 below still hold, apart from the
``POSTS_QUEUED`` case of a receive that joins waiting receives, which 1.2
mends, and the freeing header in the header skid buffer, which TC-MT-20
now puts there. These come with 1.2:

* A waiting receive can also leave as a new receive's join or by a later
  header's meet in P4. Neither sets the late flag. No test builds such a
  case and the pipeline model passes with the flag as it stands, so the
  count there is not shown right at the design's size.
* The model's ``LATE_WAY`` is exact for one posted way. With three ways the
  RTL sets the flag only when every free way was freed later; TC-OV-16's
  earlier cases check the other side.
* The reference model of the bench was changed for the join cases: a store
  is a race only when the bucket is full without its recently freed ways,
  and a PULL matches in order before a floating one of the same message.
  Both follow the specification's text, but the new race rule, the PULL part
  of the reach rule and the ``REACHED`` counts of the join tests were not
  seen to fail on a bad input.
* A fresh skid entry is held one cycle while the queue is busy and the
  lane may still change its bucket's fullness, which lowers the post rate
  in that case. The workload's rate is unchanged.
* 75 flops take their clock later through ``BUFx2`` chains, so the clock
  tree is no longer balanced for them, and their short paths rest on delay
  cells. The flow's kept hold floor of 15 ps passes ``skid_hold_q[1]`` at
  15.2 ps in our own timing; sign-off's worst hold is +13.7 ps at FF.
* Four flops of the second step sit in chains whose nearest flop is up to
  154 um away, so their scan links are long and buffered.
* The ECO route reroutes about 3,700 nets. The region around ``u_post_in``
  and the P1 stage is close to full, and a further ECO there will move
  paths as these did.
* The ``[frozen]`` targets of ``tme-eco-1-2`` were set from a spot run of
  this layout, not from a plan.
* ``make eco_cases`` has no case for the stages of the second step, and the
  slot matching, the clock delay, the branch padding and the routed skew
  were not seen to fail on a bad input.

Release 1.1 of ``tme``
----------------------

Release 1.1 mends the one suspected fault that release 1.0 listed as not
traced, by an ECO on the signed-off database of 1.0. A receive accepted
after a first packet that frees a way of its full bucket was sent to the
overflow queue and counted in ``POSTS_QUEUED`` while that header still stood
in a held header lane, although in acceptance order the bucket had room
(REQ-RG-06). The receive was inserted from the queue a few cycles later, so
only the counter was wrong. 25 of 49 directed cases fail on the frozen RTL
(``runs/2026-12-21_posts_queued_trace.rst``, review row R-03).

The release commit is dc0e1ad (tag ``v1.1``). ``make release`` on a clean
clone of it gave SIGNOFF PASS ``tme-eco`` with 32 checks, the committed
views and the recorded figures among them, in 78 minutes
(``runs/2026-12-21_release_1_1.rst``).

Change
~~~~~~

* A new receive of a full bucket with no receives waiting goes to the queue
  only once no header of its bucket accepted before it is in C1 to C3 or in
  the header skid buffer (``queue_hold``, from the existing
  ``pull_hold_q``). It waits in P4 meanwhile, sees the older header's freed
  way and is inserted. REQ-PI-01 and REQ-RG-06 now say so.
* The frozen RTL, bench and flow scripts of 1.0 are unchanged, and make
  still rebuilds the 1.0 database byte-identical (sha256 82893730dc8e). The
  fix and the new tests TC-MT-11 to TC-MT-13, TC-OV-09 and TC-OV-10 are the
  patch ``eco/tme_eco.patch``, applied to a copy in ``build/eco/src``.
* The ECO (``make eco_layout``, ``runs/2026-12-21_eco_layout.rst``) brings
  the new cones of the four registers whose next state changed
  (``u_match.p4_valid_q``, ``post_res_valid``, ``post_res_kind[1:0]``) into
  the 1.0 database: 152 cells added, 12 swept, no start cell moved or
  resized, 434 nets routed again, no register added, scan
  chains unchanged. The cones read only signals that the layout itself
  carries, because the 1.0 repair left ten kept inverters carrying their
  complement (``runs/2026-12-21_eco_layout.rst``).
* The sign-off configuration of the shipped design is
  ``signoff/tme_eco.toml`` (``tme-eco``), with the locked limits, the
  patched copy as its design, the ECO layout's files, a ``[frozen]`` table
  from the 1.0 routed database and targets of its own. ``make signoff``
  runs it, and ``make signoff_base`` keeps the 1.0 sign-off.
* Chain 23's scan ports have their own port budget of 1.25 ns in func, on
  ``fab_clk`` as the SDC gives it, in both configurations.
* The Liberty models in ``views/`` are written again from the ECO database.
  The LEF abstract is unchanged.

Figures
~~~~~~~

Release 1.0 from the whole sign-off ``sixth_signoff`` (layout
``margin_x_hold``), release 1.1 from the whole sign-off ``eco_signoff``
(layout ``eco_queue_hold``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup, worst (func, SS)
     - +24.0 ps
     - +23.6 ps
   * - Hold, worst (FF)
     - +15.2 ps
     - +15.1 ps
   * - Setup, shift (SS)
     - +709 ps
     - +709 ps
   * - Static IR drop, VDD and VSS
     - 1.07%, 1.23%
     - 1.07%, 1.23%
   * - Power on the workload (TT)
     - 83.26 mW
     - 83.30 mW
   * - Standard cells
     - 71,876
     - 72,016
   * - Hold buffers
     - 2,288
     - 2,288
   * - Die
     - 32,001.6 um2
     - 32,001.6 um2
   * - Wire length
     - 647,806 um
     - 651,260 um
   * - Throughput on the workload
     - 230.42 Gb/s, 1.000 headers a cycle
     - 230.42 Gb/s, 1.000 headers a cycle
   * - Coverage, lines and branches
     - 99.5%, 99.7%
     - 99.5%, 99.7%
   * - Mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Planted faults
     - 18 of 18
     - 19 of 19 (the moved start cell added)

Known weaknesses of 1.1
~~~~~~~~~~~~~~~~~~~~~~~

The weaknesses of 1.0 below still hold, apart from the untraced
``POSTS_QUEUED`` case, which 1.1 mends, and the scan port budget of chain
23, which now has its own row. These come with 1.1:

* A receive that joins waiting receives of its bucket is not held for an
  older header. If that header frees a way and the waiting receive then
  pulls a stored header instead of taking it, the joining receive is
  counted although the bucket had room in acceptance order. No test reaches
  the case.
* No case put the freeing header in the header skid buffer when the
  receive decides. The hold covers that position by the same flag.
* The ECO's cones reuse layout signals that agree with the synthesised ones
  on 12,288 random patterns. Sign-off's ``equiv`` and ``rtl`` prove the
  result, but the stage itself proves only the netlist patch.
* The ECO runs one fix round. A second would need its own folder, and a
  round that leaves a violation stops the build.
* The 152 new cells are named ``eco_cone_*`` without a unit, so the unit
  picture and ``make eco_instances`` count them apart from ``u_match``.
* The placed and congestion pictures are those of layout ``margin_x_hold``,
  since the ECO keeps no global route of its own.


Release 1.0 of ``tme``
----------------------

Release 1.0 is the block as handed to chip integration: the RTL frozen at
commit 1e0eed2, the flow that builds it to GDS on ASAP7, the hand-off views
and the sign-off configuration. The release commit is b16f67a. ``make
release`` on a clean clone of it gave SIGNOFF PASS with 31 checks, the
committed views and the recorded figures among them
(``runs/2026-12-21_release.rst``).

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Where
     - Notes
   * - RTL
     - ``rtl/`` (``rtl/files.f``)
     - frozen at commit 1e0eed2, three posted ways
   * - Testbench and reference model
     - ``tb/``, ``model/``
     - 12 bench runs, the model's vectors among them
   * - Constraints
     - ``constraints/tme_func.sdc``, ``constraints/tme_shift.sdc``
     - ps and fF, port budgets from the mean register clock arrival
   * - Flow
     - ``flow/``, ``tools/``, ``Makefile``
     - one script a stage, from synthesis to the ECO stage and the GDS
   * - LEF abstract
     - ``views/tme.lef``
     - committed, rebuilt by ``make views``
   * - Liberty models at SS, TT and FF
     - ``views/tme_ss.lib``, ``tme_tt.lib``, ``tme_ff.lib``
     - committed, rebuilt by ``make views``
   * - Netlists, SPEF by corner, SDC by mode, DEF
     - ``build/tme/views/``
     - built by ``make views``, not committed
   * - GDS
     - ``build/tme/final.gds``
     - built by ``make gds``, not committed (120 MB)
   * - Specification and notes
     - ``doc/``
     - ``spec.rst``, ``interface.rst``, ``integration.rst``,
       ``microarchitecture.rst``, ``verification.rst``,
       ``design_review.rst``
   * - Sign-off configuration
     - ``signoff/``
     - the specification's limits, the pending list (empty)
   * - Run records
     - ``runs/``
     - the table of runs and a record of each run that decided something

Changes since the frozen RTL's sign-offs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The core stands 1.728 um inside the die in x (2.16 um before), so the die
  is 224.48 x 142.56 um = 32,001.6 um2 and meets the die area goal
  (review row R-01).
* The flow repairs input hold against a launch 8 ps earlier than sign-off's,
  which kept hold at FF above 10 ps (review row R-02).
* ``make views`` builds the hand-off views and checks the abstract and the
  timing models. ``make release`` runs the whole sign-off with the release
  bars, and ``make record`` renews ``runs/signoff.csv``.
* ``doc/integration.rst`` gives the pin map, supplies, clocks, crossing,
  resets, scan, port budgets, power and the rules for a later ECO, with
  tables generated from the final layout.

Figures
~~~~~~~

Figures of the whole sign-off ``sixth_signoff`` (layout ``margin_x_hold``,
``runs/2026-12-21_release.rst``), which gave SIGNOFF PASS with 29 checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, worst (func, SS)
     - +24.0 ps
   * - Hold, worst (FF)
     - +15.2 ps
   * - Setup, shift (SS)
     - +709 ps
   * - Throughput on the workload
     - 230.42 Gb/s, 1.000 headers a cycle
   * - Header accept to decision
     - at most 5 cycles over every bench run
   * - Die
     - 224.48 x 142.56 um = 32,001.6 um2
   * - Standard cells
     - 71,876 (19,276 registers, 2,288 hold buffers)
   * - Static IR drop
     - VDD 1.07%, VSS 1.23%
   * - Power on the workload (TT)
     - 83.26 mW
   * - Coverage
     - 99.5% of lines, 99.7% of branches
   * - Mutants
     - 30 of 30, 20 of 20 in control
   * - Planted faults
     - 18 of 18 caught
   * - Timing models against our own timing
     - within 1.37 ps (SS), 0.60 ps (TT), 0.51 ps (FF)

Known misses
~~~~~~~~~~~~

No target of the specification is missed, and the pending list is empty.
Two figures differ from the plan of record and are accepted within the
specification:

* The posted table has three ways, not four (three to six are accepted),
  so the block has 11 SRAM macros rather than 12.
* The layout places 71,876 standard cells against the estimate of about
  50,000, within the limit of 100,000. The registers (19,276) and the
  repair and hold buffers account for the excess (the specification's
  "Size and sizing parameter").

Known weaknesses
~~~~~~~~~~~~~~~~

* The mirror of the ``POSTS_QUEUED`` case fixed in commit 1e0eed2 has not
  been traced. A younger receive that reaches P4 before an older first
  packet held in C3 frees a way may be queued and counted.
* The SRAM macros have typical timing views only, so every path that
  touches them is an estimate at SS and FF, in sign-off and in the
  Liberty models.
* No capture mode is timed. ``scan_en`` is a constant in both modes, so the
  tester changes it only with both clocks stopped.
* The input hold lead of the flow is a fixed 8 ps, set from one layout. It
  costs about 510 hold buffers. A lead measured on each layout would cost
  fewer.
* Most of the remaining scan hold buffers stand where a chain steps from
  one clock-gate group to the next.
* ``scripts/eco_fixes.py`` reads the routed stage's report. Sign-off's
  report names only each check's worst pin, so a fix list from sign-off
  alone would miss ends.
* One drive step up in the ECO can worsen a neighbouring path (seen on
  ``u_regs.counter[63]`` in an earlier layout).
* A band of 80 to 90% global-route use about 10 um above the south edge
  has not been traced to its nets.
* The three SPEF files are one extraction, because the kit's rules hold a
  single model.
* The Liberty models' clock-to-output arcs carry no derate. The top derates
  them as its own cells.
* We built and checked the block in orientation R0 only.
* ``signoff/tme.toml`` gives every ``scan_*`` port a budget of 555 ps in
  func, while the SDC gives chain 23 on ``fab_clk`` 1,250 ps. Sign-off's
  port check passes with both.

Check notes of sign-off
~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off states these notes. None is a failure, and each limits
what the check shows.

* ``rtl`` and ``equiv`` compare with ``scan_en`` at 0 and leave the
  ``scan_out`` ports out. The scan paths are covered by ``make netsim``.
* ``rtl`` is not a full proof: 145 of 59,921 compare points
  (``u_stage.rq_bytes``) rest on 20,000 random cycles.
* ``drc`` ran the kit's deck on 69 of the die's 345 windows. 33,925
  markers lie in 12 rules that stock blocks break too, and are not judged.
* ``lvs``: the kit has no LVS deck, so the GDS's metal and vias are traced
  to the cells' pins and no device is extracted. The macros are black
  boxes taken as their LEF pins.
* ``slack``: the macros' timing views are typical only, so paths that
  touch them are estimates.
* ``corners``: one set of RC rules serves the slow and the fast corner.
* ``crossings`` checks structure only, and does not search mode
  ``shift``.
* ``power`` and ``ir`` rest on the macros' Liberty figures and the assumed
  macro power, so they are estimates. Activity comes from a run without
  cell delays, so glitch power is left out.
* ``mutants`` set 15 mutants aside by rule, each changing only a RAM's idle
  pins, unused reads, the order of words or scan mode.
* ``faults`` ran on copies of the project without 280 built files of over
  1 MB, since the project is over 3 GB.
* ``sdc`` notes that the design's flow SDC names the shift-mode SDC, which
  the main mode does not list.
