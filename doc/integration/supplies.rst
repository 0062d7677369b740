.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 cead33ab368d), layout fifth_signoff

.. list-table:: Supply straps and M7 landings of layout ``fifth_signoff``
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
     - 2.592 to 222.058
     - 99
     - 3.920 to 219.920
   * - VDD
     - 27.000
     - 5.4 + 21.6 x 1
     - 2.592 to 222.058
     - 99
     - 3.920 to 219.920
   * - VDD
     - 48.600
     - 5.4 + 21.6 x 2
     - 2.592 to 218.712
     - 97
     - 3.920 to 217.232
   * - VDD
     - 70.200
     - 5.4 + 21.6 x 3
     - 2.592 to 218.712
     - 97
     - 3.920 to 217.232
   * - VDD
     - 91.800
     - 5.4 + 21.6 x 4
     - 2.592 to 218.712
     - 97
     - 3.920 to 217.232
   * - VDD
     - 113.400
     - 5.4 + 21.6 x 5
     - 2.592 to 222.058
     - 99
     - 3.920 to 219.920
   * - VDD
     - 135.000
     - 5.4 + 21.6 x 6
     - 2.592 to 222.058
     - 99
     - 3.920 to 219.920
   * - VSS
     - 16.200
     - 16.2 + 21.6 x 0
     - 2.400 to 221.578
     - 99
     - 3.728 to 219.728
   * - VSS
     - 37.800
     - 16.2 + 21.6 x 1
     - 2.400 to 218.520
     - 97
     - 3.728 to 217.040
   * - VSS
     - 59.400
     - 16.2 + 21.6 x 2
     - 2.400 to 218.520
     - 97
     - 3.728 to 217.040
   * - VSS
     - 81.000
     - 16.2 + 21.6 x 3
     - 2.400 to 218.520
     - 97
     - 3.728 to 217.040
   * - VSS
     - 102.600
     - 16.2 + 21.6 x 4
     - 2.400 to 218.520
     - 97
     - 3.728 to 217.040
   * - VSS
     - 124.200
     - 16.2 + 21.6 x 5
     - 2.400 to 221.578
     - 99
     - 3.728 to 219.728
   * - VSS
     - 139.590
     - none
     - 2.400 to 221.578
     - 0
     - no landing
   * - VDD
     - all
     -
     - 0.544 um wide
     - 687
     - 0.032 x 1.728 um on M7
   * - VSS
     - all
     -
     - 0.544 um wide
     - 586
     - 0.032 x 1.728 um on M7
