.. Written by scripts/integration_tables.py from build/eco/final.def (sha256 c7d5c7d8b007), layout eco_queue_hold

.. list-table:: Reserved M7 tracks of layout ``eco_queue_hold``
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
