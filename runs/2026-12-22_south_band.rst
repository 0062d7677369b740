South band of global-route congestion
=====================================

Runs ``south_band_base`` and ``south_band_pin_spread`` (``runs.csv``), both
through global route at 4 threads on commit 45b3ee9 with the netlist of
``layout_2_0c``. ``south_band_base`` is the flow as committed. Its stage
reports, ``8_paths.txt`` and congestion grid are byte for byte those of
``layout_2_0c``, so its figures stand for that layout. The trace is
``make congestion_classes`` (``flow/congestion_classes.tcl``), which writes
``reports/8_congestion_classes.txt`` from the global-route database. It
stops with an error on a database without a gcell grid (seen on
``7_cts.odb``).

The band
--------

The congestion picture of ``layout_2_0c`` shows a strip along the south
edge, about 5 to 20 um high, across the logic from the west edge to the
staging macros. The trace takes gcell rows 9 to 35 (y = 5.13 to 20.52 um,
10,773 gcells over the whole width) and sets them against rows 48 to 73
(y = 27.36 to 42.18 um) of plain logic::

    band: 290 of 10773 gcells (2.7%) at 90% or more in the busier direction, 139 of them on the rows of the M6 supply straps
    reference: 0 of 10374 gcells (0.0%) at 90% or more in the busier direction, 0 of them on the rows of the M6 supply straps

The die has 872 such gcells (0.9%), so a third of them lie in the band.
West of the staging macros the mean horizontal use of a gcell row is about
0.40 above the band and rises to 0.63 to 0.68 at y = 11.4 to 19.4 um. Two
rows stand out as lines, those of the M6 straps under the top's VDD
(y = 5.4 um) and VSS (y = 16.2 um) straps. A strap 0.544 um wide takes all
9 M6 tracks of its 0.57 um gcell row, so there the horizontal use reaches
0.76 on average.

The peak of the picture, 100% at (174.4, 5.1) um, is not routing. That gcell
straddles the west edge of ``u_stage.u_ps_0`` (x = 175.18 um), where the
macro's obstruction fills M2 (15 of 15 tracks) and M4 (12 of 12) and the VDD
strap fills M6 (9 of 9). No guide crosses it. The picture leaves a macro's
layers out only in gcells wholly inside the macro, so this gcell is drawn
full.

Demand by class
---------------

Each guide takes one track on every gcell edge that it crosses in its
layer's direction. Counted so, the guides exceed the router's own usage in
no gcell of the die, and they equal it on M6 and M7 in the rows between the
straps that we compared. The difference is blockage (next section).

Classes are taken in the order of the table, and the first that claims a net
keeps it. Port classes follow the port net through its repeaters. The payload
registers class holds the nets with a pin on ``u_stage.s0_*``,
``u_stage.s1_*`` or a staging macro. Scan holds the scan ports and the chain
links that feed scan inputs alone.

.. list-table:: Tracks taken in the band, ``south_band_base``
   :header-rows: 1

   * - Class
     - Nets
     - M2 H
     - M3 V
     - M4 H
     - M5 V
     - M6 H
     - M7 V
     - Horizontal
     - Share
     - Reference band
   * - clocks
     - 2,533
     - 1,977
     - 2,412
     - 879
     - 271
     - 1,165
     - 991
     - 4,021
     - 3.3%
     - 4,732
   * - resets
     - 360
     - 496
     - 1,013
     - 732
     - 352
     - 169
     - 90
     - 1,397
     - 1.1%
     - 2,091
   * - scan
     - 2,340
     - 1,133
     - 2,415
     - 1,300
     - 647
     - 838
     - 344
     - 3,271
     - 2.6%
     - 4,034
   * - AHB
     - 164
     - 30
     - 20
     - 794
     - 38
     - 642
     - 1
     - 1,466
     - 1.2%
     - 0
   * - payload ports (``pl_*``)
     - 788
     - 7,142
     - 474
     - 20,057
     - 331
     - 16,887
     - 32
     - 44,086
     - 35.7%
     - 77
   * - other ports
     - 2,363
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0.0%
     - 10,070
   * - payload registers and staging macros
     - 1,632
     - 1,869
     - 3,343
     - 8,582
     - 2,785
     - 10,937
     - 2,541
     - 21,388
     - 17.3%
     - 3,722
   * - register unit counters
     - 3,071
     - 1,586
     - 3,016
     - 1,382
     - 376
     - 244
     - 100
     - 3,212
     - 2.6%
     - 160
   * - register unit, rest
     - 108
     - 27
     - 61
     - 72
     - 67
     - 43
     - 43
     - 142
     - 0.1%
     - 1
   * - others
     - 61,319
     - 10,161
     - 18,287
     - 19,628
     - 8,548
     - 14,854
     - 2,804
     - 44,643
     - 36.1%
     - 51,581
   * - total
     - 74,678
     - 24,421
     - 31,041
     - 53,426
     - 13,415
     - 45,779
     - 6,946
     - 123,626
     - 100%
     - 76,468

