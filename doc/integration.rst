Integration notes
=================

These notes give what the top needs from ``tme`` beyond its ports
(``doc/interface.rst``). The figures are of layout ``fourth_signoff``
(flow of commit 59a9a7b, RTL of commit 1e0eed2), on sign-off's parasitics.

Outline and pins
----------------

The die is 225.34 x 142.56 um with the long edges north and south. The
pins stand on the edges given in the specification's "Pins" table: on M4
and M6 at the east and west edges, on M5 at the north and south edges.
``core_clk`` and ``fab_clk`` enter on M5 at the south edge.

Supplies
--------

The block's supply pins are minimum-width M7 landings over its M6 straps.
The M6 straps lie under the top's M8 straps, VDD at y = 5.4 um + 21.6 um k
and VSS at y = 16.2 um + 21.6 um k from the block's origin, so the top's
grid must keep that pitch and offset over the block. The VSS strap along
the block's top edge (y = 139.59 um) has no landing and is fed from inside
the block. The static drop inside the block is 1.20% on VDD and 1.24% on
VSS, with ideal supplies at the landings. The top's own drop comes on top.

Clocks
------

Port budgets in the SDC count from the mean clock arrival at the
registers, so the top balances its clock to that arrival.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Slow corner (ps)
     - Fast corner (ps)
   * - ``core_clk``
     - registers (18,719 pins)
     - 250.8 to 284.7
     - 121.1 to 147.6
   * - ``core_clk``
     - clock gates (863)
     - 119.5 to 204.2
     - 61.2 to 105.3
   * - ``core_clk``
     - macros (17 clock pins)
     - 265.9 to 280.5
     - 135.2 to 145.5
   * - ``fab_clk``
     - registers (557 pins)
     - 185.7 to 190.7
     - 83.0 to 94.3

Func and shift give the same figures. The tree and its skew cost 1,778 hold
buffers: 852 on scan inputs, 500 on register data inputs, 374 on macro
inputs and 52 inside logic (the specification's "Clock tree figures").

Scan
----

``scan_en`` selects shift. There are 23 chains on ``core_clk`` (813 or 814
flops each) and one on ``fab_clk`` (557 flops), stitched by clock gate and
location. ``SDFHx1`` has only an inverted output, so a chain's output is
true or inverted by the parity of its length. ``make netsim`` lists each
chain's length and polarity.

Views
-----

The hand-off views (LEF, Liberty by corner, SPEF, SDC by mode) are not
built yet. The GDS, the final DEF and the netlist are in ``build/tme``
after ``make gds``.
