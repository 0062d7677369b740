Ground in the register-file channels
====================================

Runs ``layout_2_0c`` (before), ``layout_2_0d`` and ``ir_2_0d`` (after), all
of the RTL freeze 78566c4 at 8 threads (``runs.csv``). IR and power of
``layout_2_0d`` were judged with ``signoff run signoff/tme.toml --only
ir,power`` (18 minutes). The release layout's figures are in its own record.

Cause
-----

The worst VSS node of ``layout_2_0c`` was the clock leaf buffer of the resume
register files, at the east pin edge of their channel, in the top rows::

    pass drop/VSS: 1.757 % (at most 2), 12.3 mV at clkbuf_macro_5 (216, 137.7)

The top's last VSS strap over the block is at y = 124.2 um, so the rows above
it reach ground only down the M5 straps to that strap and to the edge strap at
139.59 um, which has no landing. The voltage map of the channel rises from
0.7 mV at 124.2 um to 7.0 mV at the edge strap, and the leaf buffers added
5.3 mV on their own. The channel (209.02 to 217.67 um) held one ground
strap of the core grid, at 212.63 um, 3.4 um of M2 rail from the buffers.
The core straps have a fixed pitch of 5.4 um from the core's origin, while the
channel moves with the east column: in ``layout_2_0b`` the column stood 3.4 um
further west and the same buffer read 1.90%. Whether a ground strap lies near
a pin edge was left to that offset.

Fix
---

The floorplan adds a VSS strap on M5 at each pin edge of every register-file
channel (``flow/2_floorplan.tcl``, POWER GRID), on the M5 track nearest the
edge outside the grid's halo and its spacing. A core ground strap within
0.5 um of that place stands in for it, and the strap steps inward by tracks
clear of a core power strap. The straps run the core's full height, so the
staging channels and the east column between the macros get them too. In
``layout_2_0d`` they are at x = 184.716, 210.204 and 216.492 um (the
staging pair's east edge already had the core strap at 191.028 um). No
supply landing was added or moved: every landing stays on a line of the
top's M8 straps, and ``make checks`` now holds it there
(``scripts/check_landings.py``). That check fails on
``tests/cases/landings_edge.def``, a VSS landing on a ground strap along the
north edge, where the top has no strap (``make cases``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``layout_2_0c`` (``signoff_2_0c2``)
     - ``layout_2_0d`` (``ir_2_0d``)
   * - VSS drop, worst instance
     - 1.76%, 12.3 mV at ``clkbuf_macro_5`` (216.0, 137.7)
     - 1.37%, 9.59 mV at ``clkbuf_0__020707_`` (59.99, 73.98)
   * - VDD drop, worst instance
     - 1.21%, 8.49 mV at ``clkbuf_leaf_2_core_clk`` (59.67, 81.81)
     - 0.95%, 6.68 mV at ``clkbuf_macro_16`` (216.0, 34.29)
   * - VSS at the resume leaf buffers (216.0, 137.7)
     - 12.3 mV
     - 7.58 mV
   * - workload power at TT
     - 83.50 mW
     - 83.91 mW
   * - setup (flow, after routing), hold (flow)
     - +42.2 ps, +17.2 ps
     - +48.6 ps, +17.1 ps

The worst VSS node is now a clock tree buffer (BUFx12f) in the core, on a
VDD strap line midway between two ground straps, as in release 1.0. Its
figure follows where the tree builder puts its large buffers. Both rails
now stay under 1.8% with 0.4 points to spare.

Not checked
-----------

The new straps take three M5 tracks each in channels that also carry the
macros' pin wires. Routing had no violation and the global route no
overflow, but the channel's routing load was not compared before and after.
