Integration notes
=================

``tme`` is one flat block with 11 macros, clocked by ``core_clk`` (900 MHz)
and ``fab_clk`` (400 MHz, asynchronous). The chip top places four of them.
These notes give what the top needs from it beyond the ports of
``doc/interface.rst``.

The tables under ``doc/integration/`` are written by
``scripts/integration_tables.py`` from the final DEF, from ``make skew``'s
clock tables and from the report of the whole sign-off of the same layout.
The generator refuses a clock table or a report made from another DEF. The
tables now are of layout ``layout_2_3``, the release 2.3 layout, with its
spare islands and the ground straps of the register-file channels, and any
figure in the text names its layout. The outline is 236.52 x 142.56 um, so
every position on the east and north edges differs from 2.0. Edges and
layers are those of 1.0, and every flop takes its clock from the tree.
Against ``layout_2_2b`` the pin placer moved the west edge's pins by up to
0.24 um and the east edge's by up to 2.4 um, moved the scan pins 15.1 um
west, and put ``fab_rst_n`` before ``core_rst_n`` on the south edge; the
north edge and the clock pins are unchanged.

Outline and pins
----------------

Every position is in um from the lower-left corner of the die, with the
block in R0, the only orientation in which we built and checked it. The
long edges face north and south.

.. include:: integration/outline.rst

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges, each bus in bit order on the routing tracks.
``scripts/check_floorplan.py`` fails a signal pin on another layer. ``core_clk`` and
``fab_clk`` stand at fixed places on the south edge with longer M5 pins.
The block routes signals on M2 to M7 and has no shape on M8 or M9 (sign-off
``routing`` of layout ``margin_x_hold``), so the top may route over it on M8
and M9 and on the reserved M7 tracks.

.. include:: integration/pins.rst

Reserved M7 tracks
------------------

We leave every third track of the kit's M7 grid empty across the whole
block for the chip's spine. ``flow/settings.tcl`` names the phase
(``reserved_index`` 2 of ``reserved_period`` 3). The floorplan leaves these
tracks out of the DEF's track set and lays a routing blockage along each of
them from the south to the north edge, so that neither routes nor supply
landings use them. The top must place each ``tme`` at an x that puts these
tracks on its own spine tracks.

.. include:: integration/m7_tracks.rst

Supplies
--------

The top's power grid is on M8 and M9. Its M8 straps run east to west at a
pitch of 21.6 um, with VDD at y = 5.4 um + 21.6 um k and VSS at
y = 16.2 um + 21.6 um k from the block's origin. The block's M6 straps lie
directly under them, and its supply pins are short minimum-width M7
landings over each M6 strap, on unreserved tracks, about every 2.7 um and
every 1.35 um over the register-file column at the east edge. The top drops
its M8 to M7 vias on these landings, and it must place each ``tme`` at a y
that keeps its strap pattern over the block.

