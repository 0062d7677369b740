Release 2.1
===========

Release 2.1 mends seven faults of the match pipeline, the posted ingress and
the resume unit against the specification, and one variant of the first
that came up while it was mended. Each case was run at the ports on the 2.0
RTL at 3 and 6 posted ways and failed on both. The block was then laid out
again from synthesis at 52% starting utilization (``layout_2_1``) and
signed off whole, which left the die goal open. With the goal renewed, two
more faults of this RTL mended (M-10, M-11,
``runs/2026-12-23_store_pull_order.rst``) and the block laid out once more
(``layout_2_1b``), the release signed off with ``signoff/pending`` empty.
The review rows are M-01 to M-11 in ``doc/design_review.rst``.

Cases, causes and mends
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 30 22

   * - Case
     - Cause as found
     - Mend (commit)
     - Directed test
   * - 1, refusal after a pull
     - C3 counted an unexpected way free only in the cycle in which P4
       pulled it (``c3_ux_taken`` from ``ux_clr_valid``). A receive accepted
       one cycle before the header is still in P3, and a held one pulls
       later still.
     - A first packet that a full bucket would refuse waits in C3 while a
       receive of its bucket accepted no later than it may still pull
       (``ux_wait`` from ``post_wait_q``) (e909ca7)
     - TC-OV-35
   * - 1, join after a hit
     - A new receive that hit, or met, a stored header while receives of
       its bucket waited joined them, and pulled when its recheck reached
       P4, 14 to 30 cycles later.
     - It pulls at once unless an older waiting receive has its key, from a
       key compare made in P3 (``post_next_key_older``) (4ca9af2)
     - TC-OV-35 and TC-OV-40, ``join``
   * - 2, store pulled by a waiting receive
     - The store only triggered rechecks, which the queue runs one receive
       at a time (``bucket_busy``), so the header kept its way and its
       message stayed restarted until the receive's recheck reached P4.
     - The oldest waiting receive with the stored header's key pulls it in
       C4, at its store, from registered key-match vectors of the headers
       in C2 and C3. A recheck of that receive already in the lane resolves
       without effect (e909ca7)
     - TC-OV-36
   * - 3, ACK order
     - (a) ``tme_rsp`` queued the completion ACK ahead of the repeated ACK
       of the same cycle, and both readies rise together. (b) An end waited
       for every header accepted before its arrival to leave C3 and took
       three stages more, so a header accepted 3 to 5 cycles after it,
       not held by ``END_DUE_DELAY``, queued its repeated ACK first.
     - The repeated ACK goes first. An end waits only for headers accepted
       more than 10 cycles before it, and a header stands in C3 until the
       ACKs of ends 3 or more cycles older are taken (99b791f)
     - TC-RS-18, TC-RS-19
   * - 4, after a meet
     - ``p4_pull_ahead`` counted a receive in P4 only once ``p4_hit_q`` was
       set, one edge after ``p4_convert``, and left rechecks out.
     - ``p4_pull_ahead`` counts ``p4_convert``, and rechecks count in the
       pull wait (e909ca7)
     - TC-MT-22
   * - 5, window base
     - ``rs_rec_t.base`` was 8 bits and the completion stage added modulo
       256.
     - 9-bit base in the spare bits of ``u_rs_lo`` (99b791f)
     - TC-RS-20
   * - 6, receive held for room
     - ``admit`` asked room in the overflow queue for every skid entry and
       every new receive in the post lane, whatever its bucket.
     - Only a receive that may need a place waits for room; a third read
       port of the posted valid flops gives the free ways of the head's
       bucket (a2bb5ed)
     - TC-OV-37
   * - 7, wait beside a free way
     - A receive that joined after its bucket's trigger entered with its
       bit clear, and a recheck that pulled by its own lookup raised no
       trigger for the way that it left free.
     - A joining receive that sees a free way enters with its bit set, and
       a recheck that pulls beside a free way triggers its bucket (a2bb5ed)
     - TC-OV-38

Directed tests on both RTLs
---------------------------

The 2.0 runs used copies of ``rtl/`` of 2a7bdf8 under the new bench, the
runs of the join cases the RTL of fdabf69 (every other mend in). Every case
passes on ``rtl/`` of the release at 3 posted ways, and at 4 and 6 ways
where noted.

