.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 47e4c67a8b13), layout layout_2_0

.. list-table:: Supply straps and M7 landings of layout ``layout_2_0``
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
     - 2.160 to 222.058
     - 100
     - 3.536 to 220.880
   * - VDD
     - 27.000
     - 5.4 + 21.6 x 1
     - 2.160 to 222.058
     - 100
     - 3.536 to 220.880
   * - VDD
     - 48.600
     - 5.4 + 21.6 x 2
     - 2.160 to 218.280
     - 97
     - 3.536 to 216.784
   * - VDD
     - 70.200
     - 5.4 + 21.6 x 3
     - 2.160 to 218.280
     - 97
     - 3.536 to 216.784
   * - VDD
     - 91.800
     - 5.4 + 21.6 x 4
     - 2.160 to 218.280
     - 97
     - 3.536 to 216.784
   * - VDD
     - 113.400
     - 5.4 + 21.6 x 5
     - 2.160 to 222.058
     - 100
     - 3.536 to 220.880
   * - VDD
     - 135.000
     - 5.4 + 21.6 x 6
     - 2.160 to 222.058
     - 100
     - 3.536 to 220.880
   * - VSS
     - 16.200
     - 16.2 + 21.6 x 0
     - 1.968 to 221.578
     - 99
     - 3.344 to 219.344
   * - VSS
     - 37.800
     - 16.2 + 21.6 x 1
     - 1.968 to 218.088
     - 97
     - 3.344 to 216.592
   * - VSS
     - 59.400
     - 16.2 + 21.6 x 2
     - 1.968 to 218.088
     - 97
     - 3.344 to 216.592
   * - VSS
     - 81.000
     - 16.2 + 21.6 x 3
     - 1.968 to 218.088
     - 97
     - 3.344 to 216.592
   * - VSS
     - 102.600
     - 16.2 + 21.6 x 4
     - 1.968 to 218.088
     - 97
     - 3.344 to 216.592
   * - VSS
     - 124.200
     - 16.2 + 21.6 x 5
     - 1.968 to 221.578
     - 99
     - 3.344 to 219.344
   * - VSS
     - 141.750
     - none
     - 1.968 to 221.578
     - 0
     - no landing
   * - VDD
     - all
     -
     - 0.544 um wide
     - 691
     - 0.032 x 1.728 um on M7
   * - VSS
     - all
     -
     - 0.544 um wide
     - 586
     - 0.032 x 1.728 um on M7
