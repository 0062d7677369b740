.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 abbca85714f3), layout layout_2_3

.. list-table:: Outline of layout ``layout_2_3``
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Value
   * - Die
     - 236.520 x 142.560 um, 33,718.3 um2
   * - Origin
     - lower-left corner of the die at (0.000, 0.000), block in R0
   * - Core
     - (1.728, 2.160) to (234.792, 140.400) um, 233.064 x 138.240 um
   * - Core inset west, south, east, north
     - 1.728, 2.160, 1.728, 2.160 um
   * - Signal pins on M4
     - 1,037 of 0.084 x 0.024 um
   * - Signal pins on M5
     - 267 of 0.024 x 0.084 um, 2 of 0.024 x 0.240 um
   * - Macros
     - 5 ``fakeram_256x128``, 6 ``fakeregfile_128x64``
   * - Standard cells by threshold
     - 78,927 cells without fill and taps: RVT 91.9%, LVT 8.1%, SLVT 0.0%