.. list-table::
   :header-rows: 1

   * - Test (run)
     - Cases
     - Fail on the earlier RTL
     - On the release RTL
   * - TC-OV-35 open, refused, held (``+test=pull``)
     - 8
     - 6 (open d=1, refused, held); open d=2, 3 pass as controls
     - pass
   * - TC-OV-35, TC-OV-40 join
     - 8
     - 8
     - pass
   * - TC-OV-36 store, 0 to 2 ahead, k = 1 to 32
     - 96
     - k up to 6, 13, 20 with 0, 1, 2 ahead
     - pass
   * - TC-OV-36 first packet again and pulled data
     - 72
     - k up to 6, 12, 20
     - pass
   * - TC-MT-22 meet and recheck
     - 14
     - 12; meet d=4 passes as control
     - pass
   * - TC-OV-40 open and held
     - 4
     - none (2.0 is right there)
     - pass
   * - TC-RS-18, TC-RS-19, TC-RS-20 (``+test=responses``)
     - 3
     - 3
     - pass
   * - TC-OV-37, TC-OV-38 (``+test=room``)
     - 6
     - 6
     - pass
   * - TC-OV-39 admissions back to back
     - 54 (88 at 6 ways)
     - none; the 2.0 reference fails them
     - pass

The references
--------------

Both references had treated cases 1 and 2 as free races. The bench's
reference failed a run as a stimulus race when a first packet was stored
within 24 cycles of a waiting receive's pull, and the directed tests waited
those cycles out. The model marked a store or refusal up to 32 cycles after
a queue pull, and a header of a pulled message up to 32 cycles after the
pull, as free, and the vector generator dropped every free operation. Both
windows are gone (e909ca7 for the bench, b2c7937 for the model), and the
model's directed vectors hold 301 new window cases. On the 2.0 RTL 130 of
them fail, the first at restart 15 of ``directed``. On the RTL before the
join mend the set failed at restart 311, a receive held in the skid buffer
while a receive of its bucket waits, which is the join case. ``make
refcheck`` has three mutations that widen the windows again
(``window_waiting_pull``, ``window_own_pull``, ``window_held_pull``), and
each must fail the bench.

Layout and sign-off
-------------------

The first layout of the release RTL (commit 1f34fd7, the 2.0 outline,
final DEF f6a3e3e10f6c) routed with core_clk WNS +48.8 ps and no
violation, but its whole sign-off failed ``faults``: the project's
``check_floorplan`` fails without any fault, since the RTL gives 54.75% in
the 2.0 outline, against 52% within 1.0 point::

    FIGURE floorplan_utilization_pct 54.7516
    FAIL utilization at floorplan (build/tme/2_floorplan.def) 54.75% with the planned spares, not within 1.0 of 52.0%
    SIGNOFF FAIL tme (not signed off): 29 passed; failed: faults

The mends grew synthesis from 62,103 to 67,484 cells (the posted-table read
port, the key compares of the store and join mends, the ACK stamps). The
required 52% needs a core of 233.064 x 138.24 um (commit 18615d5, same
height), so the die is 236.52 x 142.56 um = 33,718.3 um2, above the die goal
of at most 32,570 um2 that the lock took from the 2.0 freeze. The goal is
the one row of ``signoff/pending``. ``layout_2_1`` is ``make gds
THREADS=8`` on 18615d5 (final DEF 0ee0f39dbb9f). Its whole sign-off
``signoff_2_1`` (``make record`` on 18615d5)::

    PASS  slack        36 of 36 items passed, 265 s
    PASS  faults       20 of 20 items passed, 91 s
    PASS  mutants      2 of 2 items passed, 1797 s
    PASS  ir           2 of 2 items passed, 1868 s
    figures: ... synth_cells=67484 die_area_um2=33718 core_area_um2=32219 cell_area_um2=13311
      wire_length_um=7.0618e+05 power_mw=84.339 setup_slack_ns=0.029337 hold_slack_ns=0.014202
    SIGNOFF OPEN tme (not signed off): 29 passed; open: goals

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_2_0d``
     - first 2.1 layout (route)
     - ``signoff_2_1``
   * - Die
     - 32,502.0 um2
     - 32,502.0 um2
     - 33,718.3 um2 (pending)
   * - Starting utilization
     - 51.99%
     - 54.75%
     - 52.0%
   * - Setup, func SS
     - +50.4 ps
     - +48.8 ps (route report)
     - +29.3 ps (``u_resume.place_good`` to ``comp_done_q``)
   * - Hold, FF
     - +14.5 ps
     - no violation at route
     - +14.2 ps (into ``u_ux_way1`` write data)
   * - IR drop VDD, VSS
     - 0.95%, 1.37%
     - not run
     - 1.09%, 1.19%
   * - Power (TT, workload)
     - 83.91 mW
     - not run
     - 84.34 mW
   * - Cells after synthesis
     - 62,092
     - 67,484
     - 67,484
   * - Mutants, all and control
     - 100%, 100%
     - not run
     - 90% (27 of 30), 100%
   * - Throughput, decision latency
     - 230.42 Gb/s, 4 (at most 5)
     - 230.42 Gb/s, 4 (at most 5)
     - 230.42 Gb/s, 4 (at most 5)

Release layout
--------------

