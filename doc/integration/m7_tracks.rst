.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 abbca85714f3), layout layout_2_3

.. list-table:: Reserved M7 tracks of layout ``layout_2_3``
   :header-rows: 1
   :widths: 35 65

   * - Figure
     - Value
   * - Kit's M7 tracks (vertical)
     - x = 0.016 + 0.064 n um
   * - Reserved tracks
     - every third, n = 2 modulo 3: x = 0.144 + 0.192 k um, k = 0 to 1231 (last at x = 236.496 um)
   * - Reserved tracks left out of the DEF's tracks
     - 1,232 of 1,232
   * - Routing blockage on M7 over the whole die height
     - 1,232 of 1,232 reserved tracks, each 0.032 um wide
