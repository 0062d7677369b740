Verification plan
=================

Every requirement of ``doc/spec.rst`` is covered by a testbench test
(TC-xx-nn, described in ``tb/README.rst``), by a test of the reference model
(``model/test_tme_model.py``, each named after its requirement,
``test_req_xx_nn_*``), by a model check (``model/murphi``), by a sign-off
check, or by one of the project's own scripts (``scripts/``). The testbench
checks the RTL against a reference of the specification's rules, and the
reference model's tests fix the expected outcome of each rule. The model also
writes vectors (``tb/vectors``, by ``model/gen_vectors.py``), which the bench
run ``+test=vectors`` replays at the ports, so the model and the RTL are
compared output by output as well.

The design and the testbench run at the default of three posted ways. The
other way counts are covered by ``make ways`` (``tools/ways.mk``), which builds
a copy of the bench with the dut instance and the bench's way constant at 4
and at 6 ways and runs ``+test=tables`` on each, since sign-off may not set a
parameter of the dut.

Results are kept in the README with the run that gave them. A test that fails
stays in and is listed in ``signoff/pending``.

Model vectors
-------------

The vectors hold two sets, ``directed`` (794 headers, 356 receives, one
core reset) and ``random`` (236 headers, 97 receives), with the model's
decisions, DMA beats, responses and counters. ``+test=vectors`` (TC-VC-01,
TC-VC-02) drives their inputs and fails at the first output that differs,
naming its kind and index.

Races in the model
~~~~~~~~~~~~~~~~~~

The model executes the operations one at a time in acceptance order
(REQ-MT-01). A posted receive that hits a stored header takes it at its
own acceptance, and a waiting receive takes a stored first packet of its
key at the store. The unexpected way is then free, and the message is
pulling, for every header accepted after that operation, however long the
design takes to send the PULL. The model keeps only the freedoms that the
specification states. It lists every operation whose outcome one of them
leaves open under ``free``, with its rule, and the generator leaves such
operations out, so every expected value in the vectors is exact.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Rule
     - Outcome left open
     - Window in the model
   * - REQ-MT-04
     - a first packet stored or refused when a receive accepted in the same
       cycle pulls from its full unexpected bucket
     - the same cycle
   * - REQ-MT-06
     - a header of the key of a receive admitted by a freed way hits it, or
       is stored and pulled by it
     - until 8 cycles after the later of the admitting cycle and the cycle
       from which the receive admitted before it in its bucket is seen
   * - REQ-MT-06
     - the order of the PULL of a receive that joins waiting receives after
       its own lookup hit, against other PULLs
     - 32 cycles, the queue's lookup of 8 receives at 4 cycles each
   * - REQ-MT-08
     - a header of the key of a receive on its way into the table or the
       queue meets it, or hits the entry or finds it in the queue
     - 1 to 7 cycles after the receive's cycle
   * - REQ-MT-08, REQ-PI-01
     - a receive held for room leaves the skid buffer 4 to 8 cycles after
       the decision that makes room, so its meet, the state of a message it
       pulls, and a first packet stored or refused in its bucket depend on
       that cycle
     - the model lets it leave 4 cycles after the decision, and headers
       up to 8 cycles after the decision (15 for a meet) are open
   * - REQ-RS-13
     - a header of a message accepted near one of its payload ends
     - 8 cycles on either side of T, or decided after it
   * - REQ-RP-01
     - two ACKs or two PULLs with causes of different kinds (payload end,
       decision, lookup, store, repeated PULL) and unequal words
     - 8 cycles
   * - REQ-ST-04, REQ-PL-03
     - payload beats offered while the tail of a bad end may hold
       ``pl_ready`` low
     - until 8 cycles after the tail may be discarded
   * - REQ-CK-03
     - responses, payload ends and chunks next to a core reset
     - 8 cycles on either side (16 before it for a chunk)

A response caused by a decision takes acceptance + 4 as its cause in the
model, also when the header lane holds the header. A completion ACK takes
T + 1, with T counted from the decision as it falls (REQ-RS-13).