The lock now bounds the die at 33,790 um2 (the 2.1 netlist at 52% plus
one row), and ``signoff/pending`` is empty (5048b85). The mends of M-10
and M-11 (3583092) changed ``rtl/``. An ECO on ``layout_2_1`` was not
tried: the store-pull and PULL-order logic touches C3, P4 and the queue's
key vectors in many cones, and a run from synthesis takes minutes. The
mended netlist gives 51.71% in the outline of ``layout_2_1`` (12,067.5 um2
of scan-mapped cells with 91.0 um2 of spares), so the outline stays.
``layout_2_1b`` is ``make gds THREADS=8`` on ab18f5b: routed core_clk WNS
+34.6 ps, no ECO fix, final DEF b124adcbdd0b. Its whole sign-off
``signoff_2_1b`` (``make record`` on 0d71d05)::

    figures: bench_payload_gbps=230.42 bench_headers_per_cycle=1 bench_decision_cycles=4 synth_cells=66621
      die_area_um2=33718 core_area_um2=32219 cell_area_um2=13293 wire_length_um=7.1502e+05 power_mw=84.07
      setup_slack_ns=0.048852 hold_slack_ns=0.012119
    SIGNOFF PASS tme: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_2_1``
     - ``signoff_2_1b``
   * - Die
     - 33,718.3 um2 (pending)
     - 33,718.3 um2 (goal at most 33,790)
   * - Starting utilization
     - 52.0%
     - 51.71%
   * - Setup, func SS
     - +29.3 ps
     - +48.9 ps (``u_resume.endq_head_q`` to ``endq_count_q``)
   * - Hold, FF
     - +14.2 ps
     - +12.1 ps (``u_match.fi_data_q`` into ``u_pt_way2`` write data)
   * - IR drop VDD, VSS
     - 1.09%, 1.19%
     - 1.07%, 1.19%
   * - Power (TT, workload)
     - 84.34 mW
     - 84.07 mW
   * - Cells after synthesis
     - 67,484
     - 66,621
   * - Coverage, lines and branches
     - 99.28%, 99.40%
     - 99.28%, 99.40%
   * - Mutants, all and control
     - 90% (27 of 30), 100%
     - 86.7% (26 of 30), 95% (19 of 20)
   * - Throughput, decision latency
     - 230.42 Gb/s, 4 (at most 5)
     - 230.42 Gb/s, 4 (at most 5)

The own checks after it passed: ``make checks``, the views (Liberty within
1.50, 0.91 and 0.72 ps at SS, TT and FF), ``make skew`` (port skew 12.5 ps
at worst), ``make scan_links`` (worst scan input hold +17.1 ps) and ``make
netsim`` (24 of 24 chains, resets clean on both netlists).

The mutant draw follows the RTL, so the new control logic drew mutants of
its own. Two survive besides the three of ``tme_post_in``: the load
condition of ``pull_again_seq`` inverted (control) and bit 0 of
``c3_uxv_next`` stuck at 1 after a pull's clear.

Release run
-----------

The release commit is 735c39d (tag ``v2.1``). ``make release THREADS=8``
on a clean clone of it, with ``build/`` empty, rebuilt the final DEF
byte for byte and ran the whole sign-off with the release bars and the
own checks, in 53 minutes (3,202 s), beside other runs::

    release: build/tme/final.def is the recorded layout (b124adcbdd0b)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tme: 31 passed; not applicable: frozen, antenna, levels

Its figures equal those of ``signoff_2_1b``. Every own check after it
passed (exit 0).

What was not run or stays open
------------------------------

* CI on a clean clone of 510bb32 (the release with TC-RS-21 form (c) and
  TC-OV-42 after it) with an empty home folder: pass in 1,506 s (sign-off
  checks 1,248 s, model 1 s, flow 31 s, equivalence 33 s, early checks
  169 s, floorplan 23 s). A first attempt on 2b7ac25 beside the release
  run and three bench builds failed in ``bench`` and ``mutants`` with the
  compiler killed for memory.
* Mutants: in that CI run, 86.7% of all (26 of 30) and 100% of control (20
  of 20). Four survive: the three of ``tme_post_in`` and mutant 31
  (``c3_uxv_next``), which TC-OV-42 kills only as hand-made.
* ``make refcheck``: the full run on 4ca9af2 (62 min, 3 jobs) passed the
  unmutated copy and 16 of 17 mutations, but the build of ``pull_order``
  was killed for memory beside a sign-off, so that run is a FAIL. On the
  release it was not run in full; ``pull_order`` (renewed for the PULL-order
  check) and ``pull_cause_order`` were run alone on the mended RTL, each
  failed the bench as it must, and the unmutated copy passed.
* Not run on the release RTL: ``make eco_cases`` and the ``make
  queue_trace`` targets, which run at ``v2.0`` (70ef69f), whose ``rtl/``
  their base patch matches.
* ``make model`` (the Murphi models) passed 45 of 45 on 735c39d; they model
  the rules, not the RTL's registers.
