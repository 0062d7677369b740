.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 b124adcbdd0b), layout layout_2_1b; build/tme/reports/clock_tree.rst and build/signoff/tme/report.json

.. list-table:: Insertion delay by sink group, layout ``layout_2_1b``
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
     - 19,049
     - func, shift
     - slow
     - 259.7 to 292.8
     - 33.1
   * - ``core_clk``
     - registers
     - 19,049
     - func, shift
     - fast
     - 124.8 to 150.8
     - 26.0
   * - ``core_clk``
     - clock gates
     - 865
     - func, shift
     - slow
     - 127.7 to 215.8
     - 88.1
   * - ``core_clk``
     - clock gates
     - 865
     - func, shift
     - fast
     - 67.0 to 111.5
     - 44.5
   * - ``core_clk``
     - macros
     - 17
     - func, shift
     - slow
     - 277.0 to 285.2
     - 8.2
   * - ``core_clk``
     - macros
     - 17
     - func, shift
     - fast
     - 141.8 to 147.1
     - 5.3
   * - ``fab_clk``
     - registers
     - 557
     - func, shift
     - slow
     - 208.7 to 213.7
     - 5.0
   * - ``fab_clk``
     - registers
     - 557
     - func, shift
     - fast
     - 105.5 to 114.0
     - 8.5
   * - ``fab_clk``
     - clock gates
     - 1
     - func, shift
     - slow
     - 81.8 to 81.8
     - 0.0
   * - ``fab_clk``
     - clock gates
     - 1
     - func, shift
     - fast
     - 45.9 to 45.9
     - 0.0

.. list-table:: Skew between launch and capture, layout ``layout_2_1b``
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
     - 216.2 to 292.8
     - 181.8
     - 100.9
   * - ``core_clk``
     - func, shift
     - fast
     - 124.8 to 176.8
     - 121.6
     - 55.1
   * - ``fab_clk``
     - func, shift
     - slow
     - 174.1 to 213.7
     - 204.2
     - 103.6
   * - ``fab_clk``
     - func, shift
     - fast
     - 105.5 to 131.1
     - 153.0
     - 59.7

.. list-table:: Mean clock arrival at the registers, the port budgets' reference, layout ``layout_2_1b``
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
     - 248.9
     - 12.5
     - 55.6 (func), 500.0 (shift)
   * - ``core_clk``
     - func, shift
     - TT
     - 182.9
     - 11.9
     - 55.6 (func), 500.0 (shift)
   * - ``core_clk``
     - func, shift
     - FF
     - 146.3
     - 11.6
     - 55.6 (func), 500.0 (shift)
   * - ``fab_clk``
     - func, shift
     - SS
     - 193.4
     - 4.0
     - 125.0 (func), 500.0 (shift)
   * - ``fab_clk``
     - func, shift
     - TT
     - 144.6
     - 4.9
     - 125.0 (func), 500.0 (shift)
   * - ``fab_clk``
     - func, shift
     - FF
     - 117.0
     - 5.5
     - 125.0 (func), 500.0 (shift)
