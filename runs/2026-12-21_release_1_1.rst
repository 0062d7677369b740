Whole sign-off of the ECO layout and the release run of 1.1
===========================================================

Layout ``eco_queue_hold``: the 1.0 database of layout ``margin_x_hold``,
rebuilt by make and checked against its hash, with the ECO of
``eco/tme_eco.patch`` laid into it (``runs/2026-12-21_eco_layout.rst``).
``make record`` ran from 2026-12-21 15:42 on commit
cb7c361: ``make eco_layout``, the views of the ECO database, then
``signoff run signoff/tme_eco.toml --record`` (``eco_signoff``) and the own
checks on the ECO layout. It took 69 minutes.

An earlier run on the first ECO layout, from 14:54, failed ``equiv``,
``rtl`` and ``gatesim`` and was stopped after ``ir`` (commit c0c4e00). Its cause and fix are
in ``runs/2026-12-21_eco_layout.rst``. A run before it, from 14:42, was
stopped six minutes in, once ``rebuilt`` had shown that the committed
Liberty models were still those of 1.0.

Results
-------

Every check passed, the ECO's own targets included, and the pending list
was empty::

    PASS  rebuilt      4 of 4 items passed, 9 s
    PASS  equiv        6 of 6 items passed, 515 s
    PASS  slack        36 of 36 items passed, 687 s
    PASS  frozen       6 of 6 items passed, 730 s
    PASS  rtl          7 of 7 items passed, 1561 s
    PASS  gatesim      24 of 24 items passed, 1676 s
    PASS  ir           2 of 2 items passed, 2295 s
    PASS  constrained  19 of 19 items passed, 3092 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       19 of 19 items passed, 539 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tme-eco: 31 passed; not applicable: antenna, levels, record

The planted fault ``frozen_moved_cell`` was caught::

    frozen_moved_cell | pass | caught by frozen:placement: 1 changes: _061287_ (was 33.966 45.63 MX, is 34.02 45.63 MX)

``make eco_final_checks``, ``make eco_view_checks`` (abstract; Liberty
within 1.37 ps at SS, 0.60 ps at TT, 0.52 ps at FF of our own timing),
``make eco_skew``, ``make eco_scan_links`` (worst scan input hold +17.3 ps)
and ``make eco_netsim`` (24 of 24 chains shift, both reset runs pass)
passed after it in the same make.

Worst paths
-----------

Sign-off's worst paths are those of 1.0, within 0.4 ps::

    setup/func/SS  0.023607 ns (at least 0), u_regs.counter[257]$_SDFF_PP0_/QN to u_regs.counter[287]$_SDFF_PP0_/D
    hold/func/FF   0.015074 ns (at least 0), u_match.u_uxs.entry_rec_q[0][30]$_DFFE_PP_/QN to u_match.u_uxs.u_ux_way1.u_mem/wd_in[30]
    drop/VDD       1.0746 % (at most 2), 7.52 mV at output11093 (222.507, 40.23)
    drop/VSS       1.2319 % (at most 2), 8.62 mV at clkbuf_macro_10 (181.764, 34.02)

The four changed registers, timed on sign-off's parasitics of this run
with its 5% on-chip variation (``make eco_changed_paths``)::

    SS setup u_match.p4_valid_q$_SDFFE_PP0P_/D 28.8 from u_match.p4_op_q[13]$_DFFE_PP_/QN
    SS setup u_match.post_res_kind[0]$_SDFF_PP0_/D 164.0 from u_match.p4_op_q[13]$_DFFE_PP_/QN
    SS setup u_match.post_res_kind[1]$_SDFF_PP0_/D 146.7 from u_match.p4_op_q[13]$_DFFE_PP_/QN
    SS setup u_match.post_res_valid$_SDFF_PP0_/D 76.7 from u_match.p4_op_q[13]$_DFFE_PP_/QN
    FF hold u_match.p4_valid_q$_SDFFE_PP0P_/D 71.7 from u_match.p3_valid_q$_SDFFE_PP0P_/QN
    FF hold u_match.post_res_kind[0]$_SDFF_PP0_/D 61.1 from u_match.p4_valid_q$_SDFFE_PP0P_/QN
    FF hold u_match.post_res_kind[1]$_SDFF_PP0_/D 74.0 from u_match.p4_valid_q$_SDFFE_PP0P_/QN
    FF hold u_match.post_res_valid$_SDFF_PP0_/D 28.3 from u_sync_core_rst.stage2_q$_DFF_P_/QN

ECO figures
-----------

.. list-table::
   :header-rows: 1

   * - Figure (``frozen`` and goals)
     - Value
     - Target
   * - cells added
     - 152
     - at most 175
   * - cells removed
     - 12
     - at most 20
   * - cells moved, resized
     - 0, 0
     - 0, 0
   * - nets rerouted
     - 434
     - at most 500
   * - wire length
     - 651,260 um
     - at most 655,000 um

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sixth_signoff`` (1.0)
     - ``eco_signoff`` (1.1)
   * - Verdict
     - PASS, 29 checks
     - PASS, 31 checks
   * - Setup, func SS (ps)
     - +24.0
     - +23.6
   * - Hold, FF (ps)
     - +15.2
     - +15.1
   * - Setup, shift SS (ps)
     - +709.3
     - +709.3
   * - IR drop VDD / VSS (%)
     - 1.07 / 1.23
     - 1.07 / 1.23
   * - Power on the workload (mW)
     - 83.26
     - 83.30
   * - Standard cells
     - 71,876
     - 72,016
   * - Hold buffers
     - 2,288
     - 2,288
   * - Cell area (um2)
     - 12,446
     - 12,460
   * - Wire length (um)
     - 647,806
     - 651,260
   * - Die (um2)
     - 32,001.6
     - 32,001.6
   * - Port skew, core_clk / fab_clk, SS (ps)
     - 16.6 / 5.7
     - 16.5 / 5.7

What was not checked
--------------------

The check notes of the README hold for this run as well. DRC ran on 69 of
the die's 345 windows, and ``rtl`` leaves some compare points to random
cycles (145 of 59,921 in ``u_stage.rq_bytes``). The changed paths are our own timing on sign-off's
parasitics, not sign-off's report, which names only each check's worst
path.

The release run
---------------

``make release THREADS=8`` ran on a clean clone of commit dc0e1ad, the
release commit (tag ``v1.1``), standing beside the project so that the lock
was compared, with ``build/`` an empty folder inside the clone. It rebuilt
the 1.0 database (its final DEF has the release hash), laid the ECO into it,
built the views and ran ``signoff run signoff/tme_eco.toml --release`` and
the own checks, from 16:53 to 18:11, in 78 minutes 7 seconds::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 6 s
    PASS  frozen       6 of 6 items passed, 570 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       19 of 19 items passed, 442 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tme-eco: 32 passed; not applicable: antenna, levels

Its ECO final DEF is byte-identical to that of ``eco_signoff`` (sha256
c7d5c7d8b007), and its figures are the recorded ones. The own checks passed
after it: the routed and floorplan checks, the abstract and the three
Liberty comparisons, the four skew runs, scan links (worst +17.3 ps) and
``make eco_netsim`` (24 of 24 chains, both reset runs).

CI (``make ci`` on another clean clone of dc0e1ad, with an empty home
folder) passed beside it in 686.7 seconds: sign-off checks 266 s, model
1 s, flow 52 s, equivalence 58 s, early checks 273 s, floorplan check 36 s.
