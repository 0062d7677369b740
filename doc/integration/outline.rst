.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 47e4c67a8b13), layout layout_2_0

.. list-table:: Outline of layout ``layout_2_0``
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Value
   * - Die
     - 224.748 x 144.720 um, 32,525.5 um2
   * - Origin
     - lower-left corner of the die at (0.000, 0.000), block in R0
   * - Core
     - (1.728, 2.160) to (223.020, 142.560) um, 221.292 x 140.400 um
   * - Core inset west, south, east, north
     - 1.728, 2.160, 1.728, 2.160 um
   * - Signal pins on M4
     - 1,037 of 0.084 x 0.024 um
   * - Signal pins on M5
     - 267 of 0.024 x 0.084 um, 2 of 0.024 x 0.240 um
   * - Macros
     - 5 ``fakeram_256x128``, 6 ``fakeregfile_128x64``
   * - Standard cells by threshold
     - 73,251 cells without fill and taps: RVT 94.4%, LVT 5.6%, SLVT 0.0%
