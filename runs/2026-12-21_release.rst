Sixth whole sign-off and the release run
========================================

Layout ``margin_x_hold``: the RTL of commit 1e0eed2, built by the flow of
commit 52b3f66 (core inset of 1.728 um in x, input hold lead of 8 ps, see
``runs/2026-12-21_die_margin.rst``). ``make signoff`` ran from
2026-12-21 09:07 on commit 59d8efa with ``signoff run signoff/tme.toml
--record`` (``sixth_signoff``), then the own checks. It took 65 minutes. The timing audit of
``exceptions`` and ``constrained`` ended last, 59 minutes in.

Results
-------

Every check passed, the die area goal included, and the pending list was
empty::

    PASS  ir           2 of 2 items passed, 2342 s
    PASS  exceptions   3 of 3 items passed, 3565 s
    PASS  constrained  19 of 19 items passed, 3566 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       18 of 18 items passed, 150 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``make checks`` (padding, reserved M7 tracks, SLVT, clock trunks),
``make skew`` (four mode and corner runs) and ``make netsim`` (24 of 24
chains shift, no control output unknown after the resets of the final and
synthesised netlists) passed after it. The views of the same layout were
built by ``make views`` and committed (commit 10163ae). The views did not
yet take part in this run, so ``rebuilt`` was not applicable.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack (ps)
     - Path
   * - func, SS, setup
     - +24.0
     - ``u_regs.counter[257]`` to ``u_regs.counter[287]``
   * - func, FF, hold
     - +15.2
     - ``u_match.u_uxs.entry_rec_q[0][30]`` to ``u_ux_way1.u_mem/wd_in[30]``
   * - func, SS, hold
     - +30.5
     - ``hdr_data[113]`` to ``u_hdr_in.skid_q[1][39]``
   * - shift, SS, setup
     - +709.3
     - ``u_regs.hold_write_seed`` to ``u_regs.cfg_hash_seed[3]``
   * - shift, FF, hold
     - +15.2
     - as func at FF

Sign-off's report lines::

    setup/func/SS  0.023964 ns (at least 0), u_regs.counter[257]$_SDFF_PP0_/QN to u_regs.counter[287]$_SDFF_PP0_/D
    hold/func/FF   0.015173 ns (at least 0), u_match.u_uxs.entry_rec_q[0][30]$_DFFE_PP_/QN to u_match.u_uxs.u_ux_way1.u_mem/wd_in[30]
    drop/VDD       1.0746 % (at most 2), 7.52 mV at output11093 (222.507, 40.23)
    drop/VSS       1.2319 % (at most 2), 8.62 mV at clkbuf_macro_10 (181.764, 34.02)
    die_area_um2   32002 (at most 32100)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fifth_signoff``
     - ``sixth_signoff``
   * - Verdict
     - OPEN (goals)
     - PASS
   * - Die (um2)
     - 32,124.8
     - 32,001.6
   * - Setup, func SS (ps)
     - +49.3
     - +24.0
   * - Hold, FF (ps)
     - +14.1
     - +15.2
   * - IR drop VDD / VSS (%)
     - 1.20 / 1.24
     - 1.07 / 1.23
   * - Power on the workload (mW)
     - 83.18
     - 83.26
   * - Hold buffers
     - 1,778
     - 2,288
   * - Standard cells
     - 71,216
     - 71,876
   * - Wire length (um)
     - 641,052
     - 647,806

What was not checked
--------------------

The check notes of the README hold for this run as well. DRC ran on 69 of
the die's 345 windows, and ``rtl`` leaves 145 compare points to random
cycles.

The release run
---------------

``make release THREADS=8`` ran on a clean clone of commit b16f67a, the
release commit, standing beside the project so that the lock was
compared, with ``build/`` empty. It is ``make signoff`` with ``signoff run
signoff/tme.toml --release``, and it rebuilt the whole layout, the views
and every check from the committed files. It started at 10:38 and ended at
11:53, in 75 minutes 46 seconds: 4 minutes to the GDS, then the views, the
sign-off run (69 minutes) and the own checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 9 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       18 of 18 items passed, 169 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tme: 31 passed; not applicable: frozen, antenna, levels

``report.json`` gives the verdict PASS with ``release`` true and no check
left out. ``make checks``, the abstract check and the three Liberty
comparisons, ``make skew`` and ``make netsim`` (24 of 24 chains, the
resets of the final and synthesised netlists) passed after it, and the
clone's files were unchanged at the end.

The final DEF of the clean build is byte-identical to the one that
``sixth_signoff`` judged (sha256 82893730dc8e), and the record check found
all 18 figures as recorded. The GDS differs only in its bytes, at the same
size, because the stream carries its date. The committed LEF and Liberty
equalled the fresh ones (``rebuilt``), as did a rebuild of the views in the
project's own build folder.

A first release run, in a clone away from the project's parent folder,
showed ``lock`` as not applicable (no lock to compare) and was stopped
21 minutes in. The run above replaced it.