The band takes 47,158 horizontal tracks more than the reference band. The
payload path alone takes 61,675 more (65,474 against 3,799), and the other
classes together take fewer. As a one-off check on routed wire, we summed the
horizontal wire of ``layout_2_0c``'s ``final.def`` in the same rows with a
script that was not kept: of 71,736 um, the payload ports have 34.9% and the
payload registers 17.1%, close to the guides' shares.

.. list-table:: Capacity of the band, in tracks, ``south_band_base``
   :header-rows: 1

   * - Layer
     - Capacity
     - Usage
     - Guides
     - Supply
     - Macros
     - Other blockage
   * - M2 H
     - 159,201
     - 97,404
     - 24,421
     - 18,696
     - 21,147
     - 33,140
   * - M3 V
     - 170,991
     - 61,590
     - 31,041
     - 7,452
     - 22,653
     - 444
   * - M4 H
     - 128,183
     - 76,980
     - 53,426
     - 0
     - 17,013
     - 6,541
   * - M5 V
     - 128,250
     - 33,962
     - 13,415
     - 16,659
     - 0
     - 3,888
   * - M6 H
     - 96,159
     - 54,379
     - 45,779
     - 7,840
     - 0
     - 760
   * - M7 V
     - 64,125
     - 7,552
     - 6,946
     - 606
     - 0
     - 0

Supply counts the blocked tracks under a VDD or VSS shape of the layer, one
spacing around it: the M2 follow-pin rails, the M3 via pads, the M5 straps,
the two M6 straps and the M7 landings. The grid thus takes 8.2% of the
band's M6 tracks and 11.7% of its M2 tracks. Other blockage on M2 lies under
cell pins and obstructions.

Cause
-----

The band is the payload write path. The 292 ``pl_*`` ports enter on the
west edge (y = 7.69 to 21.66 um, one M4 track apart) and go through the
input register ``u_stage.s0_*`` and ``u_stage.s1_*`` to ``wdata_in`` of the
four staging register files. Those pins lie 9.6 to 18.7 um above the
macro's origin, and the staging pairs stand on the core's south edge, so
every payload bit ends at y = 11.8 to 20.8 um in the pin channels at
x = 183.5 and 209.0 um. Each bit crosses 180 to 210 um of the die to get
there, and the crossing converges on the height of those pins. The VSS strap
at y = 16.2 um runs through the middle of that height.

The south-edge pins do not make the band. The AHB pins are packed at
x = 73.8 to 77.9 um, at the east end of their region next to the register
unit, and their nets take 1.2% of the band's horizontal tracks and 59
vertical ones. Scan takes 2.6%, clocks 3.3%, resets 1.1% and the counters'
flops 2.6%. The counters' increment logic is unnamed after synthesis and
falls under "others", but "others" takes fewer tracks in the band than in
the reference.

Trial: payload pins on every second track
-----------------------------------------

