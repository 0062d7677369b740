.. Written by scripts/integration_tables.py from build/eco_1_2b/final.def (sha256 a28423aedcd7), layout eco12b_closed

.. list-table:: Reserved M7 tracks of layout ``eco12b_closed``
   :header-rows: 1
   :widths: 35 65

   * - Figure
     - Value
   * - Kit's M7 tracks (vertical)
     - x = 0.016 + 0.064 n um
   * - Reserved tracks
     - every third, n = 2 modulo 3: x = 0.144 + 0.192 k um, k = 0 to 1168 (last at x = 224.400 um)
   * - Reserved tracks left out of the DEF's tracks
     - 1,169 of 1,169
   * - Routing blockage on M7 over the whole die height
     - 1,169 of 1,169 reserved tracks, each 0.032 um wide
