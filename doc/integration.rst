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

``make views`` writes the hand-off views of the final database into
``build/tme/views`` and checks them, and ``make views_update`` copies the
LEF and the Liberty models into ``views/``. Every view is found by query
from the database, the DEF and ``flow/settings.tcl``, so a new outline
needs no edit. The figures below are of layout ``fourth_signoff``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Generator
     - Committed
   * - ``tme.lef``
     - abstract: die, pins, supply landings, obstructions
     - ``flow/12_views_lef.py``
     - ``views/tme.lef``
   * - ``tme_ss.lib``, ``tme_tt.lib``, ``tme_ff.lib``
     - timing model of mode func by corner, scan ports from mode shift
     - ``flow/12_views_lib.tcl``, ``flow/12_views_lib.py``
     - ``views/``
   * - ``tme_SS.spef``, ``tme_TT.spef``, ``tme_FF.spef``
     - parasitics of the final routing
     - ``flow/12_views_spef.tcl``
     - no
   * - ``tme.v``, ``tme_physical.v``
     - final netlist, without and with taps and fillers (the latter with
       supply pins)
     - ``flow/12_views_netlist.tcl``
     - no
   * - ``tme.def``
     - final layout
     - ``flow/12_views_netlist.tcl``
     - no
   * - ``tme_func.sdc``, ``tme_shift.sdc``
     - constraints by mode, with propagated clocks and the port budgets'
       reference pins written out (4,262 lines each)
     - ``flow/12_views_sdc.tcl``
     - no
   * - ``build/tme/final.gds``
     - layout for the top's GDS merge
     - ``flow/11_gds.py``
     - no

Abstract
~~~~~~~~

The abstract is written from the final DEF. Its size is the die with the
origin at 0 0, on site ``asap7sc7p5t``. The signal pins are the DEF's
shapes on their own layers:

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
   * - west
     - ``hdr_*``, ``pl_*`` (M4)
     - 552
   * - east
     - ``dma_*``, ``rsp_*`` (M4)
     - 485
   * - north
     - ``post_*`` (M5)
     - 130
   * - south
     - ``ahb_*``, clocks, resets, ``scan_*`` (M5)
     - 139

``VDD`` (687 shapes) and ``VSS`` (586) are the M7 landings over the M6
straps. M1 to M6 are obstructed over the whole die. M7 is obstructed over
the two tracks of every three that belong to the block, and the 1,173
reserved tracks (x = 0.144 um + 0.192 um k) stay open over the whole
height, one spacing clear on each side, for the chip's spine. Each pin
keeps one spacing of open metal around it on its layer, so that it can be
reached. Nothing is drawn on M8 or M9.

``scripts/check_abstract.py`` checks the abstract against the DEF: size
and site, every signal pin's shapes, layer and edge, the landings on M7
only, OBS over at least 95% of the die on M1 to M6 and over none of the
pins, the reserved tracks open, nothing above M7, and every M7 wire of the
block (25,566 shapes) under OBS.

Timing models
~~~~~~~~~~~~~

Each model is written from the final netlist and its SPEF, one corner a
session, because with several corners loaded the fast model takes the
slow clock-to-output. The SDC is a run-time copy of the mode's SDC without
``set_driving_cell``, which would otherwise be counted into every arc,
with propagated clocks. The func model then takes the pins ``scan_in*``,
``scan_out*`` and ``scan_en`` from the shift model of the same corner.
The cell libraries are the kit's R and L flavours at the corner. The SRAM
macros have a typical view only, at every corner, as the library comment
says.

Note the following when the top reads the models:

* Setup and hold arcs include the block's derates and leave out its clock
  uncertainty, which the top adds.
* Clock-to-output arcs carry no derate, so the top derates them as its own
  cells (1.05 late, 0.95 early).
* Output tables count the port's own capacitance (its ``capacitance``
  attribute) into the load.
* ``scan_en`` is held constant in both modes, so it has a capacitance and
  no arc.
* The clocks' ``minimum_period`` leaves out the exceptions that end inside
  the block (crossings and held data), so it can read tighter than the
  block's own timing.

``scripts/compare_liberty.py`` compares each model with our own timing of
the same netlist, SPEF and SDC copy (``scripts/views_timing.tcl``, one
session a corner and mode). It reads every arc at zero input and clock slew
and at the SDC's 10 fF load plus the port's capacitance, and fails past
2 ps or on an arc that only one side has. Every one of the 4,628 arcs of
each corner (setup 1,226, hold 1,218, late and early clock-to-output
1,092 each, rise and fall counted apart) is matched.

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest difference
     - Port
     - Largest setup or hold difference
   * - SS
     - +1.36 ps
     - ``ahb_hrdata[10]``, late rise
     - +0.49 ps, ``ahb_haddr[4]``
   * - TT
     - +0.83 ps
     - ``ahb_hrdata[7]``, late rise
     - +0.35 ps, ``ahb_haddr[4]``
   * - FF
     - +0.67 ps
     - ``ahb_hrdata[3]``, late rise
     - +0.27 ps, ``ahb_haddr[5]``

The kit's extraction rules hold one model, so the three SPEF files are
the same extraction, with the via resistances of the kit's ``setRC.tcl``.
A second ``make views`` from the same database writes the same LEF and
Liberty, and sign-off's ``rebuilt`` check compares them with the committed
ones.