With the pins one track apart, the bus entered in a strip 14 um high. In
``south_band_pin_spread`` the PINS section placed the ``pl_*`` pins in the
same order from y = 3.18 um on every second M4 track (up to 31.12 um). The
header pins kept their places. The diff was::

    -set west_split [expr {$core_y0 + 0.45 * ($north_bottom - $core_y0)}]
    +set payload_ports [ports_like {pl_valid pl_ready pl_last pl_err pl_keep* pl_data*}]
    +set west_low [dbu [expr {$core_y0 + 1.0}]]
    +set west_tracks {}
    +foreach track [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
    +    if {$track >= $west_low} { lappend west_tracks $track }
    +}
    +set index 0
    +foreach port $payload_ports {
    +    set payload_top [microns [lindex $west_tracks [expr {$index * $payload_pin_tracks}]]]
    +    place_pin -pin_name $port -layer M4 -location [list 0.042 $payload_top] -pin_size {0.084 0.024}
    +    incr index
    +}
    +set west_split [expr {$payload_top + 0.5}]
     set_io_pin_constraint -region left:[interval [expr {$west_split + 0.5}] $north_bottom] \
         -group -order -pin_names [ports_like {hdr_valid hdr_ready hdr_dec_* hdr_data*}]
    -set_io_pin_constraint -region left:[interval [expr {$core_y0 + 1.0}] [expr {$west_split - 0.5}]] \
    -    -group -order -pin_names [ports_like {pl_valid pl_ready pl_last pl_err pl_keep* pl_data*}]

with ``set payload_pin_tracks 2`` in ``flow/settings.tcl``. The placer then
put the input register next to the pins, and the bus crossed the width on the
register nets instead. It still converged on the write-data pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``south_band_base``
     - ``south_band_pin_spread``
   * - band, horizontal tracks of the payload ports
     - 44,086
     - 4,257
   * - band, horizontal tracks of the payload registers and macros
     - 21,388
     - 69,410
   * - band, horizontal tracks in all
     - 123,626
     - 120,811
   * - band, gcells at 90% or more (on strap rows)
     - 290, 2.7% (139)
     - 261, 2.4% (131)
   * - band, gcells at 80% or more
     - 1,052
     - 1,180
   * - die, gcells at 90% or more
     - 872, 0.9%
     - 837, 0.8%
   * - peak
     - 100% at (174.4, 5.1) um
     - 100% at (174.4, 5.1) um
   * - overflow of the first routes
     - 6,994 tracks on 3,670 edges
     - 6,401 tracks on 4,110 edges
   * - overflow after global route
     - 0
     - 0
   * - tightest area (GRT-9011)
     - (79.8, 135.7) um, 119%, 1.9% of the die above 100%
     - (206.3, 13.7) um, 120%, 2.9% of the die above 100%
   * - core_clk WNS placed / after CTS / after global route (ps)
     - +86.6 / +8.6 / +37.6
     - +34.3 / +5.7 / -22.7 (TNS -40.9, 4 endpoints)
   * - fab_clk WNS after global route (ps)
     - +573.7
     - +561.4
   * - hold WNS after global route, fast corner (ps)
     - +18.5
     - +18.5
   * - cell area after global route (um2)
     - 12,664.3
     - 12,725.3

The trial lowered the band's hot gcells by 29 and raised those at 80% or
more by 128, moved the tightest area into the second staging channel and
lost 60 ps of setup at global route. Its four failing endpoints are in
``u_match`` (``p4_op_q[12]`` to ``rst_valid``), away from the payload path.
We did not tell that loss apart from placement noise. The trial was not
adopted, and the floorplan is unchanged.

Result
------

The band is demand that belongs there with this floorplan. Given the payload
pins on the west edge (kept since 1.0) and the staging pairs on the south
edge with their write-data pins 11.8 to 20.8 um above it, every payload bit
must cross the width at that height. Global route ends with no overflow, and
``layout_2_0c`` routed with no marker. Only the placement of the staging
macros, outside the PINS and blockage sections, can move the height at which
the bus lands. That change was not tried.

Not checked
-----------

* Detailed route of the trial, which was not run because its global route
  was no better.
* Other placement seeds, so the trial's setup loss is not separated from
  placement noise.
* The classes count global-route guides. Routed wire was compared once, on
  ``layout_2_0c``, with a script that was not kept.
* Chain links count only nets that feed scan inputs alone. A flop output
  that also feeds logic stays in its unit's class.
