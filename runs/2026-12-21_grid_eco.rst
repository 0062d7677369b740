Ground in the top rows, and the ECO stage
=========================================

Runs ``ground_strap_leaves`` (the layout before this work), ``top_edge_strap``,
``channel_ground_strap`` and ``eco_planted`` (``runs.csv``), all on the RTL
of commit f530fc4. IR and power were signed off with ``signoff run
signoff/tme.toml --only ir,power`` (about 30 minutes each on this machine),
the final layout also for slack and electrical, and for DRC and LVS.

Cause
-----

The last VSS strap of the top over the block is at y = 124.2 um, and the
next one (145.8 um) lies beyond the die. The top 16 um of rows therefore
reach ground only down the M5 straps, one every 5.4 um. Before this work
the IR check passed only because the clock tree stage moved each macro's
leaf buffer (BUFx12f) onto the ground strap below its clock pin. Even then
the worst VSS node was in the top rows of channel A::

    pass drop/VSS: 1.3199 % (at most 2), 9.24 mV at clockgate$_350 (22.248, 135.54)

A VSS strap on M6 along the top edge of the core (y = 139.59 um, no supply
pin) lowered the top band (in channel A from 1.45% to 1.12% at most). With
the leaf buffers back on their pins it still failed at the resume pair::

    fail drop/VSS: 2.167 % (at most 2), 15.2 mV at clkbuf_macro_5 (212.544, 137.7)

The drop map showed why. The resume pair's pin channel (205.57 to
214.22 um) held one ground strap, at x = 207.66 um, because the core
straps stopped 1.08 um from each register file, and the strap at
213.06 um, 18 nm inside that limit, was left out. The two leaf buffers at the east pin
edge reached ground over 4.9 um of M2 rail: 6 mV of the 15.2 mV came from
that rail, the rest from the M5 strap down to y = 124.2 um. The edge strap
cannot help there, because rails and straps run parallel.

Fix
---

* VSS strap on M6 along the top edge of the core, fed by every M5 ground
  strap that crosses it (``edge_strap_inset``).
* The core's straps stop 1.0 um from a register file
  (``regfile_grid_halo``), so the ground strap at 213.06 um now runs
  through every register-file channel, 0.5 um from the leaf buffers at the
  east pin edge.
* The macros' leaf buffers stand on their clock pins again
  (``flow/7_cts.tcl``), so the IR figure holds for the worst place that
  they can take.

The final layout (``channel_ground_strap``, ``--only
ir,power,slack,electrical --out build/so_eco``)::

    pass drop/VDD: 1.2149 % (at most 2), 8.5 mV at clkbuf_0__020781_ (60.48, 62.37)
    pass drop/VSS: 1.7041 % (at most 2), 11.9 mV at clkbuf_2_0__f_core_clk (60.48, 70.2)
    figures: power_mw=83.219 period_ns=1.111 setup_slack_ns=0.042328 hold_slack_ns=0.01615

The leaf buffers in the top rows now read 8.1 mV (1.15%) on VSS, and no
node above y = 124.2 um reads more than 1.3%. The worst VSS node is a
clock tree buffer (BUFx12f) in the core, on the VDD strap line midway
between two ground straps. That figure follows where the tree builder
puts its large buffers, and it leaves 0.1% to the 1.8% that we aim at.

.. list-table::
   :header-rows: 1

   * - Rail
     - ``ground_strap_leaves``
     - ``top_edge_strap``
     - ``channel_ground_strap``
   * - VDD drop
     - 1.36% (9.52 mV at ``_065986_``)
     - 1.09% (7.66 mV at ``clkbuf_macro_16``)
     - 1.21% (8.5 mV at ``clkbuf_0__020781_``)
   * - VSS drop
     - 1.32% (9.24 mV at ``clockgate$_350``)
     - 2.17% (15.2 mV at ``clkbuf_macro_5``)
     - 1.70% (11.9 mV at ``clkbuf_2_0__f_core_clk``)
   * - leaf buffers
     - on the ground strap below
     - on their pins
     - on their pins
   * - power (mW)
     - 82.99
     - 83.13
     - 83.22

ECO stage
---------

The ECO stage (``flow/10_eco.tcl``) ran with an empty fix list after the
routes of ``top_edge_strap`` and ``channel_ground_strap``. Each time
``final.def`` came out identical to ``9_route.def``.

To show it on a real list, the routed stage's report of
``top_edge_strap`` was written again with the setup margin raised to
36 ps and the hold margin to 16.4 ps (``tests/cases/eco_report_planted.txt``),
and the stage ran with ``make eco ECO_REPORT=tests/cases/eco_report_planted.txt``::

    eco: _080292_ AND2x2_ASAP7_75t_R -> AND2x4_ASAP7_75t_R
    eco: _071336_ OA211x2_ASAP7_75t_R -> OA211x2_ASAP7_75t_L
    eco: eco_buffer_028740 (HB1xp67_ASAP7_75t_R) on _005057_ in front of u_resume.c4_rule_q[1]$_DFFE_PP_/SI
    eco: 3 cells edited, 9 nets to route again

The nine nets routed with no marker left, no antenna fault, and all four
layout checks of ``make checks`` passed on its ``final.def``.

.. list-table::
   :header-rows: 1

   * - Endpoint (extracted, slow and fast corners)
     - Routed
     - After the ECO
   * - ``u_regs.counter[63]`` D, setup
     - +29.1 ps
     - +26.6 ps
   * - ``u_regs.counter[62]`` D, setup
     - +33.7 ps
     - +48.1 ps
   * - ``u_resume.c4_rule_q[1]`` SI, hold
     - +16.2 ps
     - +31.3 ps

The larger AND2 loads its own driver more, so ``counter[63]`` lost 2.5 ps.
One drive step is therefore not always a gain, and the stage's own report
(``10_eco_violations.txt``) must be read after every ECO. The fix-list
parser stopped on a report with a garbled line and on one without its end
line (``tests/cases/run_cases.py``, three ECO cases, no miss).

Not checked
-----------

* The whole sign-off, on any of these layouts.
* DRC of the final GDS (``--only drc,lvs --out build/so_drc``, one core):
  LVS passed 7 of 7, and DRC was stopped after 27 of its 69 windows, so it
  gave no verdict. Those windows hold 5,486 raw V5.M6.AUX.2 markers, which
  were not compared with the stock block's classes. The router's own
  checks found no marker after the route and after the ECO.
* Sign-off slack and electrical of ``top_edge_strap`` and of the ECO
  layout; the latter was judged by the flow's extracted timing only.
* ``scripts/eco_fixes.py`` reads the routed stage's report only. Sign-off's
  ``report.json`` names only the worst pin of each item, so a fix list from
  it is not written yet.
