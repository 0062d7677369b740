Detailed route: register-file pin access
========================================

Runs ``tree_macros_on_leaves``, ``pins_on_tracks`` and ``channel_blockages``
(``runs.csv``). The first two stopped in detailed routing; the third routed
with no marker.

First run: 459 markers
----------------------

Global route had no overflow, but its tightest area was the east pin edge
of the staging macro ``u_stage.u_ps_2`` (120% of what detailed routing can
fill). Detailed routing left 459 markers, 452 of them within 0.1 um of
that edge (x = 183.8 um)::

    34 at ( 183.76 27.43 ) - ( 183.86 28.78 ): pins or wires hemmed in by obstructions or supply wires
    250 Metal Spacing, 103 Lef58SpacingEndOfLine, 51 Lef58EolKeepOut, 51 Corner Spacing (all M4)

A register-file pin is a 24 nm square on the macro's edge. The macros stood
on the site grid only, and the mirrored ``u_ps_2`` at x = 175.500 um put its
pins between two M5 tracks (183.828 and 183.876 um against pins at 183.836
to 183.860 um), so no via could land on them. The other macros had a track
inside their pins. Two more markers were the clock ports, whose centres were
off the M5 tracks, and three were the 10 nm gap between ``u_ps_1`` and
``u_ps_2``.

Fix: the floorplan moves each macro east a site at a time until an M5
track crosses its pins, and puts the clock ports on M5 tracks.

Second run: 609 markers
-----------------------

All markers now lay on both pin edges of the second staging channel
(``u_ps_2`` and ``u_ps_3``, x = 184 to 195 um), "an obstruction takes the
tracks". The channel, 8.64 um wide, was filled with logic: 1622 cells over
61% of its area, against 55% in the first staging channel and 53% in the
resume channel. The pair gap of 0 still left 10 nm between the pairs after
snapping to sites.

Fix: a soft placement blockage over each of the three register-file
channels (the placer keeps logic out, repair buffers may stand there), and
a pair gap of two sites.

Third run: clean
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - first
     - second
     - third
   * - global route overflow
     - 0
     - 0
     - 0
   * - detailed route markers
     - 459
     - 609
     - 0
   * - core_clk WNS at global route (ps)
     - +56.5
     - +31.5
     - +15.3
   * - core_clk WNS routed, extracted (ps)
     - 
     - 
     - +18.7
   * - hold WNS routed, both corners (ps)
     - 
     - 
     - +5.6

The third run's global route still names the first staging channel's pin
edge (156.2, 18.2 um) as the tightest area at 120%, and detailed routing
closes there. The last stage of the third run first stopped at filler
placement (DPL-0050, no filler for the LVT implant); the flavour's fillers
were added and the stage was run again on the same database.
