.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 cead33ab368d), layout fifth_signoff; build/tme/reports/clock_tree.rst and build/signoff/tme/report.json

.. list-table:: Insertion delay by sink group, layout ``fifth_signoff``
   :header-rows: 1

   * - Clock
     - Sinks
     - Clock pins
     - Mode
     - Corner
     - Insertion (ps)
     - Spread (ps)
   * - ``core_clk``
     - registers
     - 18,719
     - func, shift
     - slow
     - 250.8 to 284.7
     - 33.9
   * - ``core_clk``
     - registers
     - 18,719
     - func, shift
     - fast
     - 121.1 to 147.6
     - 26.5
   * - ``core_clk``
     - clock gates
     - 863
     - func, shift
     - slow
     - 119.5 to 204.2
     - 84.7
   * - ``core_clk``
     - clock gates
     - 863
     - func, shift
     - fast
     - 61.2 to 105.3
     - 44.1
   * - ``core_clk``
     - macros
     - 17
     - func, shift
     - slow
     - 265.9 to 280.5
     - 14.6
   * - ``core_clk``
     - macros
     - 17
     - func, shift
     - fast
     - 135.2 to 145.5
     - 10.3
   * - ``fab_clk``
     - registers
     - 557
     - func, shift
     - slow
     - 185.7 to 190.7
     - 5.0
   * - ``fab_clk``
     - registers
     - 557
     - func, shift
     - fast
     - 83.0 to 94.3
     - 11.3
   * - ``fab_clk``
     - clock gates
     - 1
     - func, shift
     - slow
     - 62.2 to 62.2
     - 0.0
   * - ``fab_clk``
     - clock gates
     - 1
     - func, shift
     - fast
     - 27.3 to 27.3
     - 0.0

.. list-table:: Skew between launch and capture, layout ``fifth_signoff``
   :header-rows: 1

   * - Clock
     - Mode
     - Corner
     - Earliest early to latest late arrival (ps)
     - Setup skew (ps)
     - Hold skew (ps)
   * - ``core_clk``
     - func, shift
     - slow
     - 207.7 to 284.7
     - 183.7
     - 108.1
   * - ``core_clk``
     - func, shift
     - fast
     - 121.1 to 174.0
     - 121.9
     - 60.4
   * - ``fab_clk``
     - func, shift
     - slow
     - 154.9 to 190.7
     - 203.6
     - 102.7
   * - ``fab_clk``
     - func, shift
     - fast
     - 83.0 to 107.9
     - 151.2
     - 58.2

.. list-table:: Mean clock arrival at the registers, the port budgets' reference, layout ``fifth_signoff``
   :header-rows: 1

   * - Clock
     - Mode
     - Corner
     - Mean arrival (ps)
     - Port register farthest from it (ps)
     - Limit (ps)
   * - ``core_clk``
     - func, shift
     - SS
     - 240.7
     - 15.6
     - 55.6 (func), 500.0 (shift)
   * - ``core_clk``
     - func, shift
     - TT
     - 176.8
     - 10.2
     - 55.6 (func), 500.0 (shift)
   * - ``core_clk``
     - func, shift
     - FF
     - 141.4
     - 9.8
     - 55.6 (func), 500.0 (shift)
   * - ``fab_clk``
     - func, shift
     - SS
     - 172.7
     - 4.9
     - 125.0 (func), 500.0 (shift)
   * - ``fab_clk``
     - func, shift
     - TT
     - 121.6
     - 7.0
     - 125.0 (func), 500.0 (shift)
   * - ``fab_clk``
     - func, shift
     - FF
     - 93.2
     - 7.9
     - 125.0 (func), 500.0 (shift)
