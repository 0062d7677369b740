Fold of the 1.1 and 1.2 patches into the sources
================================================

Release 1.2 is release 1.0 with three patches laid in as ECOs. For 2.0 we put
the patches into ``rtl/`` and ``tb/``, in the order in which they were laid:
``eco/tme_eco.patch`` (sha256 d8a8479f96e0), ``eco/tme_eco_1_2.patch``
(e8a7fa0ffe88) and ``eco/tme_eco_1_2b.patch`` (23a14ee169b5).

Method
------

We made the patched copy with the release's own script and copied its
``rtl/`` and ``tb/`` over the tree::

    python3 eco/sources.py eco/tme_eco.patch eco/tme_eco_1_2.patch eco/tme_eco_1_2b.patch build/fold/src
    cp -r build/fold/src/rtl/. rtl/
    cp -r build/fold/src/tb/. tb/
    diff -r build/fold/src/rtl rtl
    diff -r build/fold/src/tb tb
    diff -r build/eco_1_2b/src/rtl rtl
    diff -r build/eco_1_2b/src/tb tb

Both ``diff -r`` pairs printed nothing and returned 0. The second pair
compares with ``build/eco_1_2b/src``, the copy that ``make
eco_1_2b_layout`` of release 1.2 built and synthesised. Seven files changed
(1,438 lines in, 17 out)::

    rtl/tme.sv           366d2cff5fd3
    rtl/tme_match.sv     c8723dc6024f
    rtl/tme_post_in.sv   fca8e6c5135d
    tb/README.rst        64dd00566f05
    tb/tme_ref_pkg.sv    476cbf7f0f62
    tb/tme_tb.sv         c5d51d6c14e8
    tb/tme_tb_tests.svh  f97e2e34e782

``design.json`` needed no change: the 1.2 description
``eco/design_1_2.json`` equals it apart from the folder of each RTL file.

Targets
-------

In the same commit every target moves to the sources. ``make signoff``,
``record`` and ``release`` run ``signoff/tme.toml`` on the layout of
``rtl/``, and CI's sign-off step runs the same configuration with
``--only lock,design,bench,mutants,coverage``. The 1.x chain targets, their
checks and traces (``tools/eco_checks.mk``, ``tools/eco_trace.mk`` and the
ECO list of ``tools/eco.mk``) and the configurations ``tme-eco`` and
``tme-eco-1-2`` leave HEAD. ``make eco_cases`` keeps the 9 cases that need
no 1.x database and passed 9 of 9. The 8 others are listed as not run in
the README.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``diff -r`` with the patched copy, ``rtl/`` and ``tb/``
     - identical
   * - ``diff -r`` with the 1.2 release's copy
     - identical
   * - ``make eco_cases``
     - 9 of 9
