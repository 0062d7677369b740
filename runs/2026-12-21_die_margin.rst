Die area within the goal, and hold at the inputs
================================================

Runs ``fifth_signoff`` (the layout before this work), ``margin_x`` and
``margin_x_hold`` (``runs.csv``), all on the RTL of commit 1e0eed2. Each new
layout was judged with ``signoff run signoff/tme.toml --only
slack,electrical`` (about 7 minutes) and ``make checks``.

Cause
-----

The frozen RTL has 11,357.7 um2 of scan-mapped cells, so 52% starting
utilization gives a core of 221.02 x 138.24 um. The core stood 2.16 um
inside the die on every side, which gave a die of 225.34 x 142.56 um
(32,124.8 um2) against the goal of at most 32,100 um2::

    fail die_area_um2: 32125 (at most 32100) [open: ...]

The 2.16 um inset is the least step on the row grid (0.27 um) and the M4
tracks (0.048 um). Both are grids in y. In x the core's edge only has to
fall on the site (0.054 um) and on the vertical tracks of M1 to M7 (0.036,
0.048 and 0.064 um), whose least common step is 1.728 um. Nothing lies in
the inset but the pins, so the wider inset in x bought nothing.

Fix
---

* The core inset is 1.728 um in x and stays 2.16 um in y
  (``core_margin_x``, ``core_margin_y`` in ``flow/settings.tcl``). The core,
  the utilization and the macro placement relative to the core are
  unchanged. The die is 224.48 x 142.56 um = 32,001.6 um2.

The first layout (``margin_x``) passed slack, but hold at FF fell to
+8.4 ps at an input port, under the 10 ps that we keep at FF::

    hold/func/FF  0.008416 ns, hdr_data[62] to u_hdr_in.skid_q[1][150]$_DFFE_PP_/D

Six endpoints stood under 10 ps, five behind data inputs and one behind
``scan_in[7]``. Every register-to-register and macro end was at +15.5 ps or
more. The router's own report listed no end under its 17 ps margin. The
port budgets count from the register nearest the mean clock arrival. The
flow loads both corners and takes the register nearest the mean over both,
while sign-off times FF alone and takes the one nearest the FF mean. On
this layout the flow's register stood about 9 ps later at FF (the
estimate of the flow's session read 143.6 ps against sign-off's 130.8 ps),
so the flow saw every input's hold that much better than sign-off.

* The flow repairs input hold against a launch 8 ps earlier
  (``flow_input_hold_lead`` in ``flow/settings.tcl``). The func SDC reads
  it as a negative minimum input delay on every input interface, and
  sign-off, which never sets it, keeps the minimum input delay at 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um2)
     - Setup (ps)
     - Hold at FF (ps)
     - Hold buffers
     - Cells
   * - ``fifth_signoff``
     - 32,124.8
     - +49.3
     - +14.1
     - 1,778
     - 71,216
   * - ``margin_x``
     - 32,001.6
     - +20.0
     - +8.4
     - not counted
     - 71,673
   * - ``margin_x_hold``
     - 32,001.6
     - +24.0
     - +15.2
     - 2,288
     - 71,876

Setup is the sign-off figure at SS (func). In ``margin_x_hold`` its worst
path is ``u_regs.counter[257]`` to ``counter[287]``, and the worst hold at
FF is ``u_match.u_uxs.entry_rec_q[0][30]`` into ``u_ux_way1``. The 510 more
hold buffers stand on input paths. Setup lost 25 ps against
``fifth_signoff`` because the placement changed as a whole, not at one
path: the worst paths are the same counter increments as before.

What was not checked here
-------------------------

The two short runs checked slack and electrical only. The whole sign-off
of ``margin_x_hold`` is the record ``2026-12-21_release.rst``. A lead that
follows each layout's own reference register, measured in the flow, would
cost fewer buffers than the fixed 8 ps. We did not build it.
