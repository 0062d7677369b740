.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 d35e93a7f260), layout layout_2_0d

.. list-table:: Supply straps and M7 landings of layout ``layout_2_0d``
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
     - 2.160 to 225.082
     - 101
     - 3.536 to 223.568
   * - VDD
     - 27.000
     - 5.4 + 21.6 x 1
     - 2.160 to 225.082
     - 101
     - 3.536 to 223.568
   * - VDD
     - 48.600
     - 5.4 + 21.6 x 2
     - 2.160 to 223.680
     - 100
     - 3.536 to 222.224
   * - VDD
     - 70.200
     - 5.4 + 21.6 x 3
     - 2.160 to 223.680
     - 100
     - 3.536 to 222.224
   * - VDD
     - 91.800
     - 5.4 + 21.6 x 4
     - 2.160 to 223.680
     - 100
     - 3.536 to 222.224
   * - VDD
     - 113.400
     - 5.4 + 21.6 x 5
     - 2.160 to 225.082
     - 101
     - 3.536 to 223.568
   * - VDD
     - 135.000
     - 5.4 + 21.6 x 6
     - 2.160 to 225.082
     - 101
     - 3.536 to 223.568
   * - VSS
     - 16.200
     - 16.2 + 21.6 x 0
     - 1.968 to 224.602
     - 101
     - 3.344 to 223.376
   * - VSS
     - 37.800
     - 16.2 + 21.6 x 1
     - 1.968 to 223.488
     - 100
     - 3.344 to 222.032
   * - VSS
     - 59.400
     - 16.2 + 21.6 x 2
     - 1.968 to 223.488
     - 100
     - 3.344 to 222.032
   * - VSS
     - 81.000
     - 16.2 + 21.6 x 3
     - 1.968 to 223.488
     - 100
     - 3.344 to 222.032
   * - VSS
     - 102.600
     - 16.2 + 21.6 x 4
     - 1.968 to 223.488
     - 100
     - 3.344 to 222.032
   * - VSS
     - 124.200
     - 16.2 + 21.6 x 5
     - 1.968 to 224.602
     - 101
     - 3.344 to 223.376
   * - VSS
     - 139.590
     - none
     - 1.968 to 224.602
     - 0
     - no landing
   * - VDD
     - all
     -
     - 0.544 um wide
     - 704
     - 0.032 x 1.728 um on M7
   * - VSS
     - all
     -
     - 0.544 um wide
     - 602
     - 0.032 x 1.728 um on M7
