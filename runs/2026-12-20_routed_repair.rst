Routed timing: scan_en slew, hold at ports, padding of late buffers
===================================================================

Runs ``channel_blockages``, ``case_port_slew``, ``routed_hold_repair`` and
``routed_padding`` (``runs.csv``), and the slack and electrical sign-off of
``channel_blockages`` (``signoff run signoff/tme.toml --only
slack,electrical --out build/signoff_timing``, 10 minutes).

scan_en slew
------------

Sign-off passed all 36 slack items (setup +27.8 ps, hold +2.7 ps) and
failed electrical::

    fail slew/func/SS: 5 pins over; worst u_match.c4_hit_addr_q[46]$_DFFE_PP_/SE 0.3359 ns (at most 0.32)

``scan_en`` is held by case analysis, so the repairs after the tree left
its net alone, and the stitch stage's buffering fell 5% short once routed.
Fix: ``repair_design -case_ports -slew_margin 10`` after the tree and at
global route.

Hold at scan inputs
-------------------

The next run routed clean but its extracted hold was -2.8 ps, from
``scan_in[1]`` through its port buffer to a scan input (global-route
estimate: +10 ps). Fix: ``repair_routed_timing -hold_margin 8`` after
detailed routing, on extracted wires, with ``repair_design -case_ports``
as its design repair. One round was kept (setup +32.3 ps, hold +9.4 ps).

Padding of the late buffers
---------------------------

That round's hold buffers stood against padded cells:
``check_padding.py`` on the final DEF found 659 gaps of 0 um (for example
``u_match.u_ptab.order_q[246][0]`` beside ``hold25423``), since the route
stage had not set the padding. Fix: the route stage sets it as every other
stage does. The run after that passed all four own checks on the final DEF.

.. list-table::
   :header-rows: 1

   * - Figure (routed, extracted)
     - channel_blockages
     - case_port_slew
     - routed_hold_repair
     - routed_padding
   * - standard cells
     - 78737
     - 79482
     - 
     - 82684
   * - core_clk WNS (ps)
     - +18.7
     - +29.8
     - +32.3
     - +32.4
   * - hold WNS, both corners (ps)
     - +5.6
     - -2.8
     - +9.4
     - +9.4
   * - detailed route markers
     - 0
     - 0
     - 0
     - 0
   * - padding gaps
     - 0
     - 
     - 659
     - 0

The cell counts differ partly because the RTL changed between these runs
(synthesis gave 64,693 and then 65,847 cells). Empty cells were not
measured.
