.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 abbca85714f3), layout layout_2_3

.. list-table:: Supply straps and M7 landings of layout ``layout_2_3``
   :header-rows: 1

   * - Net
     - M6 strap y (um)
     - Top's M8 strap (um)
     - M6 strap x (um)
     - M7 landings
     - Landing x, first to last (um)
   * - VDD
     - 5.400
     - 5.4 + 21.6 x 0
     - 2.160 to 233.722
     - 104
     - 3.536 to 231.632
   * - VDD
     - 27.000
     - 5.4 + 21.6 x 1
     - 2.160 to 233.722
     - 104
     - 3.536 to 231.632
   * - VDD
     - 48.600
     - 5.4 + 21.6 x 2
     - 2.160 to 234.480
     - 105
     - 3.536 to 233.104
   * - VDD
     - 70.200
     - 5.4 + 21.6 x 3
     - 2.160 to 234.480
     - 105
     - 3.536 to 233.104
   * - VDD
     - 91.800
     - 5.4 + 21.6 x 4
     - 2.160 to 234.480
     - 105
     - 3.536 to 233.104
   * - VDD
     - 113.400
     - 5.4 + 21.6 x 5
     - 2.160 to 233.722
     - 104
     - 3.536 to 231.632
   * - VDD
     - 135.000
     - 5.4 + 21.6 x 6
     - 2.160 to 233.722
     - 104
     - 3.536 to 231.632
   * - VSS
     - 16.200
     - 16.2 + 21.6 x 0
     - 1.968 to 233.242
     - 104
     - 3.344 to 231.440
   * - VSS
     - 37.800
     - 16.2 + 21.6 x 1
     - 1.968 to 234.288
     - 105
     - 3.344 to 232.912
   * - VSS
     - 59.400
     - 16.2 + 21.6 x 2
     - 1.968 to 234.288
     - 105
     - 3.344 to 232.912
   * - VSS
     - 81.000
     - 16.2 + 21.6 x 3
     - 1.968 to 234.288
     - 105
     - 3.344 to 232.912
   * - VSS
     - 102.600
     - 16.2 + 21.6 x 4
     - 1.968 to 234.288
     - 105
     - 3.344 to 232.912
   * - VSS
     - 124.200
     - 16.2 + 21.6 x 5
     - 1.968 to 233.242
     - 104
     - 3.344 to 231.440
   * - VSS
     - 139.590
     - none
     - 1.968 to 233.242
     - 0
     - no landing
   * - VDD
     - all
     -
     - 0.544 um wide
     - 731
     - 0.032 x 1.728 um on M7
   * - VSS
     - all
     -
     - 0.544 um wide
     - 628
     - 0.032 x 1.728 um on M7
