.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 cead33ab368d), layout fifth_signoff

.. list-table:: Outline of layout ``fifth_signoff``
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Value
   * - Die
     - 225.342 x 142.560 um, 32,124.8 um2
   * - Origin
     - lower-left corner of the die at (0.000, 0.000), block in R0
   * - Core
     - (2.160, 2.160) to (223.182, 140.400) um, 221.022 x 138.240 um
   * - Core inset west, south, east, north
     - 2.160, 2.160, 2.160, 2.160 um
   * - Signal pins on M4
     - 1,037 of 0.084 x 0.024 um
   * - Signal pins on M5
     - 267 of 0.024 x 0.084 um, 2 of 0.024 x 0.240 um
   * - Macros
     - 5 ``fakeram_256x128``, 6 ``fakeregfile_128x64``
   * - Standard cells by threshold
     - 71,216 cells without fill and taps: RVT 94.0%, LVT 6.0%, SLVT 0.0%
