.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 4b6ef3446197), layout layout_2_2b; build/tme/reports/clock_tree.rst and build/signoff/tme/report.json

.. list-table:: Insertion delay by sink group, layout ``layout_2_2b``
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
     - 19,058
     - func, shift
     - slow
     - 260.8 to 288.1
     - 27.3
   * - ``core_clk``
     - registers
     - 19,058
     - func, shift
     - fast
     - 126.1 to 147.3
     - 21.2
   * - ``core_clk``
     - clock gates
     - 863
     - func, shift
     - slow
     - 142.4 to 215.1
     - 72.7
   * - ``core_clk``
     - clock gates
     - 863
     - func, shift
     - fast
     - 73.6 to 111.4
     - 37.8
   * - ``core_clk``
     - macros
     - 17
     - func, shift
     - slow
     - 273.7 to 283.5
     - 9.8
   * - ``core_clk``
     - macros
     - 17
     - func, shift
     - fast
     - 138.1 to 146.0
     - 7.9
   * - ``fab_clk``
     - registers
     - 557
     - func, shift
     - slow
     - 188.6 to 193.2
     - 4.6
   * - ``fab_clk``
     - registers
     - 557
     - func, shift
     - fast
     - 91.7 to 100.5
     - 8.8
   * - ``fab_clk``
     - clock gates
     - 1
     - func, shift
     - slow
     - 64.1 to 64.1
     - 0.0
   * - ``fab_clk``
     - clock gates
     - 1
     - func, shift
     - fast
     - 33.2 to 33.2
     - 0.0

.. list-table:: Skew between launch and capture, layout ``layout_2_2b``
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
     - 216.2 to 288.1
     - 180.9
     - 103.0
   * - ``core_clk``
     - func, shift
     - fast
     - 126.1 to 174.8
     - 121.3
     - 60.1
   * - ``fab_clk``
     - func, shift
     - slow
     - 156.1 to 193.2
     - 200.5
     - 100.6
   * - ``fab_clk``
     - func, shift
     - fast
     - 91.7 to 114.8
     - 150.2
     - 57.5

.. list-table:: Mean clock arrival at the registers, the port budgets' reference, layout ``layout_2_2b``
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
     - 247.2
     - 14.4
     - 55.6 (func), 500.0 (shift)
   * - ``core_clk``
     - func, shift
     - TT
     - 181.8
     - 12.2
     - 55.6 (func), 500.0 (shift)
   * - ``core_clk``
     - func, shift
     - FF
     - 145.4
     - 11.4
     - 55.6 (func), 500.0 (shift)
   * - ``fab_clk``
     - func, shift
     - SS
     - 174.1
     - 3.8
     - 125.0 (func), 500.0 (shift)
   * - ``fab_clk``
     - func, shift
     - TT
     - 127.6
     - 5.6
     - 125.0 (func), 500.0 (shift)
   * - ``fab_clk``
     - func, shift
     - FF
     - 101.6
     - 6.1
     - 125.0 (func), 500.0 (shift)
