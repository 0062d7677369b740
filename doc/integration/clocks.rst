.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 47e4c67a8b13), layout layout_2_0; build/tme/reports/clock_tree.rst and build/signoff/tme/report.json

.. list-table:: Insertion delay by sink group, layout ``layout_2_0``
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
     - 18,834
     - func, shift
     - slow
     - 262.3 to 298.5
     - 36.2
   * - ``core_clk``
     - registers
     - 18,834
     - func, shift
     - fast
     - 127.8 to 151.8
     - 24.0
   * - ``core_clk``
     - clock gates
     - 861
     - func, shift
     - slow
     - 132.9 to 211.1
     - 78.2
   * - ``core_clk``
     - clock gates
     - 861
     - func, shift
     - fast
     - 69.9 to 110.5
     - 40.6
   * - ``core_clk``
     - macros
     - 17
     - func, shift
     - slow
     - 285.0 to 296.2
     - 11.2
   * - ``core_clk``
     - macros
     - 17
     - func, shift
     - fast
     - 145.3 to 153.2
     - 7.9
   * - ``fab_clk``
     - registers
     - 557
     - func, shift
     - slow
     - 185.9 to 188.8
     - 2.9
   * - ``fab_clk``
     - registers
     - 557
     - func, shift
     - fast
     - 89.4 to 97.3
     - 7.9
   * - ``fab_clk``
     - clock gates
     - 1
     - func, shift
     - slow
     - 61.4 to 61.4
     - 0.0
   * - ``fab_clk``
     - clock gates
     - 1
     - func, shift
     - fast
     - 31.4 to 31.4
     - 0.0

.. list-table:: Skew between launch and capture, layout ``layout_2_0``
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
     - 219.5 to 298.5
     - 178.7
     - 109.2
   * - ``core_clk``
     - func, shift
     - fast
     - 127.8 to 179.1
     - 121.1
     - 59.8
   * - ``fab_clk``
     - func, shift
     - slow
     - 153.4 to 188.8
     - 201.1
     - 102.7
   * - ``fab_clk``
     - func, shift
     - fast
     - 89.4 to 111.3
     - 149.9
     - 57.7

.. list-table:: Mean clock arrival at the registers, the port budgets' reference, layout ``layout_2_0``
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
     - 251.3
     - 21.1
     - 55.6 (func), 500.0 (shift)
   * - ``core_clk``
     - func, shift
     - TT
     - 185.4
     - 17.8
     - 55.6 (func), 500.0 (shift)
   * - ``core_clk``
     - func, shift
     - FF
     - 148.8
     - 15.6
     - 55.6 (func), 500.0 (shift)
   * - ``fab_clk``
     - func, shift
     - SS
     - 171.7
     - 3.5
     - 125.0 (func), 500.0 (shift)
   * - ``fab_clk``
     - func, shift
     - TT
     - 125.3
     - 4.5
     - 125.0 (func), 500.0 (shift)
   * - ``fab_clk``
     - func, shift
     - FF
     - 99.5
     - 4.9
     - 125.0 (func), 500.0 (shift)