Cases at the edges of acceptance order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The directed set ends, before its core reset, with the edges of acceptance
order around a pull from a full unexpected bucket. In each case one
unexpected way of the bucket is taken by a header that no receive wants, so
a first packet of another key is stored only when the pull has freed the
second way. The cases are these (301 in all):

* A waiting receive pulls a stored first packet of its key at its store,
  with 0, 1 and 2 receives of other keys of the bucket waiting ahead of it.
  For each count, 1 to 32 cycles after the store, come a first packet of
  another key of the bucket (stored), the pulled message's first packet
  sent again (PULL again, REQ-RS-04) and its pulled data (placed), 288
  cases.
* A posted receive pulls by its own lookup, and 1 cycle later come a first
  packet of another key, the first packet sent again or the pulled data.
* The same with the receive held in the posted skid buffer behind an older
  header of its bucket (REQ-PI-01), once while a receive of the bucket
  waits and once behind a new receive of the bucket that is inserted. The
  first packet of another key comes 1, 4 and 10 cycles after the receive,
  and the other two headers 1 cycle after it.

Results
~~~~~~~

On the RTL of release 2.0 (commit 70ef69f) the run fails in the directed
set at restart 15 (cycle 2293). There the first packet of another key, 1
cycle after a store that a waiting receive pulls with no receive ahead of
it, is refused (RESTART-RETRY) where the model stores it (RESTART-WAIT).
The random set is not replayed in that run.

Random sets of other seeds are written with ``--seed N --out DIR``. We
replayed those of seeds 2 to 13 on the same RTL, each behind the directed
set of commit 70ef69f so that the run reaches them:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Seed
     - Result on the RTL of release 2.0
   * - 6 to 9, 11 to 13
     - pass
   * - 2, 10
     - no comparison: the bench's reference of that RTL stopped the run at
       a first packet stored in a bucket less than 24 cycles after a
       waiting receive pulled from it, which it took as a free outcome. The
       present reference has no such window, and these two seeds were not
       replayed on the RTL of release 2.0 with it
   * - 3
     - ACK 123 differs: the RTL sends an ACK sent again (cause 1271) ahead
       of a completion ACK of another message (cause 1262), which
       REQ-RP-01 orders the other way
   * - 4
     - restart 38 differs: a first packet 13 cycles after a store that a
       waiting receive pulls, with receives of other keys waiting ahead of
       it, is refused where the model stores it (REQ-MT-06)
   * - 5
     - decision 11 differs: a first packet 10 cycles after the header that
       freed a way for the waiting receive of its key, and 11 cycles after
       a store in the bucket that another waiting receive pulled, is stored
       and pulled where the model forwards it to the admitted receive
       (REQ-MT-06)

The comparison was seen to fail on a changed vector. We copied the vectors
and raised the count of one expected ACK from 96 to 97 (line 8 of
``directed_ack.hex``, ACK 5), then pointed the run at the copy::

    cp -r tb/vectors build/vectors_changed
    sed -i '8s/00006000/00006100/' build/vectors_changed/directed_ack.hex
    build/regress/obj/bench +test=vectors +vectors=build/vectors_changed

The run fails at cycle 797 with ``vectors build/vectors_changed/directed:
ACK 5: model ... count=97 ..., RTL ... count=96 ...``. A folder without the
vectors fails at the first file it reads.

Regression over seeds
---------------------

Sign-off runs each bench run at the seed that ``design.json`` gives.
``make regress`` (``tools/regress.mk``) runs every one at seeds 1 to 6,
and also ``+test=pull``, ``+test=store_pull`` and ``+test=room``, which
``design.json`` does not list. The result kept in
``runs/2026-12-21_regression.rst`` covers the runs of ``design.json`` only.
At more seeds, ``+test=tables`` failed as a stimulus race at seeds 2 to 6
until TC-MT-08 was given an empty posted table to start from. The vector run
reads no seed, so its row repeats one result.

