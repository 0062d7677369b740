Three posted ways: floorplan, pin access, clock tree and margins
=================================================================

Runs ``three_ways_floorplan`` to ``port_nets_kept`` (``runs.csv``), built
from the RTL of commits a1d25a7 (way count 3) and 817da12 (``dma_tlast``
reset), with the flow commit named in each row. The last layout,
``port_nets_kept`` (flow 7a4fa69, RTL 817da12), was signed off for slack
and electrical (``signoff run signoff/tme.toml --only slack,electrical
--out build/flow/signoff_timing``) and for IR and power (``--only
ir,power --out build/flow/signoff_ir``).

Floorplan
---------

The north row is placed as planned: ``u_pt_way0`` (``MY``), channel A,
``u_pt_way1`` (``R0``), channel B, ``u_pt_way2`` (``R0``), then
``u_ux_way0`` (``MY``) back to back with way 2, channel C and
``u_ux_way1`` (``R0``). The register files are laid from the east edge
westwards, so that both groups stand flush with it (0.28 um short of the
core edge, less than one M5 step). The DMA and response pins share the east
edge between the two groups by pin count, and the ``post_*`` pins stand over
channel C. The floorplan of the last run reads::

    floorplan: cells 11248.7 um2 (scan-mapped), macros 8707.8 um2, core 219.51 x 138.24 um
    floorplan: north row ends at 125.98 um, east column starts at 170.42 um, core edge 221.67 um

That leaves 44 um between the north row and the east column, against 38 um
in the estimate. Global routing had no overflow in any run. Its tightest
area in the last run is at the top of the north row (34.2, 135.7 um, 119%
of what detailed routing can fill, 2.5% of the die above 100%), as at four
ways (119%, 1.8%).

Pin access at the register files
--------------------------------

The second layout (``macro_leaf_x12``) routed clean, but the next two
stopped in detailed routing, with all markers on the pin edges of the three west-facing
register files (``u_rs_hi``, ``u_ps_1``, ``u_ps_3``)::

    pin_track_edge:   494 violations left  (Metal Spacing 198, EOL spacing 145, Short 91, EOL keep-out 66)
    pin_track_centre: 1055 violations left (Metal Spacing 529, EOL keep-out 255, Short 229; 519 with VDD or VSS)

A register-file pin is a 24 nm square on the macro edge, and the macro's M4
supply stripes begin 24 nm inside it. Moving the east column by sites moves
the pins against the M5 tracks in steps of 6 nm. With the nearest track
12 nm inward of the pin centre (the old test accepted any track inside the
pin) and then 6 nm outward, the wire ends at the pins fell into the
end-of-line keep-out of those stripes. In the four-way layout, which routed
clean, the tracks passed 6 and 8 nm inward of the register-file pin centres. The
floorplan now moves each macro until a track passes 2 to 8 nm inward of its
pin centre, and ``check_floorplan.py`` holds every macro to that. The next
run routed with no marker.

Clock tree
----------

