Release 2.2
===========

Release 2.2 mends the last case of the store pull's race (M-12,
``runs/2026-12-23_store_pull_leave.rst``) and puts the order of the PULLs
of receives that pull at once into REQ-RP-01. The mend changed ``rtl/``,
so the block was laid out again and signed off whole with
``signoff/pending`` empty.

Layout
------

An ECO on ``layout_2_1b`` was not tried: the mend adds nine flops and
their next-state logic in ``u_post_in`` and a new signal from P4 into the
store pull's flag, and a run from synthesis takes about five minutes. The
mended netlist gives 51.78% in the 2.1 outline (12,082.3 um2 of
scan-mapped cells with 91.0 um2 of spares), so the outline stays.

The first layout, ``layout_2_2`` (``make gds THREADS=8`` on 8191444),
routed with core_clk WNS +57.0 ps and no ECO fix, and its whole sign-off
``signoff_2_2`` gave SIGNOFF PASS with 30 checks. Its integration tables
then showed the 355 ``dma_*`` pins on M6: the floorplan let ``place_pins``
use M4 or M6 for horizontal pins, and for this netlist it chose M6 for the
DMA bus, against the M4 that the integration notes give the top. We held
horizontal pins to M4 and added the layer of each edge to
``scripts/check_floorplan.py``, which fails ``layout_2_2`` with 355 pins
on M6 and passes ``layout_2_2b``::

    FIGURE pins_misplaced 355
      dma_tdata[0] is on M6, not M4 of the east edge

``layout_2_2b`` is ``make gds THREADS=8`` on dabcfa5: routed core_clk WNS
+35.7 ps, no ECO fix, final DEF 4b6ef3446197. Its whole sign-off
``signoff_2_2b`` (``make record`` on dabcfa5)::

    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    goals bench_payload_gbps 230.42 (at least 230), bench_max_decision_cycles 5 (at most 8),
      die_area_um2 33718 (at most 33790)
    SIGNOFF PASS tme: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_2_1b``
     - ``signoff_2_2``
     - ``signoff_2_2b``
   * - Starting utilization
     - 51.71%
     - 51.78%
     - 51.78%
   * - Setup, func SS
     - +48.9 ps
     - +60.9 ps (``dma_tready`` to ``u_ps_2`` read enable)
     - +42.6 ps (``u_regs.counter[64]`` to ``counter[95]``)
   * - Hold, FF
     - +12.1 ps
     - +10.8 ps
     - +13.0 ps (``u_match.fi_data_q`` into ``u_pt_way1`` write data)
   * - IR drop VDD, VSS
     - 1.07%, 1.19%
     - 1.09%, 1.19%
     - 1.09% (7.66 mV), 1.19% (8.33 mV)
   * - Power (TT, workload)
     - 84.07 mW
     - 84.38 mW
     - 84.15 mW
   * - Cells after synthesis, placed
     - 66,621, 78,722
     - 66,780, 79,193
     - 66,780, 79,137
   * - Coverage, lines and branches
     - 99.28%, 99.40%
     - 99.29%, 99.40%
     - 99.29%, 99.40%
   * - Mutants, all and control
     - 86.7%, 95%
     - 86.7%, 100%
     - 86.7% (26 of 30), 100% (20 of 20)
   * - Throughput, decision latency
     - 230.42 Gb/s, 4 (at most 5)
     - 230.42 Gb/s, 4 (at most 5)
     - 230.42 Gb/s, 4 (at most 5)

The own checks after it passed: ``make checks``, the views (Liberty within
1.49, 0.82 and 0.66 ps at SS, TT and FF), ``make skew`` (port skew 14.4 ps
at worst), ``make scan_links`` (worst scan input hold +17.6 ps) and ``make
netsim`` (24 of 24 chains, 19,615 scan flops; resets clean on both
netlists). Four mutants survive, the same four as in CI after 2.1: the
three of ``tme_post_in`` and mutant 31 (``c3_uxv_next``).

Verification on the release RTL
-------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - Result
   * - ``make regress`` (seeds 1 to 6, ``pull``, ``store_pull``, ``room``)
     - RTL 7f61d7b, reference of fbac9b5, TC-OV-43 in its first form
     - 78 of 78
   * - ``+test=store_pull``, all cases in one run
     - 37c86ea
     - REACHED 76 of 76
   * - ``+test=overflow`` with its TC-OV-43 case
     - 37c86ea; and on the RTL of 30994f1
     - pass; fails at TC-OV-43
   * - ``make ways-4`` and ``ways-6`` with ``WAYS_RUN=+test=store_pull``
     - 37c86ea
     - pass (76 of 76 each)
   * - ``+test=queue``, ``queue_open``, ``count_open``, ``review``, one
       case a run
     - 37c86ea
     - 22, 16, 41 and 47 pass
   * - ``make refcheck REFCHECK_ONLY=pull_posting_order``
     - fbac9b5
     - the mutation fails the bench (``out of posting order``), the
       unmutated copy passes
   * - model tests
     - b024e55
     - 104 pass

Release run
-----------

The release commit is 2f8776a (tag ``v2.2``, listed in
``runs/releases.csv``). ``make release THREADS=8`` on a clean clone of
it, with ``build/`` empty and the locked limits beside it, rebuilt the
final DEF byte for byte and ran the whole sign-off with the release bars
and the own checks, in 57 minutes (3,409 s), beside the CI run::

    release: build/tme/final.def is the recorded layout (4b6ef3446197)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tme: 31 passed; not applicable: frozen, antenna, levels

Its figures equal those of ``signoff_2_2b``, and every own check after it
passed (exit 0).

CI (``.ci/run``) on a clean clone of 2f8776a with an empty home folder
passed in 1,832 s beside the release run: sign-off checks 1,507 s (lock not
applicable there; mutants 86.7% of all and 100% of control, the same four
survivors), model 1 s, flow 34 s, equivalence 38 s, early checks 224 s,
floorplan check 28 s.

What was not run or stays open
------------------------------

* No regression reached two PULLs of receives that pull at once out of
  cause order, so the new rule of the reference is seen only through its
  mutation.
* ``make refcheck`` in full, ``make eco_cases``, the ``make queue_trace``
  targets and ``make model`` (the Murphi models) were not run on 2.2.
* ``make ways`` with ``+test=tables`` was not run on 2.2.
