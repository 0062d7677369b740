.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 d35e93a7f260), layout layout_2_0d

.. list-table:: Reserved M7 tracks of layout ``layout_2_0d``
   :header-rows: 1
   :widths: 35 65

   * - Figure
     - Value
   * - Kit's M7 tracks (vertical)
     - x = 0.016 + 0.064 n um
   * - Reserved tracks
     - every third, n = 2 modulo 3: x = 0.144 + 0.192 k um, k = 0 to 1186 (last at x = 227.856 um)
   * - Reserved tracks left out of the DEF's tracks
     - 1,187 of 1,187
   * - Routing blockage on M7 over the whole die height
     - 1,187 of 1,187 reserved tracks, each 0.032 um wide