Function
--------

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Requirement
     - Testbench tests
     - Other evidence
   * - REQ-CK-01
     - every run (``core_clk`` from ``+period_ns``, ``fab_clk`` at 2.5 ns)
     - sign-off ``sdc``, ``slack``
   * - REQ-CK-02
     - TC-RG-03 to TC-RG-08
     - sign-off ``crossings``
   * - REQ-CK-03
     - TC-RG-06, TC-RG-08, TC-RD-02
     - model ``test_dr_07_core_reset_clears_tables_and_counters``
   * - REQ-CK-04
     - every run (no transfer in reset or in the first cycle after it),
       TC-RG-05
     -
   * - REQ-CK-05
     - TC-RG-03, TC-RG-04
     -
   * - REQ-CK-06
     - none (scan is added in the layout)
     - scan flush simulation of the stitched netlist; own check
       ``check_floorplan.py`` (chains)
   * - REQ-CK-07
     - every run (the RTL's clock gates)
     - sign-off ``equiv``, ``rtl`` (gates proved as enables)
   * - REQ-CD-01
     - TC-RG-03, TC-RG-04, TC-RG-07
     - sign-off ``crossings``
   * - REQ-CD-02
     - TC-RG-05
     -
   * - REQ-CD-03
     -
     - sign-off ``constrained``, ``exceptions`` (early and whole runs)
   * - REQ-HI-01
     - TC-ST-08 (``hdr_ready`` against the count of unresolved decisions,
       cycle by cycle), every run (``hdr_ready`` low at 10), TC-WL-01,
       TC-ST-06, TC-BP-01 to TC-BP-03
     - model ``test_req_hi_01_*``
   * - REQ-HI-02
     - every run (one decision per accepted header, in order), TC-RS-22
       (a receive held beside the header lane's PULL)
     - model ``test_req_hi_02_lane_pull_beside_held_receive``
   * - REQ-HI-03
     - every run (``FIGURE decision_cycles``), TC-RS-17
     - sign-off goal ``bench_max_decision_cycles``
   * - REQ-HI-04
     - TC-RS-05, TC-RS-20
     - model ``test_req_hi_04_*``
   * - REQ-HI-05
     - every run (keys are chosen by bucket), TC-RG-03
     - model ``test_req_hi_05_bucket_hash``
   * - REQ-PL-01 to REQ-PL-03
     - TC-ST-01 to TC-ST-06, TC-ST-09
     -
   * - REQ-PI-01
     - TC-OV-05, TC-OV-07 to TC-OV-10, TC-OV-30, TC-OV-32 to TC-OV-35,
       TC-OV-37, TC-OV-40, TC-OV-44, TC-OV-45, TC-BP-05, TC-MT-10 to
       TC-MT-12, TC-RS-10, TC-RS-12 to TC-RS-16
     - model ``test_req_pi_01_*``
   * - REQ-PI-02
     - TC-WL-01 (addresses only)
     -
   * - REQ-DM-01
     - TC-ST-01 to TC-ST-06, every run (DMA stream in order)
     - model ``test_req_dm_01_beat_addresses``
   * - REQ-DM-02
     - TC-WL-02 (``FIGURE payload_gbps``)
     - sign-off goal ``bench_payload_gbps``
   * - REQ-DM-03
     - TC-BP-01, TC-BP-03
     -
   * - REQ-RP-01
     - TC-RS-01, TC-RS-18, TC-RS-19, TC-RS-21, TC-RS-22, TC-OV-41, TC-OV-43,
       TC-BP-01, TC-RG-10, every run (ACKs and PULLs in the order of their causes,
       PULLs of receives that pull at once in posting order)
     - model ``test_req_rp_01_*``
   * - REQ-RP-02
     - TC-BP-02, TC-RS-21
     -
   * - REQ-MT-01 to REQ-MT-05
     - TC-MT-01 to TC-MT-08, TC-OV-35, TC-OV-41 to TC-OV-43, TC-OV-46,
       TC-RS-10, TC-RS-12 to TC-RS-16, TC-RD-01
     - model tests of each; Murphi ``pipeline.m``
   * - REQ-MT-06
     - TC-OV-01 to TC-OV-03, TC-OV-06, TC-OV-16 to TC-OV-23, TC-OV-29 to
       TC-OV-33 (admitting cycle: TC-OV-29, TC-OV-30), TC-OV-35, TC-OV-36,
       TC-OV-38 to TC-OV-41 (admissions back to back: TC-OV-39), TC-OV-43,
       TC-OV-46, TC-OV-47, TC-MT-11, TC-MT-22, TC-RS-21
     - model ``test_req_mt_06_*``; Murphi ``pipeline.m``
   * - REQ-MT-07
     - TC-OV-04
     - model ``test_req_mt_07_*``
   * - REQ-MT-08
     - TC-MT-05, TC-MT-09, TC-MT-22, TC-OV-07, TC-OV-08, TC-OV-28,
       TC-OV-34, TC-OV-41, TC-OV-43
     - model ``test_req_mt_08_*``; Murphi ``pipeline.m``
   * - REQ-MT-09
     - TC-BP-02, TC-BP-04, TC-BP-06, TC-MT-12, TC-MT-22, TC-OV-35,
       TC-OV-36, TC-OV-40, TC-OV-46, TC-RS-10, TC-RS-12 to TC-RS-19,
       TC-RS-22
     -
   * - REQ-MT-10
     - TC-WL-02, TC-WL-03 (``FIGURE headers_per_cycle``)
     - sign-off goal ``bench_headers_per_cycle``
   * - REQ-RS-01 to REQ-RS-07, REQ-RS-14
     - TC-RS-01 to TC-RS-07, TC-RS-20, TC-RS-21, TC-OV-04, TC-OV-36,
       TC-OV-40, TC-OV-41, TC-OV-43, TC-OV-47, TC-MT-22, TC-RD-01
     - model tests of each; Murphi ``messages.m``
   * - REQ-RS-08, REQ-RS-11
     - TC-ST-03, TC-ST-04
     - model ``test_req_rs_08_*``, ``test_req_rs_11_*``
   * - REQ-RS-09, REQ-RS-10
     - TC-RS-03, TC-RS-07, TC-RS-20
     - model ``test_req_rs_09_window_base_never_wraps``
   * - REQ-RS-12, REQ-RS-13
     - TC-RS-04, TC-RS-06, TC-BP-04, TC-BP-06
     - model ``test_req_rs_13_*``
   * - REQ-ST-01 to REQ-ST-05
     - TC-ST-01 to TC-ST-07, TC-ST-09
     - model tests of each
   * - REQ-RG-01 to REQ-RG-03
     - TC-RG-01, TC-RG-03, TC-RG-04, every run (counters at the end)
     -
   * - REQ-RG-04
     - TC-RG-02
     -
   * - REQ-RG-05
     - TC-RG-03 (the seed is written while the tables are empty)
     -
   * - REQ-RG-06
     - TC-MT-09, TC-MT-11 to TC-MT-13, TC-OV-09, TC-OV-10, TC-OV-16 to
       TC-OV-47, TC-VC-02, every run (counters at the end)
     - model ``test_req_rg_06_*``

TC-OV-35, TC-OV-36, TC-OV-40 and TC-MT-22 run in ``+test=pull``, TC-OV-41
and TC-OV-43 in ``+test=store_pull``, and TC-OV-37 to TC-OV-39 in
``+test=room``. None of these runs is in ``design.json``, so sign-off's
bench and its coverage and mutant runs do not include them, and ``make
regress`` runs all three. TC-RS-21 and TC-RS-22 run in ``+test=messages``, and TC-OV-42,
one case of TC-OV-43 and TC-OV-44 to TC-OV-47 in ``+test=overflow``, so these
are in sign-off.

TC-OV-39 measures the window of REQ-MT-06 for receives admitted back to
back. On the RTL of commit a2bb5ed a first packet of the n-th admitted
receive's key, s cycles after the n-th freeing header, hit the receive's
entry from s = 7, 14, 21 and 28 for n = 1 to 4 (n = 4 at 6 ways), and was
stored and pulled by the receive up to s = 6, 13, 20 and 27. The rule
requires a hit from s = 8, 15, 22 and 29, so the design meets it with one
cycle to spare.

Every run also checks that no control output is unknown once the reset has
acted. The bench runs in four states in the simulator as well as in Verilator.

TC-OV-17 to TC-OV-34 also run one case a run on ``rtl/`` and on the folded
1.2 RTL (``make queue_trace``, ``queue_trace_open``,
``queue_trace_count_open`` and ``queue_trace_review``), and each target
fails when a case is not reached or the list of failing cases changes.
TC-OV-29 to TC-OV-34 run only there and not in sign-off's bench. Their
results are in ``runs/2026-12-22_review_cases.rst``.

The stage counts of REQ-RG-06's occupancy (``skid_later_q``,
``p1_later_q`` to ``p4_later_q``) saturate at 7. ``tb/tme_count_check.sv``
fails a run when the count of a valid entry reaches 7. It binds to RTL
signals and is compiled by ``make regress``, ``make ways``, ``make
refcheck`` and the trace builds of ``rtl/``, not by sign-off, whose bench
also runs on the netlists. ``make refcheck`` shows it failing on a copy of
the RTL whose skid entry keeps the count of the receive before it.

Release 1.1
-----------

Release 1.1 changes the design by an ECO, so its RTL and bench are the
frozen ones with ``eco/tme_eco.patch`` applied, in a copy that ``make
eco_layout`` at ``v1.1`` (or ``python3 eco/sources.py``) writes to
``build/eco/src``.
The patch adds TC-MT-11 to TC-MT-13, TC-OV-09 and TC-OV-10 to the runs
``tables`` and ``overflow``, each with a reach check that fails the run when
its case is not reached (``tb/README.rst`` of the patched copy). Sign-off
runs the patched bench through ``signoff/tme_eco.toml``, and CI does too.

``make eco_trace`` builds the patched bench with a case selector and a
signal dump on the frozen and on the patched RTL and runs every case of the
new tests on both, one a run. On the frozen RTL 25 of the 49 cases fail,
each with ``POSTS_QUEUED`` one too high, and on the patched RTL all pass
(``runs/2026-12-21_posts_queued_trace.rst``). The same tests in the
committed runs fail ``tables`` and ``overflow`` on the frozen RTL.

Coverage and mutants
--------------------

Sign-off's coverage and mutant checks rerun every bench run on the RTL. The
figures below are those of ``signoff_2_3`` (``make record`` on 6dfe30a,
the RTL of a7fdd5a).

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Result
   * - coverage, lines
     - 90%
     - 99.29% (1533 of 1544)
   * - coverage, branches
     - 90%
     - 99.4% (663 of 667)
   * - mutants, all
     - 26 of 30
     - 30 of 30 (one more proved equivalent, one set aside as a clock-gate
       test pin)
   * - mutants, control
     - 14 of 20
     - 20 of 20

Four branches are not reached. The default arm of the rule view's state
case in ``tme_resume`` is unreachable, because the message state only ever
holds the six codes of the message state table; it wants a coverage
exclusion. The allocation of a new in-flight record in C4 while the header
behind it, of the same message, is held in C3 (``tme_resume``) needs a hold
that starts in the cycle after a forward, which only a payload end due
between the two acceptances gives. The pull wait's term for a recheck that
pulls in P4 (``tme_match``) and the trigger that a resolution raises for a
waiting receive of its bucket (``res_trig`` in ``tme_post_in``) are not
reached by any run either.

Each mutant that survived an earlier draw has a test that catches it:
TC-MT-08 (order bits of the unexpected store written for other buckets),
TC-ST-09 (beats of dropped packets written to the ring), TC-MT-10 (inserts
while pulled data waits in C3), TC-RS-11 (a new record written while the
retransmission of its first packet is read) and the last TC-RS-10 loop (the
insert count during a pull wait). TC-RS-03, TC-RS-07, TC-RS-08, TC-OV-03 and
TC-BP-06 were extended or added for branches that no run reached.

An earlier survivor was bit 2 of the C2 header's order count stuck at 1 in the
compare that starts the pull wait, against the first skid entry. A receive
accepted up to four headers after the header is then taken as older, and the
header waits in C3 for one cycle before the C3 compare releases it. That
receive can't pull while the header is before C4, so every outcome stays the
same and only the decision comes a cycle late. The cycle is not free.
REQ-MT-09 lets the header lane wait for a new receive only when it was
accepted no later than the header, and REQ-HI-03 then fixes the decision 4
cycles after acceptance. TC-RS-17 offers pulled data one cycle before a
receive of its message, at eight successive header counts so that both skid
entries meet a count with bit 2 clear, and requires that decision cycle. It
fails on the mutant, built by hand in a copy of the RTL, in
``+test=messages`` (``decided after 5 cycles``), and sign-off's mutant run
now catches it.

The four survivors of the 2.2 draw have tests in ``+test=overflow``
(``runs/2026-12-24_mutant_tests.rst``), each seen to fail sign-off's own
mutated design and to pass on ``rtl/``:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test
     - Failure on the mutant
   * - bit 0 of ``c3_uxv_next`` set beside a store into the C3 bucket
       (``tme_match``)
     - TC-OV-46
     - the first packet standing in C3 is refused, not stored
   * - one key bit of the store pull's compare of queue place 4
       (``c2_key_eq``)
     - TC-OV-47
     - place 4's store is not pulled, so its pulled data is dropped
   * - ``skid_waiting`` left out of the room hold (``need_now``)
     - TC-OV-44
     - a receive passes a full queue and takes the oldest receive's place,
       so its PULL leaves before the decision that makes room
   * - bucket compare of queue place 4 inverted for the second skid entry
       (``skid_waiting``)
     - TC-OV-45
     - a receive of an empty bucket is held beside a full queue, so its
       first packet finds no receive

A fault outside sign-off's draw, the reset of ``c3_next_stamp_q`` left out
of ``tme_resume``, passed every bench run of CI. After a core reset it
gives each header, in its first cycle in C3, the ACK hold of a stamp some
places on. TC-RG-10 holds the responses after a core reset until two
completion ACKs wait behind a full ACK queue, with every other stamp
asking for no more ACKs than are taken, and offers a duplicate first
packet behind them; on the fault its ACK again leaves first
(``runs/2026-12-25_ack_stamp_reset.rst``). At a reset count of 0 modulo 16
the fault is without effect, so the test runs in two rounds whose header
count apart is not a multiple of 16.

Implementation
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Target (specification's limit)
     - Check
     - Seen to fail on
   * - Utilization 52% at the floorplan (scan-mapped)
     - ``scripts/check_utilization.py``
     - ``tests/faults/utilization_extra_cells.py``
   * - Padding of one site beside cells with five or more signal pins
     - ``scripts/check_padding.py``
     - ``tests/faults/padding_neighbour.py``
   * - Every third M7 track empty
     - ``scripts/check_m7_tracks.py``
     - ``tests/faults/m7_reserved_wire.py``,
       ``tests/faults/m7_tracks_restored.py``
   * - SLVT at most 35% of cells
     - ``scripts/check_slvt.py``
     - ``tests/faults/slvt_netlist.py``
   * - Floorplan, pins by edge, macro orientation, layers, scan chains
     - ``scripts/check_floorplan.py``
     - ``tests/faults/macro_orientation.py``, ``pin_side.py``,
       ``macro_keepout.py``, ``m8_wire.py``, ``scan_unbalanced.py``,
       ``scan_sync_end.py``
   * - Clock trunks on M6 and M7
     - ``scripts/check_clock_trunks.py``
     - ``tests/faults/clock_trunk_low.py``
   * - Clock skew and insertion delay
     - ``scripts/check_clock_skew.tcl``
     - a placed layout without a tree
   * - Static IR drop within 2% per rail
     - sign-off ``ir``, fed at the M7 landings
     -
   * - Timing, slew, capacitance, fanout in both modes at every corner
     - sign-off ``slack``, ``electrical``, ``clocks``, ``sdc``
     -
   * - Netlists equal to the RTL
     - sign-off ``equiv``, ``rtl``; the equivalence checker
     -

The fault entries of ``signoff/tme.toml`` plant each fault above in a copy
of the project and require the check to fail.
