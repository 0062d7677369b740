.. Written by scripts/integration_tables.py from build/eco/final.def (sha256 c7d5c7d8b007), layout eco_queue_hold; build/eco/reports/clock_tree.rst and build/signoff/tme-eco/report.json

.. list-table:: Insertion delay by sink group, layout ``eco_queue_hold``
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
     - 254.8 to 292.2
     - 37.4
   * - ``core_clk``
     - registers
     - 18,719
     - func, shift
     - fast
     - 121.4 to 147.1
     - 25.7
   * - ``core_clk``
     - clock gates
     - 863
     - func, shift
     - slow
     - 144.7 to 208.4
     - 63.7
   * - ``core_clk``
     - clock gates
     - 863
     - func, shift
     - fast
     - 73.7 to 105.7
     - 32.0
   * - ``core_clk``
     - macros
     - 17
     - func, shift
     - slow
     - 270.0 to 288.4
     - 18.4
   * - ``core_clk``
     - macros
     - 17
     - func, shift
     - fast
     - 135.8 to 147.5
     - 11.7
   * - ``fab_clk``
     - registers
     - 557
     - func, shift
     - slow
     - 181.3 to 187.6
     - 6.3
   * - ``fab_clk``
     - registers
     - 557
     - func, shift
     - fast
     - 80.5 to 92.2
     - 11.7
   * - ``fab_clk``
     - clock gates
     - 1
     - func, shift
     - slow
     - 59.0 to 59.0
     - 0.0
   * - ``fab_clk``
     - clock gates
     - 1
     - func, shift
     - fast
     - 25.5 to 25.5
     - 0.0

.. list-table:: Skew between launch and capture, layout ``eco_queue_hold``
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
     - 212.0 to 292.2
     - 181.5
     - 96.4
   * - ``core_clk``
     - func, shift
     - fast
     - 121.4 to 173.7
     - 124.0
     - 55.4
   * - ``fab_clk``
     - func, shift
     - slow
     - 151.2 to 187.6
     - 203.0
     - 102.2
   * - ``fab_clk``
     - func, shift
     - fast
     - 80.5 to 105.8
     - 151.4
     - 58.4

.. list-table:: Mean clock arrival at the registers, the port budgets' reference, layout ``eco_queue_hold``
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
     - 243.9
     - 16.5
     - 55.6 (func), 500.0 (shift)
   * - ``core_clk``
     - func, shift
     - TT
     - 179.1
     - 14.3
     - 55.6 (func), 500.0 (shift)
   * - ``core_clk``
     - func, shift
     - FF
     - 143.2
     - 13.5
     - 55.6 (func), 500.0 (shift)
   * - ``fab_clk``
     - func, shift
     - SS
     - 169.5
     - 5.7
     - 125.0 (func), 500.0 (shift)
   * - ``fab_clk``
     - func, shift
     - TT
     - 119.1
     - 7.5
     - 125.0 (func), 500.0 (shift)
   * - ``fab_clk``
     - func, shift
     - FF
     - 91.1
     - 7.9
     - 125.0 (func), 500.0 (shift)