The VSS strap along the top edge of the core has no landing and is no
supply pin, because no strap of the top lies over it. It ties together the
M5 ground straps above the last full VSS strap, where the rows reach ground
only down those M5 straps (the specification's "Power grid").

.. include:: integration/supplies.rst

Clocks
------

The port budgets count from the mean clock arrival at the block's
registers (``/opt/signoff/sdc.tcl``, ``at_mean_arrival``), so the top
balances the registers on its side of each port to that arrival. The
third table gives it by corner, with the port register farthest from it.
Sign-off allows 5% of the period there.

For the top's own clock tree we give the insertion delay by sink group.
Registers, clock gates and macros are kept apart because the top may
balance against any of them. A sink's insertion is its late arrival at the
slow corner and its early arrival at the fast corner, derates included, on
sign-off's SS and FF parasitics. The skew table gives the worst skew
between a launch and a capture joined by a timing path, with uncertainty
and CRPR. Modes ``func`` and ``shift`` give the same figures, because
``scan_en`` only sets constants in data paths and in the clock gates' test
enables. The specification's "Clock tree figures" gives the hold buffers by
sink group.

.. include:: integration/clocks.rst

Clock crossing and resets
-------------------------

Only the register block crosses between the clocks. Every ``ahb_*`` port and
scan chain 23 are on ``fab_clk``, and every other signal port but the
resets and ``scan_en`` is on ``core_clk``. The top treats the two clocks as
asynchronous and adds no crossing of its own. Inside the block:

* Writes of ``CTRL`` and ``HASH_SEED`` move from ``fab_clk`` to
  ``core_clk``, and counter snapshots move back, each by a four-phase
  request and acknowledge through two-flop synchronisers
  (``u_regs.u_sync_config_request``, ``u_sync_snapshot_request``,
  ``u_sync_config_ack``, ``u_sync_snapshot_ack``). The held data
  (``hold_write_ctrl``, ``hold_write_seed``, ``hold_enable``,
  ``hold_seed`` and ``snapshot_hold``) stay stable from request to
  acknowledge. The specification's "Crossings" gives the rules.
* Both SDCs bound every crossing path with ``set_max_delay
  -ignore_clock_latency`` of 1.111 ns and cut its hold check (REQ-CD-03).
* A write to ``CTRL`` or ``HASH_SEED`` completes on the AHB bus only when
  the core has taken it, after about four wait states (REQ-RG-01).

``core_rst_n`` and ``fab_rst_n`` are active low and may be asserted alone or
together (REQ-CK-02). Each passes a two-flop synchroniser in its own domain
and another in the other domain. The flops have no asynchronous reset, so a
reset takes effect two edges of its clock after the pin falls. Both clocks
must therefore run while a reset is asserted, and each reset is held low for
at least four ``fab_clk`` cycles (``doc/interface.rst``, "Resets seen at
the register port").

No release order is needed for correct operation, because each handshake
waits until both resets have ended (REQ-CD-01). We release them as follows:

#. Start both clocks, assert both resets and hold them for at least four
   ``fab_clk`` cycles.
#. Release both, in either order.
#. Wait until ``STATUS.CORE_RESET`` reads 0. The fabric sees the end of a
   core reset two or three ``fab_clk`` cycles after ``core_rst_n`` rises.
#. Write ``HASH_SEED`` before the parser and the queue engine offer any
   traffic. ``CTRL.ENABLE`` leaves reset at 1, and the seed may change only
   while both tables are empty (REQ-RG-05).

A reset of one domain alone does the following:

* A core reset clears every message state, both tables' valid bits, the
  overflow queue, the in-flight records, the staging ring, all queues, the
  counters and the core's configuration (REQ-CK-03, REQ-RG-03). Macro
  contents are kept. ``hdr_ready``, ``pl_ready`` and ``post_ready`` stay low
  in reset and for one cycle after, and ``dma_tvalid``, ``rsp_valid`` and
  ``hdr_dec_valid`` stay low in reset (REQ-CK-04), so the traffic in flight
  is lost. On the AHB side, a write to ``CTRL`` or ``HASH_SEED`` and a write
  of 1 to ``SNAPSHOT`` end with an ERROR response after three wait states
  (REQ-CD-02). Reads are served, and ``STATUS.CORE_RESET`` reads 1. The seed
  must then be written again as in step 4.
* A fabric reset returns the AHB slave to idle, holds ``ahb_hreadyout`` low
  until two ``fab_clk`` cycles after ``fab_rst_n`` rises, and sets the
  fabric-side copies of ``CTRL`` and ``HASH_SEED`` and the counter shadow to
  their reset values. The core keeps its tables, traffic and configuration
  (REQ-CK-05). Reads of ``CTRL`` and ``HASH_SEED`` then no longer show what
  the core uses, so software writes both again. A configuration write cut
  by the reset is applied whole or not at all (REQ-CD-01).

Posted receives
---------------

The queue engine must keep within the room that the block has for posted
receives that still wait for their messages (REQ-PI-01):

* Each bucket holds ``PT_WAYS`` receives in the posted table, three in this
  build.
* At most 8 more receives wait in the posted overflow queue, shared by all
  buckets.
* A receive that needs a ninth place is held in the posted skid buffer, and
  every later receive waits behind it, until a header lets a waiting receive
  leave.

Nothing is lost in such a hold, but receives of every bucket wait, and
``post_ready`` falls once the two-entry skid buffer is full. A host that posts
receives ahead of their messages must therefore not let more than 8 of them
wait beyond the ways of their buckets unless those messages are sure to come.
Otherwise a receive for another source can wait behind them while that source
waits for the host. The bucket is a hash of source and tag (REQ-HI-05), so a
host that does not compute it stays within the limit with at most
``PT_WAYS`` + 8 receives (11 in this build) waiting for their messages.

Scan
----

``scan_en`` = 1 selects shift. Every flop is a scan flop, on 24 chains from
``scan_in[n]`` to ``scan_out[n]``: chains 0 to 22 on ``core_clk`` and chain
23 on ``fab_clk``, stitched by clock gate and location (REQ-CK-06). The
clock gates take ``scan_en`` as their test enable (REQ-CK-07), so every
gated clock runs in shift. The flops are ``SDFH`` cells, which take data on
the rising edge and have only an inverted output, so a chain's ``scan_out``
is true or inverted by the parity of its length. The generator traces each
chain through the final DEF.

.. include:: integration/scan.rst

Mode ``shift`` (``constraints/tme_shift.sdc``) runs both clocks at 100 MHz
(10 ns) with ``scan_en`` held at 1, and gives every port 3,000 ps in and
out from the mean register arrival, with the same uncertainty and derates
as ``func``. ``scan_en`` is a constant in both modes, so its own transitions
are not timed and no capture mode is signed off. The tester changes it only
while both clocks are stopped. The resets may stay asserted during shift,
because the scan multiplexers override them. ``make netsim`` shifted all
24 chains of layout ``layout_2_3`` at 10 ns this way. In ``func``,
``scan_en`` must be 0.

Port budgets
------------

The budgets are those of ``constraints/tme_func.sdc`` and
``signoff/tme.limits.toml``, in ps from the mean clock arrival at the
block's registers (see Clocks). An input budget is the time the top may
take from that arrival until the data reaches the pin. An output budget is
the time the top needs from the pin to its capturing register, setup
included. Every minimum is 0, so inputs may change from the mean arrival
on, and outputs hold until it.

.. list-table:: Port budgets in mode ``func``
   :header-rows: 1

   * - Interface (edge)
     - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - Header (west)
     - ``hdr_*``
     - ``core_clk``
     - 445
     - 445
   * - Payload (west)
     - ``pl_*``
     - ``core_clk``
     - 500
     - 500
   * - Posted receives (north)
     - ``post_*``
     - ``core_clk``
     - 555
     - 555
   * - DMA (east)
     - ``dma_*``
     - ``core_clk``
     - 610
     - 610
   * - Responses (east)
     - ``rsp_*``
     - ``core_clk``
     - 500
     - 500
   * - AHB-Lite (south)
     - ``ahb_*``
     - ``fab_clk``
     - 1,100
     - 1,100
   * - Scan chains 0 to 22 (south)
     - ``scan_in[22:0]``, ``scan_out[22:0]``
     - ``core_clk``
     - 555
     - 555
   * - Scan chain 23 (south)
     - ``scan_in[23]``, ``scan_out[23]``
     - ``fab_clk``
     - 1,250
     - 1,250

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output loads
10 fF, in both modes. ``core_rst_n`` and ``fab_rst_n`` reach only the reset
synchronisers and are bounded by ``set_max_delay -ignore_clock_latency`` of
1.111 ns without a hold check. Both SDCs take a setup uncertainty of 33 ps
on ``core_clk`` and 75 ps on ``fab_clk``, 8 ps for hold, and derates of 5%
on cells and nets and of 10% on the macros.

Power and IR drop
-----------------

Sign-off measures power on the bench run ``workload`` with activity from a
simulation without cell delays, so glitch power is left out. The macros
have typical Liberty views only, and sign-off adds to each macro's own
figure the power that ``signoff/tme.limits.toml`` assumes for IR: 2 mW per
``fakeram_256x128`` and 1 mW per ``fakeregfile_128x64``. The IR run of
layout ``margin_x_hold`` therefore loaded each 256x128 macro with about
4.55 mW and each register file with about 6.0 mW (whole sign-off
``sixth_signoff``). Power and IR drop are
estimates.

.. include:: integration/power.rst

The drop is static, with ideal supplies at every M7 landing, so it is the
block's share alone. The top's own drop down to the landings adds to it,
and the 2% limit per rail holds for the sum, which leaves the top the last
column. Inside the block we keep each rail at 1.8% or less.

Spare cells
-----------

For a metal-only ECO the block carries 24 islands of spare cells, one at
each point of a 6 x 4 grid over the core (``spare_columns``, ``spare_rows``
and ``spare_island`` in ``flow/settings.tcl``). The grid points stand at the
centres of equal parts of the core, 38.84 um apart in x and 34.56 um in y
on layout ``layout_2_3``. ``flow/4_spares.tcl`` adds the islands after global
placement, and the detailed placement legalises them with the other cells.
Each island takes the spot nearest its grid point that keeps 2.16 um from
every macro and from the register-file channels, so that the macros' pin
channels and the mouths of those channels stay free for their wires. On layout
``layout_2_3`` two grid points fall on macros or their clearance, and
their islands stand beside them: ``x5_y0`` 20.9 um north of the staging
column and ``x5_y3`` 11.1 um west of the resume pair. Every other island
stands within 3.7 um of its grid point.
``x1_y2`` and ``x1_y3`` moved 3.7 um, ``x0_y2`` and ``x0_y3`` 2.7 um,
``x2_y2`` and ``x2_y3`` 1.7 um, and the other islands stand within 1.6 um
of their grid points. The floorplan counts the islands'
area (91.0 um2 with the tie cells) in the 52% utilization, from the same
plan.

.. list-table:: Spare cells
   :header-rows: 1

   * - Kind
     - Cell
     - Each island
     - In all
   * - ``inv``
     - ``INVx2_ASAP7_75t_R``
     - 4
     - 96
   * - ``buf``
     - ``BUFx4_ASAP7_75t_R``
     - 4
     - 96
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 4
     - 96
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 4
     - 96
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_R``
     - 2
     - 48
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_R``
     - 2
     - 48
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_R``
     - 2
     - 48
   * - ``oai22``
     - ``OAI22x1_ASAP7_75t_R``
     - 2
     - 48
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_R``
     - 2
     - 48
   * - ``sdfh``
     - ``SDFHx1_ASAP7_75t_R``
     - 3
     - 72
   * - spare cells
     -
     - 29
     - 696
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 24

The kit has no two-input mux, so an ``ao22`` with an ``inv`` of the same
island on the select stands for one. Every cell is named by its island and
kind, ``spare_x<column>_y<row>_<kind>_<index>``, with the columns counted
from the west and the rows from the south. ``spare_x3_y2_nand2_0`` is thus
the first NAND2 of the island in the fourth column and the third row. The
kind is the cell's name up to its drive.

* Every gate input and the D input of every spare flop are on the island's
  tie-low net ``spare_x<column>_y<row>_low``, driven by the island's
  ``tielo`` cell. The gate outputs are open.
* The gates, the tie cells and the tie nets are dont_touch, so that no
  repair sizes, moves or removes them.
* The spare flops are scan flops clocked by ``core_clk``, with ``scan_en``
  on SE. They are placed before the scan stitch, which chains them with the
  other flops of their square, and the chains stay balanced. They are free of dont_touch, because
  the tree builder stops on a dont_touch flop (ODB-0370), and the tree
  clocks them like every other flop.

An ECO cuts each input that it uses from the tie net before it wires it. A
spare flop taken into use keeps its scan input, scan enable and its link
to the next scan input, since every flop must stay a scan flop on a chain
for the floorplan check, ``make netsim`` and the tester.

The flow writes the map of the islands to
``build/tme/reports/4_spares_map.txt``: each island's grid point, its box
and its move from the grid point after global placement, and the count by
kind. Detailed placement moves the cells a little. ``scripts/check_floorplan.py`` holds every placed layout
to the plan: each island has the plan's kinds and counts, its cells lie
within 10 um of its centre, and its centre lies within one grid pitch of
its grid point.

Rules for a later ECO
---------------------

The block was built under the rules below, and an ECO on it must keep them.
``make checks`` runs the first five checks on ``build/tme/final.def``, and
they passed on layout ``layout_2_3``. The ECOs of 1.1 and 1.2 kept every
rule below (their ``[frozen]`` tables at ``v1.1`` and ``v1.2``). IR is sign-off's own check
(``signoff run signoff/tme.toml --only ir,power --out build/so_ir``, about
30 minutes), fed at the landings that ``flow/power_sources.py`` lists in
``signoff/tme.toml``.

.. list-table::
   :header-rows: 1

   * - Rule
     - What the ECO keeps
     - Check
   * - Cell padding
     - one free site on each side of every cell with five or more signal
       pins (fill may abut it)
     - ``scripts/check_padding.py``
   * - Reserved M7 tracks
     - no wire, via or pin on any reserved track, and the tracks left out of
       the DEF
     - ``scripts/check_m7_tracks.py``
   * - Clock trunks
     - M6 and M7 only from each clock port to the clock pins of the clock
       gates, lower layers only within 1 um of a cell or port on the net
     - ``scripts/check_clock_trunks.py``
   * - Threshold voltage
     - SLVT at most 35% of the cells
     - ``scripts/check_slvt.py``
   * - Supply landings
     - every VDD and VSS landing on M7, centred on a line of the top's M8
       straps of its net; none on the edge strap
     - ``scripts/check_landings.py``
   * - Static IR drop
     - at most 1.8% per rail on the final layout
     - sign-off ``ir``

The rows above the last full VSS strap (the supplies table) reach ground
only through the M5 straps and the edge strap. With this grid the drop
limit holds with the macros' clock leaf buffers there, so cells placed in
those rows need no rule of their own. An ECO must keep the edge strap, the
M5 straps that feed it and the ground straps at the pin edges of the
register-file channels, and any ECO that adds cells or drive in the top rows is followed
by the IR check.

Views
-----

``make views`` writes the hand-off views of the final database into
``build/tme/views`` and checks them, and ``make views_update`` copies the
LEF and the Liberty models into ``views/``. Every view is found by query
from the database, the DEF and ``flow/settings.tcl``, so a new outline
needs no edit. The figures below are of layout ``layout_2_3``.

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
       reference pins written out (5,026 lines each)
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

``VDD`` (731 shapes) and ``VSS`` (628) are the M7 landings over the M6
straps. M1 to M6 are obstructed over the whole die. M7 is obstructed over
the two tracks of every three that belong to the block, and the 1,232
reserved tracks (x = 0.144 um + 0.192 um k) stay open over the whole
height, one spacing clear on each side, for the chip's spine. Each pin
keeps one spacing of open metal around it on its layer, so that it can be
reached. Nothing is drawn on M8 or M9.

``scripts/check_abstract.py`` checks the abstract against the DEF: size
and site, every signal pin's shapes, layer and edge, the landings on M7
only, OBS over at least 95% of the die on M1 to M6 and over none of the
pins, the reserved tracks open, nothing above M7, and every M7 wire of the
block (25,161 shapes) under OBS.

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

The models, the SDC views and our own timing read the func SDC as sign-off
does. The flow alone repairs input hold against a launch 8 ps earlier
(``flow_input_hold_lead`` in ``flow/settings.tcl``), so every minimum input
delay in the views is 0.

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
     - +1.33 ps
     - ``ahb_hrdata[29]``, late rise
     - +0.36 ps, ``ahb_haddr[2]``
   * - TT
     - +0.64 ps
     - ``rsp_data[10]``, late fall
     - +0.28 ps, ``ahb_haddr[2]``
   * - FF
     - +0.52 ps
     - ``hdr_dec_valid``, late fall
     - +0.19 ps, ``ahb_haddr[3]``

The kit's extraction rules hold one model, so the three SPEF files are
the same extraction, with the via resistances of the kit's ``setRC.tcl``.
A second ``make views`` from the same database writes the same LEF and
Liberty, and sign-off's ``rebuilt`` check compares them with the committed
ones.

Refreshing the tables
---------------------

After a new layout and its whole sign-off (``make signoff``, which also
runs ``make skew``), one command writes every table again::

    python3 scripts/integration_tables.py build/tme/final.def \
        --clock-table build/tme/reports/clock_tree.rst \
        --signoff-report build/signoff/tme/report.json \
        --run NAME -o doc/integration

``NAME`` is the layout's run in ``runs/runs.csv``. The figures in the text
that name a layout are checked by hand.
