Release 2.3
===========

Release 2.3 mends the lock of the header lane behind its PULL register
(M-13, ``runs/2026-12-26_lane_pull_lock.rst``). The mend changed
``rtl/``, so the block was laid out again and signed off whole with
``signoff/pending`` empty.

Layout
------

An ECO on ``layout_2_2b`` was not tried: a run from synthesis takes about
eight minutes at 8 threads, and it needs no hand work. The mend adds one
AND term to ``p4_first``; the netlist grew by 12 cells (66,792 after
synthesis) and gives 51.81% in the 2.2 outline (12,089.2 um2 of
scan-mapped cells with 91.0 um2 of spares), so the outline stays.

``layout_2_3`` is ``make gds THREADS=8`` on the RTL of a7fdd5a (flow
unchanged since 2.2): routed core_clk WNS +53.5 ps, hold +17.2 ps, no
setup, hold, slew or capacitance violation, so the ECO fix list stays
empty (renewed for routed DEF abbca85714f3, commit 6dfe30a). Global route
had no overflow; the busiest gcell is at 100% and 0.6% of gcells are at
90% or more (``doc/images/tme_congestion.png``). The spare islands stand
where they stood on ``layout_2_2b``. The pin placer moved pins by up to
2.4 um on the west and east edges and the scan pins 15.1 um west, and put
``fab_rst_n`` before ``core_rst_n`` on the south edge
(``doc/integration.rst``).

Sign-off
--------

Whole sign-off ``signoff_2_3`` (``make record THREADS=8`` on 6dfe30a, 51
minutes)::

    PASS  slack        36 of 36 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS tme: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_2_2e`` (``layout_2_2b``)
     - ``signoff_2_3`` (``layout_2_3``)
   * - Starting utilization
     - 51.78%
     - 51.81%
   * - Setup, func SS
     - +42.6 ps (``u_regs.counter[64]`` to ``counter[95]``)
     - +56.4 ps (``dma_tready`` to ``u_ps_2`` read enable)
   * - Setup, shift SS
     - +727.4 ps
     - +719.7 ps
   * - Hold, FF
     - +13.0 ps (``u_match.fi_data_q`` into ``u_pt_way1``)
     - +14.3 ps (``u_uxs.entry_rec_q[0][17]`` into ``u_ux_way1``)
   * - Port skew, core_clk SS
     - 14.4 ps
     - 20.2 ps (at most 55.6)
   * - IR drop VDD, VSS
     - 1.09% (7.66 mV), 1.19% (8.33 mV)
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
     - 100% (30 of 30), 100% (20 of 20)
     - 100% (30 of 30), 100% (20 of 20)
   * - Throughput, decision latency
     - 230.42 Gb/s, 4 (at most 5)
     - 230.42 Gb/s, 4 (at most 5)

The own checks after it passed: ``make checks``, the views (Liberty within
1.33, 0.64 and 0.52 ps at SS, TT and FF; abstract with 1,306 pins),
``make skew``, ``make scan_links`` (worst scan input hold +17.6 ps) and
``make netsim`` (24 of 24 chains, 19,615 scan flops; resets clean on both
netlists).

Release run
-----------

The release commit is 4597299 (tag ``v2.3``, listed in
``runs/releases.csv``). ``make release THREADS=8`` on a clean clone of it,
with ``build/`` empty and the locked limits beside it, rebuilt the final
DEF byte for byte and ran the whole sign-off with the release bars and the
own checks, in 69 minutes (4,128 s), beside the CI run::

    release: build/tme/final.def is the recorded layout (abbca85714f3)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tme: 31 passed; not applicable: frozen, antenna, levels

Its figures equal those of ``signoff_2_3``, and every own check after it
passed.

CI (``.ci/run``) on a clean clone of 4597299 with an empty home folder
passed in 36.1 minutes beside the release run: sign-off checks 1,815 s
(lock not applicable there; mutants 30 of 30 of all and 20 of 20 of
control), model 1 s, flow 38 s, equivalence 35 s, early checks 231 s,
floorplan check 43 s.