At four ways sign-off read core_clk insertion from 223 to 321 ps at the
slow corner. We split the clock pins by kind (``check_clock_skew.tcl``, on
sign-off's parasitics of each layout):

.. list-table::
   :header-rows: 1

   * - core_clk arrival, SS (ps)
     - four ways (``second_signoff``)
     - ``port_nets_kept``
   * - insertion, as reported
     - 223 to 321
     - 216 to 306
   * - registers (18,668 at three ways)
     - 267 to 305
     - 259 to 306
   * - macro clock pins
     - 304 to 321
     - 263 to 299
   * - clock-gate clock pins
     - 144 to 223
     - 123 to 214
   * - insertion, FF
     - 130 to 190
     - 126 to 181
   * - setup and hold skew, SS (report_clock_skew)
     - 194 / 123
     - 194 / 118
   * - fab_clk insertion, SS / FF
     - 157 to 192 / 89 to 112
     - 154 to 189 / 87 to 113

The registers sit behind five to seven buffers, with or without a clock
gate, and the means of these depth groups lie within 7 ps of each other
(269 to 276 ps at SS in the router's estimate of ``port_nets_kept``). The
clock enters at the south edge, where the root buffer stands, and its first
branch is 53 um north, near the middle of the sinks. That wire is common to
every sink, so it adds insertion but no skew. The north band reads about
7 ps later than the south, and the latest registers (304 ps,
``u_match.post_res_op``) stand at the top of channel A, at the ends of long
leaf wires between the tall macros. The late end at four ways was the
macros: each had a BUFx4 leaf buffer of its own, which took
72 ps into the macro's 25 fF clock pin against about 35 ps for a stage of
the tree, so the macros were clocked about 30 ps after the registers around
them and every path into them needed hold buffers. With BUFx12f leaf
buffers the macros fall inside the registers' range. The early end of the
reported range is at the clock gates' own pins, one stage above the
registers. The registers themselves spread over 47 ps at SS, by tree balance
across the block, which we left as it is.

Margins
-------

Hold margins are 15 ps at the tree and global route and 16 ps after
detailed routing, where sign-off had read up to 6 ps less than the router.
The register files' M5 straps are 0.216 um wide instead of 0.12 um, since
one VSS strap on M6 crosses each register file and the drop along these
straps set the four-way VSS figure, and the landings over the register-file
column, which now ends at the block edge, are twice as dense (every
1.35 um).

IR read VDD 1.04% and VSS 1.76% on ``port_nets_kept``, against 1.08% and
1.97% at four ways, so the register files no longer set the figure::

    drop/VDD: 1.0437 % (at most 2), 7.31 mV at clkbuf_macro_16 (211.248, 34.29)
    drop/VSS: 1.755 % (at most 2), 12.3 mV at clkbuf_macro_5 (211.248, 137.7)

Both worst points are now the macros' own clock buffers, BUFx12f standing at
the macro clock pins in the register-file channels. The VSS one is in the top
row, 13 um above the last VSS strap on M6 (y = 124.2 um), since the next one
lies beyond the block's edge. VSS misses the 1.7% we aimed at by 0.06 points.

Sign-off of ``pin_track_inward`` failed electrical on five inputs
(``hdr_data[133]``, ``post_data[42]`` and others), whose nets a setup
repair had split between a buffer and logic::

    fail port_buffers: 5 ports meet logic with no buffer or pad between: hdr_data[133], post_data[42], ...

The placement stage now keeps the nets between ports and their buffers as
they are (``set_dont_touch``), and the next run passed 13 of 13.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - Hold buffers, by what they feed
     - four ways
     - ``port_nets_kept``
   * - scan inputs
     - 4808
     - 8204
   * - macro inputs
     - 1336
     - 242
   * - register data inputs
     - 1188
     - 830
   * - other logic
     - 470
     - 257
   * - all
     - 7802
     - 9533

The macro clock fix took the macro-input hold buffers from 1336 to 242.
The scan inputs took about 3,400 more, with 6% fewer registers: a scan
flop's output meets the next flop's scan input with no logic between, so
nearly every such link falls under the higher hold margin.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - four ways (``second_signoff``)
     - three ways (``port_nets_kept``)
   * - setup slack, sign-off (ps)
     - +39.1
     - +35.5
   * - hold slack, sign-off (ps)
     - +11.4
     - +14.8
   * - electrical
     - 13 of 13
     - 13 of 13
   * - IR drop VDD / VSS
     - 1.08% / 1.97%
     - 1.04% / 1.76%
   * - power (mW)
     - 90.0
     - 83.4
   * - standard cells (routed)
     - 82,485
     - 78,195
   * - cell area (um2)
     - 13,811.6
     - 12,739.7
   * - utilization at floorplan / routed
     - 52% / 58.9%
     - 52.0% / 58.9%
   * - die (um)
     - 236.2 x 149.0
     - 223.8 x 142.6
   * - global route overflow, route markers
     - 0, 0
     - 0, 0

Placed instances of ``port_nets_kept`` by kind (``make instances``):

.. list-table::
   :header-rows: 1

   * - Kind
     - Instances
   * - logic from synthesis
     - 38,755
   * - registers from synthesis
     - 19,225
   * - logic rebuilt by setup repair
     - 1,170
   * - clock gates
     - 862
   * - clock buffers
     - 1,779
   * - repair buffers (setup, slew)
     - 5,793
   * - port buffers
     - 1,078
   * - hold buffers
     - 9,533
   * - standard cells in all
     - 78,195
   * - taps and end caps
     - 4,777
   * - fill
     - 278,364

Unchecked and open
------------------

* VSS IR stays at 1.76%, over the 1.7% aimed at. The next step is to place
  the resume macros' clock buffers below their pins, nearer the VSS strap at
  y = 124.2 um, or to give them a smaller buffer; neither was run.
* The hold margin's scan-input buffers (8,204) could be cut by ordering
  each chain along the clock tree's leaves; not tried.
* ``macro_leaf_x12`` routed clean but was rebuilt from the next RTL by a
  make call before its sign-off read it, so it has no sign-off figures.
* The power figure rests on the macros' typical-only timing views and is
  an estimate for the macros' share.
* No whole sign-off was run on these layouts.
